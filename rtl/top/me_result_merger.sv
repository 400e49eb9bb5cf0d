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
  logic md_taken;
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

  // output register
  // md_ready reaches only md_valid and md_taken, and the 129 data flops load while md_valid is low.
  // Each beat is therefore followed by an idle cycle, which costs nothing because the result chain
  // delivers at most a beat every other cycle.
  assign in_ready = !md_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_valid <= 1'b0;
      md_taken <= 1'b0;
    end else begin
      md_taken <= md_valid && md_ready;
      if (!md_valid)
        md_valid <= in_valid;
      else if (md_ready)
        md_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_data <= '0;
      md_last <= 1'b0;
    end else if (in_valid && in_ready) begin
      md_data <= marked_data;
      md_last <= in_last;
    end
  end

  // CTUs leaving on md_, counted in the cycle after the transfer, while md_data still holds the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_header <= 1'b1;
      ctu_sent <= 1'b0;
      ctu_partition <= '0;
      ctu_rejected <= 1'b0;
    end else begin
      ctu_sent <= md_taken && md_last;
      if (md_taken)
        md_header <= md_last;
      if (md_taken && md_header) begin
        ctu_partition <= md_data[127:125];
        ctu_rejected <= md_data[17];
      end
    end
  end

endmodule
