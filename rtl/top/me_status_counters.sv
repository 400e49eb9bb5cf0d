module me_status_counters (
  input  logic clk,
  input  logic rst_n,
  input  logic ctu_sent,
  input  logic [2:0] ctu_partition,
  input  logic ctu_rejected,
  input  logic message_error,
  output logic [31:0] ctu_count,
  output logic [31:0] rejected_count,
  output logic [31:0] error_count,
  output logic [7:0][31:0] partition_ctu_count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_count <= '0;
      rejected_count <= '0;
      error_count <= '0;
      partition_ctu_count <= '0;
    end else begin
      if (ctu_sent)
        ctu_count <= ctu_count + 32'd1;
      if (ctu_sent && ctu_rejected)
        rejected_count <= rejected_count + 32'd1;
      if (message_error)
        error_count <= error_count + 32'd1;
      if (ctu_sent)
        partition_ctu_count[ctu_partition] <= partition_ctu_count[ctu_partition] + 32'd1;
    end
  end

endmodule
