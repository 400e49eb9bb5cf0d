`timescale 1ns/1ps

module me_top_reset_tb;

  // both resets together at power-up, as section "Resets" of the specification gives it
  localparam int RESET_CYCLES = 8;

  real period_ns;
  int check_cycles;

  logic clk;
  logic rst_n;
  logic axil_aresetn;

  logic ref_ready;
  logic [7:0] ref_request;
  logic cur_ready;
  logic [7:0] cur_request;
  logic rc_ready;
  logic [7:0] rc_request;
  logic md_valid;
  logic [127:0] md_data;
  logic md_last;
  logic axil_awready;
  logic axil_wready;
  logic axil_bvalid;
  logic [1:0] axil_bresp;
  logic axil_arready;
  logic axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic reg_phase;
  logic [7:0] scan_out;

  // idle inputs
  // no valid is offered, and mode decision and the register master take every result
  me_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_aresetn(axil_aresetn),
    .ref_valid(1'b0),
    .ref_ready(ref_ready),
    .ref_data(256'h0),
    .ref_part(3'h0),
    .ref_request(ref_request),
    .cur_valid(1'b0),
    .cur_ready(cur_ready),
    .cur_data(128'h0),
    .cur_part(3'h0),
    .cur_request(cur_request),
    .rc_valid(1'b0),
    .rc_ready(rc_ready),
    .rc_data(32'h0),
    .rc_request(rc_request),
    .md_valid(md_valid),
    .md_ready(1'b1),
    .md_data(md_data),
    .md_last(md_last),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_awaddr(12'h0),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_wdata(32'h0),
    .axil_wstrb(4'h0),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b1),
    .axil_bresp(axil_bresp),
    .axil_arvalid(1'b0),
    .axil_arready(axil_arready),
    .axil_araddr(12'h0),
    .axil_rvalid(axil_rvalid),
    .axil_rready(1'b1),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .reg_phase(reg_phase),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // control outputs
  localparam int CONTROLS = 14;
  localparam string CONTROL_NAME [CONTROLS] = '{"ref_ready", "ref_request", "cur_ready", "cur_request",
    "rc_ready", "rc_request", "md_valid", "md_last", "axil_awready", "axil_wready", "axil_bvalid", "axil_arready",
    "axil_rvalid", "reg_phase"};
  localparam int CONTROL_WIDTH [CONTROLS] = '{1, 8, 1, 8, 1, 8, 1, 1, 1, 1, 1, 1, 1, 1};

  logic [7:0] control [CONTROLS];
  int unknown_cycles [CONTROLS];

  assign control[0] = {7'h0, ref_ready};
  assign control[1] = ref_request;
  assign control[2] = {7'h0, cur_ready};
  assign control[3] = cur_request;
  assign control[4] = {7'h0, rc_ready};
  assign control[5] = rc_request;
  assign control[6] = {7'h0, md_valid};
  assign control[7] = {7'h0, md_last};
  assign control[8] = {7'h0, axil_awready};
  assign control[9] = {7'h0, axil_wready};
  assign control[10] = {7'h0, axil_bvalid};
  assign control[11] = {7'h0, axil_arready};
  assign control[12] = {7'h0, axil_rvalid};
  assign control[13] = {7'h0, reg_phase};

  function automatic bit any_control_unknown();
    for (int index = 0; index < CONTROLS; index++)
      if ($isunknown(control[index]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string control_text(int index);
    return CONTROL_WIDTH[index] == 1 ? $sformatf("%b", control[index][0]) : $sformatf("%b", control[index]);
  endfunction

  function automatic int unknown_bits(logic [127:0] value, int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index]))
        count++;
    return count;
  endfunction

  initial begin
    int reg_phase_changes;
    logic reg_phase_last;
    int failed;
    int first_known_cycle;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 500;

    // both resets from power-up for the minimum length
    clk = 1'b0;
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    first_known_cycle = -1;
    for (int index = 0; index < CONTROLS; index++)
      unknown_cycles[index] = 0;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (first_known_cycle < 0 && !any_control_unknown())
        first_known_cycle = cycle;
    end
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    $display("reset_x: both resets released after %0d edges, control outputs known from edge %0d", RESET_CYCLES,
             first_known_cycle);

    // every cycle after the release, sampled between edges
    reg_phase_changes = 0;
    reg_phase_last = reg_phase;
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_cycles[index] == 0)
            $display("reset_x: %s is %s at edge %0d after the release", CONTROL_NAME[index],
                     control_text(index), cycle);
          unknown_cycles[index]++;
        end
      end
      if (reg_phase !== reg_phase_last)
        reg_phase_changes++;
      reg_phase_last = reg_phase;
    end

    // verdict
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("control %s: unknown in %0d of %0d cycles, last value %s", CONTROL_NAME[index],
               unknown_cycles[index], check_cycles, control_text(index));
      if (unknown_cycles[index] != 0)
        failed++;
    end
    $display("data md_data: %0d of 128 bits unknown at the end", unknown_bits(md_data, 128));
    $display("data axil_rdata: %0d of 32 bits unknown at the end", unknown_bits({96'h0, axil_rdata}, 32));
    $display("data axil_bresp: %b, axil_rresp: %b", axil_bresp, axil_rresp);
    $display("data scan_out: %b", scan_out);
    $display("reg_phase changed %0d times in %0d cycles", reg_phase_changes, check_cycles);
    if (failed != 0) begin
      $display("FAIL reset_x: me_top: %0d of %0d control outputs unknown after reset", failed, CONTROLS);
      $error("reset_x: unknown control output");
    end
    else begin
      $display("PASS reset_x: me_top: %0d control outputs known in each of %0d cycles after reset", CONTROLS,
               check_cycles);
    end
    $finish;
  end

endmodule
