module me_search_core
  import me_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,
  input  logic                                ctu_start,
  input  logic [3:0]                          window_phase,
  input  logic                                et_enable,
  input  logic                                best64_valid,
  input  logic [20:0]                         best64_cost,
  input  logic                                predictors_ready,
  input  logic [1:0]                          pred_count,
  input  logic [7:0]                          pred_dx [0:2],
  input  logic [7:0]                          pred_dy [0:2],
  input  logic [127:0]                        bank_rdata [0:7],
  input  logic [127:0]                        cur_rdata,
  input  logic [63:0]                         quarter_rdata,
  output logic                                search_active,
  output logic [7:0]                          bank_ce,
  output logic [7:0]                          bank_addr [0:7],
  output logic                                cur_ce,
  output logic [7:0]                          cur_addr,
  output logic                                quarter_ce,
  output logic [7:0]                          quarter_addr,
  output logic                                coarse_done,
  output logic                                search_done,
  output logic                                records_done,
  output logic                                rec_valid,
  output logic                                rec_coarse,
  output logic [6:0]                          rec_block,
  output logic [19:0]                         rec_sad [0:CANDIDATE_COLUMNS-1],
  output logic [7:0]                          rec_dx [0:CANDIDATE_COLUMNS-1],
  output logic [7:0]                          rec_dy [0:CANDIDATE_COLUMNS-1],
  output logic [CANDIDATE_COLUMNS-1:0]        rec_live,
  output logic                                rec_group_end
);

  localparam int COLUMNS = CANDIDATE_COLUMNS;

  logic no_fine_done;
  logic [6:2] stage_valid;
  logic load_banks;
  logic [3:0] slot_high;
  logic load_quarter_row;
  logic [3:0] coarse_step;
  logic [1:0] fine_step;
  logic current_load;
  logic [1:0] quarter_current_load;
  logic line_shift;
  logic quarter_shift;
  logic [COLUMNS-1:0] column_lower;
  logic [COLUMNS-1:0] accumulate_lower;
  logic coarse;
  logic [2:0] accumulator_index;
  logic upper_accumulate;
  logic upper_clear;
  logic upper_total_clear;
  logic upper_band_end;
  logic [1:0] upper_band;
  logic lower_accumulate;
  logic lower_clear;
  logic lower_total_clear;
  logic lower_band_end;
  logic [1:0] lower_band;
  logic trigger_fine;
  logic trigger_coarse;
  logic [2:0] trigger_band;
  logic trigger_search_end;
  logic [3:0] trigger_qdy;
  logic trigger_last_qdy;
  logic [7:0] trigger_pred_dx;
  logic [7:0] trigger_upper_dy;
  logic [4:0] trigger_start_offset;
  logic trigger_two_offsets;
  logic [511:0] quarter_row;
  logic [127:0] upper_slice [0:COLUMNS-1];
  logic [127:0] lower_slice [0:COLUMNS-1];
  logic [19:0] column_value [0:COLUMNS-1];
  logic [COLUMNS-1:0] exceeds;
  logic [3:0] read_slot;

  me_search_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .ctu_start(ctu_start),
    .window_phase(window_phase),
    .et_enable(et_enable),
    .best64_valid(best64_valid),
    .predictors_ready(predictors_ready),
    .pred_count(pred_count),
    .pred_dx(pred_dx),
    .pred_dy(pred_dy),
    .exceeds(exceeds),
    .records_done(records_done),
    .search_active(search_active),
    .search_done(search_done),
    .no_fine_done(no_fine_done),
    .stage_valid(stage_valid),
    .bank_ce(bank_ce),
    .bank_addr(bank_addr),
    .cur_ce(cur_ce),
    .cur_addr(cur_addr),
    .quarter_ce(quarter_ce),
    .quarter_addr(quarter_addr),
    .load_banks(load_banks),
    .slot_high(slot_high),
    .load_quarter_row(load_quarter_row),
    .coarse_step(coarse_step),
    .fine_step(fine_step),
    .current_load(current_load),
    .quarter_current_load(quarter_current_load),
    .line_shift(line_shift),
    .quarter_shift(quarter_shift),
    .column_lower(column_lower),
    .accumulate_lower(accumulate_lower),
    .coarse(coarse),
    .accumulator_index(accumulator_index),
    .upper_accumulate(upper_accumulate),
    .upper_clear(upper_clear),
    .upper_total_clear(upper_total_clear),
    .upper_band_end(upper_band_end),
    .upper_band(upper_band),
    .lower_accumulate(lower_accumulate),
    .lower_clear(lower_clear),
    .lower_total_clear(lower_total_clear),
    .lower_band_end(lower_band_end),
    .lower_band(lower_band),
    .trigger_fine(trigger_fine),
    .trigger_coarse(trigger_coarse),
    .trigger_band(trigger_band),
    .trigger_search_end(trigger_search_end),
    .trigger_qdy(trigger_qdy),
    .trigger_last_qdy(trigger_last_qdy),
    .trigger_pred_dx(trigger_pred_dx),
    .trigger_upper_dy(trigger_upper_dy),
    .trigger_start_offset(trigger_start_offset),
    .trigger_two_offsets(trigger_two_offsets)
  );

  me_bank_shifter u_shifter (
    .clk(clk),
    .test_enable(test_enable),
    .rotate_enable(stage_valid[2]),
    .align_enable(stage_valid[3]),
    .bank_rdata(bank_rdata),
    .quarter_row(quarter_row),
    .load_banks(load_banks),
    .slot_high(slot_high),
    .load_quarter_row(load_quarter_row),
    .coarse_step(coarse_step),
    .fine_step(fine_step),
    .upper_slice(upper_slice),
    .lower_slice(lower_slice)
  );

  me_sad_array u_array (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .difference_enable(stage_valid[4]),
    .quad_enable(stage_valid[5]),
    .half_enable(stage_valid[6]),
    .upper_slice(upper_slice),
    .lower_slice(lower_slice),
    .cur_rdata(cur_rdata),
    .quarter_rdata(quarter_rdata),
    .current_load(current_load),
    .quarter_current_load(quarter_current_load),
    .line_shift(line_shift),
    .quarter_shift(quarter_shift),
    .column_lower(column_lower),
    .accumulate_lower(accumulate_lower),
    .coarse(coarse),
    .accumulator_index(accumulator_index),
    .upper_accumulate(upper_accumulate),
    .upper_clear(upper_clear),
    .upper_total_clear(upper_total_clear),
    .upper_band_end(upper_band_end),
    .upper_band(upper_band),
    .lower_accumulate(lower_accumulate),
    .lower_clear(lower_clear),
    .lower_total_clear(lower_total_clear),
    .lower_band_end(lower_band_end),
    .lower_band(lower_band),
    .best64_cost(best64_cost),
    .read_slot(read_slot),
    .quarter_row(quarter_row),
    .column_value(column_value),
    .exceeds(exceeds)
  );

  me_block_records u_records (
    .clk(clk),
    .rst_n(rst_n),
    .trigger_fine(trigger_fine),
    .trigger_coarse(trigger_coarse),
    .trigger_band(trigger_band),
    .trigger_search_end(trigger_search_end),
    .trigger_qdy(trigger_qdy),
    .trigger_last_qdy(trigger_last_qdy),
    .trigger_pred_dx(trigger_pred_dx),
    .trigger_upper_dy(trigger_upper_dy),
    .trigger_start_offset(trigger_start_offset),
    .trigger_two_offsets(trigger_two_offsets),
    .no_fine_done(no_fine_done),
    .column_value(column_value),
    .read_slot(read_slot),
    .rec_valid(rec_valid),
    .rec_coarse(rec_coarse),
    .rec_block(rec_block),
    .rec_sad(rec_sad),
    .rec_dx(rec_dx),
    .rec_dy(rec_dy),
    .rec_live(rec_live),
    .rec_group_end(rec_group_end),
    .coarse_done(coarse_done),
    .records_done(records_done)
  );

endmodule
