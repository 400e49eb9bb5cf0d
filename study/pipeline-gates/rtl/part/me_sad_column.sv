module me_sad_column (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         difference_enable,
  input  logic         quad_enable,
  input  logic         half_enable,
  input  logic [127:0] upper_reference,
  input  logic [127:0] lower_reference,
  input  logic [127:0] current_now,
  input  logic [127:0] current_previous,
  input  logic         lower_select,
  input  logic         accumulate,
  input  logic         coarse,
  input  logic [2:0]   accumulator_index,
  input  logic         clear,
  input  logic         total_clear,
  input  logic         band_end,
  input  logic [1:0]   band,
  input  logic [20:0]  best64_cost,
  input  logic [3:0]   read_slot,
  output logic [19:0]  value,
  output logic         exceeds
);

  logic [15:0][7:0] difference;
  logic [15:0] borrow;
  logic [3:0][9:0] quad_sum;
  logic [10:0] low_sum;
  logic [10:0] high_sum;
  logic [11:0] row_sum;
  logic [7:0][15:0] accumulator;
  logic even_write;
  logic odd_write;
  logic [15:0] even_sum;
  logic [15:0] odd_sum;
  logic [1:0] write_pair;
  logic [19:0] total;
  logic [7:0][15:0] sum8;
  logic [3:0][15:0] sum16;
  logic [1:0][17:0] sum32;
  logic [19:0] sum64;
  logic merge_first;
  logic merge_second;
  logic [1:0] merge_band;
  logic difference_clock;
  logic quad_clock;
  logic half_clock;

  // D, T1 and T2 clocks
  // a stage is clocked only when the stage before it holds data, and C adds T2 only under
  // accumulate, which is set one cycle behind the T2 enable, so a held value is never used
  me_clock_gate u_difference_gate (
    .clk(clk),
    .enable(difference_enable),
    .test_enable(test_enable),
    .gated_clk(difference_clock)
  );

  me_clock_gate u_quad_gate (
    .clk(clk),
    .enable(quad_enable),
    .test_enable(test_enable),
    .gated_clk(quad_clock)
  );

  me_clock_gate u_half_gate (
    .clk(clk),
    .enable(half_enable),
    .test_enable(test_enable),
    .gated_clk(half_clock)
  );

  // D: absolute differences
  // a negative difference is kept inverted and its missing one is added in T1, which saves an incrementer per pixel
  always_ff @(posedge difference_clock) begin
    for (int x = 0; x < 16; x++) begin
      logic [7:0] reference_pixel;
      logic [7:0] current_pixel;
      logic [8:0] signed_difference;
      reference_pixel = lower_select ? lower_reference[8*x +: 8] : upper_reference[8*x +: 8];
      current_pixel = lower_select ? current_previous[8*x +: 8] : current_now[8*x +: 8];
      signed_difference = {1'b0, reference_pixel} - {1'b0, current_pixel};
      difference[x] <= signed_difference[7:0] ^ {8{signed_difference[8]}};
      borrow[x] <= signed_difference[8];
    end
  end

  // T1: sixteen to four
  always_ff @(posedge quad_clock) begin
    for (int k = 0; k < 4; k++) begin
      quad_sum[k] <= 10'(difference[4*k]) + 10'(difference[4*k+1]) + 10'(difference[4*k+2]) + 10'(difference[4*k+3])
                   + 10'(borrow[4*k]) + 10'(borrow[4*k+1]) + 10'(borrow[4*k+2]) + 10'(borrow[4*k+3]);
    end
  end

  // T2: four to two
  always_ff @(posedge half_clock) begin
    low_sum <= 11'(quad_sum[0]) + 11'(quad_sum[1]);
    high_sum <= 11'(quad_sum[2]) + 11'(quad_sum[3]);
  end

  // C: 8x8 accumulators, or one coarse candidate each
  // the whole row is summed in this stage, beside the accumulator select, because as a four-way sum
  // in T2 it was the longest path of the column
  assign row_sum = 12'(low_sum) + 12'(high_sum);

  // at most one even and one odd accumulator change in a cycle, so two adders serve all eight
  always_comb begin
    logic [1:0] pair;
    pair = coarse ? accumulator_index[2:1] : accumulator_index[1:0];
    even_write = accumulate && (!coarse || !accumulator_index[0]);
    odd_write = accumulate && (!coarse || accumulator_index[0]);
    even_sum = (clear ? 16'd0 : accumulator[2*pair]) + (coarse ? 16'(row_sum) : 16'(low_sum));
    odd_sum = (clear ? 16'd0 : accumulator[2*pair+1]) + (coarse ? 16'(row_sum) : 16'(high_sum));
    write_pair = pair;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (even_write && write_pair == 2'(k)) begin
        accumulator[2*k] <= even_sum;
      end
      if (odd_write && write_pair == 2'(k)) begin
        accumulator[2*k+1] <= odd_sum;
      end
    end
    if (accumulate && !coarse) begin
      total <= (total_clear ? 20'd0 : total) + 20'(low_sum) + 20'(high_sum);
    end
  end

  // band end: snapshot, then merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_first <= 1'b0;
      merge_second <= 1'b0;
    end
    else begin
      merge_first <= accumulate && band_end;
      merge_second <= merge_first;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate && band_end) begin
      merge_band <= band;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_first) begin
      sum8 <= accumulator;
      sum64 <= total;
      for (int x = 0; x < 4; x++) begin
        sum16[x] <= (merge_band[0] ? sum16[x] : 16'd0) + accumulator[2*x] + accumulator[2*x+1];
      end
    end
    if (merge_second && merge_band[0]) begin
      for (int y = 0; y < 2; y++) begin
        sum32[y] <= (merge_band[1] ? sum32[y] : 18'd0) + 18'(sum16[2*y]) + 18'(sum16[2*y+1]);
      end
    end
  end

  // early-termination compare
  always_ff @(posedge clk) begin
    exceeds <= {1'b0, sum64} > best64_cost;
  end

  // record read-out
  always_comb begin
    case (read_slot)
      4'd0: value = sum64;
      4'd1: value = 20'(sum32[0]);
      4'd2: value = 20'(sum32[1]);
      4'd3: value = 20'(sum16[0]);
      4'd4: value = 20'(sum16[1]);
      4'd5: value = 20'(sum16[2]);
      4'd6: value = 20'(sum16[3]);
      4'd15: value = 20'd0;
      default: value = 20'(sum8[3'(read_slot - 4'd7)]);
    endcase
  end

endmodule
