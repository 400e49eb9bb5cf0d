module me_top (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_aresetn,
  input  logic ref_valid,
  output logic ref_ready,
  input  logic [255:0] ref_data,
  input  logic [2:0] ref_part,
  output logic [7:0] ref_request,
  input  logic cur_valid,
  output logic cur_ready,
  input  logic [127:0] cur_data,
  input  logic [2:0] cur_part,
  output logic [7:0] cur_request,
  input  logic rc_valid,
  output logic rc_ready,
  input  logic [31:0] rc_data,
  output logic [7:0] rc_request,
  output logic md_valid,
  input  logic md_ready,
  output logic [127:0] md_data,
  output logic md_last,
  input  logic axil_awvalid,
  output logic axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic axil_wvalid,
  output logic axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0] axil_wstrb,
  output logic axil_bvalid,
  input  logic axil_bready,
  output logic [1:0] axil_bresp,
  input  logic axil_arvalid,
  output logic axil_arready,
  input  logic [11:0] axil_araddr,
  output logic axil_rvalid,
  input  logic axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,
  output logic reg_phase,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic clk_reg;
  logic core_reset_n;
  logic [3:0] spine_reset_n;
  logic register_reset_n;
  logic divider_hold;

  logic config_enable;
  logic config_et_enable;
  logic [7:0] config_penalty_distance;
  logic [15:0] config_penalty_cost;
  logic [7:0] config_picture_width;

  logic command_valid;
  logic command_ready;
  logic [1:0] command_kind;
  logic [2:0] command_tag;
  logic [127:0] command_data;
  logic message_error;

  logic entry_valid;
  logic entry_ready;
  logic [1:0] entry_kind;
  logic [2:0] entry_tag;
  logic [127:0] entry_data;

  logic [3:0] east_ready;
  logic [1:0] column_kind [4];
  logic [127:0] column_data [4];

  // the east ends of the spine carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] east_valid;
  logic [2:0] column_tag [4];
  logic east_result_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0] part_fwd_valid;
  logic [7:0] part_fwd_ready;
  logic [7:0] part_ref_request;
  logic [7:0] part_cur_request;
  logic [7:0] part_cmd_request;
  logic [7:0] part_res_valid;
  logic [7:0] part_res_ready;
  logic [127:0] part_res_data [8];
  logic [7:0] part_res_last;
  logic [7:0] scan_link [9];
  logic [7:0] part_scan_in [8];

  logic [3:0] result_valid;
  logic [3:0] result_ready;
  logic [127:0] result_data [4];
  logic [3:0] result_last;
  logic [2:0] result_partition [4];

  logic ctu_sent;
  logic [2:0] ctu_partition;
  logic ctu_rejected;
  logic [31:0] ctu_count;
  logic [31:0] rejected_count;
  logic [31:0] error_count;
  logic [7:0][31:0] partition_ctu_count;

  // clocks and resets
  me_clock_divider u_clock_divider (
    .clk(clk),
    .hold(divider_hold),
    .scan_en(scan_en),
    .clk_reg(clk_reg),
    .reg_phase(reg_phase)
  );

  me_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .clk_reg(clk_reg),
    .rst_n(rst_n),
    .axil_aresetn(axil_aresetn),
    .core_reset_n(core_reset_n),
    .spine_reset_n(spine_reset_n),
    .register_reset_n(register_reset_n),
    .divider_hold(divider_hold)
  );

  // register port
  me_axil_regs u_axil_regs (
    .clk_reg(clk_reg),
    .rst_n(register_reset_n),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .ctu_count(ctu_count),
    .rejected_count(rejected_count),
    .error_count(error_count),
    .partition_ctu_count(partition_ctu_count),
    .config_enable(config_enable),
    .config_et_enable(config_et_enable),
    .config_penalty_distance(config_penalty_distance),
    .config_penalty_cost(config_penalty_cost),
    .config_picture_width(config_picture_width)
  );

  me_status_counters u_status_counters (
    .clk(clk),
    .rst_n(core_reset_n),
    .ctu_sent(ctu_sent),
    .ctu_partition(ctu_partition),
    .ctu_rejected(ctu_rejected),
    .message_error(message_error),
    .ctu_count(ctu_count),
    .rejected_count(rejected_count),
    .error_count(error_count),
    .partition_ctu_count(partition_ctu_count)
  );

  // rate control and stream entry
  me_rc_decoder u_rc_decoder (
    .clk(clk),
    .rst_n(core_reset_n),
    .config_enable(config_enable),
    .config_et_enable(config_et_enable),
    .config_penalty_distance(config_penalty_distance),
    .config_penalty_cost(config_penalty_cost),
    .config_picture_width(config_picture_width),
    .rc_valid(rc_valid),
    .rc_ready(rc_ready),
    .rc_data(rc_data),
    .word_valid(command_valid),
    .word_ready(command_ready),
    .word_kind(command_kind),
    .word_tag(command_tag),
    .word_data(command_data),
    .message_error(message_error)
  );

  me_stream_entry u_stream_entry (
    .clk(clk),
    .rst_n(core_reset_n),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .ref_part(ref_part),
    .cur_valid(cur_valid),
    .cur_ready(cur_ready),
    .cur_data(cur_data),
    .cur_part(cur_part),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command_kind(command_kind),
    .command_tag(command_tag),
    .command_data(command_data),
    .out_valid(entry_valid),
    .out_ready(entry_ready),
    .out_kind(entry_kind),
    .out_tag(entry_tag),
    .out_data(entry_data)
  );

  // forward bus along the spine
  me_fwd_slice #(
    .COLUMN(0)
  ) u_fwd_slice0 (
    .clk(clk),
    .rst_n(spine_reset_n[0]),
    .in_valid(entry_valid),
    .in_ready(entry_ready),
    .in_kind(entry_kind),
    .in_tag(entry_tag),
    .in_data(entry_data),
    .upper_valid(part_fwd_valid[0]),
    .upper_ready(part_fwd_ready[0]),
    .lower_valid(part_fwd_valid[1]),
    .lower_ready(part_fwd_ready[1]),
    .east_valid(east_valid[0]),
    .east_ready(east_ready[0]),
    .out_kind(column_kind[0]),
    .out_tag(column_tag[0]),
    .out_data(column_data[0])
  );

  for (genvar k = 1; k < 4; k++) begin : g_fwd
    me_fwd_slice #(
      .COLUMN(k)
    ) u_fwd_slice (
      .clk(clk),
      .rst_n(spine_reset_n[k]),
      .in_valid(east_valid[k - 1]),
      .in_ready(east_ready[k - 1]),
      .in_kind(column_kind[k - 1]),
      .in_tag(column_tag[k - 1]),
      .in_data(column_data[k - 1]),
      .upper_valid(part_fwd_valid[2 * k]),
      .upper_ready(part_fwd_ready[2 * k]),
      .lower_valid(part_fwd_valid[2 * k + 1]),
      .lower_ready(part_fwd_ready[2 * k + 1]),
      .east_valid(east_valid[k]),
      .east_ready(east_ready[k]),
      .out_kind(column_kind[k]),
      .out_tag(column_tag[k]),
      .out_data(column_data[k])
    );
  end

  // no word is tagged beyond the last column
  assign east_ready[3] = 1'b0;

  // scan chains
  // Chain n enters chain n of u_part0 to u_part7 in turn, each through a lockup latch,
  // and leaves the last partition through one more. Placement stitches the top's own
  // flops of chain n between that latch and scan_out[n].
  assign scan_link[0] = scan_in;

  me_scan_lockup u_scan_lockup_part0 (
    .clk(clk),
    .scan_in(scan_link[0]),
    .scan_out(part_scan_in[0])
  );

  me_scan_lockup u_scan_lockup_part1 (
    .clk(clk),
    .scan_in(scan_link[1]),
    .scan_out(part_scan_in[1])
  );

  me_scan_lockup u_scan_lockup_part2 (
    .clk(clk),
    .scan_in(scan_link[2]),
    .scan_out(part_scan_in[2])
  );

  me_scan_lockup u_scan_lockup_part3 (
    .clk(clk),
    .scan_in(scan_link[3]),
    .scan_out(part_scan_in[3])
  );

  me_scan_lockup u_scan_lockup_part4 (
    .clk(clk),
    .scan_in(scan_link[4]),
    .scan_out(part_scan_in[4])
  );

  me_scan_lockup u_scan_lockup_part5 (
    .clk(clk),
    .scan_in(scan_link[5]),
    .scan_out(part_scan_in[5])
  );

  me_scan_lockup u_scan_lockup_part6 (
    .clk(clk),
    .scan_in(scan_link[6]),
    .scan_out(part_scan_in[6])
  );

  me_scan_lockup u_scan_lockup_part7 (
    .clk(clk),
    .scan_in(scan_link[7]),
    .scan_out(part_scan_in[7])
  );

  me_scan_lockup u_scan_lockup_top (
    .clk(clk),
    .scan_in(scan_link[8]),
    .scan_out(scan_out)
  );

  // partitions, upper row u_part(2k) and lower row u_part(2k+1) in spine column k
  me_part u_part0 (
    .clk(clk),
    .rst_n(spine_reset_n[0]),
    .fwd_valid(part_fwd_valid[0]),
    .fwd_ready(part_fwd_ready[0]),
    .fwd_kind(column_kind[0]),
    .fwd_data(column_data[0]),
    .fwd_ref_request(part_ref_request[0]),
    .fwd_cur_request(part_cur_request[0]),
    .fwd_cmd_request(part_cmd_request[0]),
    .res_valid(part_res_valid[0]),
    .res_ready(part_res_ready[0]),
    .res_data(part_res_data[0]),
    .res_last(part_res_last[0]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[0]),
    .scan_out(scan_link[1])
  );

  me_part u_part1 (
    .clk(clk),
    .rst_n(spine_reset_n[0]),
    .fwd_valid(part_fwd_valid[1]),
    .fwd_ready(part_fwd_ready[1]),
    .fwd_kind(column_kind[0]),
    .fwd_data(column_data[0]),
    .fwd_ref_request(part_ref_request[1]),
    .fwd_cur_request(part_cur_request[1]),
    .fwd_cmd_request(part_cmd_request[1]),
    .res_valid(part_res_valid[1]),
    .res_ready(part_res_ready[1]),
    .res_data(part_res_data[1]),
    .res_last(part_res_last[1]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[1]),
    .scan_out(scan_link[2])
  );

  me_part u_part2 (
    .clk(clk),
    .rst_n(spine_reset_n[1]),
    .fwd_valid(part_fwd_valid[2]),
    .fwd_ready(part_fwd_ready[2]),
    .fwd_kind(column_kind[1]),
    .fwd_data(column_data[1]),
    .fwd_ref_request(part_ref_request[2]),
    .fwd_cur_request(part_cur_request[2]),
    .fwd_cmd_request(part_cmd_request[2]),
    .res_valid(part_res_valid[2]),
    .res_ready(part_res_ready[2]),
    .res_data(part_res_data[2]),
    .res_last(part_res_last[2]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[2]),
    .scan_out(scan_link[3])
  );

  me_part u_part3 (
    .clk(clk),
    .rst_n(spine_reset_n[1]),
    .fwd_valid(part_fwd_valid[3]),
    .fwd_ready(part_fwd_ready[3]),
    .fwd_kind(column_kind[1]),
    .fwd_data(column_data[1]),
    .fwd_ref_request(part_ref_request[3]),
    .fwd_cur_request(part_cur_request[3]),
    .fwd_cmd_request(part_cmd_request[3]),
    .res_valid(part_res_valid[3]),
    .res_ready(part_res_ready[3]),
    .res_data(part_res_data[3]),
    .res_last(part_res_last[3]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[3]),
    .scan_out(scan_link[4])
  );

  me_part u_part4 (
    .clk(clk),
    .rst_n(spine_reset_n[2]),
    .fwd_valid(part_fwd_valid[4]),
    .fwd_ready(part_fwd_ready[4]),
    .fwd_kind(column_kind[2]),
    .fwd_data(column_data[2]),
    .fwd_ref_request(part_ref_request[4]),
    .fwd_cur_request(part_cur_request[4]),
    .fwd_cmd_request(part_cmd_request[4]),
    .res_valid(part_res_valid[4]),
    .res_ready(part_res_ready[4]),
    .res_data(part_res_data[4]),
    .res_last(part_res_last[4]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[4]),
    .scan_out(scan_link[5])
  );

  me_part u_part5 (
    .clk(clk),
    .rst_n(spine_reset_n[2]),
    .fwd_valid(part_fwd_valid[5]),
    .fwd_ready(part_fwd_ready[5]),
    .fwd_kind(column_kind[2]),
    .fwd_data(column_data[2]),
    .fwd_ref_request(part_ref_request[5]),
    .fwd_cur_request(part_cur_request[5]),
    .fwd_cmd_request(part_cmd_request[5]),
    .res_valid(part_res_valid[5]),
    .res_ready(part_res_ready[5]),
    .res_data(part_res_data[5]),
    .res_last(part_res_last[5]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[5]),
    .scan_out(scan_link[6])
  );

  me_part u_part6 (
    .clk(clk),
    .rst_n(spine_reset_n[3]),
    .fwd_valid(part_fwd_valid[6]),
    .fwd_ready(part_fwd_ready[6]),
    .fwd_kind(column_kind[3]),
    .fwd_data(column_data[3]),
    .fwd_ref_request(part_ref_request[6]),
    .fwd_cur_request(part_cur_request[6]),
    .fwd_cmd_request(part_cmd_request[6]),
    .res_valid(part_res_valid[6]),
    .res_ready(part_res_ready[6]),
    .res_data(part_res_data[6]),
    .res_last(part_res_last[6]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[6]),
    .scan_out(scan_link[7])
  );

  me_part u_part7 (
    .clk(clk),
    .rst_n(spine_reset_n[3]),
    .fwd_valid(part_fwd_valid[7]),
    .fwd_ready(part_fwd_ready[7]),
    .fwd_kind(column_kind[3]),
    .fwd_data(column_data[3]),
    .fwd_ref_request(part_ref_request[7]),
    .fwd_cur_request(part_cur_request[7]),
    .fwd_cmd_request(part_cmd_request[7]),
    .res_valid(part_res_valid[7]),
    .res_ready(part_res_ready[7]),
    .res_data(part_res_data[7]),
    .res_last(part_res_last[7]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[7]),
    .scan_out(scan_link[8])
  );

  // result chain toward the west
  for (genvar k = 0; k < 3; k++) begin : g_result
    me_result_slice #(
      .COLUMN(k),
      .HAS_EAST(1'b1)
    ) u_result_slice (
      .clk(clk),
      .rst_n(spine_reset_n[k]),
      .upper_valid(part_res_valid[2 * k]),
      .upper_ready(part_res_ready[2 * k]),
      .upper_data(part_res_data[2 * k]),
      .upper_last(part_res_last[2 * k]),
      .lower_valid(part_res_valid[2 * k + 1]),
      .lower_ready(part_res_ready[2 * k + 1]),
      .lower_data(part_res_data[2 * k + 1]),
      .lower_last(part_res_last[2 * k + 1]),
      .east_valid(result_valid[k + 1]),
      .east_ready(result_ready[k + 1]),
      .east_data(result_data[k + 1]),
      .east_last(result_last[k + 1]),
      .east_partition(result_partition[k + 1]),
      .out_valid(result_valid[k]),
      .out_ready(result_ready[k]),
      .out_data(result_data[k]),
      .out_last(result_last[k]),
      .out_partition(result_partition[k])
    );
  end

  me_result_slice #(
    .COLUMN(3),
    .HAS_EAST(1'b0)
  ) u_result_slice3 (
    .clk(clk),
    .rst_n(spine_reset_n[3]),
    .upper_valid(part_res_valid[6]),
    .upper_ready(part_res_ready[6]),
    .upper_data(part_res_data[6]),
    .upper_last(part_res_last[6]),
    .lower_valid(part_res_valid[7]),
    .lower_ready(part_res_ready[7]),
    .lower_data(part_res_data[7]),
    .lower_last(part_res_last[7]),
    .east_valid(1'b0),
    .east_ready(east_result_ready),
    .east_data('0),
    .east_last(1'b0),
    .east_partition('0),
    .out_valid(result_valid[3]),
    .out_ready(result_ready[3]),
    .out_data(result_data[3]),
    .out_last(result_last[3]),
    .out_partition(result_partition[3])
  );

  me_result_merger u_result_merger (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(result_valid[0]),
    .in_ready(result_ready[0]),
    .in_data(result_data[0]),
    .in_last(result_last[0]),
    .in_partition(result_partition[0]),
    .md_valid(md_valid),
    .md_ready(md_ready),
    .md_data(md_data),
    .md_last(md_last),
    .ctu_sent(ctu_sent),
    .ctu_partition(ctu_partition),
    .ctu_rejected(ctu_rejected)
  );

  // request bits toward the fetch unit and rate control
  me_request_path u_request_path (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .spine_reset_n(spine_reset_n),
    .part_ref_request(part_ref_request),
    .part_cur_request(part_cur_request),
    .part_cmd_request(part_cmd_request),
    .ref_request(ref_request),
    .cur_request(cur_request),
    .rc_request(rc_request)
  );

endmodule
