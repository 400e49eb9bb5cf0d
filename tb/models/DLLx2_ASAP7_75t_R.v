module DLLx2_ASAP7_75t_R (
  output reg Q,
  input  D,
  input  CLK
);

  always @(CLK or D) begin
    if (!CLK)
      Q = D;
  end

endmodule
