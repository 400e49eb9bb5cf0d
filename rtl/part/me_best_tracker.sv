module me_best_tracker
  import me_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        ctu_start,

  input  logic        fine_valid,
  input  logic [6:0]  fine_block,
  input  logic [20:0] fine_cost,
  input  logic [7:0]  fine_dx,
  input  logic [7:0]  fine_dy,

  input  logic        coarse_valid,
  input  logic [20:0] coarse_cost,
  input  logic [7:0]  coarse_dx,
  input  logic [7:0]  coarse_dy,
  input  logic        coarse_finished,

  input  logic        results_pending,
  output logic        predictors_ready,
  output logic [1:0]  pred_count,
  output logic [7:0]  pred_dx [0:2],
  output logic [7:0]  pred_dy [0:2],

  output logic        best64_valid,
  output logic [20:0] best64_cost,
  output logic        block0_valid,
  output logic [7:0]  block0_dx,
  output logic [7:0]  block0_dy,
  output logic        any_valid,

  input  logic        read_enable,
  input  logic [6:0]  read_block,
  output logic        read_valid,
  output logic [20:0] read_cost,
  output logic [7:0]  read_dx,
  output logic [7:0]  read_dy
);

  // three best coarse candidates, ties keep the earlier one
  logic        top_valid [3];
  logic [20:0] top_cost [3];
  logic [7:0]  top_dx [3];
  logic [7:0]  top_dy [3];
  logic [2:0]  below;

  always_comb begin
    for (int rank = 0; rank < 3; rank++) begin
      below[rank] = ~top_valid[rank] | (coarse_cost < top_cost[rank]);
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_valid) begin
      if (below[0]) begin
        top_cost[0] <= coarse_cost;
        top_dx[0] <= coarse_dx;
        top_dy[0] <= coarse_dy;
      end
      if (below[1]) begin
        top_cost[1] <= below[0] ? top_cost[0] : coarse_cost;
        top_dx[1] <= below[0] ? top_dx[0] : coarse_dx;
        top_dy[1] <= below[0] ? top_dy[0] : coarse_dy;
      end
      if (below[2]) begin
        top_cost[2] <= below[1] ? top_cost[1] : coarse_cost;
        top_dx[2] <= below[1] ? top_dx[1] : coarse_dx;
        top_dy[2] <= below[1] ? top_dy[1] : coarse_dy;
      end
    end
    if (!rst_n || ctu_start) begin
      for (int rank = 0; rank < 3; rank++) begin
        top_valid[rank] <= 1'b0;
      end
    end
    else if (coarse_valid) begin
      top_valid[0] <= 1'b1;
      top_valid[1] <= top_valid[1] | top_valid[0];
      top_valid[2] <= top_valid[2] | top_valid[1];
    end
  end

  // predictors by ascending dx, equal dx kept in cost order
  logic [1:0] position [3];

  always_comb begin
    for (int rank = 0; rank < 3; rank++) begin
      position[rank] = 2'd0;
      for (int other = 0; other < 3; other++) begin
        if (other < rank && top_valid[other]
            && $signed(top_dx[other]) <= $signed(top_dx[rank])) begin
          position[rank] = position[rank] + 2'd1;
        end
        if (other > rank && top_valid[other]
            && $signed(top_dx[other]) < $signed(top_dx[rank])) begin
          position[rank] = position[rank] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_finished) begin
      pred_count <= 2'(top_valid[0]) + 2'(top_valid[1]) + 2'(top_valid[2]);
      for (int rank = 0; rank < 3; rank++) begin
        if (top_valid[rank]) begin
          pred_dx[position[rank]] <= top_dx[rank];
          pred_dy[position[rank]] <= top_dy[rank];
        end
      end
    end
  end

  // the table is cleared and the fine search let go only after the previous results have left
  logic waiting;
  logic clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      clear <= 1'b0;
      predictors_ready <= 1'b0;
    end
    else begin
      clear <= waiting & ~results_pending;
      predictors_ready <= clear;
      if (coarse_finished) begin
        waiting <= 1'b1;
      end
      else if (!results_pending) begin
        waiting <= 1'b0;
      end
    end
  end

  // best table, one entry per block
  logic        entry_valid [BLOCK_COUNT];
  logic [20:0] entry_cost [BLOCK_COUNT];
  logic [7:0]  entry_dx [BLOCK_COUNT];
  logic [7:0]  entry_dy [BLOCK_COUNT];

  // lookup, with the write of the previous cycle forwarded
  logic        compare_present;
  logic [6:0]  compare_block;
  logic [20:0] compare_cost;
  logic [7:0]  compare_dx;
  logic [7:0]  compare_dy;
  logic        compare_forward;
  logic        looked_valid;
  logic [20:0] looked_cost;
  logic [7:0]  looked_dx;
  logic [7:0]  looked_dy;

  logic        decided_valid;
  logic [20:0] decided_cost;
  logic [7:0]  decided_dx;
  logic [7:0]  decided_dy;
  logic        write_present;
  logic        write_enable;
  logic [6:0]  write_block;

  logic [6:0]  lookup_block;
  logic        write_match;
  logic        table_valid;
  logic [20:0] table_cost;
  logic [7:0]  table_dx;
  logic [7:0]  table_dy;

  assign lookup_block = read_enable ? read_block : fine_block;
  assign write_match = write_present & (write_block == fine_block);

  // table read as an and-or of the entries, so an index past the last block reads zero
  always_comb begin
    table_valid = 1'b0;
    table_cost = '0;
    table_dx = '0;
    table_dy = '0;
    for (int block = 0; block < BLOCK_COUNT; block++) begin
      logic hit;
      hit = lookup_block == 7'(block);
      table_valid = table_valid | (hit & entry_valid[block]);
      table_cost = table_cost | ({21{hit}} & entry_cost[block]);
      table_dx = table_dx | ({8{hit}} & entry_dx[block]);
      table_dy = table_dy | ({8{hit}} & entry_dy[block]);
    end
  end

  always_ff @(posedge clk) begin
    compare_block <= fine_block;
    compare_cost <= fine_cost;
    compare_dx <= fine_dx;
    compare_dy <= fine_dy;
    compare_forward <= compare_present & (compare_block == fine_block);
    if (write_match && !read_enable) begin
      looked_valid <= decided_valid;
      looked_cost <= decided_cost;
      looked_dx <= decided_dx;
      looked_dy <= decided_dy;
    end
    else begin
      looked_valid <= table_valid;
      looked_cost <= table_cost;
      looked_dx <= table_dx;
      looked_dy <= table_dy;
    end
    if (!rst_n) begin
      compare_present <= 1'b0;
    end
    else begin
      compare_present <= fine_valid & ~read_enable;
    end
  end

  assign read_valid = looked_valid;
  assign read_cost = looked_cost;
  assign read_dx = looked_dx;
  assign read_dy = looked_dy;

  // running best compare and select, nothing else in this cycle
  logic        current_valid;
  logic [20:0] current_cost;
  logic [7:0]  current_dx;
  logic [7:0]  current_dy;
  logic        lower;

  assign current_valid = compare_forward ? decided_valid : looked_valid;
  assign current_cost = compare_forward ? decided_cost : looked_cost;
  assign current_dx = compare_forward ? decided_dx : looked_dx;
  assign current_dy = compare_forward ? decided_dy : looked_dy;
  assign lower = compare_present & (~current_valid | (compare_cost < current_cost));

  always_ff @(posedge clk) begin
    decided_valid <= lower | current_valid;
    decided_cost <= lower ? compare_cost : current_cost;
    decided_dx <= lower ? compare_dx : current_dx;
    decided_dy <= lower ? compare_dy : current_dy;
    write_block <= compare_block;
    if (!rst_n) begin
      write_present <= 1'b0;
      write_enable <= 1'b0;
    end
    else begin
      write_present <= compare_present;
      write_enable <= lower;
    end
  end

  // best 64x64 cost for early termination, updated with the compare
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      best64_valid <= 1'b0;
    end
    else if (lower && compare_block == 7'd0) begin
      best64_valid <= 1'b1;
      best64_cost <= compare_cost;
    end
  end

  // table write, each entry on its own gated clock
  logic clear_all;

  assign clear_all = clear | ~rst_n;

  for (genvar block = 0; block < BLOCK_COUNT; block++) begin : g_entry
    logic entry_clock;

    me_clock_gate u_gate (
      .clk(clk),
      .enable(clear_all | (write_enable & (write_block == 7'(block)))),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    logic        stored_valid;
    logic [20:0] stored_cost;
    logic [7:0]  stored_dx;
    logic [7:0]  stored_dy;

    always_ff @(posedge entry_clock) begin
      stored_valid <= decided_valid & ~clear_all;
      stored_cost <= decided_cost;
      stored_dx <= decided_dx;
      stored_dy <= decided_dy;
    end

    assign entry_valid[block] = stored_valid;
    assign entry_cost[block] = stored_cost;
    assign entry_dx[block] = stored_dx;
    assign entry_dy[block] = stored_dy;
  end

  assign block0_valid = entry_valid[0];
  assign block0_dx = entry_dx[0];
  assign block0_dy = entry_dy[0];

  always_comb begin
    any_valid = 1'b0;
    for (int block = 0; block < BLOCK_COUNT; block++) begin
      any_valid = any_valid | entry_valid[block];
    end
  end

endmodule
