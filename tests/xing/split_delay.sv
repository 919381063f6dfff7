// ============================================================================
// split_delay.sv  Transport delay for the split crossing model
// ============================================================================

`timescale 1ps/1ps

module split_delay (
  input        in,
  input [31:0] delay_ps,
  output reg   out
);

  // Every change is queued with its own due time, because an intra-assignment
  // delay in the simulator samples the input late and drops changes that
  // come while one is pending.
  time  due [$];
  reg   value [$];
  event queued;

  always @(in) begin
    due.push_back($time + delay_ps);
    value.push_back(in);
    -> queued;
  end

  initial begin
    #0 out = in;
    forever begin
      if (due.size() == 0) begin
        @(queued);
      end
      #(due[0] - $time);
      out = value[0];
      void'(due.pop_front());
      void'(value.pop_front());
    end
  end

endmodule
