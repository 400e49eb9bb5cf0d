module me_fwd_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fwd_valid,
  input  logic [1:0]   fwd_kind,
  input  logic [127:0] fwd_data,
  output logic         fwd_ready,
  output logic         arrival_valid,
  output logic [1:0]   arrival_kind,
  output logic         head_valid,
  output logic [1:0]   head_kind,
  output logic [127:0] head_data,
  input  logic         head_pop
);

  // pin registers
  logic         pin_valid;
  logic         pin_taken;
  logic [1:0]   pin_kind;
  logic [127:0] pin_data;

  always_ff @(posedge clk) begin
    pin_kind <= fwd_kind;
    pin_data <= fwd_data;
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_taken <= 1'b0;
    end
    else begin
      pin_valid <= fwd_valid;
      pin_taken <= fwd_ready;
    end
  end

  assign arrival_valid = pin_valid & pin_taken;
  assign arrival_kind = pin_kind;

  // skid entries behind the pin register
  logic [1:0]   stored;
  logic [1:0]   slot_kind [2];
  logic [127:0] slot_data [2];

  assign head_valid = (stored != 2'd0) | arrival_valid;
  assign head_kind = (stored != 2'd0) ? slot_kind[0] : pin_kind;
  assign head_data = (stored != 2'd0) ? slot_data[0] : pin_data;

  logic       push;
  logic       slot_pop;
  logic       shift;
  logic       fill_second;
  logic [1:0] stored_next;

  assign slot_pop = head_pop & (stored != 2'd0);
  assign push = arrival_valid & ~(head_pop & (stored == 2'd0));
  assign shift = slot_pop & (stored == 2'd2);
  assign fill_second = (stored - {1'b0, slot_pop}) != 2'd0;
  assign stored_next = stored + {1'b0, push} - {1'b0, slot_pop};

  always_ff @(posedge clk) begin
    if (shift) begin
      slot_kind[0] <= slot_kind[1];
      slot_data[0] <= slot_data[1];
    end
    if (push && !fill_second) begin
      slot_kind[0] <= pin_kind;
      slot_data[0] <= pin_data;
    end
    if (push && fill_second) begin
      slot_kind[1] <= pin_kind;
      slot_data[1] <= pin_data;
    end
  end

  // ready leaves room for the word in the pin register and one more behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 2'd0;
      fwd_ready <= 1'b0;
    end
    else begin
      stored <= stored_next;
      fwd_ready <= (stored_next == 2'd0) | ((stored_next == 2'd1) & ~fwd_ready);
    end
  end

endmodule
