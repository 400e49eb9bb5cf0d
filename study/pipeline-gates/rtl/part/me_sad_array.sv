module me_sad_array
  import me_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic                                 difference_enable,
  input  logic                                 quad_enable,
  input  logic                                 half_enable,
  input  logic [127:0]                         upper_slice [0:CANDIDATE_COLUMNS-1],
  input  logic [127:0]                         lower_slice [0:CANDIDATE_COLUMNS-1],
  input  logic [127:0]                         cur_rdata,
  input  logic [63:0]                          quarter_rdata,
  input  logic                                 current_load,
  input  logic [1:0]                           quarter_current_load,
  input  logic                                 line_shift,
  input  logic                                 quarter_shift,
  input  logic [CANDIDATE_COLUMNS-1:0]         column_lower,
  input  logic [CANDIDATE_COLUMNS-1:0]         accumulate_lower,
  input  logic                                 coarse,
  input  logic [2:0]                           accumulator_index,
  input  logic                                 upper_accumulate,
  input  logic                                 upper_clear,
  input  logic                                 upper_total_clear,
  input  logic                                 upper_band_end,
  input  logic [1:0]                           upper_band,
  input  logic                                 lower_accumulate,
  input  logic                                 lower_clear,
  input  logic                                 lower_total_clear,
  input  logic                                 lower_band_end,
  input  logic [1:0]                           lower_band,
  input  logic [20:0]                          best64_cost,
  input  logic [3:0]                           read_slot,
  output logic [511:0]                         quarter_row,
  output logic [19:0]                          column_value [0:CANDIDATE_COLUMNS-1],
  output logic [CANDIDATE_COLUMNS-1:0]         exceeds
);

  localparam int COLUMNS = CANDIDATE_COLUMNS;

  logic [127:0] current_row;
  logic [511:0] line;

  // current row, full or quarter resolution
  always_ff @(posedge clk) begin
    if (current_load) begin
      current_row <= cur_rdata;
    end
    for (int h = 0; h < 2; h++) begin
      if (quarter_current_load[h]) begin
        current_row[64*h +: 64] <= quarter_rdata;
      end
    end
  end

  // current words of the lower offset, one row late
  // the coarse search has no lower offset and fills these 512 flops with its quarter reference row instead
  always_ff @(posedge clk) begin
    if (line_shift) begin
      line <= {line[383:0], current_row};
    end
    else if (quarter_shift) begin
      line <= {quarter_rdata, line[511:64]};
    end
  end

  assign quarter_row = line;

  // columns
  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    logic lower;
    assign lower = accumulate_lower[j];

    me_sad_column u_column (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .difference_enable(difference_enable),
      .quad_enable(quad_enable),
      .half_enable(half_enable),
      .upper_reference(upper_slice[j]),
      .lower_reference(lower_slice[j]),
      .current_now(current_row),
      .current_previous(line[511:384]),
      .lower_select(column_lower[j]),
      .accumulate(lower ? lower_accumulate : upper_accumulate),
      .coarse(coarse),
      .accumulator_index(accumulator_index),
      .clear(lower ? lower_clear : upper_clear),
      .total_clear(lower ? lower_total_clear : upper_total_clear),
      .band_end(lower ? lower_band_end : upper_band_end),
      .band(lower ? lower_band : upper_band),
      .best64_cost(best64_cost),
      .read_slot(read_slot),
      .value(column_value[j]),
      .exceeds(exceeds[j])
    );
  end

endmodule
