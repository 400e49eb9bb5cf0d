`timescale 1ns/1ps

module me_part_scan_tb;

  logic clk;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  me_part dut (
    .clk(clk),
    .rst_n(1'b0),
    .fwd_valid(1'b0),
    .fwd_ready(),
    .fwd_kind(2'b00),
    .fwd_data(128'h0),
    .fwd_ref_request(),
    .fwd_cur_request(),
    .fwd_cmd_request(),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .res_last(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_flush #(.LEVEL("me_part")) u_flush (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
