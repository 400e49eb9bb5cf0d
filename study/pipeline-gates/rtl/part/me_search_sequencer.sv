module me_search_sequencer
  import me_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ctu_start,
  input  logic [3:0]                   window_phase,
  input  logic                         et_enable,
  input  logic                         best64_valid,
  input  logic                         predictors_ready,
  input  logic [1:0]                   pred_count,
  input  logic [7:0]                   pred_dx [0:2],
  input  logic [7:0]                   pred_dy [0:2],
  input  logic [CANDIDATE_COLUMNS-1:0] exceeds,
  input  logic                         records_done,
  output logic                         search_active,
  output logic                         search_done,
  output logic                         no_fine_done,
  output logic [7:0]                   bank_ce,
  output logic [7:0]                   bank_addr [0:7],
  output logic                         cur_ce,
  output logic [7:0]                   cur_addr,
  output logic                         quarter_ce,
  output logic [7:0]                   quarter_addr,
  output logic [6:2]                   stage_valid,
  output logic                         load_banks,
  output logic [3:0]                   slot_high,
  output logic                         load_quarter_row,
  output logic [3:0]                   coarse_step,
  output logic [1:0]                   fine_step,
  output logic                         current_load,
  output logic [1:0]                   quarter_current_load,
  output logic                         line_shift,
  output logic                         quarter_shift,
  output logic [CANDIDATE_COLUMNS-1:0] column_lower,
  output logic [CANDIDATE_COLUMNS-1:0] accumulate_lower,
  output logic                         coarse,
  output logic [2:0]                   accumulator_index,
  output logic                         upper_accumulate,
  output logic                         upper_clear,
  output logic                         upper_total_clear,
  output logic                         upper_band_end,
  output logic [1:0]                   upper_band,
  output logic                         lower_accumulate,
  output logic                         lower_clear,
  output logic                         lower_total_clear,
  output logic                         lower_band_end,
  output logic [1:0]                   lower_band,
  output logic                         trigger_fine,
  output logic                         trigger_coarse,
  output logic [2:0]                   trigger_band,
  output logic                         trigger_search_end,
  output logic [3:0]                   trigger_qdy,
  output logic                         trigger_last_qdy,
  output logic [7:0]                   trigger_pred_dx,
  output logic [7:0]                   trigger_upper_dy,
  output logic [4:0]                   trigger_start_offset,
  output logic                         trigger_two_offsets
);

  localparam int COLUMNS = CANDIDATE_COLUMNS;
  localparam int PASSES = (45 + COLUMNS - 1) / COLUMNS;
  localparam int GROUPS = (289 + COLUMNS - 1) / COLUMNS;

  typedef enum logic [2:0] {
    IDLE,
    COARSE,
    PREDICTOR_WAIT,
    FINE_PREPARE,
    FINE,
    FINE_TAIL,
    DRAIN
  } state_t;

  state_t state;
  logic [3:0] phase;
  logic et_enabled;
  logic [1:0] tail_count;
  logic prepare_count;

  // coarse position
  logic coarse_reading;
  logic [3:0] qdy_index;
  logic [3:0] block_row;
  logic [3:0] read_step;

  // predictors
  logic [1:0] predictor_total;
  logic [7:0] predictor_dx [0:2];
  logic [7:0] predictor_dy [0:2];

  // next group, by index
  logic [1:0] next_predictor;
  logic [5:0] next_group;
  logic [4:0] next_offset;
  logic [4:0] next_row;
  logic next_none;

  // next group, prepared
  logic [3:0] prepared_column;
  logic [3:0] prepared_rotation;
  logic [6:0] prepared_row_base;
  logic [7:0] prepared_upper_dy;
  logic [7:0] prepared_pred_dx;
  logic [4:0] prepared_offset;
  logic prepared_two;

  // group in issue
  logic [3:0] group_column;
  logic [3:0] group_rotation;
  logic [6:0] group_row_base;
  logic [4:0] group_offset;
  logic group_two;
  logic group_parity;
  logic [6:0] fine_row;
  logic [1:0] segment;
  logic [6:0] last_row;

  // group descriptors, two in flight at most
  logic [1:0][7:0] descriptor_pred_dx;
  logic [1:0][7:0] descriptor_upper_dy;
  logic [1:0][4:0] descriptor_offset;
  logic [1:0] descriptor_two;

  // issue
  logic issue_fine;
  logic issue_quarter;
  logic group_last;
  logic load_group;
  logic [3:0] first_column;
  logic [6:0] window_row;
  logic [7:0] issue_bank_ce;
  logic [7:0] issue_bank_high;
  logic [5:0] issue_rotation;
  logic issue_pass;
  logic [2:0] issue_pass_index;

  // control pipeline, stage k is aligned with the bank read issued k cycles earlier
  logic [6:0] fine_valid_pipe;
  logic [6:0][6:0] fine_row_pipe;
  logic [6:0][1:0] segment_pipe;
  logic [6:0] parity_pipe;
  logic [6:0] group_end_pipe;
  logic [6:0] search_end_pipe;
  logic [3:0][5:0] rotation_pipe;
  logic [1:0][3:0] slot_high_pipe;
  logic [1:0] quarter_reference_pipe;
  logic [1:0] quarter_current_pipe;
  logic [1:0] quarter_half_pipe;
  logic [6:0] pass_valid_pipe;
  logic [6:0][2:0] pass_index_pipe;
  logic [6:0] pass_first_pipe;
  logic [6:0] pass_last_pipe;
  logic [6:0][3:0] pass_qdy_pipe;

  // early termination
  logic [2:0] check_pipe;
  logic [2:0] check_band;
  logic best_valid_sampled;
  logic check_candidate;
  logic [COLUMNS-1:0] group_live;
  logic stop_group;

  function automatic logic [COLUMNS-1:0] lower_mask(input logic two, input logic [4:0] offset);
    for (int j = 0; j < COLUMNS; j++) begin
      lower_mask[j] = two && (6'(offset) + 6'(j) >= 6'd17);
    end
  endfunction

  // issue logic
  always_comb begin
    issue_fine = state == FINE;
    issue_quarter = state == COARSE && coarse_reading;
    first_column = group_column + 4'(segment);
    window_row = group_row_base + fine_row;
    group_last = fine_row == last_row && segment == 2'd3;
    for (int b = 0; b < 8; b++) begin
      logic [1:0] quadrant;
      quadrant = 2'((4'(b) - first_column) >> 2);
      issue_bank_ce[b] = issue_fine && !quadrant[0];
      issue_bank_high[b] = quadrant[1];
    end
    if (issue_quarter && read_step == 4'd8) begin
      issue_pass = 1'b1;
      issue_pass_index = 3'd0;
    end
    else if (pass_valid_pipe[0] && pass_index_pipe[0] != 3'(PASSES - 1)) begin
      issue_pass = 1'b1;
      issue_pass_index = pass_index_pipe[0] + 3'd1;
    end
    else begin
      issue_pass = 1'b0;
      issue_pass_index = pass_index_pipe[0];
    end
    // a coarse pass rotates the row to quarter column 2 + C * pass, less the 17 of the upper slice
    if (issue_fine) begin
      issue_rotation = {first_column[1:0], group_rotation};
    end
    else begin
      issue_rotation = 6'(COLUMNS * int'(issue_pass_index) + 49);
    end
    load_group = (state == FINE_PREPARE && prepare_count) || (issue_fine && group_last && !next_none);
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      search_active <= 1'b0;
      search_done <= 1'b0;
      no_fine_done <= 1'b0;
      coarse_reading <= 1'b0;
      qdy_index <= 4'd0;
      block_row <= 4'd0;
      read_step <= 4'd0;
      tail_count <= 2'd0;
      prepare_count <= 1'b0;
    end
    else begin
      search_done <= 1'b0;
      no_fine_done <= 1'b0;
      case (state)
        IDLE: begin
          if (ctu_start) begin
            state <= COARSE;
            search_active <= 1'b1;
            coarse_reading <= 1'b1;
            qdy_index <= 4'd0;
            block_row <= 4'd0;
            read_step <= 4'd0;
          end
        end

        COARSE: begin
          if (coarse_reading) begin
            if (read_step != 4'd9) begin
              read_step <= read_step + 4'd1;
            end
            else begin
              read_step <= 4'd0;
              block_row <= block_row + 4'd1;
              if (block_row == 4'd15) begin
                qdy_index <= qdy_index + 4'd1;
                if (qdy_index == 4'd12) begin
                  coarse_reading <= 1'b0;
                end
              end
            end
          end
          else if (!issue_pass) begin
            state <= PREDICTOR_WAIT;
          end
        end

        PREDICTOR_WAIT: begin
          if (predictors_ready) begin
            if (pred_count == 2'd0) begin
              state <= DRAIN;
              search_active <= 1'b0;
              search_done <= 1'b1;
              no_fine_done <= 1'b1;
            end
            else begin
              state <= FINE_PREPARE;
              prepare_count <= 1'b0;
            end
          end
        end

        FINE_PREPARE: begin
          prepare_count <= 1'b1;
          if (prepare_count) begin
            state <= FINE;
          end
        end

        FINE: begin
          if (group_last && next_none) begin
            state <= FINE_TAIL;
            tail_count <= 2'd0;
          end
        end

        // the current-CTU read trails the last bank read by two cycles
        FINE_TAIL: begin
          tail_count <= tail_count + 2'd1;
          if (tail_count == 2'd2) begin
            state <= DRAIN;
            search_active <= 1'b0;
            search_done <= 1'b1;
          end
        end

        DRAIN: begin
          if (records_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CTU settings
  always_ff @(posedge clk) begin
    if (state == IDLE && ctu_start) begin
      phase <= window_phase;
      et_enabled <= et_enable;
    end
    if (state == PREDICTOR_WAIT && predictors_ready) begin
      predictor_total <= pred_count;
      predictor_dx <= pred_dx;
      predictor_dy <= pred_dy;
    end
  end

  // group order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_predictor <= 2'd0;
      next_group <= 6'd0;
      next_offset <= 5'd0;
      next_row <= 5'd0;
      next_none <= 1'b0;
    end
    else if (state == PREDICTOR_WAIT) begin
      next_predictor <= 2'd0;
      next_group <= 6'd0;
      next_offset <= 5'd0;
      next_row <= 5'd0;
      next_none <= 1'b0;
    end
    else if (load_group) begin
      if (next_group == 6'(GROUPS - 1)) begin
        next_group <= 6'd0;
        next_offset <= 5'd0;
        next_row <= 5'd0;
        if (next_predictor + 2'd1 == predictor_total) begin
          next_none <= 1'b1;
        end
        else begin
          next_predictor <= next_predictor + 2'd1;
        end
      end
      else begin
        next_group <= next_group + 6'd1;
        if (6'(next_offset) + 6'(COLUMNS) >= 6'd17) begin
          next_offset <= 5'(6'(next_offset) + 6'(COLUMNS) - 6'd17);
          next_row <= next_row + 5'd1;
        end
        else begin
          next_offset <= next_offset + 5'(COLUMNS);
        end
      end
    end
  end

  // settles one cycle after the index moves, and a group lasts at least 64 cycles
  always_ff @(posedge clk) begin
    logic [7:0] pred_dx_selected;
    logic [7:0] pred_dy_selected;
    logic [7:0] base;
    case (next_predictor)
      2'd1: begin
        pred_dx_selected = predictor_dx[1];
        pred_dy_selected = predictor_dy[1];
      end
      2'd2: begin
        pred_dx_selected = predictor_dx[2];
        pred_dy_selected = predictor_dy[2];
      end
      default: begin
        pred_dx_selected = predictor_dx[0];
        pred_dy_selected = predictor_dy[0];
      end
    endcase
    base = pred_dx_selected + 8'd71 + 8'(next_offset);
    prepared_column <= phase + base[7:4];
    prepared_rotation <= base[3:0];
    prepared_row_base <= pred_dy_selected[6:0] + 7'd24 + 7'(next_row);
    prepared_upper_dy <= pred_dy_selected - 8'd8 + 8'(next_row);
    prepared_pred_dx <= pred_dx_selected;
    prepared_offset <= next_offset;
    prepared_two <= (6'(next_offset) + 6'(COLUMNS) > 6'd17) && (next_row < 5'd16);
  end

  // group in issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_parity <= 1'b0;
      fine_row <= 7'd0;
      segment <= 2'd0;
      last_row <= 7'd63;
    end
    else if (load_group) begin
      group_parity <= !group_parity;
      fine_row <= 7'd0;
      segment <= 2'd0;
      last_row <= prepared_two ? 7'd64 : 7'd63;
    end
    else if (issue_fine) begin
      segment <= segment + 2'd1;
      if (segment == 2'd3) begin
        fine_row <= fine_row + 7'd1;
      end
      if (stop_group) begin
        last_row <= 7'({check_band, 3'b111}) + 7'd8 + 7'(group_two);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_group) begin
      group_column <= prepared_column;
      group_rotation <= prepared_rotation;
      group_row_base <= prepared_row_base;
      group_offset <= prepared_offset;
      group_two <= prepared_two;
      descriptor_pred_dx[!group_parity] <= prepared_pred_dx;
      descriptor_upper_dy[!group_parity] <= prepared_upper_dy;
      descriptor_offset[!group_parity] <= prepared_offset;
      descriptor_two[!group_parity] <= prepared_two;
    end
  end

  // A: memory addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 8'd0;
      quarter_ce <= 1'b0;
      cur_ce <= 1'b0;
    end
    else begin
      bank_ce <= issue_bank_ce;
      quarter_ce <= issue_quarter;
      cur_ce <= fine_valid_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (issue_bank_ce[b]) begin
        bank_addr[b] <= {issue_bank_high[b], window_row};
      end
    end
    if (issue_quarter) begin
      if (read_step[3]) begin
        quarter_addr <= {3'b111, block_row, read_step[0]};
      end
      else begin
        quarter_addr <= {5'(qdy_index) + 5'(block_row), 3'(phase[3:1] + read_step[2:0])};
      end
    end
    // the lower offset of a 65-row group reads current row 63 again in its last row
    if (fine_valid_pipe[1]) begin
      cur_addr <= {fine_row_pipe[1][6] ? 6'd63 : fine_row_pipe[1][5:0], segment_pipe[1]};
    end
  end

  // control pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_valid_pipe <= '0;
      pass_valid_pipe <= '0;
      quarter_reference_pipe <= '0;
      quarter_current_pipe <= '0;
    end
    else begin
      fine_valid_pipe <= {fine_valid_pipe[5:0], issue_fine};
      pass_valid_pipe <= {pass_valid_pipe[5:0], issue_pass};
      quarter_reference_pipe <= {quarter_reference_pipe[0], issue_quarter && !read_step[3]};
      quarter_current_pipe <= {quarter_current_pipe[0], issue_quarter && read_step[3]};
    end
  end

  always_ff @(posedge clk) begin
    fine_row_pipe <= {fine_row_pipe[5:0], fine_row};
    segment_pipe <= {segment_pipe[5:0], segment};
    parity_pipe <= {parity_pipe[5:0], group_parity};
    group_end_pipe <= {group_end_pipe[5:0], issue_fine && group_last};
    search_end_pipe <= {search_end_pipe[5:0], issue_fine && group_last && next_none};
    rotation_pipe <= {rotation_pipe[2:0], issue_rotation};
    slot_high_pipe <= {slot_high_pipe[0], issue_bank_ce[7:4]};
    quarter_half_pipe <= {quarter_half_pipe[0], read_step[0]};
    pass_index_pipe <= {pass_index_pipe[5:0], issue_pass_index};
    if (issue_quarter && read_step == 4'd8) begin
      pass_first_pipe[0] <= block_row == 4'd0;
      pass_last_pipe[0] <= block_row == 4'd15;
      pass_qdy_pipe[0] <= qdy_index;
    end
    pass_first_pipe[6:1] <= pass_first_pipe[5:0];
    pass_last_pipe[6:1] <= pass_last_pipe[5:0];
    pass_qdy_pipe[6:1] <= pass_qdy_pipe[5:0];
  end

  // capture enables of S1 to T2, fine or coarse
  assign stage_valid = fine_valid_pipe[6:2] | pass_valid_pipe[6:2];

  // R, S1, S2 and the current row
  assign load_banks = fine_valid_pipe[1];
  assign slot_high = slot_high_pipe[1];
  assign load_quarter_row = pass_valid_pipe[1] && pass_index_pipe[1] == 3'd0;
  assign quarter_shift = quarter_reference_pipe[1];
  assign quarter_current_load = {quarter_current_pipe[1] && quarter_half_pipe[1], quarter_current_pipe[1] && !quarter_half_pipe[1]};
  assign coarse_step = rotation_pipe[2][5:2];
  assign fine_step = rotation_pipe[3][1:0];
  assign current_load = fine_valid_pipe[3];
  assign line_shift = fine_valid_pipe[4];

  // D: which columns take the lower offset
  always_ff @(posedge clk) begin
    column_lower <= fine_valid_pipe[3] ? lower_mask(descriptor_two[parity_pipe[3]], descriptor_offset[parity_pipe[3]]) : '0;
  end

  // C: accumulate and band ends
  always_ff @(posedge clk) begin
    logic fine_end;
    logic [6:0] lower_row;
    logic upper_end;
    logic lower_end;
    logic coarse_end;
    logic two;
    fine_end = segment_pipe[6] == 2'd3;
    lower_row = fine_row_pipe[6] - 7'd1;
    upper_end = fine_valid_pipe[6] && !fine_row_pipe[6][6] && fine_row_pipe[6][2:0] == 3'd7 && fine_end;
    lower_end = fine_valid_pipe[6] && fine_row_pipe[6] != 7'd0 && lower_row[2:0] == 3'd7 && fine_end;
    coarse_end = pass_valid_pipe[6] && pass_last_pipe[6] && pass_index_pipe[6] == 3'(PASSES - 1);
    two = descriptor_two[parity_pipe[6]];
    if (!rst_n) begin
      upper_accumulate <= 1'b0;
      lower_accumulate <= 1'b0;
      trigger_fine <= 1'b0;
      trigger_coarse <= 1'b0;
    end
    else begin
      upper_accumulate <= (fine_valid_pipe[6] && !fine_row_pipe[6][6]) || pass_valid_pipe[6];
      lower_accumulate <= fine_valid_pipe[6] && fine_row_pipe[6] != 7'd0;
      trigger_fine <= two ? lower_end : upper_end;
      trigger_coarse <= coarse_end;
    end
    coarse <= pass_valid_pipe[6];
    accumulator_index <= pass_valid_pipe[6] ? pass_index_pipe[6] : {1'b0, segment_pipe[6]};
    upper_clear <= pass_valid_pipe[6] ? pass_first_pipe[6] : fine_row_pipe[6][2:0] == 3'd0;
    upper_total_clear <= fine_row_pipe[6] == 7'd0 && segment_pipe[6] == 2'd0;
    upper_band_end <= pass_valid_pipe[6] ? coarse_end : fine_row_pipe[6][2:0] == 3'd7 && fine_end;
    upper_band <= fine_row_pipe[6][4:3];
    lower_clear <= lower_row[2:0] == 3'd0;
    lower_total_clear <= lower_row == 7'd0 && segment_pipe[6] == 2'd0;
    lower_band_end <= lower_row[2:0] == 3'd7 && fine_end;
    lower_band <= lower_row[4:3];
    accumulate_lower <= fine_valid_pipe[6] ? lower_mask(two, descriptor_offset[parity_pipe[6]]) : '0;
    trigger_band <= two ? lower_row[5:3] : fine_row_pipe[6][5:3];
    trigger_search_end <= search_end_pipe[6];
    trigger_qdy <= pass_qdy_pipe[6];
    trigger_last_qdy <= pass_qdy_pipe[6] == 4'd12;
    trigger_pred_dx <= descriptor_pred_dx[parity_pipe[6]];
    trigger_upper_dy <= descriptor_upper_dy[parity_pipe[6]];
    trigger_start_offset <= descriptor_offset[parity_pipe[6]];
    trigger_two_offsets <= two;
    check_candidate <= !group_end_pipe[6];
  end

  // early termination
  // the check of band b always finds its own group in issue, because band b + 1 of that group runs 32 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pipe <= 3'd0;
    end
    else begin
      check_pipe <= {check_pipe[1:0], trigger_fine && check_candidate && trigger_band <= 3'd5};
    end
  end

  always_ff @(posedge clk) begin
    best_valid_sampled <= best64_valid;
    if (trigger_fine) begin
      check_band <= trigger_band;
    end
  end

  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      group_live[j] = group_two || (6'(group_offset) + 6'(j) < 6'd17);
    end
    stop_group = check_pipe[2] && et_enabled && best_valid_sampled && (&(exceeds | ~group_live));
  end

endmodule
