`timescale 1ns/1ps

module me_top_scan_tb;

  logic clk;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  me_top dut (
    .clk(clk),
    .rst_n(1'b0),
    .axil_aresetn(1'b0),
    .ref_valid(1'b0),
    .ref_ready(),
    .ref_data(256'h0),
    .ref_part(3'h0),
    .ref_request(),
    .cur_valid(1'b0),
    .cur_ready(),
    .cur_data(128'h0),
    .cur_part(3'h0),
    .cur_request(),
    .rc_valid(1'b0),
    .rc_ready(),
    .rc_data(32'h0),
    .rc_request(),
    .md_valid(),
    .md_ready(1'b0),
    .md_data(),
    .md_last(),
    .axil_awvalid(1'b0),
    .axil_awready(),
    .axil_awaddr(12'h0),
    .axil_wvalid(1'b0),
    .axil_wready(),
    .axil_wdata(32'h0),
    .axil_wstrb(4'h0),
    .axil_bvalid(),
    .axil_bready(1'b0),
    .axil_bresp(),
    .axil_arvalid(1'b0),
    .axil_arready(),
    .axil_araddr(12'h0),
    .axil_rvalid(),
    .axil_rready(1'b0),
    .axil_rdata(),
    .axil_rresp(),
    .reg_phase(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_flush #(.LEVEL("me_top")) u_flush (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
