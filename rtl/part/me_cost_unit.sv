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
  localparam int LEAVES = 1 << LEVELS;
  localparam int QUEUE_DEPTH = 2;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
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

  // signed Exp-Golomb length of the difference, both differences formed side by side
  function automatic logic [4:0] golomb_bits(input logic [7:0] value, input logic [7:0] predictor);
    logic [8:0] forward;
    logic [7:0] backward;
    logic [7:0] magnitude;
    logic [4:0] bits;
    forward = {value[7], value} - {predictor[7], predictor};
    backward = predictor - value;
    magnitude = forward[8] ? backward : forward[7:0];
    bits = 5'd1;
    for (int position = 0; position < 8; position++) begin
      if (magnitude[position]) begin
        bits = 5'(2 * position + 3);
      end
    end
    return bits;
  endfunction

  // bitmap copy, 1 = clean
  logic [17:0] copy_clean [18];

  always_ff @(posedge clk) begin
    if (copy_write) begin
      copy_clean[copy_column] <= copy_bits;
    end
  end

  // lower penalty bound by block size
  // a zone of zero width and zero distance is empty and overlaps nothing
  logic signed [15:0] penalty_floor [4];
  logic signed [15:0] penalty_ceiling;
  logic               penalty_zone;

  always_ff @(posedge clk) begin
    for (int size = 0; size < 4; size++) begin
      penalty_floor[size] <= $signed(zone_low) - 16'(block_size(2'(size)));
    end
    penalty_ceiling <= $signed(zone_high);
    penalty_zone <= $signed(zone_low) < $signed(zone_high);
  end

  // stage 1: code lengths, block position in the window, stripes under the margin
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
  logic [4:0]         stage1_bits_x [COLUMNS];
  logic [4:0]         stage1_bits_y [COLUMNS];
  logic signed [9:0]  stage1_x [COLUMNS];
  logic [COLUMNS-1:0] stage1_lower;
  logic [19:0]        stage1_sad [COLUMNS];
  logic [7:0]         stage1_dx [COLUMNS];
  logic [7:0]         stage1_dy [COLUMNS];
  logic [COLUMNS-1:0] stage1_live;

  always_ff @(posedge clk) begin
    stage1_coarse <= rec_coarse;
    stage1_block <= rec_block;
    stage1_size <= geometry[13:12];
    stage1_upper_stripes <= upper_stripes;
    stage1_lower_stripes <= lower_stripes;
    stage1_live <= rec_live;
    for (int column = 0; column < COLUMNS; column++) begin
      stage1_bits_x[column] <= golomb_bits(rec_dx[column], mvp_x);
      stage1_bits_y[column] <= golomb_bits(rec_dy[column], mvp_y);
      stage1_x[column] <= $signed({{2{rec_dx[column][7]}}, rec_dx[column]}) + $signed({2'd0, base_x});
      stage1_lower[column] <= rec_dy[column] != rec_dy[0];
      stage1_sad[column] <= rec_sad[column];
      stage1_dx[column] <= rec_dx[column];
      stage1_dy[column] <= rec_dy[column];
    end
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end
    else begin
      stage1_valid <= rec_valid;
    end
  end

  // stage 2: bit count, penalty zone, copy columns under the margin, unclean stripes in range
  logic               stage2_valid;
  logic               stage2_coarse;
  logic [6:0]         stage2_block;
  logic [17:0]        stage2_upper_unclean;
  logic [17:0]        stage2_lower_unclean;
  logic [5:0]         stage2_bits [COLUMNS];
  logic [COLUMNS-1:0] stage2_penalty;
  logic [17:0]        stage2_columns [COLUMNS];
  logic [COLUMNS-1:0] stage2_lower;
  logic [19:0]        stage2_sad [COLUMNS];
  logic [7:0]         stage2_dx [COLUMNS];
  logic [7:0]         stage2_dy [COLUMNS];
  logic [COLUMNS-1:0] stage2_live;

  logic [17:0]        column_range [COLUMNS];
  logic [COLUMNS-1:0] in_zone;

  // copy column of window x is (x + 16) / 16
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int index = 0; index < 18; index++) begin
        column_range[column][index] = (int'(stage1_x[column]) < 16 * index + 4)
                                    & (int'(stage1_x[column]) >= 16 * index - 19 - block_size(stage1_size));
      end
      in_zone[column] = penalty_zone
                      & (16'(stage1_x[column]) < penalty_ceiling)
                      & (16'(stage1_x[column]) > penalty_floor[stage1_size]);
    end
  end

  always_ff @(posedge clk) begin
    stage2_coarse <= stage1_coarse;
    stage2_block <= stage1_block;
    stage2_lower <= stage1_lower;
    stage2_live <= stage1_live;
    stage2_penalty <= in_zone;
    for (int index = 0; index < 18; index++) begin
      stage2_upper_unclean[index] <= |(stage1_upper_stripes & ~copy_clean[index]);
      stage2_lower_unclean[index] <= |(stage1_lower_stripes & ~copy_clean[index]);
    end
    for (int column = 0; column < COLUMNS; column++) begin
      stage2_bits[column] <= {1'b0, stage1_bits_x[column]} + {1'b0, stage1_bits_y[column]};
      stage2_columns[column] <= column_range[column];
      stage2_sad[column] <= stage1_sad[column];
      stage2_dx[column] <= stage1_dx[column];
      stage2_dy[column] <= stage1_dy[column];
    end
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end
    else begin
      stage2_valid <= stage1_valid;
    end
  end

  // stage 3: rejection, lambda times bits, penalty added to the SAD
  logic               stage3_valid;
  logic               stage3_coarse;
  logic [6:0]         stage3_block;
  logic [COLUMNS-1:0] stage3_ok;
  logic [18:0]        stage3_product [COLUMNS];
  logic [20:0]        stage3_sum [COLUMNS];
  logic [7:0]         stage3_dx [COLUMNS];
  logic [7:0]         stage3_dy [COLUMNS];

  always_ff @(posedge clk) begin
    stage3_coarse <= stage2_coarse;
    stage3_block <= stage2_block;
    for (int column = 0; column < COLUMNS; column++) begin
      stage3_ok[column] <= stage2_live[column]
                         & ~|(stage2_columns[column]
                              & (stage2_lower[column] ? stage2_lower_unclean : stage2_upper_unclean));
      stage3_product[column] <= lambda16 * stage2_bits[column];
      stage3_sum[column] <= {1'b0, stage2_sad[column]}
                          + (stage2_penalty[column] ? {5'd0, penalty_cost} : 21'd0);
      stage3_dx[column] <= stage2_dx[column];
      stage3_dy[column] <= stage2_dy[column];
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
  logic [20:0]        stage4_cost [COLUMNS];
  logic [7:0]         stage4_dx [COLUMNS];
  logic [7:0]         stage4_dy [COLUMNS];

  always_ff @(posedge clk) begin
    stage4_coarse <= stage3_coarse;
    stage4_block <= stage3_block;
    stage4_ok <= stage3_ok;
    for (int column = 0; column < COLUMNS; column++) begin
      stage4_cost[column] <= stage3_sum[column] + {6'd0, stage3_product[column][18:4]};
      stage4_dx[column] <= stage3_dx[column];
      stage4_dy[column] <= stage3_dy[column];
    end
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end
    else begin
      stage4_valid <= stage3_valid;
    end
  end

  // minimum over the columns of a fine record, one level per stage, lower column wins ties
  logic        leaf_ok [LEAVES];
  logic [20:0] leaf_cost [LEAVES];
  logic [7:0]  leaf_dx [LEAVES];
  logic [7:0]  leaf_dy [LEAVES];

  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (leaf < COLUMNS) begin
        leaf_ok[leaf] = stage4_ok[leaf];
        leaf_cost[leaf] = stage4_cost[leaf];
        leaf_dx[leaf] = stage4_dx[leaf];
        leaf_dy[leaf] = stage4_dy[leaf];
      end
      else begin
        leaf_ok[leaf] = 1'b0;
        leaf_cost[leaf] = 21'd0;
        leaf_dx[leaf] = 8'd0;
        leaf_dy[leaf] = 8'd0;
      end
    end
  end

  // heap order: node n has children 2n + 1 and 2n + 2, node 0 is the root
  logic        node_ok [LEAVES - 1];
  logic [20:0] node_cost [LEAVES - 1];
  logic [7:0]  node_dx [LEAVES - 1];
  logic [7:0]  node_dy [LEAVES - 1];

  for (genvar node = 0; node < LEAVES - 1; node++) begin : g_node
    logic        left_ok;
    logic [20:0] left_cost;
    logic [7:0]  left_dx;
    logic [7:0]  left_dy;
    logic        right_ok;
    logic [20:0] right_cost;
    logic [7:0]  right_dx;
    logic [7:0]  right_dy;

    if (2 * node + 1 >= LEAVES - 1) begin : g_from_leaves
      assign left_ok = leaf_ok[2 * node + 2 - LEAVES];
      assign left_cost = leaf_cost[2 * node + 2 - LEAVES];
      assign left_dx = leaf_dx[2 * node + 2 - LEAVES];
      assign left_dy = leaf_dy[2 * node + 2 - LEAVES];
      assign right_ok = leaf_ok[2 * node + 3 - LEAVES];
      assign right_cost = leaf_cost[2 * node + 3 - LEAVES];
      assign right_dx = leaf_dx[2 * node + 3 - LEAVES];
      assign right_dy = leaf_dy[2 * node + 3 - LEAVES];
    end
    else begin : g_from_nodes
      assign left_ok = node_ok[2 * node + 1];
      assign left_cost = node_cost[2 * node + 1];
      assign left_dx = node_dx[2 * node + 1];
      assign left_dy = node_dy[2 * node + 1];
      assign right_ok = node_ok[2 * node + 2];
      assign right_cost = node_cost[2 * node + 2];
      assign right_dx = node_dx[2 * node + 2];
      assign right_dy = node_dy[2 * node + 2];
    end

    logic take_left;

    assign take_left = left_ok & (~right_ok | (left_cost <= right_cost));

    always_ff @(posedge clk) begin
      node_ok[node] <= left_ok | right_ok;
      node_cost[node] <= take_left ? left_cost : right_cost;
      node_dx[node] <= take_left ? left_dx : right_dx;
      node_dy[node] <= take_left ? left_dy : right_dy;
    end
  end

  logic [LEVELS-1:0] tree_valid;
  logic [6:0]        tree_block [LEVELS];

  always_ff @(posedge clk) begin
    tree_block[0] <= stage4_block;
    for (int level = 1; level < LEVELS; level++) begin
      tree_block[level] <= tree_block[level - 1];
    end
    if (!rst_n) begin
      tree_valid <= '0;
    end
    else begin
      tree_valid <= {tree_valid[LEVELS-2:0], stage4_valid & ~stage4_coarse};
    end
  end

  assign fine_valid = tree_valid[LEVELS-1] & node_ok[0];
  assign fine_block = tree_block[LEVELS-1];
  assign fine_cost = node_cost[0];
  assign fine_dx = node_dx[0];
  assign fine_dy = node_dy[0];

  // coarse records wait here and leave one candidate per cycle
  // the core sends a coarse record at most every COLUMNS cycles, the rate at which they leave,
  // so two entries are enough
  logic [20:0]          queue_cost [QUEUE_DEPTH][COLUMNS];
  logic [COLUMNS-1:0]   queue_ok [QUEUE_DEPTH];
  logic [7:0]           queue_dx [QUEUE_DEPTH];
  logic [7:0]           queue_dy [QUEUE_DEPTH];
  logic [COUNT_BITS-1:0] queue_count;
  logic [SERIAL_BITS-1:0] serial_column;
  logic [20:0]          serial_cost;
  logic                 serial_ok;
  logic                 queue_push;
  logic                 queue_pop;
  logic [COUNT_BITS-1:0] queue_slot;

  assign queue_push = stage4_valid & stage4_coarse;
  assign queue_pop = (queue_count != '0) & (serial_column == SERIAL_BITS'(COLUMNS - 1));
  assign queue_slot = queue_count - COUNT_BITS'(queue_pop);

  // a coarse record's columns are consecutive candidates of one row, so only column 0's vector is kept
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_pop && entry < QUEUE_DEPTH - 1) begin
        queue_cost[entry] <= queue_cost[entry + 1];
        queue_ok[entry] <= queue_ok[entry + 1];
        queue_dx[entry] <= queue_dx[entry + 1];
        queue_dy[entry] <= queue_dy[entry + 1];
      end
      if (queue_push && queue_slot == COUNT_BITS'(entry)) begin
        queue_cost[entry] <= stage4_cost;
        queue_ok[entry] <= stage4_ok;
        queue_dx[entry] <= stage4_dx[0];
        queue_dy[entry] <= stage4_dy[0];
      end
    end
  end

  // column select with every index in range, since serial_column is wider than the column count
  always_comb begin
    serial_cost = '0;
    serial_ok = 1'b0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (serial_column == SERIAL_BITS'(column)) begin
        serial_cost = queue_cost[0][column];
        serial_ok = queue_ok[0][column];
      end
    end
  end

  always_ff @(posedge clk) begin
    coarse_cost <= serial_cost;
    coarse_dx <= queue_dx[0] + 8'({serial_column, 2'b00});
    coarse_dy <= queue_dy[0];
    if (!rst_n) begin
      queue_count <= '0;
      serial_column <= '0;
      coarse_valid <= 1'b0;
    end
    else begin
      queue_count <= queue_count + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pop);
      coarse_valid <= (queue_count != '0) & serial_ok;
      if (queue_pop) begin
        serial_column <= '0;
      end
      else if (queue_count != '0) begin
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
      else if (coarse_tail && queue_count == '0) begin
        coarse_tail <= 1'b0;
        coarse_finished <= 1'b1;
      end
    end
  end

endmodule
