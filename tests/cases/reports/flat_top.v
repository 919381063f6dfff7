module sova_top (core_clk, sample, result);
  input core_clk;
  input sample;
  output result;

  wire staged;

  DFFHQNx1_ASAP7_75t_R top_flop (.CLK(core_clk), .D(sample), .QN(staged));
  sova_chan u_chan0 (.core_clk(core_clk), .din(staged), .dout(result));
endmodule
