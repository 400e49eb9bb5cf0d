`timescale 1ns/1ps

module me_top_tb;

  import me_pkg::*;
  import me_top_bench_pkg::*;
  import me_release_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam longint WATCHDOG_CYCLES = 400000;

  // cycles after a reset input falls before the ports must show it
  localparam int CORE_SETTLE = 4;
  localparam int REGISTER_SETTLE = 7;

  // cycles after both reset inputs fall before the divider is held and reg_phase stays high
  localparam int HOLD_SETTLE = 6;

  string test;
  real period_ns;
  int error_count;
  longint cycle;

  logic clk;
  logic rst_n;
  logic axil_aresetn;

  logic ref_valid;
  logic ref_ready;
  logic [255:0] ref_data;
  logic [2:0] ref_part;
  logic [7:0] ref_request;
  logic cur_valid;
  logic cur_ready;
  logic [127:0] cur_data;
  logic [2:0] cur_part;
  logic [7:0] cur_request;
  logic rc_valid;
  logic rc_ready;
  logic [31:0] rc_data;
  logic [7:0] rc_request;
  logic md_valid;
  logic md_ready;
  logic [127:0] md_data;
  logic md_last;
  logic axil_awvalid;
  logic axil_awready;
  logic [11:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [11:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic reg_phase;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  me_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_aresetn(axil_aresetn),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .ref_part(ref_part),
    .ref_request(ref_request),
    .cur_valid(cur_valid),
    .cur_ready(cur_ready),
    .cur_data(cur_data),
    .cur_part(cur_part),
    .cur_request(cur_request),
    .rc_valid(rc_valid),
    .rc_ready(rc_ready),
    .rc_data(rc_data),
    .rc_request(rc_request),
    .md_valid(md_valid),
    .md_ready(md_ready),
    .md_data(md_data),
    .md_last(md_last),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .reg_phase(reg_phase),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench controls shared by the models
  logic gaps;
  logic active;
  logic [3:0] phase_open;
  logic [3:0] epoch_phase;
  logic [MAX_CTUS-1:0] loaded;
  logic [MAX_CTUS-1:0] completed;

  logic [31:0] known_control;
  logic [31:0] known_penalty;
  logic [31:0] known_picture;
  logic config_request;
  logic [31:0] config_control;
  logic [31:0] config_penalty;
  logic [31:0] config_picture;

  logic inject_valid;
  logic [31:0] inject_word;
  logic inject_taken;

  logic command_valid;
  logic command_write;
  logic command_read;
  logic [11:0] command_write_address;
  logic [31:0] command_write_data;
  logic [3:0] command_strobe;
  logic [11:0] command_read_address;
  logic command_done;
  logic command_aborted;
  logic [31:0] command_read_data;

  int fetch_errors;
  int rate_control_errors;
  int axil_errors;
  int collector_errors;
  int undefined_sent;
  int commands_in_flight;
  int beat_in_ctu;
  int completed_in_epoch;
  int rejected_in_epoch;
  int partition_completed_in_epoch [PARTITIONS];

  me_top_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .gaps(gaps),
    .epoch_phase(epoch_phase),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .ref_part(ref_part),
    .ref_request(ref_request),
    .cur_valid(cur_valid),
    .cur_ready(cur_ready),
    .cur_data(cur_data),
    .cur_part(cur_part),
    .cur_request(cur_request),
    .loaded(loaded),
    .error_count(fetch_errors)
  );

  me_top_rate_control u_rate_control (
    .clk(clk),
    .rst_n(rst_n),
    .gaps(gaps),
    .active(active),
    .phase_open(phase_open),
    .epoch_phase(epoch_phase),
    .loaded(loaded),
    .rc_valid(rc_valid),
    .rc_ready(rc_ready),
    .rc_data(rc_data),
    .rc_request(rc_request),
    .ref_request(ref_request),
    .known_control(known_control),
    .known_penalty(known_penalty),
    .known_picture(known_picture),
    .config_request(config_request),
    .config_control(config_control),
    .config_penalty(config_penalty),
    .config_picture(config_picture),
    .inject_valid(inject_valid),
    .inject_word(inject_word),
    .inject_taken(inject_taken),
    .undefined_sent(undefined_sent),
    .commands_in_flight(commands_in_flight),
    .error_count(rate_control_errors)
  );

  me_top_axil_master u_axil (
    .clk(clk),
    .axil_aresetn(axil_aresetn),
    .reg_phase(reg_phase),
    .gaps(gaps),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_read(command_read),
    .command_write_address(command_write_address),
    .command_write_data(command_write_data),
    .command_strobe(command_strobe),
    .command_read_address(command_read_address),
    .command_done(command_done),
    .command_aborted(command_aborted),
    .command_read_data(command_read_data),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .error_count(axil_errors)
  );

  me_top_collector u_collector (
    .clk(clk),
    .rst_n(rst_n),
    .gaps(gaps),
    .epoch_phase(epoch_phase),
    .md_valid(md_valid),
    .md_ready(md_ready),
    .md_data(md_data),
    .md_last(md_last),
    .completed(completed),
    .beat_in_ctu(beat_in_ctu),
    .completed_in_epoch(completed_in_epoch),
    .rejected_in_epoch(rejected_in_epoch),
    .partition_completed_in_epoch(partition_completed_in_epoch),
    .error_count(collector_errors)
  );

  // case tables
  logic [63:0] header [HEADER_WORDS];
  logic [255:0] ctu_words [MAX_CTUS];
  logic [31:0] revisions [2];
  logic [31:0] expected_revision;
  int ctu_count;
  int phase_count;

  function automatic ctu_record_t record_of(int ctu);
    return ctu_record_t'(ctu_words[ctu]);
  endfunction

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cycle = 0;
    error_count = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    error_count++;
    $error("%s", message);
  endfunction

  // register access through the master, one at a time
  bit axil_lock;

  task automatic register_access(input bit write, input bit read, input logic [11:0] write_address,
                                 input logic [31:0] write_data, input logic [3:0] strobe,
                                 input logic [11:0] read_address, output logic [31:0] read_data,
                                 output bit aborted);
    while (axil_lock)
      @(posedge clk);
    axil_lock = 1'b1;
    command_write <= write;
    command_read <= read;
    command_write_address <= write_address;
    command_write_data <= write_data;
    command_strobe <= strobe;
    command_read_address <= read_address;
    command_valid <= 1'b1;
    do
      @(posedge clk);
    while (!command_done);
    read_data = command_read_data;
    aborted = command_aborted;
    command_valid <= 1'b0;
    @(posedge clk);
    axil_lock = 1'b0;
  endtask

  // register contents as the map defines them
  function automatic logic [31:0] writable_bits(logic [11:0] address);
    case (address)
      REG_CONTROL: return 32'h0000_0003;
      REG_PENALTY: return 32'hffff_00ff;
      REG_PICTURE: return 32'h0000_00ff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] after_write(logic [11:0] address, logic [31:0] old,
                                              logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}} & writable_bits(address);
    return (old & ~mask) | (data & mask);
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    case (address)
      REG_CONTROL: known_control = after_write(address, known_control, data, strobe);
      REG_PENALTY: known_penalty = after_write(address, known_penalty, data, strobe);
      REG_PICTURE: known_picture = after_write(address, known_picture, data, strobe);
      default: ;
    endcase
  endfunction

  task automatic register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    logic [31:0] unused;
    bit aborted;
    register_access(1'b1, 1'b0, address, data, strobe, 12'h0, unused, aborted);
    if (aborted)
      fail($sformatf("axil: write of %h to %h aborted outside a reset", data, address));
    note_write(address, data, strobe);
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    bit aborted;
    register_access(1'b0, 1'b1, 12'h0, 32'h0, 4'h0, address, data, aborted);
    if (aborted)
      fail($sformatf("axil: read of %h aborted outside a reset", address));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string label);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("axil: %s: register %h reads %h, expected %h", label, address, value, expected));
  endtask

  // configuration for the next command, once every earlier command has been taken
  always begin
    @(posedge clk);
    if (config_request && !axil_lock && axil_aresetn) begin
      if (config_picture != known_picture)
        register_write(REG_PICTURE, config_picture);
      if (config_penalty != known_penalty)
        register_write(REG_PENALTY, config_penalty);
      if (config_control != known_control)
        register_write(REG_CONTROL, config_control);
    end
  end

  // single rate-control words from the sequence
  task automatic inject(logic [31:0] word);
    @(posedge clk);
    inject_word <= word;
    inject_valid <= 1'b1;
    do
      @(posedge clk);
    while (!inject_taken);
    inject_valid <= 1'b0;
  endtask

  task automatic wait_rc_idle();
    do
      @(posedge clk);
    while (rc_valid || inject_valid || inject_taken);
    repeat (4)
      @(posedge clk);
  endtask

  // resets, asserted and released between clock edges
  int core_reset_age;
  int register_reset_age;
  longint both_released_cycle;

  task automatic apply_resets(bit core, bit register, int next_phase);
    @(negedge clk);
    if (core)
      rst_n = 1'b0;
    if (register) begin
      axil_aresetn = 1'b0;
      known_control = DEFAULT_CONTROL;
      known_penalty = DEFAULT_PENALTY;
      known_picture = DEFAULT_PICTURE;
    end
    repeat (RESET_CYCLES)
      @(negedge clk);
    if (core) begin
      epoch_phase = 4'(next_phase);
      phase_open = 4'(next_phase);
    end
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
  endtask

  always @(posedge clk) begin
    core_reset_age <= rst_n ? 0 : core_reset_age + 1;
    register_reset_age <= axil_aresetn ? 0 : register_reset_age + 1;
    if (!rst_n && !axil_aresetn)
      both_released_cycle <= cycle;
  end

  // no port takes a transfer while the logic behind it is in reset
  always @(posedge clk) begin
    if (!rst_n && core_reset_age + 1 >= CORE_SETTLE) begin
      if (ref_ready !== 1'b0 || cur_ready !== 1'b0 || rc_ready !== 1'b0)
        fail($sformatf("reset: ready high in core reset (ref %b cur %b rc %b)", ref_ready, cur_ready, rc_ready));
      if (ref_request !== 8'h0 || cur_request !== 8'h0 || rc_request !== 8'h0)
        fail($sformatf("reset: request high in core reset (ref %h cur %h rc %h)", ref_request, cur_request, rc_request));
      if (md_valid !== 1'b0)
        fail("reset: md_valid high in core reset");
    end
    if (!axil_aresetn && register_reset_age + 1 >= REGISTER_SETTLE) begin
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0 ||
          axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0)
        fail("reset: register port active in register reset");
    end
  end

  // no control output is unknown once the power-up reset has ended
  always @(posedge clk) begin
    if (cycle > RESET_CYCLES + 4 &&
        $isunknown({ref_ready, ref_request, cur_ready, cur_request, rc_ready, rc_request, md_valid, reg_phase,
                    axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}))
      fail("control output unknown after reset");
    if (cycle > RESET_CYCLES + 4 && md_valid === 1'b1 && $isunknown({md_last, md_data}))
      fail("md_ beat with unknown bits");
  end

  // while both resets hold the divider, clk_reg runs at the clk rate
  always @(posedge clk) begin
    if (!rst_n && !axil_aresetn && core_reset_age + 1 >= HOLD_SETTLE && register_reset_age + 1 >= HOLD_SETTLE &&
        reg_phase !== 1'b1)
      fail($sformatf("reg_phase is %b while both resets hold the divider", reg_phase));
  end

  // the register clock keeps dividing unless both resets hold it
  logic reg_phase_last;

  always @(posedge clk) begin
    reg_phase_last <= reg_phase;
    if (rst_n && axil_aresetn && cycle > both_released_cycle + RESET_CYCLES && reg_phase === reg_phase_last)
      fail($sformatf("reg_phase did not toggle (%b)", reg_phase));
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run %s stopped after %0d cycles (%0d CTUs completed)", test, cycle,
                     $countones(completed)));
      finish_run();
    end
  end

  function automatic int total_errors();
    return error_count + fetch_errors + rate_control_errors + axil_errors + collector_errors;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total_errors());
    $finish;
  endtask

  // sequence helpers
  task automatic wait_epoch_done();
    logic [MAX_CTUS-1:0] expected;
    expected = '0;
    for (int c = 0; c < ctu_count; c++)
      if (record_of(c).phase >= epoch_phase && record_of(c).phase <= phase_open)
        expected[c] = 1'b1;
    do
      @(posedge clk);
    while ((completed & expected) != expected);
    repeat (20)
      @(posedge clk);
  endtask

  function automatic int first_ctu_of_phase(int phase);
    for (int c = 0; c < ctu_count; c++)
      if (record_of(c).phase == phase)
        return c;
    return 0;
  endfunction

  task automatic write_config_of(int ctu);
    ctu_record_t record;
    record = record_of(ctu);
    if (record.picture != known_picture)
      register_write(REG_PICTURE, record.picture);
    if (record.penalty != known_penalty)
      register_write(REG_PENALTY, record.penalty);
    if (record.control != known_control)
      register_write(REG_CONTROL, record.control);
  endtask

  task automatic check_status(string label);
    check_register(REG_CTU_COUNT, 32'(completed_in_epoch), {label, " CTU_COUNT"});
    check_register(REG_REJECTED_COUNT, 32'(rejected_in_epoch), {label, " REJECTED_COUNT"});
    check_register(REG_ERROR_COUNT, 32'(undefined_sent), {label, " ERROR_COUNT"});
    for (int p = 0; p < PARTITIONS; p++)
      check_register(REG_PART_CTU_COUNT + 12'(4 * p), 32'(partition_completed_in_epoch[p]),
                     $sformatf("%s PART_CTU_COUNT[%0d]", label, p));
  endtask

  task automatic check_configuration(string label);
    check_register(REG_CONTROL, known_control, {label, " CONTROL"});
    check_register(REG_PENALTY, known_penalty, {label, " PENALTY"});
    check_register(REG_PICTURE, known_picture, {label, " PICTURE"});
  endtask

  task automatic start_traffic();
    write_config_of(first_ctu_of_phase(0));
    phase_open = 4'd0;
    active = 1'b1;
  endtask

  longint first_command_cycle;
  longint last_beat_cycle;

  task automatic report_throughput();
    longint span;
    real rate;
    first_command_cycle = -1;
    last_beat_cycle = 0;
    for (int c = 0; c < ctu_count; c++) begin
      if (first_command_cycle < 0 || u_rate_control.command_cycle[c] < first_command_cycle)
        first_command_cycle = u_rate_control.command_cycle[c];
      if (u_collector.completion_cycle[c] > last_beat_cycle)
        last_beat_cycle = u_collector.completion_cycle[c];
    end
    span = last_beat_cycle - first_command_cycle + 1;
    rate = real'(ctu_count) * 1.0e9 / (real'(span) * period_ns);
    $display("workload: %0d CTUs in %0d cycles from the first command to the last result beat", ctu_count, span);
    $display("FIGURE ctus_per_second %0d", longint'(rate));
    $display("FIGURE candidate_columns %0d", CANDIDATE_COLUMNS);
  endtask

  // run sequences
  task automatic run_workload();
    start_traffic();
    wait_epoch_done();
    report_throughput();
    check_status("end of run");
  endtask

  task automatic run_backpressure();
    start_traffic();
    wait_epoch_done();
    check_status("end of run");
  endtask

  task automatic run_held_partition();
    int held;
    longint held_start;
    longint held_end;
    longint budget;
    held = -1;
    for (int c = 0; c < ctu_count; c++)
      if (record_of(c).held)
        held = c;
    if (held < 0)
      fail("held_partition: no held CTU in the case table");
    start_traffic();
    wait_epoch_done();
    check_status("end of run");
    if (held < 0)
      return;

    // each other partition must run a whole CTU, command to last beat, while
    // the held partition searches, and its refills must stay in budget.
    held_start = u_rate_control.taken_cycle[held];
    held_end = u_collector.completion_cycle[held];
    budget = 35000 * 8 / CANDIDATE_COLUMNS;
    $display("held_partition: partition %0d CTU %0d took %0d cycles from its command", record_of(held).partition,
             held, held_end - held_start);
    for (int p = 0; p < PARTITIONS; p++) begin
      int during;
      if (p == int'(record_of(held).partition))
        continue;
      during = 0;
      for (int c = 0; c < ctu_count; c++) begin
        longint duration;
        if (record_of(c).partition != 3'(p))
          continue;
        duration = u_collector.completion_cycle[c] - u_rate_control.taken_cycle[c];
        if (u_rate_control.taken_cycle[c] > held_start && u_collector.completion_cycle[c] < held_end)
          during++;
        if (!record_of(c).first_in_band && duration > budget)
          fail($sformatf("held_partition: partition %0d CTU %0d took %0d cycles, budget %0d", p, c, duration,
                         budget));
      end
      $display("held_partition: partition %0d ran %0d whole CTUs during the held CTU", p, during);
      if (during < 1)
        fail($sformatf("held_partition: partition %0d ran no whole CTU while partition %0d searched", p,
                       record_of(held).partition));
    end
  endtask

  task automatic run_axil();
    logic [31:0] value;
    logic [31:0] penalty_before;
    bit aborted;

    // reset values and unmapped addresses
    check_configuration("reset value");
    check_status("reset value");
    check_register(12'h00c, 32'h0, "unmapped");
    check_register(12'h01c, 32'h0, "unmapped");
    check_register(12'h040, 32'h0, "unmapped");
    check_register(12'hffc, 32'h0, "unmapped");

    // byte strobes
    register_write(REG_PENALTY, 32'h1122_3344, 4'b0001);
    check_register(REG_PENALTY, known_penalty, "strobe 0001");
    register_write(REG_PENALTY, 32'h1122_3344, 4'b0010);
    check_register(REG_PENALTY, known_penalty, "strobe 0010");
    register_write(REG_PENALTY, 32'h5566_7788, 4'b0100);
    check_register(REG_PENALTY, known_penalty, "strobe 0100");
    register_write(REG_PENALTY, 32'h99aa_bbcc, 4'b1000);
    check_register(REG_PENALTY, known_penalty, "strobe 1000");
    register_write(REG_PICTURE, 32'hffff_ff12, 4'b1110);
    check_register(REG_PICTURE, known_picture, "strobe 1110");
    register_write(REG_PICTURE, 32'hffff_ff12, 4'b0001);
    check_register(REG_PICTURE, known_picture, "strobe 0001");
    register_write(REG_CONTROL, 32'hffff_fffd, 4'b0000);
    check_register(REG_CONTROL, known_control, "strobe 0000");
    register_write(REG_CONTROL, 32'hffff_fffd, 4'b0001);
    check_register(REG_CONTROL, known_control, "strobe 0001");

    // read-only and unmapped writes are ignored
    register_write(REG_CTU_COUNT, 32'hffff_ffff);
    register_write(REG_ERROR_COUNT, 32'h0000_0005);
    register_write(REG_PART_CTU_COUNT + 12'h4, 32'h0000_0007);
    register_write(12'h00c, 32'hffff_ffff);
    register_write(12'h100, 32'hffff_ffff);
    check_status("after writes to read-only registers");
    check_register(12'h00c, 32'h0, "unmapped after write");
    check_register(12'h100, 32'h0, "unmapped after write");

    // a write and a read of one register in the same cycle: the read sees the old value
    penalty_before = known_penalty;
    register_access(1'b1, 1'b1, REG_PENALTY, 32'h0123_0045, 4'hf, REG_PENALTY, value, aborted);
    note_write(REG_PENALTY, 32'h0123_0045, 4'hf);
    if (value !== penalty_before)
      fail($sformatf("axil: read in the cycle of a write returned %h, expected the old value %h", value,
                     penalty_before));
    check_register(REG_PENALTY, known_penalty, "after the same-cycle write");
    register_access(1'b1, 1'b1, REG_CONTROL, 32'h0000_0000, 4'hf, REG_CONTROL, value, aborted);
    note_write(REG_CONTROL, 32'h0, 4'hf);
    if (value !== 32'h1)
      fail($sformatf("axil: CONTROL read in the cycle of a write returned %h, expected 00000001", value));

    // with enable low the link takes nothing
    inject(32'hffff_ffff);
    repeat (60)
      @(posedge clk);
    if (rc_valid !== 1'b1)
      fail("axil: rate-control word taken while enable is 0");
    register_write(REG_CONTROL, 32'h0000_0003);
    inject(32'h6000_0000);
    inject(32'ha000_0123);
    wait_rc_idle();
    check_register(REG_ERROR_COUNT, 32'd3, "undefined messages");

    // a configuration write during a CTU is taken by the next command, not by that CTU
    start_traffic();
    wait (loaded[0]);
    repeat (300)
      @(posedge clk);
    if (completed[0])
      fail("axil: CTU 0 completed before the configuration changed");
    write_config_of(first_ctu_of_phase(1));
    phase_open = 4'd1;
    wait_epoch_done();
    check_status("end of run");
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    longint released;
    start_traffic();

    // cut the second CTU's results in half while the streams are busy
    wait (completed_in_epoch >= 1);
    register_read(REG_CTU_COUNT, value);
    if (value == 32'h0)
      fail("reset_core: CTU_COUNT is 0 after a CTU has left");
    wait (beat_in_ctu >= 20);
    apply_resets(1'b1, 1'b0, 1);
    released = cycle;
    repeat (2)
      @(posedge clk);
    if (rc_valid !== 1'b1)
      fail("reset_core: no rate-control word offered in the first cycle after the reset");
    while (!(rc_valid && rc_ready))
      @(posedge clk);
    $display("reset_core: reset ended after cycle %0d, first rate-control word offered in the next cycle and taken at cycle %0d",
             released, cycle);
    check_register(REG_CTU_COUNT, 32'h0, "after the core reset");
    check_configuration("after the core reset");
    wait_epoch_done();
    check_status("end of run");
  endtask

  task automatic run_reset_register();
    logic [31:0] value;
    logic [31:0] count_before;
    start_traffic();

    // every command of the first phase taken, references still streaming
    for (int c = 0; c < ctu_count; c++)
      if (record_of(c).phase == 0)
        wait (u_rate_control.taken_cycle[c] >= 0);
    wait (ref_valid);
    repeat (200)
      @(posedge clk);
    if (!ref_valid)
      fail("reset_register: reference stream idle at the register reset");
    register_read(REG_CTU_COUNT, count_before);
    fork
      apply_resets(1'b0, 1'b1, 0);
      begin
        @(negedge clk);
        register_read(REG_CONTROL, value);
      end
    join
    if (value !== DEFAULT_CONTROL)
      fail($sformatf("reset_register: CONTROL reads %h in the first cycle after the reset, expected %h", value,
                     DEFAULT_CONTROL));
    check_configuration("after the register reset");
    register_read(REG_CTU_COUNT, value);
    if (value < count_before)
      fail($sformatf("reset_register: CTU_COUNT fell from %0d to %0d across a register reset", count_before, value));
    write_config_of(first_ctu_of_phase(1));
    phase_open = 4'd1;
    wait_epoch_done();
    check_status("end of run");
  endtask

  task automatic run_reset_both();
    logic [31:0] value;
    int delay;
    start_traffic();

    // random traffic on every port, then both resets together
    delay = $urandom_range(2500, 6000);
    fork
      repeat (delay)
        @(posedge clk);
      begin
        for (int c = 0; c < ctu_count; c++)
          if (record_of(c).phase == 0)
            wait (u_rate_control.taken_cycle[c] >= 0);
        inject(32'h2000_0000 | (32'($urandom_range(0, 7)) << 26) | 32'($urandom_range(0, 'hffff)));
        register_write(REG_PENALTY, $urandom);
        inject(32'he400_0000);
        register_write(REG_PICTURE, $urandom);
      end
    join
    fork
      apply_resets(1'b1, 1'b1, 1);
      begin
        @(negedge clk);
        register_read(REG_CONTROL, value);
      end
    join
    if (value !== DEFAULT_CONTROL)
      fail($sformatf("reset_both: CONTROL reads %h in the first cycle after the resets, expected %h", value,
                     DEFAULT_CONTROL));
    check_configuration("after both resets");
    check_status("after both resets");
    write_config_of(first_ctu_of_phase(1));
    wait_epoch_done();
    check_status("end of run");
  endtask

  task automatic run_reset_phase();
    logic [31:0] value;
    logic [31:0] count;
    bit aborted;
    bit core;
    bit register;
    logic [31:0] penalty;
    string outcome;
    string kind_names [4] = '{"", "core", "register", "both"};
    string access_names [2] = '{"an ERROR_COUNT read", "a PENALTY write"};

    write_config_of(first_ctu_of_phase(0));
    for (int kind = 1; kind <= 3; kind++) begin
      core = kind[0];
      register = kind[1];
      for (int offset = 0; offset < 10; offset++) begin
        bit write;
        write = offset[0];
        penalty = 32'h0010_0000 * 32'(offset + 1) + 32'(kind * 16 + offset);
        inject(32'h6000_0000);
        wait_rc_idle();
        count = 32'(undefined_sent);

        // a transfer between the domains with both resets free, and the resets in its cycle offset
        fork
          register_access(write, !write, REG_PENALTY, penalty, 4'hf, REG_ERROR_COUNT, value, aborted);
          begin
            @(negedge clk iff (axil_awvalid || axil_arvalid));
            repeat (offset)
              @(negedge clk);
            apply_resets(core, register, 0);
          end
        join
        if (aborted)
          outcome = "dropped";
        else if (write)
          outcome = "done";
        else
          outcome = $sformatf("read %h", value);
        $display("reset_phase: %s reset %0d cycles into %s: %s", kind_names[kind], offset,
                 access_names[write], outcome);
        if (!write && !aborted && value !== count && !(core && value === 32'h0))
          fail($sformatf("reset_phase: kind %0d offset %0d: ERROR_COUNT read %h, expected %h", kind, offset, value,
                         count));
        if (write && !register)
          note_write(REG_PENALTY, penalty, 4'hf);
        if (!register && aborted)
          fail($sformatf("reset_phase: kind %0d offset %0d: access aborted by a core reset", kind, offset));

        // the register port serves the first cycle after the reset
        check_register(REG_ERROR_COUNT, core ? 32'h0 : count, $sformatf("kind %0d offset %0d", kind, offset));
        check_configuration($sformatf("kind %0d offset %0d", kind, offset));
        if (register)
          write_config_of(first_ctu_of_phase(0));
      end
    end

    // then a CTU through the whole block
    start_traffic();
    wait_epoch_done();
    check_status("end of run");
  endtask

  task automatic run_last_in_band();
    start_traffic();
    wait_epoch_done();
    check_status("end of run");
  endtask

  task automatic check_revision(string label);
    check_register(REG_REVISION, expected_revision, {label, " REVISION"});
  endtask

  task automatic run_revision();
    logic [31:0] value;
    bit aborted;

    // read, write all ones, read again
    $display("revision: REVISION expected to read %h (metal revision %0d)", expected_revision, METAL_REVISION);
    check_revision("reset value");
    register_write(REG_REVISION, 32'hffff_ffff);
    check_revision("after a write of all ones");
    for (int lane = 0; lane < 4; lane++) begin
      register_write(REG_REVISION, 32'h0, 4'(1 << lane));
      check_revision($sformatf("after a write of zeros to byte %0d", lane));
    end
    check_configuration("after writes to REVISION");
    check_status("after writes to REVISION");

    // the words beside it stay unmapped
    check_register(12'h040, 32'h0, "unmapped");
    check_register(12'h048, 32'h0, "unmapped");
    register_write(12'h048, 32'hffff_ffff);
    check_register(12'h048, 32'h0, "unmapped after write");
    check_revision("after a write to 048");

    // a write and a read in the same cycle
    register_access(1'b1, 1'b1, REG_REVISION, 32'hffff_ffff, 4'hf, REG_REVISION, value, aborted);
    if (aborted || value !== expected_revision)
      fail($sformatf("revision: read in the cycle of a write returned %h, expected %h", value, expected_revision));

    // a register reset, with a read waiting in its first cycle
    fork
      apply_resets(1'b0, 1'b1, 0);
      begin
        @(negedge clk);
        register_read(REG_REVISION, value);
      end
    join
    if (value !== expected_revision)
      fail($sformatf("revision: REVISION reads %h in the first cycle after a register reset, expected %h", value,
                     expected_revision));
    check_configuration("after the register reset");

    // a core reset, with a read while it lasts
    fork
      apply_resets(1'b1, 1'b0, 0);
      begin
        repeat (2)
          @(negedge clk);
        register_read(REG_REVISION, value);
      end
    join
    if (value !== expected_revision)
      fail($sformatf("revision: REVISION reads %h during a core reset, expected %h", value, expected_revision));
    check_status("after the core reset");

    // a CTU through the whole block, with reads while it runs
    start_traffic();
    wait (loaded[0]);
    check_revision("during a search");
    wait_epoch_done();
    check_status("end of run");
    check_revision("end of run");
  endtask

  task automatic run_bitmap_during_search();
    start_traffic();
    wait_epoch_done();
    check_status("end of run");

    // rewrites sent with the references must still be crossing when the loads end
    for (int c = 0; c < ctu_count; c++) begin
      longint loads_done;
      if (record_of(c).start_count == 0)
        continue;
      loads_done = u_rate_control.search_due[c] - u_rate_control.SEARCH_DELAY;
      $display("bitmap_during_search: CTU %0d finished loading at cycle %0d, its %0d bitmap rewrites crossed the link by %0d",
               c, loads_done, record_of(c).start_count / 2, u_rate_control.start_words_cycle[c]);
      if (u_rate_control.start_words_cycle[c] <= loads_done ||
          u_rate_control.start_words_cycle[c] >= u_collector.completion_cycle[c])
        fail($sformatf("bitmap_during_search: the bitmap rewrites of CTU %0d did not cross at its start", c));
    end

    // the words must have crossed the link while their CTU was still running
    for (int c = 0; c < ctu_count; c++) begin
      if (record_of(c).search_count == 0)
        continue;
      $display("bitmap_during_search: CTU %0d took its command at cycle %0d, its bitmap words crossed the link by %0d and its last beat left at %0d",
               c, u_rate_control.taken_cycle[c], u_rate_control.search_words_cycle[c],
               u_collector.completion_cycle[c]);
      if (u_rate_control.search_words_cycle[c] < 0 ||
          u_rate_control.search_words_cycle[c] >= u_collector.completion_cycle[c])
        fail($sformatf("bitmap_during_search: the bitmap words of CTU %0d did not cross while it ran", c));
    end
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    for (int i = 0; i < HEADER_WORDS; i++)
      header[i] = '0;
    $readmemh(case_file(test, "run.hex"), header);
    $readmemh(case_file(test, "ctus.hex"), ctu_words);
    $readmemh({CASE_ROOT, "revision.hex"}, revisions);
    ctu_count = int'(header[HEADER_CTU_COUNT]);
    phase_count = int'(header[HEADER_PHASE_COUNT]);
    expected_revision = revisions[METAL_REVISION];

    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    gaps = 1'b0;
    active = 1'b0;
    phase_open = 4'd0;
    epoch_phase = 4'd0;
    known_control = DEFAULT_CONTROL;
    known_penalty = DEFAULT_PENALTY;
    known_picture = DEFAULT_PICTURE;
    inject_valid = 1'b0;
    inject_word = '0;
    command_valid = 1'b0;
    command_write = 1'b0;
    command_read = 1'b0;
    command_write_address = '0;
    command_write_data = '0;
    command_strobe = '0;
    command_read_address = '0;
    axil_lock = 1'b0;
    core_reset_age = 0;
    register_reset_age = 0;
    both_released_cycle = 0;
    reg_phase_last = 1'b0;

    if (int'(header[HEADER_COLUMNS]) != CANDIDATE_COLUMNS) begin
      fail($sformatf("cases of %s were generated for %0d candidate columns, the package has %0d", test,
                     header[HEADER_COLUMNS], CANDIDATE_COLUMNS));
      finish_run();
    end
    if (ctu_count == 0) begin
      fail($sformatf("no CTUs in %s", case_file(test, "ctus.hex")));
      finish_run();
    end
    gaps = test == "backpressure";

    // both resets together at their minimum length from the start
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    repeat (4)
      @(posedge clk);

    case (test)
      "workload": run_workload();
      "held_partition": run_held_partition();
      "backpressure": run_backpressure();
      "axil": run_axil();
      "reset_core": run_reset_core();
      "reset_register": run_reset_register();
      "reset_both": run_reset_both();
      "reset_phase": run_reset_phase();
      "bitmap_during_search": run_bitmap_during_search();
      "last_in_band": run_last_in_band();
      "reset_last_in_band": run_reset_core();
      "revision": run_revision();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
