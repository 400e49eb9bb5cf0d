module me_part
  import me_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fwd_valid,
  output logic         fwd_ready,
  input  logic [1:0]   fwd_kind,
  input  logic [127:0] fwd_data,
  output logic         fwd_ref_request,
  output logic         fwd_cur_request,
  output logic         fwd_cmd_request,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         res_last,

  input  logic         scan_en,
  // chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // reset pin register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // forward port
  logic         arrival_valid;
  logic [1:0]   arrival_kind;
  logic         head_valid;
  logic [1:0]   head_kind;
  logic [127:0] head_data;
  logic         head_pop;

  me_fwd_input u_fwd_input (
    .clk(clk),
    .rst_n(reset_n),
    .fwd_valid(fwd_valid),
    .fwd_kind(fwd_kind),
    .fwd_data(fwd_data),
    .fwd_ready(fwd_ready),
    .arrival_valid(arrival_valid),
    .arrival_kind(arrival_kind),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_data(head_data),
    .head_pop(head_pop)
  );

  // window loader
  logic         load_open;
  logic         command_open;
  logic [3:0]   load_phase;
  logic [7:0]   load_column;
  logic [7:0]   load_picture_width;
  logic         copy_start;
  logic         ctu_start;
  logic         command_valid;
  logic [7:0]   command_column;
  logic         command_first;
  logic [5:0]   command_qp;
  logic [12:0]  command_lambda;
  logic [7:0]   command_refresh_column;
  logic [7:0]   command_refresh_width;
  logic [7:0]   command_penalty_distance;
  logic [15:0]  command_penalty_cost;
  logic         command_early_termination;
  logic [7:0]   command_picture_width;
  logic         reference_loaded;
  logic         current_loaded;
  logic         loader_idle;
  logic         copy_done;
  logic [7:0]   loader_bank_write;
  logic         loader_current_write;
  logic [7:0]   loader_write_address;
  logic [127:0] loader_write_data;
  logic         loader_quarter_write;
  logic [7:0]   loader_quarter_address;
  logic [63:0]  loader_quarter_data;
  logic         bitmap_ce;
  logic         bitmap_we;
  logic [7:0]   bitmap_address;
  logic [31:0]  bitmap_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  bitmap_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         copy_write;
  logic [4:0]   copy_column;
  logic [17:0]  copy_bits;

  me_window_loader u_window_loader (
    .clk(clk),
    .rst_n(reset_n),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_data(head_data),
    .head_pop(head_pop),
    .load_open(load_open),
    .command_open(command_open),
    .window_phase(load_phase),
    .ctu_column(load_column),
    .picture_width(load_picture_width),
    .ctu_start(ctu_start),
    .copy_start(copy_start),
    .command_valid(command_valid),
    .command_column(command_column),
    .command_first(command_first),
    .command_qp(command_qp),
    .command_lambda(command_lambda),
    .command_refresh_column(command_refresh_column),
    .command_refresh_width(command_refresh_width),
    .command_penalty_distance(command_penalty_distance),
    .command_penalty_cost(command_penalty_cost),
    .command_early_termination(command_early_termination),
    .command_picture_width(command_picture_width),
    .reference_loaded(reference_loaded),
    .current_loaded(current_loaded),
    .idle(loader_idle),
    .copy_done(copy_done),
    .bank_write(loader_bank_write),
    .current_write(loader_current_write),
    .write_address(loader_write_address),
    .write_data(loader_write_data),
    .quarter_write(loader_quarter_write),
    .quarter_address(loader_quarter_address),
    .quarter_data(loader_quarter_data),
    .bitmap_ce(bitmap_ce),
    .bitmap_we(bitmap_we),
    .bitmap_address(bitmap_address),
    .bitmap_wdata(bitmap_wdata),
    .bitmap_rdata(bitmap_rdata[17:0]),
    .copy_write(copy_write),
    .copy_column(copy_column),
    .copy_bits(copy_bits)
  );

  // CTU control
  logic         search_active;
  logic         search_done;
  logic         records_done;
  logic         coarse_done;
  logic [3:0]   window_phase;
  logic         et_enable;
  logic         block0_valid;
  logic [7:0]   block0_dx;
  logic [7:0]   block0_dy;
  logic [12:0]  lambda16;
  logic [15:0]  penalty_cost;
  logic [15:0]  zone_low;
  logic [15:0]  zone_high;
  logic [7:0]   mvp_x;
  logic [7:0]   mvp_y;
  logic         results_sent;
  logic         results_pending;
  logic         result_start;
  logic [7:0]   result_column;
  logic [5:0]   result_qp;
  logic         result_first;

  me_ctu_control u_ctu_control (
    .clk(clk),
    .rst_n(reset_n),
    .command_valid(command_valid),
    .command_column(command_column),
    .command_first(command_first),
    .command_qp(command_qp),
    .command_lambda(command_lambda),
    .command_refresh_column(command_refresh_column),
    .command_refresh_width(command_refresh_width),
    .command_penalty_distance(command_penalty_distance),
    .command_penalty_cost(command_penalty_cost),
    .command_early_termination(command_early_termination),
    .command_picture_width(command_picture_width),
    .arrival_valid(arrival_valid),
    .arrival_kind(arrival_kind),
    .fwd_cmd_request(fwd_cmd_request),
    .fwd_cur_request(fwd_cur_request),
    .fwd_ref_request(fwd_ref_request),
    .reference_loaded(reference_loaded),
    .current_loaded(current_loaded),
    .loader_idle(loader_idle),
    .copy_done(copy_done),
    .load_open(load_open),
    .command_open(command_open),
    .load_phase(load_phase),
    .load_column(load_column),
    .load_picture_width(load_picture_width),
    .copy_start(copy_start),
    .ctu_start(ctu_start),
    .search_active(search_active),
    .search_done(search_done),
    .records_done(records_done),
    .window_phase(window_phase),
    .et_enable(et_enable),
    .block0_valid(block0_valid),
    .block0_dx(block0_dx),
    .block0_dy(block0_dy),
    .lambda16(lambda16),
    .penalty_cost(penalty_cost),
    .zone_low(zone_low),
    .zone_high(zone_high),
    .mvp_x(mvp_x),
    .mvp_y(mvp_y),
    .results_sent(results_sent),
    .results_pending(results_pending),
    .result_start(result_start),
    .result_column(result_column),
    .result_qp(result_qp),
    .result_first(result_first)
  );

  // search core
  logic                                best64_valid;
  logic [20:0]                         best64_cost;
  logic                                predictors_ready;
  logic [1:0]                          pred_count;
  logic [7:0]                          pred_dx [0:2];
  logic [7:0]                          pred_dy [0:2];
  logic [127:0]                        bank_rdata [0:7];
  logic [127:0]                        current_rdata;
  logic [63:0]                         quarter_rdata;
  logic [7:0]                          core_bank_ce;
  logic [7:0]                          core_bank_addr [0:7];
  logic                                core_current_ce;
  logic [7:0]                          core_current_addr;
  logic                                core_quarter_ce;
  logic [7:0]                          core_quarter_addr;
  logic                                rec_valid;
  logic                                rec_coarse;
  logic [6:0]                          rec_block;
  logic [19:0]                         rec_sad [0:CANDIDATE_COLUMNS-1];
  logic [7:0]                          rec_dx [0:CANDIDATE_COLUMNS-1];
  logic [7:0]                          rec_dy [0:CANDIDATE_COLUMNS-1];
  logic [CANDIDATE_COLUMNS-1:0]        rec_live;

  me_search_core u_search_core (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(scan_en),
    .ctu_start(ctu_start),
    .window_phase(window_phase),
    .et_enable(et_enable),
    .best64_valid(best64_valid),
    .best64_cost(best64_cost),
    .predictors_ready(predictors_ready),
    .pred_count(pred_count),
    .pred_dx(pred_dx),
    .pred_dy(pred_dy),
    .bank_rdata(bank_rdata),
    .cur_rdata(current_rdata),
    .quarter_rdata(quarter_rdata),
    .search_active(search_active),
    .bank_ce(core_bank_ce),
    .bank_addr(core_bank_addr),
    .cur_ce(core_current_ce),
    .cur_addr(core_current_addr),
    .quarter_ce(core_quarter_ce),
    .quarter_addr(core_quarter_addr),
    .coarse_done(coarse_done),
    .search_done(search_done),
    .records_done(records_done),
    .rec_valid(rec_valid),
    .rec_coarse(rec_coarse),
    .rec_block(rec_block),
    .rec_sad(rec_sad),
    .rec_dx(rec_dx),
    .rec_dy(rec_dy),
    .rec_live(rec_live),
    /* verilator lint_off PINCONNECTEMPTY */
    .rec_group_end()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // cost unit
  logic        fine_valid;
  logic [6:0]  fine_block;
  logic [20:0] fine_cost;
  logic [7:0]  fine_dx;
  logic [7:0]  fine_dy;
  logic        coarse_valid;
  logic [20:0] coarse_cost;
  logic [7:0]  coarse_dx;
  logic [7:0]  coarse_dy;
  logic        coarse_finished;

  me_cost_unit u_cost_unit (
    .clk(clk),
    .rst_n(reset_n),
    .lambda16(lambda16),
    .penalty_cost(penalty_cost),
    .zone_low(zone_low),
    .zone_high(zone_high),
    .mvp_x(mvp_x),
    .mvp_y(mvp_y),
    .copy_write(copy_write),
    .copy_column(copy_column),
    .copy_bits(copy_bits),
    .rec_valid(rec_valid),
    .rec_coarse(rec_coarse),
    .rec_block(rec_block),
    .rec_sad(rec_sad),
    .rec_dx(rec_dx),
    .rec_dy(rec_dy),
    .rec_live(rec_live),
    .coarse_done(coarse_done),
    .fine_valid(fine_valid),
    .fine_block(fine_block),
    .fine_cost(fine_cost),
    .fine_dx(fine_dx),
    .fine_dy(fine_dy),
    .coarse_valid(coarse_valid),
    .coarse_cost(coarse_cost),
    .coarse_dx(coarse_dx),
    .coarse_dy(coarse_dy),
    .coarse_finished(coarse_finished)
  );

  // best-candidate tracker
  logic        any_valid;
  logic        read_enable;
  logic [6:0]  read_block;
  logic        read_valid;
  logic [20:0] read_cost;
  logic [7:0]  read_dx;
  logic [7:0]  read_dy;

  me_best_tracker u_best_tracker (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(scan_en),
    .ctu_start(ctu_start),
    .fine_valid(fine_valid),
    .fine_block(fine_block),
    .fine_cost(fine_cost),
    .fine_dx(fine_dx),
    .fine_dy(fine_dy),
    .coarse_valid(coarse_valid),
    .coarse_cost(coarse_cost),
    .coarse_dx(coarse_dx),
    .coarse_dy(coarse_dy),
    .coarse_finished(coarse_finished),
    .results_pending(results_pending),
    .predictors_ready(predictors_ready),
    .pred_count(pred_count),
    .pred_dx(pred_dx),
    .pred_dy(pred_dy),
    .best64_valid(best64_valid),
    .best64_cost(best64_cost),
    .block0_valid(block0_valid),
    .block0_dx(block0_dx),
    .block0_dy(block0_dy),
    .any_valid(any_valid),
    .read_enable(read_enable),
    .read_block(read_block),
    .read_valid(read_valid),
    .read_cost(read_cost),
    .read_dx(read_dx),
    .read_dy(read_dy)
  );

  // results
  me_result_output u_result_output (
    .clk(clk),
    .rst_n(reset_n),
    .result_start(result_start),
    .result_column(result_column),
    .result_qp(result_qp),
    .result_first(result_first),
    .any_valid(any_valid),
    .results_sent(results_sent),
    .read_enable(read_enable),
    .read_block(read_block),
    .read_valid(read_valid),
    .read_cost(read_cost),
    .read_dx(read_dx),
    .read_dy(read_dy),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_last(res_last)
  );

  // window banks, the search core owns the read ports while it searches
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    me_sram_256x128 u_bank (
      .clk(clk),
      .ce(search_active ? core_bank_ce[bank] : loader_bank_write[bank]),
      .we(~search_active & loader_bank_write[bank]),
      .addr(search_active ? core_bank_addr[bank] : loader_write_address),
      .wdata(loader_write_data),
      .rdata(bank_rdata[bank])
    );
  end

  // current CTU
  me_sram_256x128 u_current (
    .clk(clk),
    .ce(search_active ? core_current_ce : loader_current_write),
    .we(~search_active & loader_current_write),
    .addr(search_active ? core_current_addr : loader_write_address),
    .wdata(loader_write_data),
    .rdata(current_rdata)
  );

  // quarter window and quarter current block
  me_sram_256x64 u_quarter (
    .clk(clk),
    .ce(search_active ? core_quarter_ce : loader_quarter_write),
    .we(~search_active & loader_quarter_write),
    .addr(search_active ? core_quarter_addr : loader_quarter_address),
    .wdata(loader_quarter_data),
    .rdata(quarter_rdata)
  );

  // clean-area bitmap, bits 31 to 18 are written 0 and never read
  me_sram_256x32 u_bitmap (
    .clk(clk),
    .ce(bitmap_ce),
    .we(bitmap_we),
    .addr(bitmap_address),
    .wdata(bitmap_wdata),
    .rdata(bitmap_rdata)
  );

endmodule
