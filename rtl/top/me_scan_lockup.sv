module me_scan_lockup (
  input  logic clk,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // x1 latches are banned by the kit update
  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    DLLx2_ASAP7_75t_R u_latch (
      .Q(scan_out[chain]),
      .D(scan_in[chain]),
      .CLK(clk)
    );
  end

endmodule
