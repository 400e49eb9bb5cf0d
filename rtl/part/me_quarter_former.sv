module me_quarter_former (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic         word_current,
  input  logic [1:0]   word_slot,
  input  logic         word_first_row,
  input  logic         word_last_row,
  input  logic         word_store,
  input  logic [7:0]   word_address,
  input  logic [127:0] word_data,
  output logic         quarter_write,
  output logic [7:0]   quarter_address,
  output logic [63:0]  quarter_data,
  output logic         busy
);

  // horizontal sums of four pixels
  logic       sum_valid;
  logic       sum_current;
  logic [1:0] sum_slot;
  logic       sum_first_row;
  logic       sum_last_row;
  logic       sum_store;
  logic [7:0] sum_address;
  logic [9:0] row_sum [4];

  always_ff @(posedge clk) begin
    sum_current <= word_current;
    sum_slot <= word_slot;
    sum_first_row <= word_first_row;
    sum_last_row <= word_last_row;
    sum_store <= word_store;
    sum_address <= word_address;
    for (int group = 0; group < 4; group++) begin
      row_sum[group] <= 10'(word_data[32 * group +: 8])
                      + 10'(word_data[32 * group + 8 +: 8])
                      + 10'(word_data[32 * group + 16 +: 8])
                      + 10'(word_data[32 * group + 24 +: 8]);
    end
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end
    else begin
      sum_valid <= word_valid;
    end
  end

  // vertical accumulation, one set per word kind because the two streams interleave
  logic [11:0] reference_total [4][4];
  logic [11:0] current_total [4][4];
  logic [11:0] group_total [4];
  logic [7:0]  group_mean [4];
  logic [31:0] reference_even;
  logic [31:0] current_even;

  // the rounding constant is loaded with the first row
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      if (sum_first_row) begin
        group_total[group] = 12'd8 + 12'(row_sum[group]);
      end
      else if (sum_current) begin
        group_total[group] = current_total[sum_slot][group] + 12'(row_sum[group]);
      end
      else begin
        group_total[group] = reference_total[sum_slot][group] + 12'(row_sum[group]);
      end
      group_mean[group] = group_total[group][11:4];
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && !sum_last_row) begin
      for (int group = 0; group < 4; group++) begin
        if (sum_current) begin
          current_total[sum_slot][group] <= group_total[group];
        end
        else begin
          reference_total[sum_slot][group] <= group_total[group];
        end
      end
    end
    if (sum_valid && sum_last_row && !sum_slot[0]) begin
      if (sum_current) begin
        current_even <= {group_mean[3], group_mean[2], group_mean[1], group_mean[0]};
      end
      else begin
        reference_even <= {group_mean[3], group_mean[2], group_mean[1], group_mean[0]};
      end
    end
  end

  // quarter word write, even column in the low half
  always_ff @(posedge clk) begin
    quarter_address <= sum_address;
    quarter_data[63:32] <= {group_mean[3], group_mean[2], group_mean[1], group_mean[0]};
    quarter_data[31:0] <= sum_current ? current_even : reference_even;
    if (!rst_n) begin
      quarter_write <= 1'b0;
    end
    else begin
      quarter_write <= sum_valid & sum_store;
    end
  end

  assign busy = sum_valid | quarter_write;

endmodule
