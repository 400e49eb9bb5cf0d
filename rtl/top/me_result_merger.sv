module me_result_merger (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [127:0] in_data,
  input  logic in_last,
  input  logic [2:0] in_partition,
  output logic md_valid,
  input  logic md_ready,
  output logic [127:0] md_data,
  output logic md_last,
  output logic ctu_sent,
  output logic [2:0] ctu_partition,
  output logic ctu_rejected
);

  logic in_header;
  logic [127:0] marked_data;
  logic md_fire;
  logic md_header;

  // partition number into the header beat
  always_comb begin
    marked_data = in_data;
    if (in_header)
      marked_data[127:125] = in_partition;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_header <= 1'b1;
    else if (in_valid && in_ready)
      in_header <= in_last;
  end

  me_skid_buffer #(
    .WIDTH(129),
    .RESET_DATA(1'b1)
  ) u_output_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .accept(1'b1),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data({in_last, marked_data}),
    .out_valid(md_valid),
    .out_ready(md_ready),
    .out_data({md_last, md_data})
  );

  // CTUs leaving on md_
  assign md_fire = md_valid && md_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_header <= 1'b1;
      ctu_sent <= 1'b0;
      ctu_partition <= '0;
      ctu_rejected <= 1'b0;
    end else begin
      ctu_sent <= md_fire && md_last;
      if (md_fire)
        md_header <= md_last;
      if (md_fire && md_header) begin
        ctu_partition <= md_data[127:125];
        ctu_rejected <= md_data[17];
      end
    end
  end

endmodule
