module me_fwd_slice #(
  parameter int COLUMN = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [1:0] in_kind,
  input  logic [2:0] in_tag,
  input  logic [127:0] in_data,
  output logic upper_valid,
  input  logic upper_ready,
  output logic lower_valid,
  input  logic lower_ready,
  output logic east_valid,
  input  logic east_ready,
  output logic [1:0] out_kind,
  output logic [2:0] out_tag,
  output logic [127:0] out_data
);

  localparam logic [2:0] UPPER_TAG = 3'(2 * COLUMN);
  localparam logic [2:0] LOWER_TAG = 3'(2 * COLUMN + 1);

  logic [2:0] in_target;
  logic [2:0] out_target;
  logic out_valid;
  logic out_ready;
  logic in_fire;
  logic out_fire;
  logic [1:0] count;
  logic [1:0] count_next;
  logic write_index;
  logic read_index;
  logic [135:0] entry [2];

  // one-hot destination: upper partition, lower partition, farther east
  assign in_target[0] = in_tag == UPPER_TAG;
  assign in_target[1] = in_tag == LOWER_TAG;
  assign in_target[2] = !in_target[0] && !in_target[1];

  // two-entry queue
  // the output is the entry at the read index, so the readys from the partitions and the next slice
  // move only the indexes and the count, never the enables of the 136-bit entries
  assign in_fire = in_valid && in_ready;
  assign out_valid = count != 2'd0;
  assign out_fire = out_valid && out_ready;
  assign count_next = count + 2'(in_fire) - 2'(out_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (in_fire)
        write_index <= !write_index;
      if (out_fire)
        read_index <= !read_index;
      in_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire)
      entry[write_index] <= {in_target, in_kind, in_tag, in_data};
  end

  assign {out_target, out_kind, out_tag, out_data} = entry[read_index];

  assign upper_valid = out_valid && out_target[0];
  assign lower_valid = out_valid && out_target[1];
  assign east_valid = out_valid && out_target[2];
  assign out_ready = |(out_target & {east_ready, lower_ready, upper_ready});

endmodule
