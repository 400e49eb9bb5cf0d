module me_window_loader
  import me_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic [1:0]   head_kind,
  input  logic [127:0] head_data,
  output logic         head_pop,

  input  logic         load_open,
  input  logic         command_open,
  input  logic [3:0]   window_phase,
  input  logic [7:0]   ctu_column,
  input  logic [7:0]   picture_width,
  input  logic         ctu_start,
  input  logic         copy_start,

  output logic         command_valid,
  output logic [7:0]   command_column,
  output logic         command_first,
  output logic [5:0]   command_qp,
  output logic [12:0]  command_lambda,
  output logic [7:0]   command_refresh_column,
  output logic [7:0]   command_refresh_width,
  output logic [7:0]   command_penalty_distance,
  output logic [15:0]  command_penalty_cost,
  output logic         command_early_termination,
  output logic [7:0]   command_picture_width,

  output logic         reference_loaded,
  output logic         current_loaded,
  output logic         idle,
  output logic         copy_done,

  output logic [7:0]   bank_write,
  output logic         current_write,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         quarter_write,
  output logic [7:0]   quarter_address,
  output logic [63:0]  quarter_data,
  output logic         bitmap_ce,
  output logic         bitmap_we,
  output logic [7:0]   bitmap_address,
  output logic [31:0]  bitmap_wdata,
  input  logic [17:0]  bitmap_rdata,

  output logic         copy_write,
  output logic [4:0]   copy_column,
  output logic [17:0]  copy_bits
);

  // word acceptance
  logic is_reference;
  logic is_current;
  logic is_command;
  logic is_bitmap;
  logic copy_busy;

  assign is_reference = head_kind == KIND_REFERENCE;
  assign is_current = head_kind == KIND_CURRENT;
  assign is_command = head_kind == KIND_COMMAND;
  assign is_bitmap = head_kind == KIND_BITMAP;

  assign head_pop = head_valid
                  & (((is_reference | is_current) & load_open)
                     | (is_command & command_open)
                     | (is_bitmap & ~copy_busy));

  logic take_reference;
  logic take_current;
  logic take_bitmap;

  assign take_reference = head_pop & is_reference;
  assign take_current = head_pop & is_current;
  assign take_bitmap = head_pop & is_bitmap;
  assign command_valid = head_pop & is_command;

  // command fields
  assign command_column = head_data[7:0];
  assign command_first = head_data[8];
  assign command_qp = head_data[21:16];
  assign command_lambda = head_data[44:32];
  assign command_refresh_column = head_data[55:48];
  assign command_refresh_width = head_data[63:56];
  assign command_penalty_distance = head_data[71:64];
  assign command_penalty_cost = head_data[87:72];
  assign command_early_termination = head_data[88];
  assign command_picture_width = head_data[103:96];

  // reference position: strip, row, column within the strip
  logic [10:0] reference_index;
  logic [6:0]  reference_row;
  logic [3:0]  window_column;
  logic [3:0]  physical_column;
  logic [4:0]  reference_quarter_row;

  assign reference_row = reference_index[8:2];
  assign window_column = {reference_index[10:9], reference_index[1:0]};
  assign physical_column = window_column + window_phase;
  assign reference_quarter_row = reference_row[6:2];

  // a refill starts at the strip of window columns 12 to 15
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_index <= 11'd0;
      reference_loaded <= 1'b0;
    end
    else if (command_valid) begin
      reference_index <= command_first ? 11'd0 : 11'd1536;
      reference_loaded <= 1'b0;
    end
    else if (ctu_start) begin
      reference_loaded <= 1'b0;
    end
    else if (take_reference) begin
      reference_index <= reference_index + 11'd1;
      if (reference_index == 11'd2047) begin
        reference_loaded <= 1'b1;
      end
    end
  end

  // current position: row, segment
  logic [7:0] current_index;
  logic [5:0] current_row;

  assign current_row = current_index[7:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_index <= 8'd0;
      current_loaded <= 1'b0;
    end
    else if (ctu_start) begin
      current_index <= 8'd0;
      current_loaded <= 1'b0;
    end
    else if (take_current) begin
      current_index <= current_index + 8'd1;
      if (current_index == 8'd255) begin
        current_loaded <= 1'b1;
      end
    end
  end

  // bank and current CTU writes
  always_ff @(posedge clk) begin
    write_data <= head_data;
    write_address <= take_reference ? {physical_column[3], reference_row} : current_index;
    if (!rst_n) begin
      bank_write <= 8'd0;
      current_write <= 1'b0;
    end
    else begin
      bank_write <= take_reference ? 8'd1 << physical_column[2:0] : 8'd0;
      current_write <= take_current;
    end
  end

  // quarter resolution
  logic [1:0] quarter_slot;
  logic       quarter_first_row;
  logic       quarter_last_row;
  logic       quarter_store;
  logic [7:0] quarter_target;
  logic       quarter_busy;
  logic [4:0] stored_quarter_row;

  assign stored_quarter_row = reference_quarter_row - 5'd2;

  // quarter rows 0, 1, 30 and 31 of the window are never searched and are not stored
  always_comb begin
    if (is_current) begin
      quarter_slot = current_index[1:0];
      quarter_first_row = current_row[1:0] == 2'd0;
      quarter_last_row = current_row[1:0] == 2'd3;
      quarter_store = current_index[0] & quarter_last_row;
      quarter_target = {3'b111, current_row[5:2], current_index[1]};
    end
    else begin
      quarter_slot = reference_index[1:0];
      quarter_first_row = reference_row[1:0] == 2'd0;
      quarter_last_row = reference_row[1:0] == 2'd3;
      quarter_store = reference_index[0]
                    & quarter_last_row
                    & (reference_quarter_row >= 5'd2)
                    & (reference_quarter_row <= 5'd29);
      quarter_target = {stored_quarter_row, physical_column[3:1]};
    end
  end

  me_quarter_former u_quarter_former (
    .clk(clk),
    .rst_n(rst_n),
    .word_valid(take_reference | take_current),
    .word_current(is_current),
    .word_slot(quarter_slot),
    .word_first_row(quarter_first_row),
    .word_last_row(quarter_last_row),
    .word_store(quarter_store),
    .word_address(quarter_target),
    .word_data(head_data),
    .quarter_write(quarter_write),
    .quarter_address(quarter_address),
    .quarter_data(quarter_data),
    .busy(quarter_busy)
  );

  assign idle = (bank_write == 8'd0) & ~current_write & ~quarter_busy;

  // bitmap copy reads, picture column clamped into the picture
  logic [4:0]         copy_issued;
  logic signed [10:0] copy_position;
  logic signed [10:0] last_picture_column;
  logic signed [10:0] copy_clamped;
  logic               issue_copy;
  logic               copy_read;
  logic               copy_data_valid;

  assign last_picture_column = $signed({3'd0, picture_width}) - 11'sd1;
  assign issue_copy = copy_busy & (copy_issued != 5'd18);

  always_comb begin
    copy_clamped = copy_position;
    if (copy_clamped > last_picture_column) begin
      copy_clamped = last_picture_column;
    end
    if (copy_clamped < 11'sd0) begin
      copy_clamped = 11'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_position <= $signed({1'b0, ctu_column, 2'b00}) - 11'sd7;
      copy_issued <= 5'd0;
      copy_column <= 5'd0;
    end
    else begin
      if (issue_copy) begin
        copy_position <= copy_position + 11'sd1;
        copy_issued <= copy_issued + 5'd1;
      end
      if (copy_data_valid) begin
        copy_column <= copy_column + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_busy <= 1'b0;
      copy_read <= 1'b0;
      copy_data_valid <= 1'b0;
      copy_done <= 1'b0;
    end
    else begin
      copy_read <= issue_copy;
      copy_data_valid <= copy_read;
      copy_done <= copy_data_valid & (copy_column == 5'd17);
      if (copy_start) begin
        copy_busy <= 1'b1;
      end
      else if (copy_data_valid && copy_column == 5'd17) begin
        copy_busy <= 1'b0;
      end
    end
  end

  assign copy_write = copy_data_valid;
  assign copy_bits = bitmap_rdata;

  // bitmap port, writes from the forward bus take priority over copy reads
  always_ff @(posedge clk) begin
    if (take_bitmap) begin
      bitmap_address <= head_data[7:0];
      bitmap_wdata <= {14'd0, head_data[49:32]};
    end
    else begin
      bitmap_address <= copy_clamped[7:0];
    end
    if (!rst_n) begin
      bitmap_ce <= 1'b0;
      bitmap_we <= 1'b0;
    end
    else begin
      bitmap_ce <= take_bitmap | issue_copy;
      bitmap_we <= take_bitmap;
    end
  end

endmodule
