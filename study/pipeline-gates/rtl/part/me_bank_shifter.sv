module me_bank_shifter
  import me_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 test_enable,
  input  logic                                 rotate_enable,
  input  logic                                 align_enable,
  input  logic [127:0]                         bank_rdata [0:7],
  input  logic [511:0]                         quarter_row,
  input  logic                                 load_banks,
  input  logic [3:0]                           slot_high,
  input  logic                                 load_quarter_row,
  input  logic [3:0]                           coarse_step,
  input  logic [1:0]                           fine_step,
  output logic [127:0]                         upper_slice [0:CANDIDATE_COLUMNS-1],
  output logic [127:0]                         lower_slice [0:CANDIDATE_COLUMNS-1]
);

  localparam int COLUMNS = CANDIDATE_COLUMNS;
  localparam int ALIGNED_PIXELS = COLUMNS + 32;
  localparam int ROTATED_PIXELS = ALIGNED_PIXELS + 3;

  logic [511:0] slots;
  logic [8*ROTATED_PIXELS-1:0] rotated;
  logic [8*ALIGNED_PIXELS-1:0] aligned;
  logic [1023:0] slots_twice;
  logic rotate_clock;
  logic align_clock;

  // R: four of eight banks
  // four consecutive 16-pixel columns take one bank of each pair (i, i + 4), so slot i is a 2:1 choice
  // and the rotation below also undoes the bank order
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (load_banks) begin
        slots[128*i +: 128] <= slot_high[i] ? bank_rdata[i+4] : bank_rdata[i];
      end
      else if (load_quarter_row) begin
        slots[128*i +: 128] <= quarter_row[128*i +: 128];
      end
    end
  end

  // S1 and S2 clocks
  // a stage is clocked only when the stage before it holds data, and its own reader is clocked
  // only in the cycle after, so a held value is never read
  me_clock_gate u_rotate_gate (
    .clk(clk),
    .enable(rotate_enable),
    .test_enable(test_enable),
    .gated_clk(rotate_clock)
  );

  me_clock_gate u_align_gate (
    .clk(clk),
    .enable(align_enable),
    .test_enable(test_enable),
    .gated_clk(align_clock)
  );

  // S1: rotate by four-pixel steps
  assign slots_twice = {slots, slots};

  always_ff @(posedge rotate_clock) begin
    rotated <= slots_twice[32*coarse_step +: 8*ROTATED_PIXELS];
  end

  // S2: rotate by single pixels
  always_ff @(posedge align_clock) begin
    aligned <= rotated[8*fine_step +: 8*ALIGNED_PIXELS];
  end

  // column slices
  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      upper_slice[j] = aligned[8*(j+17) +: 128];
      lower_slice[j] = aligned[8*j +: 128];
    end
  end

endmodule
