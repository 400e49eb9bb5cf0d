module me_top_axil_master (
  input  logic        clk,
  input  logic        axil_aresetn,
  input  logic        reg_phase,
  input  logic        gaps,

  // one access at a time from the test sequence
  input  logic        command_valid,
  input  logic        command_write,
  input  logic        command_read,
  input  logic [11:0] command_write_address,
  input  logic [31:0] command_write_data,
  input  logic [3:0]  command_strobe,
  input  logic [11:0] command_read_address,
  output logic        command_done,
  output logic        command_aborted,
  output logic [31:0] command_read_data,

  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [11:0] axil_awaddr,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  output logic [31:0] axil_wdata,
  output logic [3:0]  axil_wstrb,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  input  logic [1:0]  axil_bresp,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  output logic [11:0] axil_araddr,
  input  logic        axil_rvalid,
  output logic        axil_rready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp,

  output int          error_count
);

  logic busy;
  logic write_open;
  logic read_open;
  logic address_taken;
  logic data_taken;
  logic read_address_taken;
  logic phase_copy;
  logic [38:0] outputs_seen;
  logic started;

  // register-clock edges before each channel's valid rises
  int address_delay;
  int data_delay;
  int read_delay;

  initial begin
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    command_done = 1'b0;
    command_aborted = 1'b0;
    command_read_data = '0;
    busy = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    read_address_taken = 1'b0;
    phase_copy = 1'b0;
    outputs_seen = '0;
    started = 1'b0;
    address_delay = -1;
    data_delay = -1;
    read_delay = -1;
    error_count = 0;
  end

  // the register-port outputs are flops on clk_reg, so they may change
  // only in a core cycle that begins at a clk_reg edge, which reg_phase marks.
  always @(negedge clk) begin
    if (started && reg_phase !== 1'b1 &&
        {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rdata} !== outputs_seen) begin
      $error("axil: register port outputs changed in a cycle that reg_phase marks as no clk_reg edge");
      error_count++;
    end
    outputs_seen = {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rdata};
    started = started || axil_aresetn;
  end

  // the master runs on clk and acts only at register-clock edges, which are
  // the edges that end a cycle in which its registered copy of reg_phase is 1.
  always @(posedge clk) begin
    phase_copy <= reg_phase;
    if (!command_valid)
      command_done <= 1'b0;

    if (!axil_aresetn) begin
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      axil_arvalid <= 1'b0;
      axil_bready <= 1'b0;
      axil_rready <= 1'b0;
      if (busy) begin
        command_aborted <= 1'b1;
        command_done <= 1'b1;
      end
      busy = 1'b0;
      write_open = 1'b0;
      read_open = 1'b0;
      address_delay = -1;
      data_delay = -1;
      read_delay = -1;
    end
    else if (phase_copy === 1'b1) begin

      if (axil_bvalid && !write_open) begin
        $error("axil: bvalid with no write outstanding");
        error_count++;
      end
      if (axil_rvalid && !read_open) begin
        $error("axil: rvalid with no read outstanding");
        error_count++;
      end

      // handshakes of this edge
      if (axil_bvalid && axil_bready) begin
        if (write_open && !(address_taken && data_taken)) begin
          $error("axil: write response before the address and data were taken");
          error_count++;
        end
        if (axil_bresp !== 2'b00) begin
          $error("axil: write response %0d at address %h, expected OKAY", axil_bresp, axil_awaddr);
          error_count++;
        end
        write_open = 1'b0;
      end
      if (axil_rvalid && axil_rready) begin
        if (read_open && !read_address_taken) begin
          $error("axil: read data before the address was taken");
          error_count++;
        end
        if (axil_rresp !== 2'b00) begin
          $error("axil: read response %0d at address %h, expected OKAY", axil_rresp, axil_araddr);
          error_count++;
        end
        command_read_data <= axil_rdata;
        read_open = 1'b0;
      end
      if (axil_awvalid && axil_awready) begin
        axil_awvalid <= 1'b0;
        address_taken = 1'b1;
      end
      if (axil_wvalid && axil_wready) begin
        axil_wvalid <= 1'b0;
        data_taken = 1'b1;
      end
      if (axil_arvalid && axil_arready) begin
        axil_arvalid <= 1'b0;
        read_address_taken = 1'b1;
      end

      // finish, or launch on the edge that sees the command
      if (busy) begin
        if (!write_open && !read_open) begin
          busy = 1'b0;
          command_done <= 1'b1;
        end
      end
      else if (command_valid && !command_done) begin
        busy = 1'b1;
        command_aborted <= 1'b0;
        address_taken = 1'b0;
        data_taken = 1'b0;
        read_address_taken = 1'b0;
        if (command_write) begin
          write_open = 1'b1;
          address_delay = gaps ? $urandom_range(0, 2) : 0;
          data_delay = gaps ? $urandom_range(0, 2) : 0;
          axil_awaddr <= command_write_address;
          axil_wdata <= command_write_data;
          axil_wstrb <= command_strobe;
        end
        if (command_read) begin
          read_open = 1'b1;
          read_delay = gaps ? $urandom_range(0, 2) : 0;
          axil_araddr <= command_read_address;
        end
      end

      // raise each valid after its delay, and hold it until its handshake
      if (address_delay == 0)
        axil_awvalid <= 1'b1;
      if (data_delay == 0)
        axil_wvalid <= 1'b1;
      if (read_delay == 0)
        axil_arvalid <= 1'b1;
      if (address_delay >= 0)
        address_delay--;
      if (data_delay >= 0)
        data_delay--;
      if (read_delay >= 0)
        read_delay--;

      axil_bready <= !gaps || ($urandom_range(0, 2) != 0);
      axil_rready <= !gaps || ($urandom_range(0, 2) != 0);
    end
  end

endmodule
