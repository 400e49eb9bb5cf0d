module me_stream_entry (
  input  logic clk,
  input  logic rst_n,
  input  logic ref_valid,
  output logic ref_ready,
  input  logic [255:0] ref_data,
  input  logic [2:0] ref_part,
  input  logic cur_valid,
  output logic cur_ready,
  input  logic [127:0] cur_data,
  input  logic [2:0] cur_part,
  input  logic command_valid,
  output logic command_ready,
  input  logic [1:0] command_kind,
  input  logic [2:0] command_tag,
  input  logic [127:0] command_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [1:0] out_kind,
  output logic [2:0] out_tag,
  output logic [127:0] out_data
);

  typedef enum logic [1:0] {
    SELECT_HIGH_HALF,
    SELECT_CURRENT,
    SELECT_LOW_HALF,
    SELECT_COMMAND
  } select_t;

  logic reference_valid;
  logic reference_ready;
  logic [255:0] reference_data;
  logic [2:0] reference_part;
  logic current_valid;
  logic current_ready;
  logic [127:0] current_data;
  logic [2:0] current_part;
  logic high_half_next;
  select_t select;
  logic word_valid;
  logic word_ready;
  logic [1:0] word_kind;
  logic [2:0] word_tag;
  logic [127:0] word_data;

  // port registers
  me_skid_buffer #(
    .WIDTH(259)
  ) u_reference_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .accept(1'b1),
    .in_valid(ref_valid),
    .in_ready(ref_ready),
    .in_data({ref_part, ref_data}),
    .out_valid(reference_valid),
    .out_ready(reference_ready),
    .out_data({reference_part, reference_data})
  );

  me_skid_buffer #(
    .WIDTH(131)
  ) u_current_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .accept(1'b1),
    .in_valid(cur_valid),
    .in_ready(cur_ready),
    .in_data({cur_part, cur_data}),
    .out_valid(current_valid),
    .out_ready(current_ready),
    .out_data({current_part, current_data})
  );

  // priority: current, then reference, then rate control
  // the high half of a reference beat always follows its low half, so nothing comes between
  // them on the bus
  always_comb begin
    if (high_half_next)
      select = SELECT_HIGH_HALF;
    else if (current_valid)
      select = SELECT_CURRENT;
    else if (reference_valid)
      select = SELECT_LOW_HALF;
    else
      select = SELECT_COMMAND;
  end

  always_comb begin
    case (select)
      SELECT_HIGH_HALF: begin
        word_valid = 1'b1;
        word_kind = me_pkg::KIND_REFERENCE;
        word_tag = reference_part;
        word_data = reference_data[255:128];
      end
      SELECT_CURRENT: begin
        word_valid = 1'b1;
        word_kind = me_pkg::KIND_CURRENT;
        word_tag = current_part;
        word_data = current_data;
      end
      SELECT_LOW_HALF: begin
        word_valid = 1'b1;
        word_kind = me_pkg::KIND_REFERENCE;
        word_tag = reference_part;
        word_data = reference_data[127:0];
      end
      default: begin
        word_valid = command_valid;
        word_kind = command_kind;
        word_tag = command_tag;
        word_data = command_data;
      end
    endcase
  end

  assign reference_ready = word_ready && select == SELECT_HIGH_HALF;
  assign current_ready = word_ready && select == SELECT_CURRENT;
  assign command_ready = word_ready && select == SELECT_COMMAND;

  always_ff @(posedge clk) begin
    if (!rst_n)
      high_half_next <= 1'b0;
    else if (word_valid && word_ready)
      high_half_next <= select == SELECT_LOW_HALF;
  end

  // entry register of the forward bus
  me_skid_buffer #(
    .WIDTH(133)
  ) u_entry_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .accept(1'b1),
    .in_valid(word_valid),
    .in_ready(word_ready),
    .in_data({word_kind, word_tag, word_data}),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data({out_kind, out_tag, out_data})
  );

endmodule
