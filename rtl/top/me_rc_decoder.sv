module me_rc_decoder (
  input  logic clk,
  input  logic rst_n,
  input  logic config_enable,
  input  logic config_et_enable,
  input  logic [7:0] config_penalty_distance,
  input  logic [15:0] config_penalty_cost,
  input  logic [7:0] config_picture_width,
  input  logic rc_valid,
  output logic rc_ready,
  input  logic [31:0] rc_data,
  output logic word_valid,
  input  logic word_ready,
  output logic [1:0] word_kind,
  output logic [2:0] word_tag,
  output logic [127:0] word_data,
  output logic message_error
);

  localparam logic [2:0] TYPE_COMMAND = 3'd0;
  localparam logic [2:0] TYPE_REFRESH = 3'd1;
  localparam logic [2:0] TYPE_BITMAP = 3'd2;
  localparam logic [5:0] QP_MAX = 6'd51;

  logic message_valid;
  logic message_ready;
  // bits 25:18 belong to no message field
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] message;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] message_type;
  logic [2:0] message_partition;
  logic take;
  logic take_data;
  logic take_command;
  logic take_refresh;
  logic take_header;
  logic take_undefined;
  logic bitmap_data_next;
  logic [2:0] bitmap_partition;
  logic [7:0] bitmap_address;
  logic [7:0] refresh_column [8];
  logic [7:0] refresh_width [8];
  logic [5:0] qp;
  logic [12:0] lambda;
  logic [127:0] command_word;
  logic [127:0] bitmap_word;

  // rc_ready stays low while the block is disabled
  me_skid_buffer #(
    .WIDTH(32)
  ) u_message_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .accept(config_enable),
    .in_valid(rc_valid),
    .in_ready(rc_ready),
    .in_data(rc_data),
    .out_valid(message_valid),
    .out_ready(message_ready),
    .out_data(message)
  );

  assign message_type = message[31:29];
  assign message_partition = message[28:26];
  assign message_ready = !word_valid || word_ready;
  assign take = message_valid && message_ready;

  // lambda of the clamped QP
  assign qp = message[13:8] > QP_MAX ? QP_MAX : message[13:8];

  me_lambda u_lambda (
    .qp(qp),
    .lambda(lambda)
  );

  // CTU command with the partition's refresh zone and the configuration of this moment
  always_comb begin
    command_word = '0;
    command_word[7:0] = message[7:0];
    command_word[8] = message[14];
    command_word[21:16] = qp;
    command_word[44:32] = lambda;
    command_word[55:48] = refresh_column[message_partition];
    command_word[63:56] = refresh_width[message_partition];
    command_word[71:64] = config_penalty_distance;
    command_word[87:72] = config_penalty_cost;
    command_word[88] = config_et_enable;
    command_word[103:96] = config_picture_width;
  end

  // bitmap data word
  always_comb begin
    bitmap_word = '0;
    bitmap_word[7:0] = bitmap_address;
    bitmap_word[49:32] = message[17:0];
  end

  // message decode
  assign take_data = take && bitmap_data_next;
  assign take_command = take && !bitmap_data_next && message_type == TYPE_COMMAND;
  assign take_refresh = take && !bitmap_data_next && message_type == TYPE_REFRESH;
  assign take_header = take && !bitmap_data_next && message_type == TYPE_BITMAP;
  assign take_undefined = take && !bitmap_data_next && message_type > TYPE_BITMAP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      bitmap_data_next <= 1'b0;
      message_error <= 1'b0;
    end else begin
      if (take_command || take_data)
        word_valid <= 1'b1;
      else if (word_ready)
        word_valid <= 1'b0;
      if (take)
        bitmap_data_next <= take_header;
      message_error <= take_undefined;
    end
  end

  always_ff @(posedge clk) begin
    if (take_data) begin
      word_kind <= me_pkg::KIND_BITMAP;
      word_tag <= bitmap_partition;
      word_data <= bitmap_word;
    end else if (take_command) begin
      word_kind <= me_pkg::KIND_COMMAND;
      word_tag <= message_partition;
      word_data <= command_word;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      bitmap_partition <= message_partition;
      bitmap_address <= message[7:0];
    end
  end

  // refresh zone per partition, used from that partition's next CTU command on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        refresh_column[p] <= '0;
        refresh_width[p] <= '0;
      end
    end else if (take_refresh) begin
      refresh_column[message_partition] <= message[7:0];
      refresh_width[message_partition] <= message[15:8];
    end
  end

endmodule
