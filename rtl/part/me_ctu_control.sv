module me_ctu_control
  import me_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        command_valid,
  input  logic [7:0]  command_column,
  input  logic        command_first,
  input  logic [5:0]  command_qp,
  input  logic [12:0] command_lambda,
  input  logic [7:0]  command_refresh_column,
  input  logic [7:0]  command_refresh_width,
  input  logic [7:0]  command_penalty_distance,
  input  logic [15:0] command_penalty_cost,
  input  logic        command_early_termination,
  input  logic [7:0]  command_picture_width,

  input  logic        arrival_valid,
  input  logic [1:0]  arrival_kind,
  output logic        fwd_cmd_request,
  output logic        fwd_cur_request,
  output logic        fwd_ref_request,

  input  logic        reference_loaded,
  input  logic        current_loaded,
  input  logic        loader_idle,
  input  logic        copy_done,
  output logic        load_open,
  output logic        command_open,
  output logic [3:0]  load_phase,
  output logic [7:0]  load_column,
  output logic [7:0]  load_picture_width,
  output logic        copy_start,
  output logic        ctu_start,

  input  logic        search_active,
  input  logic        search_done,
  input  logic        records_done,
  output logic [3:0]  window_phase,
  output logic        et_enable,

  input  logic        block0_valid,
  input  logic [7:0]  block0_dx,
  input  logic [7:0]  block0_dy,
  output logic [12:0] lambda16,
  output logic [15:0] penalty_cost,
  output logic [15:0] zone_low,
  output logic [15:0] zone_high,
  output logic [7:0]  mvp_x,
  output logic [7:0]  mvp_y,

  input  logic        results_sent,
  output logic        results_pending,
  output logic        result_start,
  output logic [7:0]  result_column,
  output logic [5:0]  result_qp,
  output logic        result_first
);

  // cost unit, minimum over the columns, tracker lookup, compare and write
  localparam int DRAIN_CYCLES = 4 + $clog2(CANDIDATE_COLUMNS) + 4;

  // received command
  logic        command_pending;
  logic        pending_first;
  logic [5:0]  pending_qp;
  logic [12:0] pending_lambda;
  logic [7:0]  pending_refresh_column;
  logic [7:0]  pending_refresh_width;
  logic [7:0]  pending_penalty_distance;
  logic [15:0] pending_penalty_cost;
  logic        pending_early_termination;

  always_ff @(posedge clk) begin
    if (command_valid) begin
      load_column <= command_column;
      pending_first <= command_first;
      pending_qp <= command_qp;
      pending_lambda <= command_lambda;
      pending_refresh_column <= command_refresh_column;
      pending_refresh_width <= command_refresh_width;
      pending_penalty_distance <= command_penalty_distance;
      pending_penalty_cost <= command_penalty_cost;
      pending_early_termination <= command_early_termination;
      load_picture_width <= command_picture_width;
    end
  end

  assign load_phase = {load_column[1:0], 2'b00} - 4'd6;
  assign command_open = ~command_pending;

  // penalty zone in window coordinates
  logic [15:0] window_origin;
  logic [15:0] zone_low_next;
  logic [15:0] zone_high_next;
  logic [8:0]  refresh_end;

  assign window_origin = 16'd96 - {2'd0, load_column, 6'd0};
  assign refresh_end = {1'b0, pending_refresh_column} + {1'b0, pending_refresh_width};
  assign zone_low_next = {4'd0, pending_refresh_column, 4'd0}
                       - {8'd0, pending_penalty_distance}
                       + window_origin;
  assign zone_high_next = {3'd0, refresh_end, 4'd0}
                        + {8'd0, pending_penalty_distance}
                        + window_origin;

  // sequence of one CTU
  typedef enum logic [1:0] {
    STATE_LOAD,
    STATE_COPY,
    STATE_SEARCH
  } state_t;

  state_t state;
  logic   drained;
  logic   loaded;

  assign loaded = command_pending
                & reference_loaded
                & current_loaded
                & loader_idle
                & drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_LOAD;
      command_pending <= 1'b0;
      copy_start <= 1'b0;
      ctu_start <= 1'b0;
    end
    else begin
      copy_start <= 1'b0;
      ctu_start <= 1'b0;
      if (command_valid) begin
        command_pending <= 1'b1;
      end
      case (state)
        STATE_LOAD: begin
          if (loaded) begin
            copy_start <= 1'b1;
            state <= STATE_COPY;
          end
        end
        STATE_COPY: begin
          if (copy_done) begin
            ctu_start <= 1'b1;
            command_pending <= 1'b0;
            state <= STATE_SEARCH;
          end
        end
        default: begin
          if (search_done) begin
            state <= STATE_LOAD;
          end
        end
      endcase
    end
  end

  assign load_open = (state == STATE_LOAD) & ~search_active;

  // active CTU, taken with ctu_start
  logic active_first;

  always_ff @(posedge clk) begin
    if (state == STATE_COPY && copy_done) begin
      window_phase <= load_phase;
      et_enable <= pending_early_termination;
      lambda16 <= pending_lambda;
      penalty_cost <= pending_penalty_cost;
      zone_low <= zone_low_next;
      zone_high <= zone_high_next;
      result_column <= load_column;
      result_qp <= pending_qp;
      active_first <= pending_first;
      if (!pending_first && block0_valid) begin
        mvp_x <= block0_dx;
        mvp_y <= block0_dy;
      end
      else begin
        mvp_x <= 8'd0;
        mvp_y <= 8'd0;
      end
    end
  end

  assign result_first = active_first;

  // requests rise once after reset and then at each end of search
  // a command taken during a search is not asked for again, and its reference transfer is asked
  // for only once the search has ended, because refill words wait while a search runs
  logic awake;
  logic wake;
  logic reference_wanted;
  logic raise_reference;

  assign wake = ~awake;
  assign raise_reference = reference_wanted & (state == STATE_LOAD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake <= 1'b0;
      reference_wanted <= 1'b0;
      fwd_cmd_request <= 1'b0;
      fwd_cur_request <= 1'b0;
      fwd_ref_request <= 1'b0;
    end
    else begin
      awake <= 1'b1;
      if (wake || (search_done && !command_pending && !command_valid)) begin
        fwd_cmd_request <= 1'b1;
      end
      else if (arrival_valid && (arrival_kind == KIND_COMMAND || arrival_kind == KIND_BITMAP)) begin
        fwd_cmd_request <= 1'b0;
      end
      if (wake || search_done) begin
        fwd_cur_request <= 1'b1;
      end
      else if (arrival_valid && arrival_kind == KIND_CURRENT) begin
        fwd_cur_request <= 1'b0;
      end
      if (command_valid) begin
        reference_wanted <= 1'b1;
      end
      else if (raise_reference) begin
        reference_wanted <= 1'b0;
      end
      if (raise_reference) begin
        fwd_ref_request <= 1'b1;
      end
      else if (arrival_valid && arrival_kind == KIND_REFERENCE) begin
        fwd_ref_request <= 1'b0;
      end
    end
  end

  // record pipeline drain and result hand-over
  logic [DRAIN_CYCLES-1:0] drain_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_delay <= '0;
      drained <= 1'b1;
      result_start <= 1'b0;
      results_pending <= 1'b0;
    end
    else begin
      drain_delay <= {drain_delay[DRAIN_CYCLES-2:0], records_done};
      result_start <= drain_delay[DRAIN_CYCLES-1];
      if (ctu_start) begin
        drained <= 1'b0;
      end
      else if (drain_delay[DRAIN_CYCLES-1]) begin
        drained <= 1'b1;
      end
      if (drain_delay[DRAIN_CYCLES-1]) begin
        results_pending <= 1'b1;
      end
      else if (results_sent) begin
        results_pending <= 1'b0;
      end
    end
  end

endmodule
