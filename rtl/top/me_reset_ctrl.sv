module me_reset_ctrl (
  input  logic clk,
  input  logic clk_reg,
  input  logic rst_n,
  input  logic axil_aresetn,
  output logic core_reset_n,
  output logic [3:0] spine_reset_n,
  output logic register_reset_n,
  output logic divider_hold
);

  logic register_reset_core_n;
  logic register_reset_in_n;

  // core domain
  me_reset_sync u_core_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_reset_n)
  );

  // register reset seen on clk, for the divider hold
  me_reset_sync u_register_hold_sync (
    .clk(clk),
    .reset_in_n(axil_aresetn),
    .reset_out_n(register_reset_core_n)
  );

  assign divider_hold = !core_reset_n && !register_reset_core_n;

  // register domain
  // the hold keeps it in reset until division has started, so its first cycle out of reset
  // is a whole clk_reg period
  assign register_reset_in_n = axil_aresetn && !divider_hold;

  me_reset_sync u_register_sync (
    .clk(clk_reg),
    .reset_in_n(register_reset_in_n),
    .reset_out_n(register_reset_n)
  );

  // registered copies along the spine, one per column
  always_ff @(posedge clk) begin
    spine_reset_n[0] <= core_reset_n;
    spine_reset_n[3:1] <= spine_reset_n[2:0];
  end

endmodule
