module me_skid_buffer #(
  parameter int WIDTH = 8,
  parameter bit RESET_DATA = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic accept,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic in_fire;
  logic load_output;
  logic spare_valid_next;

  assign in_fire = in_valid && in_ready;
  assign load_output = !out_valid || out_ready;

  // in_ready is its own flop and is only high while the spare entry is empty
  always_comb begin
    if (load_output)
      spare_valid_next = 1'b0;
    else
      spare_valid_next = spare_valid || in_fire;
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (load_output)
        out_valid <= spare_valid || in_fire;
      spare_valid <= spare_valid_next;
      in_ready <= accept && !spare_valid_next;
    end
  end

  // data
  // the output register is reset only where it drives ports
  always_ff @(posedge clk) begin
    if (RESET_DATA && !rst_n)
      out_data <= '0;
    else if (load_output && spare_valid)
      out_data <= spare_data;
    else if (load_output && in_fire)
      out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (in_fire && !load_output)
      spare_data <= in_data;
  end

endmodule
