module me_result_output
  import me_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         result_start,
  input  logic [7:0]   result_column,
  input  logic [5:0]   result_qp,
  input  logic         result_first,
  input  logic         any_valid,
  output logic         results_sent,

  output logic         read_enable,
  output logic [6:0]   read_block,
  input  logic         read_valid,
  input  logic [20:0]  read_cost,
  input  logic [7:0]   read_dx,
  input  logic [7:0]   read_dy,

  input  logic         res_ready,
  output logic         res_valid,
  output logic [127:0] res_data,
  output logic         res_last
);

  localparam int LAST_PAIR = RESULT_BEATS - 2;
  localparam int LAST_BLOCK = BLOCK_COUNT - 1;

  // header fields of the CTU being sent
  logic [7:0] header_column;
  logic [5:0] header_qp;
  logic       header_first;

  always_ff @(posedge clk) begin
    if (result_start) begin
      header_column <= result_column;
      header_qp <= result_qp;
      header_first <= result_first;
    end
  end

  // block result word, all zero when invalid
  logic [63:0] block_word;

  assign block_word = read_valid ? {15'd0, 1'b1, read_dy, read_dx, 11'd0, read_cost} : 64'd0;

  // beat assembly, two table reads per beat through the tracker lookup
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_HEADER,
    STATE_LOW,
    STATE_PLACE
  } state_t;

  state_t      state;
  logic [5:0]  pair;
  logic [63:0] low_half;
  logic        beat_valid;
  logic [127:0] beat_data;
  logic        beat_last;
  logic        output_load;
  logic [6:0]  pair_low;
  logic [6:0]  pair_high;

  assign output_load = ~res_valid | res_ready;
  assign read_enable = state != STATE_IDLE;
  assign pair_low = {pair, 1'b0};
  assign pair_high = pair_low + 7'd1;

  // block 85 does not exist, so the last pair reads block 84 twice and drops the second
  logic [6:0] read_next;

  always_comb begin
    if (state == STATE_LOW || (state == STATE_PLACE && beat_valid)) begin
      read_next = pair_high;
    end
    else if (state == STATE_PLACE) begin
      read_next = pair_low + 7'd2;
    end
    else begin
      read_next = 7'd0;
    end
    read_block = read_next > 7'(LAST_BLOCK) ? 7'(LAST_BLOCK) : read_next;
  end

  always_ff @(posedge clk) begin
    if (state == STATE_HEADER) begin
      beat_data <= {110'd0, ~any_valid, header_first, 2'd0, header_qp, header_column};
      beat_last <= 1'b0;
    end
    if (state == STATE_LOW) begin
      low_half <= block_word;
    end
    if (state == STATE_PLACE && !beat_valid) begin
      beat_data <= {(pair == 6'(LAST_PAIR)) ? 64'd0 : block_word, low_half};
      beat_last <= pair == 6'(LAST_PAIR);
    end
    if (!rst_n) begin
      state <= STATE_IDLE;
      pair <= 6'd0;
      beat_valid <= 1'b0;
    end
    else begin
      if (output_load) begin
        beat_valid <= 1'b0;
      end
      case (state)
        STATE_IDLE: begin
          pair <= 6'd0;
          if (result_start) begin
            state <= STATE_HEADER;
          end
        end
        STATE_HEADER: begin
          beat_valid <= 1'b1;
          state <= STATE_LOW;
        end
        STATE_LOW: begin
          state <= STATE_PLACE;
        end
        default: begin
          if (!beat_valid) begin
            beat_valid <= 1'b1;
            pair <= pair + 6'd1;
            state <= (pair == 6'(LAST_PAIR)) ? STATE_IDLE : STATE_LOW;
          end
        end
      endcase
    end
  end

  // output registers, loaded whenever the previous beat has gone
  // res_ready is the one input without a pin register: seen a cycle late, it would either let a
  // held beat be taken twice or force res_valid down before the transfer
  always_ff @(posedge clk) begin
    if (output_load) begin
      res_data <= beat_data;
    end
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      results_sent <= 1'b0;
    end
    else begin
      if (output_load) begin
        res_valid <= beat_valid;
        res_last <= beat_last & beat_valid;
      end
      results_sent <= res_valid & res_ready & res_last;
    end
  end

endmodule
