module me_result_slice #(
  parameter int COLUMN = 0,
  parameter bit HAS_EAST = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic upper_valid,
  output logic upper_ready,
  input  logic [127:0] upper_data,
  input  logic upper_last,
  input  logic lower_valid,
  output logic lower_ready,
  input  logic [127:0] lower_data,
  input  logic lower_last,
  input  logic east_valid,
  output logic east_ready,
  input  logic [127:0] east_data,
  input  logic east_last,
  input  logic [2:0] east_partition,
  output logic out_valid,
  input  logic out_ready,
  output logic [127:0] out_data,
  output logic out_last,
  output logic [2:0] out_partition
);

  typedef enum logic [1:0] {
    SOURCE_UPPER,
    SOURCE_LOWER,
    SOURCE_EAST
  } source_t;

  localparam logic [2:0] UPPER_PARTITION = 3'(2 * COLUMN);
  localparam logic [2:0] LOWER_PARTITION = 3'(2 * COLUMN + 1);

  source_t owner;
  source_t next_owner;
  logic busy;
  logic buffer_ready;
  logic source_valid;
  logic source_last;
  logic [127:0] source_data;
  logic [2:0] source_partition;
  logic transfer;

  // source mux, selected by the owner register alone
  always_comb begin
    case (owner)
      SOURCE_UPPER: begin
        source_valid = upper_valid;
        source_last = upper_last;
        source_data = upper_data;
        source_partition = UPPER_PARTITION;
      end
      SOURCE_LOWER: begin
        source_valid = lower_valid;
        source_last = lower_last;
        source_data = lower_data;
        source_partition = LOWER_PARTITION;
      end
      default: begin
        source_valid = east_valid;
        source_last = east_last;
        source_data = east_data;
        source_partition = east_partition;
      end
    endcase
  end

  assign transfer = source_valid && buffer_ready;
  assign upper_ready = buffer_ready && owner == SOURCE_UPPER;
  assign lower_ready = buffer_ready && owner == SOURCE_LOWER;
  assign east_ready = buffer_ready && owner == SOURCE_EAST;

  // round-robin order
  always_comb begin
    case (owner)
      SOURCE_UPPER: next_owner = SOURCE_LOWER;
      SOURCE_LOWER: next_owner = HAS_EAST ? SOURCE_EAST : SOURCE_UPPER;
      default: next_owner = SOURCE_UPPER;
    endcase
  end

  // the owner keeps the chain for a whole CTU, and passes it on after its last beat or
  // while it has nothing to send between CTUs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= SOURCE_UPPER;
      busy <= 1'b0;
    end else if (transfer) begin
      busy <= !source_last;
      if (source_last)
        owner <= next_owner;
    end else if (!busy && !source_valid) begin
      owner <= next_owner;
    end
  end

  // single-entry register at half rate, which carries 44 beats per CTU easily and saves
  // the spare entry of a full-rate slice in every column
  assign buffer_ready = !out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (transfer)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

  // the beat register follows the owner's source while it is empty, so the valids from the
  // partitions and from the east reach only the control flops, not 132 load enables
  always_ff @(posedge clk) begin
    if (buffer_ready) begin
      out_partition <= source_partition;
      out_last <= source_last;
      out_data <= source_data;
    end
  end

endmodule
