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

  // one-hot destination: upper partition, lower partition, farther east
  assign in_target[0] = in_tag == UPPER_TAG;
  assign in_target[1] = in_tag == LOWER_TAG;
  assign in_target[2] = !in_target[0] && !in_target[1];

  me_skid_buffer #(
    .WIDTH(136)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .accept(1'b1),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data({in_target, in_kind, in_tag, in_data}),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data({out_target, out_kind, out_tag, out_data})
  );

  assign upper_valid = out_valid && out_target[0];
  assign lower_valid = out_valid && out_target[1];
  assign east_valid = out_valid && out_target[2];
  assign out_ready = |(out_target & {east_ready, lower_ready, upper_ready});

endmodule
