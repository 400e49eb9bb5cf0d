module me_clock_divider (
  input  logic clk,
  input  logic hold,
  input  logic scan_en,
  output logic clk_reg,
  output logic reg_phase
);

  logic enable;

  // the gate passes the clk edge that follows a cycle with enable high, so the copy of
  // enable marks each cycle that begins at a clk_reg edge. The hold keeps the gate open.
  always_ff @(posedge clk) begin
    enable <= hold || !enable;
    reg_phase <= enable;
  end

  me_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(clk_reg)
  );

endmodule
