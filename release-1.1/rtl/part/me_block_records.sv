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
  logic [7:0] first_dx;
  logic [7:0] upper_dy;
  logic [COLUMNS-1:0] column_wrap;
  logic two_offsets;
  logic emit;
  logic [7:0] record_dx;
  logic [7:0] record_dy;
  logic [COLUMNS-1:0] record_wrap;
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
      first_dx <= trigger_pred_dx - 8'd8 + 8'(trigger_start_offset);
      upper_dy <= trigger_upper_dy;
      for (int j = 0; j < COLUMNS; j++) begin
        column_wrap[j] <= 6'(trigger_start_offset) + 6'(j) >= 6'd17;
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

  // record
  // a record keeps column 0's vector and each column's wrap, from which the vectors of the other
  // columns follow
  always_ff @(posedge clk) begin
    if (emit) begin
      rec_coarse <= burst_coarse;
      rec_block <= block;
      if (burst_coarse) begin
        record_dx <= (8'(7'(COLUMNS) * 7'(pass)) - 8'd22) << 2;
        record_dy <= (8'(qdy_index) - 8'd6) << 2;
        record_wrap <= '0;
      end
      else begin
        record_dx <= first_dx;
        record_dy <= upper_dy;
        record_wrap <= column_wrap;
      end
      for (int j = 0; j < COLUMNS; j++) begin
        if (burst_coarse) begin
          rec_live[j] <= 7'(COLUMNS) * 7'(pass) + 7'(j) < 7'd45;
          rec_sad[j] <= {column_value[j][15:0], 4'b0000};
        end
        else begin
          rec_live[j] <= !column_wrap[j] || two_offsets;
          rec_sad[j] <= column_value[j];
        end
      end
    end
  end

  // coarse columns are 4 apart, fine columns 1 apart, and a wrapped fine column is 17 back and one
  // row down
  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      logic [7:0] step;
      if (rec_coarse) begin
        step = 8'(4 * j);
      end
      else if (record_wrap[j]) begin
        step = 8'(j - 17);
      end
      else begin
        step = 8'(j);
      end
      rec_dx[j] = rec_live[j] ? record_dx + step : 8'd0;
      rec_dy[j] = rec_live[j] ? record_dy + 8'(record_wrap[j]) : 8'd0;
    end
  end

endmodule
