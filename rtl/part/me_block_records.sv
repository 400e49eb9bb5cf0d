module me_block_records
  import me_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                trigger_fine,
  input  logic                                trigger_coarse,
  input  logic [2:0]                          trigger_band,
  input  logic                                trigger_search_end,
  input  logic [3:0]                          trigger_qdy,
  input  logic                                trigger_last_qdy,
  input  logic [7:0]                          trigger_pred_dx,
  input  logic [7:0]                          trigger_upper_dy,
  input  logic [4:0]                          trigger_start_offset,
  input  logic                                trigger_two_offsets,
  input  logic                                no_fine_done,
  input  logic [19:0]                         column_value [0:CANDIDATE_COLUMNS-1],
  output logic [3:0]                          read_slot,
  output logic                                rec_valid,
  output logic                                rec_coarse,
  output logic [6:0]                          rec_block,
  output logic [19:0]                         rec_sad [0:CANDIDATE_COLUMNS-1],
  output logic [7:0]                          rec_dx [0:CANDIDATE_COLUMNS-1],
  output logic [7:0]                          rec_dy [0:CANDIDATE_COLUMNS-1],
  output logic [CANDIDATE_COLUMNS-1:0]        rec_live,
  output logic                                rec_group_end,
  output logic                                coarse_done,
  output logic                                records_done
);

  localparam int COLUMNS = CANDIDATE_COLUMNS;
  localparam int PASSES = (45 + COLUMNS - 1) / COLUMNS;

  logic busy;
  logic burst_coarse;
  logic burst_search_end;
  logic burst_last_qdy;
  logic [1:0] delay;
  logic [3:0] slot;
  logic [2:0] pass;
  logic [3:0] spacing;
  logic [2:0] band;
  logic [3:0] qdy_index;
  logic [7:0] vector_base;
  logic [7:0] upper_dy;
  logic [4:0] column_offset [COLUMNS];
  logic [COLUMNS-1:0] column_wrap;
  logic two_offsets;
  logic [7:0] fine_dx [COLUMNS];
  logic [7:0] fine_dy [COLUMNS];
  logic [COLUMNS-1:0] fine_live;
  logic emit;
  logic [3:0] first_slot;
  logic [6:0] block;

  // slots in order: 64x64, two 32x32, four 16x16, eight 8x8, and every band emits a suffix of this list
  always_comb begin
    if (trigger_band == 3'd7) begin
      first_slot = 4'd0;
    end
    else if (trigger_band == 3'd3) begin
      first_slot = 4'd1;
    end
    else if (trigger_band[0]) begin
      first_slot = 4'd3;
    end
    else begin
      first_slot = 4'd7;
    end
  end

  // burst control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end
    else if (trigger_fine || trigger_coarse) begin
      busy <= 1'b1;
    end
    else if (emit) begin
      if (burst_coarse ? pass == 3'(PASSES - 1) : slot == 4'd14) begin
        busy <= 1'b0;
      end
    end
  end

  // the column merges settle two cycles after the last accumulation
  // coarse records are spaced C cycles apart, so a consumer that takes their candidates one at a time needs no buffer
  always_ff @(posedge clk) begin
    if (trigger_fine || trigger_coarse) begin
      burst_coarse <= trigger_coarse;
      burst_search_end <= trigger_search_end;
      burst_last_qdy <= trigger_last_qdy;
      delay <= 2'd2;
      slot <= first_slot;
      pass <= 3'd0;
      spacing <= 4'd0;
      band <= trigger_band;
      qdy_index <= trigger_qdy;
      vector_base <= trigger_pred_dx - 8'd8;
      upper_dy <= trigger_upper_dy;
      for (int j = 0; j < COLUMNS; j++) begin
        logic [5:0] offset;
        offset = 6'(trigger_start_offset) + 6'(j);
        column_wrap[j] <= offset >= 6'd17;
        column_offset[j] <= 5'(offset >= 6'd17 ? offset - 6'd17 : offset);
      end
      two_offsets <= trigger_two_offsets;
    end
    else if (busy) begin
      if (delay != 2'd0) begin
        delay <= delay - 2'd1;
      end
      else if (burst_coarse) begin
        if (spacing != 4'd0) begin
          spacing <= spacing - 4'd1;
        end
        else begin
          spacing <= 4'(COLUMNS - 1);
          pass <= pass + 3'd1;
        end
      end
      else begin
        slot <= slot + 4'd1;
      end
    end
  end

  assign emit = busy && delay == 2'd0 && (!burst_coarse || spacing == 4'd0);
  assign read_slot = burst_coarse ? 4'd7 + 4'(pass) : slot;

  // block index
  always_comb begin
    if (burst_coarse || slot == 4'd0) begin
      block = 7'd0;
    end
    else if (slot < 4'd3) begin
      block = 7'd1 + 7'({band[2], 1'b0}) + 7'(slot - 4'd1);
    end
    else if (slot < 4'd7) begin
      block = 7'd5 + 7'({band[2:1], 2'b00}) + 7'(slot - 4'd3);
    end
    else begin
      block = 7'd21 + 7'({band, 3'b000}) + 7'(slot - 4'd7);
    end
  end

  // record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_group_end <= 1'b0;
      coarse_done <= 1'b0;
      records_done <= 1'b0;
    end
    else begin
      rec_valid <= emit;
      rec_group_end <= emit && !burst_coarse && slot == 4'd0;
      coarse_done <= emit && burst_coarse && burst_last_qdy && pass == 3'(PASSES - 1);
      records_done <= (emit && !burst_coarse && burst_search_end && slot == 4'd14) || no_fine_done;
    end
  end

  // fine vectors of the burst
  // these settle one cycle after the trigger and the first record is taken two cycles later, which
  // keeps the vector adders off the record path
  always_ff @(posedge clk) begin
    for (int j = 0; j < COLUMNS; j++) begin
      logic live;
      live = !column_wrap[j] || two_offsets;
      fine_live[j] <= live;
      fine_dx[j] <= live ? vector_base + 8'(column_offset[j]) : 8'd0;
      fine_dy[j] <= live ? upper_dy + 8'(column_wrap[j]) : 8'd0;
    end
  end

  // record
  always_ff @(posedge clk) begin
    if (emit) begin
      rec_coarse <= burst_coarse;
      rec_block <= block;
      for (int j = 0; j < COLUMNS; j++) begin
        logic [6:0] candidate;
        logic live;
        candidate = 7'(COLUMNS) * 7'(pass) + 7'(j);
        live = candidate < 7'd45;
        if (burst_coarse) begin
          rec_live[j] <= live;
          rec_dx[j] <= live ? (8'(candidate) - 8'd22) << 2 : 8'd0;
          rec_dy[j] <= live ? (8'(qdy_index) - 8'd6) << 2 : 8'd0;
          rec_sad[j] <= {column_value[j][15:0], 4'b0000};
        end
        else begin
          rec_live[j] <= fine_live[j];
          rec_dx[j] <= fine_dx[j];
          rec_dy[j] <= fine_dy[j];
          rec_sad[j] <= column_value[j];
        end
      end
    end
  end

endmodule
