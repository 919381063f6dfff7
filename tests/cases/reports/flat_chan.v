module sova_chan (core_clk, din, dout);
  input core_clk;
  input din;
  output dout;

  wire clock_1, clock_2, clock_3, clock_4, clock_5, clock_6, clock_7, clock_8, clock_9, clock_10, clock_11, clock_12, clock_13, clock_14, clock_15, clock_16, clock_17, clock_18, clock_19, clock_20, clock_21, clock_22, clock_23, clock_24, clock_25, clock_26, clock_27, clock_28, clock_29, clock_30;
  wire near;

  BUFx2_ASAP7_75t_R clock_buffer_0 (.A(core_clk), .Y(clock_1));
  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clock_1), .Y(clock_2));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clock_2), .Y(clock_3));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clock_3), .Y(clock_4));
  BUFx2_ASAP7_75t_R clock_buffer_4 (.A(clock_4), .Y(clock_5));
  BUFx2_ASAP7_75t_R clock_buffer_5 (.A(clock_5), .Y(clock_6));
  BUFx2_ASAP7_75t_R clock_buffer_6 (.A(clock_6), .Y(clock_7));
  BUFx2_ASAP7_75t_R clock_buffer_7 (.A(clock_7), .Y(clock_8));
  BUFx2_ASAP7_75t_R clock_buffer_8 (.A(clock_8), .Y(clock_9));
  BUFx2_ASAP7_75t_R clock_buffer_9 (.A(clock_9), .Y(clock_10));
  BUFx2_ASAP7_75t_R clock_buffer_10 (.A(clock_10), .Y(clock_11));
  BUFx2_ASAP7_75t_R clock_buffer_11 (.A(clock_11), .Y(clock_12));
  BUFx2_ASAP7_75t_R clock_buffer_12 (.A(clock_12), .Y(clock_13));
  BUFx2_ASAP7_75t_R clock_buffer_13 (.A(clock_13), .Y(clock_14));
  BUFx2_ASAP7_75t_R clock_buffer_14 (.A(clock_14), .Y(clock_15));
  BUFx2_ASAP7_75t_R clock_buffer_15 (.A(clock_15), .Y(clock_16));
  BUFx2_ASAP7_75t_R clock_buffer_16 (.A(clock_16), .Y(clock_17));
  BUFx2_ASAP7_75t_R clock_buffer_17 (.A(clock_17), .Y(clock_18));
  BUFx2_ASAP7_75t_R clock_buffer_18 (.A(clock_18), .Y(clock_19));
  BUFx2_ASAP7_75t_R clock_buffer_19 (.A(clock_19), .Y(clock_20));
  BUFx2_ASAP7_75t_R clock_buffer_20 (.A(clock_20), .Y(clock_21));
  BUFx2_ASAP7_75t_R clock_buffer_21 (.A(clock_21), .Y(clock_22));
  BUFx2_ASAP7_75t_R clock_buffer_22 (.A(clock_22), .Y(clock_23));
  BUFx2_ASAP7_75t_R clock_buffer_23 (.A(clock_23), .Y(clock_24));
  BUFx2_ASAP7_75t_R clock_buffer_24 (.A(clock_24), .Y(clock_25));
  BUFx2_ASAP7_75t_R clock_buffer_25 (.A(clock_25), .Y(clock_26));
  BUFx2_ASAP7_75t_R clock_buffer_26 (.A(clock_26), .Y(clock_27));
  BUFx2_ASAP7_75t_R clock_buffer_27 (.A(clock_27), .Y(clock_28));
  BUFx2_ASAP7_75t_R clock_buffer_28 (.A(clock_28), .Y(clock_29));
  BUFx2_ASAP7_75t_R clock_buffer_29 (.A(clock_29), .Y(clock_30));

  DFFHQNx1_ASAP7_75t_R late_flop (.CLK(clock_30), .D(near), .QN(dout));
  DFFHQNx1_ASAP7_75t_R early_flop (.CLK(core_clk), .D(din), .QN(near));
endmodule
