module me_axil_regs (
  input  logic clk_reg,
  input  logic rst_n,
  input  logic axil_awvalid,
  output logic axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic axil_wvalid,
  output logic axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0] axil_wstrb,
  output logic axil_bvalid,
  input  logic axil_bready,
  output logic [1:0] axil_bresp,
  input  logic axil_arvalid,
  output logic axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic axil_rvalid,
  input  logic axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,
  input  logic [31:0] ctu_count,
  input  logic [31:0] rejected_count,
  input  logic [31:0] error_count,
  input  logic [7:0][31:0] partition_ctu_count,
  output logic config_enable,
  output logic config_et_enable,
  output logic [7:0] config_penalty_distance,
  output logic [15:0] config_penalty_cost,
  output logic [7:0] config_picture_width
);

  // word addresses
  localparam logic [9:0] WORD_CONTROL = 10'h000;
  localparam logic [9:0] WORD_PENALTY = 10'h001;
  localparam logic [9:0] WORD_PICTURE = 10'h002;
  localparam logic [9:0] WORD_CTU_COUNT = 10'h004;
  localparam logic [9:0] WORD_REJECTED_COUNT = 10'h005;
  localparam logic [9:0] WORD_ERROR_COUNT = 10'h006;
  localparam logic [6:0] WORD_PART_CTU_COUNT = 7'h01;
  localparam logic [9:0] WORD_REVISION = 10'h011;

  // release 1.3, metal revision 0
  localparam logic [7:0] MAJOR_REVISION = 8'd1;
  localparam logic [7:0] MINOR_REVISION = 8'd3;
  localparam logic [7:0] METAL_REVISION = 8'h00;

  logic write_ready;
  logic write_taken;
  logic [9:0] write_word;
  // bytes and lanes without a register bit are kept but not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  /* verilator lint_on UNUSEDSIGNAL */
  logic read_ready;
  logic read_taken;
  logic [9:0] read_word;
  logic [31:0] read_value;
  logic [7:0] metal_revision;

  assign axil_awready = write_ready;
  assign axil_wready = write_ready;
  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  // write channel
  // AW and W are accepted together. Both readies rise only after both valids have been seen.
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_taken <= 1'b0;
      write_word <= '0;
      write_data <= '0;
      write_strobe <= '0;
      axil_bvalid <= 1'b0;
    end else begin
      write_ready <= !write_ready && !write_taken && !axil_bvalid && axil_awvalid && axil_wvalid;
      write_taken <= write_ready && axil_awvalid && axil_wvalid;
      if (write_ready) begin
        write_word <= axil_awaddr[11:2];
        write_data <= axil_wdata;
        write_strobe <= axil_wstrb;
      end
      if (write_taken)
        axil_bvalid <= 1'b1;
      else if (axil_bready)
        axil_bvalid <= 1'b0;
    end
  end

  // configuration registers
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      config_enable <= 1'b0;
      config_et_enable <= 1'b1;
      config_penalty_distance <= 8'd16;
      config_penalty_cost <= 16'd256;
      config_picture_width <= 8'd240;
    end else if (write_taken) begin
      if (write_word == WORD_CONTROL && write_strobe[0]) begin
        config_enable <= write_data[0];
        config_et_enable <= write_data[1];
      end
      if (write_word == WORD_PENALTY && write_strobe[0])
        config_penalty_distance <= write_data[7:0];
      if (write_word == WORD_PENALTY && write_strobe[2])
        config_penalty_cost[7:0] <= write_data[23:16];
      if (write_word == WORD_PENALTY && write_strobe[3])
        config_penalty_cost[15:8] <= write_data[31:24];
      if (write_word == WORD_PICTURE && write_strobe[0])
        config_picture_width <= write_data[7:0];
    end
  end

  // metal revision, one tie pair a bit
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    me_revision_bit #(
      .VALUE(METAL_REVISION[bit_index])
    ) u_bit (
      .value(metal_revision[bit_index])
    );
  end

  // read mux
  // the status counters are core-domain flops, read on an ordinary synchronous clk to clk_reg path
  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_CONTROL: read_value[1:0] = {config_et_enable, config_enable};
      WORD_PENALTY: read_value = {config_penalty_cost, 8'd0, config_penalty_distance};
      WORD_PICTURE: read_value[7:0] = config_picture_width;
      WORD_CTU_COUNT: read_value = ctu_count;
      WORD_REJECTED_COUNT: read_value = rejected_count;
      WORD_ERROR_COUNT: read_value = error_count;
      WORD_REVISION: read_value = {8'd0, MAJOR_REVISION, MINOR_REVISION, metal_revision};
      default: begin
        if (read_word[9:3] == WORD_PART_CTU_COUNT)
          read_value = partition_ctu_count[read_word[2:0]];
      end
    endcase
  end

  // read channel
  // a read taken in the same cycle as a write returns the value from before the write
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_taken <= 1'b0;
      read_word <= '0;
      axil_rvalid <= 1'b0;
      axil_rdata <= '0;
    end else begin
      read_ready <= !read_ready && !read_taken && !axil_rvalid && axil_arvalid;
      read_taken <= read_ready && axil_arvalid;
      if (read_ready)
        read_word <= axil_araddr[11:2];
      if (read_taken) begin
        axil_rvalid <= 1'b1;
        axil_rdata <= read_value;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  assign axil_arready = read_ready;

endmodule
