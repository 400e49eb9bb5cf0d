module me_cost_unit
  import me_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [12:0] lambda16,
  input  logic [15:0] penalty_cost,
  input  logic [15:0] zone_low,
  input  logic [15:0] zone_high,
  input  logic [7:0]  mvp_x,
  input  logic [7:0]  mvp_y,

  input  logic        copy_write,
  input  logic [4:0]  copy_column,
  input  logic [17:0] copy_bits,

  input  logic        rec_valid,
  input  logic        rec_coarse,
  input  logic [6:0]  rec_block,
  input  logic [19:0] rec_sad [0:CANDIDATE_COLUMNS-1],
  input  logic [7:0]  rec_dx [0:CANDIDATE_COLUMNS-1],
  input  logic [7:0]  rec_dy [0:CANDIDATE_COLUMNS-1],
  input  logic [CANDIDATE_COLUMNS-1:0] rec_live,
  input  logic        coarse_done,

  output logic        fine_valid,
  output logic [6:0]  fine_block,
  output logic [20:0] fine_cost,
  output logic [7:0]  fine_dx,
  output logic [7:0]  fine_dy,

  output logic        coarse_valid,
  output logic [20:0] coarse_cost,
  output logic [7:0]  coarse_dx,
  output logic [7:0]  coarse_dy,
  output logic        coarse_finished
);

  localparam int COLUMNS = CANDIDATE_COLUMNS;
  localparam int LEVELS = $clog2(COLUMNS);
  localparam int SERIAL_BITS = $clog2(COLUMNS);

  // size code 0 to 3 for blocks of 64, 32, 16 and 8 pixels
  function automatic logic [13:0] block_geometry(input logic [6:0] block);
    logic [5:0] index;
    if (block == 7'd0) begin
      return 14'd0;
    end
    else if (block < 7'd5) begin
      index = 6'(block - 7'd1);
      return {2'd1, index[0], 5'd0, index[1], 5'd0};
    end
    else if (block < 7'd21) begin
      index = 6'(block - 7'd5);
      return {2'd2, index[1:0], 4'd0, index[3:2], 4'd0};
    end
    else begin
      index = 6'(block - 7'd21);
      return {2'd3, index[2:0], 3'd0, index[5:3], 3'd0};
    end
  endfunction

  function automatic int block_size(input logic [1:0] size_code);
    return 64 >> size_code;
  endfunction

  // signed Exp-Golomb length of a difference of the given magnitude
  function automatic logic [4:0] golomb_length(input logic [7:0] magnitude);
    logic [4:0] bits;
    bits = 5'd1;
    for (int position = 0; position < 8; position++) begin
      if (magnitude[position]) begin
        bits = 5'(2 * position + 3);
      end
    end
    return bits;
  endfunction

  // both differences formed side by side
  function automatic logic [4:0] golomb_bits(input logic [7:0] value, input logic [7:0] predictor);
    logic [8:0] forward;
    logic [7:0] backward;
    forward = {value[7], value} - {predictor[7], predictor};
    backward = predictor - value;
    return golomb_length(forward[8] ? backward : forward[7:0]);
  endfunction

  // offset of column j's vector from column 0's: 4j on a coarse row, j on a fine row, and j - 17
  // for a fine column on the lower offset
  function automatic logic signed [9:0] column_step(input int column, input logic coarse, input logic lower);
    if (coarse) begin
      return 10'(4 * column);
    end
    else if (lower) begin
      return 10'(column - 17);
    end
    else begin
      return 10'(column);
    end
  endfunction

  // nodes of the minimum tree, by level from the leaves
  function automatic int level_nodes(input int level);
    return (COLUMNS + (1 << (level + 1)) - 1) >> (level + 1);
  endfunction

  function automatic int level_first(input int level);
    int first;
    first = 0;
    for (int below = 0; below < level; below++) begin
      first += level_nodes(below);
    end
    return first;
  endfunction

  localparam int NODES = level_first(LEVELS);
  localparam int ROOT = NODES - 1;

  // record shape
  // every vector of a record is column 0's plus the column step, so only column 0's vector and a
  // lower-offset flag per column go down the pipeline
  // The checks start once a reset has been seen, since a netlist simulation around this RTL
  // starts its registers at random values.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && rec_valid) begin
      assert (rec_live[0]);
      for (int column = 1; column < COLUMNS; column++) begin
        if (rec_live[column]) begin
          assert (rec_dy[column] == rec_dy[0] || (!rec_coarse && rec_dy[column] == rec_dy[0] + 8'd1));
          assert (int'($signed(rec_dx[column])) == int'($signed(rec_dx[0]))
                  + int'(column_step(column, rec_coarse, rec_dy[column] != rec_dy[0])));
        end
      end
    end
  end

  // bitmap copy, 1 = clean
  logic [17:0] copy_clean [18];

  always_ff @(posedge clk) begin
    if (copy_write) begin
      copy_clean[copy_column] <= copy_bits;
    end
  end

  // upper penalty bound
  // a zone of zero width and zero distance is empty and overlaps nothing
  logic signed [15:0] penalty_ceiling;
  logic               penalty_zone;

  always_ff @(posedge clk) begin
    penalty_ceiling <= $signed(zone_high);
    penalty_zone <= $signed(zone_low) < $signed(zone_high);
  end

  // stage 1: vertical code lengths, column 0's difference from the predictor, block position in the
  // window, stripes under the margin
  logic [13:0]       geometry;
  logic [7:0]        base_x;
  logic [7:0]        base_y;
  logic signed [9:0] first_row;
  logic [17:0]       upper_stripes;
  logic [17:0]       lower_stripes;

  assign geometry = block_geometry(rec_block);
  assign base_x = 8'd96 + {2'd0, geometry[11:6]};
  assign base_y = 8'd32 + {2'd0, geometry[5:0]};
  assign first_row = $signed({{2{rec_dy[0][7]}}, rec_dy[0]}) + $signed({2'd0, base_y});

  // a record holds at most two vertical offsets, the one of column 0 and the next one down,
  // so the stripe ranges are formed twice per record rather than once per column
  always_comb begin
    for (int stripe = 0; stripe < 18; stripe++) begin
      upper_stripes[stripe] = (int'(first_row) < 8 * stripe + 4)
                            & (int'(first_row) >= 8 * stripe - 11 - block_size(geometry[13:12]));
      lower_stripes[stripe] = (int'(first_row) < 8 * stripe + 3)
                            & (int'(first_row) >= 8 * stripe - 12 - block_size(geometry[13:12]));
    end
  end

  logic               stage1_valid;
  logic               stage1_coarse;
  logic [6:0]         stage1_block;
  logic [1:0]         stage1_size;
  logic [17:0]        stage1_upper_stripes;
  logic [17:0]        stage1_lower_stripes;
  logic signed [15:0] stage1_floor;
  logic signed [9:0]  stage1_x;
  logic [8:0]         stage1_forward_x;
  logic [7:0]         stage1_backward_x;
  logic [4:0]         stage1_upper_bits_y;
  logic [4:0]         stage1_lower_bits_y;
  logic [COLUMNS-1:0] stage1_lower;
  logic [19:0]        stage1_sad [COLUMNS];
  logic [COLUMNS-1:0] stage1_live;
  logic [7:0]         stage1_dx;
  logic [7:0]         stage1_dy;

  always_ff @(posedge clk) begin
    stage1_coarse <= rec_coarse;
    stage1_block <= rec_block;
    stage1_size <= geometry[13:12];
    stage1_upper_stripes <= upper_stripes;
    stage1_lower_stripes <= lower_stripes;
    stage1_floor <= $signed(zone_low) - 16'(block_size(geometry[13:12]));
    stage1_x <= $signed({{2{rec_dx[0][7]}}, rec_dx[0]}) + $signed({2'd0, base_x});
    stage1_forward_x <= {rec_dx[0][7], rec_dx[0]} - {mvp_x[7], mvp_x};
    stage1_backward_x <= mvp_x - rec_dx[0];
    stage1_upper_bits_y <= golomb_bits(rec_dy[0], mvp_y);
    stage1_lower_bits_y <= golomb_bits(rec_dy[0] + 8'd1, mvp_y);
    stage1_live <= rec_live;
    stage1_dx <= rec_dx[0];
    stage1_dy <= rec_dy[0];
    for (int column = 0; column < COLUMNS; column++) begin
      stage1_lower[column] <= rec_dy[column] != rec_dy[0];
      stage1_sad[column] <= rec_sad[column];
    end
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end
    else begin
      stage1_valid <= rec_valid;
    end
  end

  // stage 2: bit count, penalty zone, rejection by the copy columns and stripes under the margin
  logic               stage2_valid;
  logic               stage2_coarse;
  logic [6:0]         stage2_block;
  logic [5:0]         stage2_bits [COLUMNS];
  logic [COLUMNS-1:0] stage2_penalty;
  logic [COLUMNS-1:0] stage2_ok;
  logic [COLUMNS-1:0] stage2_lower;
  logic [19:0]        stage2_sad [COLUMNS];
  logic [7:0]         stage2_dx;
  logic [7:0]         stage2_dy;

  logic [17:0]        upper_unclean;
  logic [17:0]        lower_unclean;
  logic signed [9:0]  column_x [COLUMNS];
  logic [5:0]         column_bits [COLUMNS];
  logic [17:0]        column_range [COLUMNS];
  logic [COLUMNS-1:0] rejected;
  logic [COLUMNS-1:0] in_zone;

  // copy column of window x is (x + 16) / 16
  always_comb begin
    for (int index = 0; index < 18; index++) begin
      upper_unclean[index] = |(stage1_upper_stripes & ~copy_clean[index]);
      lower_unclean[index] = |(stage1_lower_stripes & ~copy_clean[index]);
    end
    for (int column = 0; column < COLUMNS; column++) begin
      logic signed [9:0] step;
      logic [8:0]        forward;
      logic [7:0]        backward;
      step = column_step(column, stage1_coarse, stage1_lower[column]);
      forward = stage1_forward_x + 9'(step);
      backward = stage1_backward_x - 8'(step);
      column_bits[column] = {1'b0, golomb_length(forward[8] ? backward : forward[7:0])}
                          + {1'b0, stage1_lower[column] ? stage1_lower_bits_y : stage1_upper_bits_y};
      column_x[column] = stage1_x + step;
      for (int index = 0; index < 18; index++) begin
        column_range[column][index] = (int'(column_x[column]) < 16 * index + 4)
                                    & (int'(column_x[column]) >= 16 * index - 19 - block_size(stage1_size));
      end
      rejected[column] = |(column_range[column] & (stage1_lower[column] ? lower_unclean : upper_unclean));
      in_zone[column] = penalty_zone
                      & (16'(column_x[column]) < penalty_ceiling)
                      & (16'(column_x[column]) > stage1_floor);
    end
  end

  always_ff @(posedge clk) begin
    stage2_coarse <= stage1_coarse;
    stage2_block <= stage1_block;
    stage2_lower <= stage1_lower;
    stage2_ok <= stage1_live & ~rejected;
    stage2_penalty <= in_zone;
    stage2_dx <= stage1_dx;
    stage2_dy <= stage1_dy;
    for (int column = 0; column < COLUMNS; column++) begin
      stage2_bits[column] <= column_bits[column];
      stage2_sad[column] <= stage1_sad[column];
    end
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end
    else begin
      stage2_valid <= stage1_valid;
    end
  end

  // stage 3: lambda times bits, penalty added to the SAD
  logic               stage3_valid;
  logic               stage3_coarse;
  logic [6:0]         stage3_block;
  logic [COLUMNS-1:0] stage3_ok;
  logic [COLUMNS-1:0] stage3_lower;
  logic [18:0]        stage3_product [COLUMNS];
  logic [20:0]        stage3_sum [COLUMNS];
  logic [7:0]         stage3_dx;
  logic [7:0]         stage3_dy;

  always_ff @(posedge clk) begin
    stage3_coarse <= stage2_coarse;
    stage3_block <= stage2_block;
    stage3_ok <= stage2_ok;
    stage3_lower <= stage2_lower;
    stage3_dx <= stage2_dx;
    stage3_dy <= stage2_dy;
    for (int column = 0; column < COLUMNS; column++) begin
      stage3_product[column] <= lambda16 * stage2_bits[column];
      stage3_sum[column] <= {1'b0, stage2_sad[column]}
                          + (stage2_penalty[column] ? {5'd0, penalty_cost} : 21'd0);
    end
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end
    else begin
      stage3_valid <= stage2_valid;
    end
  end

  // stage 4: cost
  logic               stage4_valid;
  logic               stage4_coarse;
  logic [6:0]         stage4_block;
  logic [COLUMNS-1:0] stage4_ok;
  logic [COLUMNS-1:0] stage4_lower;
  logic [20:0]        stage4_cost [COLUMNS];
  logic [7:0]         stage4_dx;
  logic [7:0]         stage4_dy;

  always_ff @(posedge clk) begin
    stage4_coarse <= stage3_coarse;
    stage4_block <= stage3_block;
    stage4_ok <= stage3_ok;
    stage4_lower <= stage3_lower;
    stage4_dx <= stage3_dx;
    stage4_dy <= stage3_dy;
    for (int column = 0; column < COLUMNS; column++) begin
      stage4_cost[column] <= stage3_sum[column] + {6'd0, stage3_product[column][18:4]};
    end
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end
    else begin
      stage4_valid <= stage3_valid;
    end
  end

  // minimum over the columns of a fine record, one level per stage, lower column wins ties
  // node n of a level takes nodes 2n and 2n + 1 of the level below, or passes 2n on alone where
  // the level below has no 2n + 1. A node registers only the winner's column within its own span.
  logic              node_ok [NODES];
  logic [20:0]       node_cost [NODES];
  logic              node_lower [NODES];
  logic [LEVELS-1:0] node_column [NODES];

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int BELOW = level == 0 ? COLUMNS : level_nodes(level - 1);
    localparam int BELOW_FIRST = level == 0 ? 0 : level_first(level - 1);

    for (genvar entry = 0; entry < level_nodes(level); entry++) begin : g_node
      localparam int NODE = level_first(level) + entry;
      localparam int LEFT = 2 * entry;
      localparam int SPAN_FIRST = entry << (level + 1);

      logic              left_ok;
      logic [20:0]       left_cost;
      logic              left_lower;
      logic [LEVELS-1:0] left_column;
      // the bits above the node's span are the node's own place in the level
      /* verilator lint_off UNUSEDSIGNAL */
      logic [LEVELS-1:0] chosen;
      /* verilator lint_on UNUSEDSIGNAL */

      if (level == 0) begin : g_from_columns
        assign left_ok = stage4_ok[LEFT];
        assign left_cost = stage4_cost[LEFT];
        assign left_lower = stage4_lower[LEFT];
        assign left_column = LEVELS'(LEFT);
      end
      else begin : g_from_nodes
        assign left_ok = node_ok[BELOW_FIRST + LEFT];
        assign left_cost = node_cost[BELOW_FIRST + LEFT];
        assign left_lower = node_lower[BELOW_FIRST + LEFT];
        assign left_column = node_column[BELOW_FIRST + LEFT];
      end

      if (LEFT + 1 < BELOW) begin : g_pair
        logic              right_ok;
        logic [20:0]       right_cost;
        logic              right_lower;
        logic [LEVELS-1:0] right_column;
        logic              take_left;
        logic [level:0]    column;

        if (level == 0) begin : g_from_columns
          assign right_ok = stage4_ok[LEFT + 1];
          assign right_cost = stage4_cost[LEFT + 1];
          assign right_lower = stage4_lower[LEFT + 1];
          assign right_column = LEVELS'(LEFT + 1);
        end
        else begin : g_from_nodes
          assign right_ok = node_ok[BELOW_FIRST + LEFT + 1];
          assign right_cost = node_cost[BELOW_FIRST + LEFT + 1];
          assign right_lower = node_lower[BELOW_FIRST + LEFT + 1];
          assign right_column = node_column[BELOW_FIRST + LEFT + 1];
        end

        assign take_left = left_ok & (~right_ok | (left_cost <= right_cost));
        assign chosen = take_left ? left_column : right_column;

        always_ff @(posedge clk) begin
          node_ok[NODE] <= left_ok | right_ok;
          node_cost[NODE] <= take_left ? left_cost : right_cost;
          node_lower[NODE] <= take_left ? left_lower : right_lower;
          column <= chosen[level:0];
        end

        assign node_column[NODE] = LEVELS'(SPAN_FIRST) | LEVELS'(column);
      end
      else begin : g_single
        assign chosen = left_column;

        always_ff @(posedge clk) begin
          node_ok[NODE] <= left_ok;
          node_cost[NODE] <= left_cost;
          node_lower[NODE] <= left_lower;
        end

        if (level == 0) begin : g_no_column
          assign node_column[NODE] = LEVELS'(SPAN_FIRST);
        end
        else begin : g_column
          logic [level-1:0] column;

          always_ff @(posedge clk) begin
            column <= chosen[level-1:0];
          end

          assign node_column[NODE] = LEVELS'(SPAN_FIRST) | LEVELS'(column);
        end
      end
    end
  end

  logic [LEVELS-1:0] tree_valid;
  logic [6:0]        tree_block [LEVELS];
  logic [7:0]        tree_dx [LEVELS];
  logic [7:0]        tree_dy [LEVELS];

  always_ff @(posedge clk) begin
    tree_block[0] <= stage4_block;
    tree_dx[0] <= stage4_dx;
    tree_dy[0] <= stage4_dy;
    for (int level = 1; level < LEVELS; level++) begin
      tree_block[level] <= tree_block[level - 1];
      tree_dx[level] <= tree_dx[level - 1];
      tree_dy[level] <= tree_dy[level - 1];
    end
    if (!rst_n) begin
      tree_valid <= '0;
    end
    else begin
      tree_valid <= {tree_valid[LEVELS-2:0], stage4_valid & ~stage4_coarse};
    end
  end

  assign fine_valid = tree_valid[LEVELS-1] & node_ok[ROOT];
  assign fine_block = tree_block[LEVELS-1];
  assign fine_cost = node_cost[ROOT];
  assign fine_dx = tree_dx[LEVELS-1] + 8'(column_step(int'(node_column[ROOT]), 1'b0, node_lower[ROOT]));
  assign fine_dy = tree_dy[LEVELS-1] + 8'(node_lower[ROOT]);

  // coarse records wait here and leave one candidate per cycle
  // the core sends a coarse record every COLUMNS cycles within a row and the rows are at least
  // 160 cycles apart, so a record arrives no earlier than the cycle in which the one held leaves
  logic [20:0]            queue_cost [COLUMNS];
  logic [COLUMNS-1:0]     queue_ok;
  logic [7:0]             queue_dx;
  logic [7:0]             queue_dy;
  logic                   queue_full;
  logic [SERIAL_BITS-1:0] serial_column;
  logic [20:0]            serial_cost;
  logic                   serial_ok;
  logic                   queue_push;
  logic                   queue_pop;

  assign queue_push = stage4_valid & stage4_coarse;
  assign queue_pop = queue_full & (serial_column == SERIAL_BITS'(COLUMNS - 1));

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(queue_push && queue_full && !queue_pop));
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_cost <= stage4_cost;
      queue_ok <= stage4_ok;
      queue_dx <= stage4_dx;
      queue_dy <= stage4_dy;
    end
  end

  // column select with every index in range, since serial_column is wider than the column count
  always_comb begin
    serial_cost = '0;
    serial_ok = 1'b0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (serial_column == SERIAL_BITS'(column)) begin
        serial_cost = queue_cost[column];
        serial_ok = queue_ok[column];
      end
    end
  end

  always_ff @(posedge clk) begin
    coarse_cost <= serial_cost;
    coarse_dx <= queue_dx + 8'({serial_column, 2'b00});
    coarse_dy <= queue_dy;
    if (!rst_n) begin
      queue_full <= 1'b0;
      serial_column <= '0;
      coarse_valid <= 1'b0;
    end
    else begin
      queue_full <= queue_push | (queue_full & ~queue_pop);
      coarse_valid <= queue_full & serial_ok;
      if (queue_pop) begin
        serial_column <= '0;
      end
      else if (queue_full) begin
        serial_column <= serial_column + 1'b1;
      end
    end
  end

  // the last coarse record has passed the four cost stages once coarse_done is five cycles old
  logic [4:0] coarse_delay;
  logic       coarse_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_delay <= '0;
      coarse_tail <= 1'b0;
      coarse_finished <= 1'b0;
    end
    else begin
      coarse_delay <= {coarse_delay[3:0], coarse_done};
      coarse_finished <= 1'b0;
      if (coarse_delay[4]) begin
        coarse_tail <= 1'b1;
      end
      else if (coarse_tail && !queue_full) begin
        coarse_tail <= 1'b0;
        coarse_finished <= 1'b1;
      end
    end
  end

endmodule
