module me_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import me_pkg::*;
  import me_release_pkg::*;

  localparam int MAX_CTUS = 8;
  localparam int MAX_COMMAND_WORDS = 1024;
  localparam int MAX_CURRENT_WORDS = 256 * MAX_CTUS;
  localparam int MAX_REFERENCE_WORDS = 2048 * MAX_CTUS;
  localparam int MAX_BEATS = RESULT_BEATS * MAX_CTUS;
  localparam int CURRENT_WORDS = 256;
  localparam int POWER_UP_RESET_CYCLES = 10;
  localparam int RESET_CYCLES = 8;
  localparam int RESULTS_BEFORE_STALL = 20;
  localparam int RESULTS_BEFORE_PAUSE = 10;
  localparam int DRAIN_CYCLES = 200;
  localparam int MAX_REPORTS = 40;
  localparam int REQUEST_FALL_CYCLES = 8;
  localparam int COARSE_CYCLES = 13 * 16 * 10;

  // the longest stretch without a transfer is one fine search
  localparam int QUIET_CYCLES = 40000 * 8 / CANDIDATE_COLUMNS;

  // rst_n is registered at the pin and every output is a flop, so the
  // outputs show the reset from the second edge that samples rst_n low
  localparam int RESET_LATENCY = 2;

  // a CTU command for column 238, offered while the partition is in reset
  localparam logic [127:0] POISON_COMMAND = 128'd20 << 96 | 128'd16 << 32 | 128'd20 << 16
                                            | 128'd1 << 8 | 128'hEE;

  logic clk;
  logic rst_n;
  logic fwd_valid;
  logic fwd_ready;
  logic [1:0] fwd_kind;
  logic [127:0] fwd_data;
  logic fwd_ref_request;
  logic fwd_cur_request;
  logic fwd_cmd_request;
  logic res_valid;
  logic res_ready;
  logic [127:0] res_data;
  logic res_last;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  me_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .fwd_valid(fwd_valid),
    .fwd_ready(fwd_ready),
    .fwd_kind(fwd_kind),
    .fwd_data(fwd_data),
    .fwd_ref_request(fwd_ref_request),
    .fwd_cur_request(fwd_cur_request),
    .fwd_cmd_request(fwd_cmd_request),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // stimulus and expected results
  logic [95:0] control [0:MAX_CTUS];
  logic [131:0] command_words [0:MAX_COMMAND_WORDS-1];
  logic [127:0] current_words [0:MAX_CURRENT_WORDS-1];
  logic [127:0] reference_words [0:MAX_REFERENCE_WORDS-1];
  logic [127:0] expected_beats [0:MAX_BEATS-1];

  string test_name;
  real period_ns;
  int ctu_count;
  int forward_gap_percent;
  int result_stall_percent;
  bit random_order;
  int result_pause;
  int command_count [MAX_CTUS];
  int command_offset [MAX_CTUS];
  int reference_count [MAX_CTUS];
  int reference_offset [MAX_CTUS];
  int early_delay [MAX_CTUS];
  bit after_reset [MAX_CTUS];
  bit stall_results [MAX_CTUS];
  bit aborted [MAX_CTUS];
  bit current_ahead_of [MAX_CTUS];
  int reset_after_reference [MAX_CTUS];
  int search_cycles [MAX_CTUS];

  // bench state
  int cycle;
  int error_count;
  bit running;
  bit in_reset;
  bit reset_seen;
  int reset_cycle;
  int last_progress;
  int cycle_limit;
  int idle_seed;

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_COMMAND,
    SOURCE_CURRENT,
    SOURCE_REFERENCE
  } source_t;

  source_t slot_source;
  int command_next;
  int command_ctu;
  int command_sent;
  bit command_active;
  bit command_ahead;
  int current_next;
  int current_ctu;
  int current_sent;
  bit current_active;
  bit current_ahead;
  int reference_next;
  int reference_ctu;
  int reference_sent;
  bit reference_active;
  bit command_done [MAX_CTUS];
  bit current_done [MAX_CTUS];
  bit reference_done [MAX_CTUS];
  int loads_done_cycle [MAX_CTUS];
  bit previous_cmd_request;
  bit previous_cur_request;
  bit previous_ref_request;
  int command_fall_due;
  int current_fall_due;
  int reference_fall_due;
  bit command_sent_ahead;
  bit current_sent_ahead;
  int command_words_since_rise;
  int current_words_since_rise;
  int reference_words_since_rise;
  int current_rises;
  int first_ctu_since_reset;

  int result_ctu;
  int result_beat;
  int beats_checked;
  int pause_until;
  int first_command_cycle;
  int last_beat_cycle [MAX_CTUS];
  int finished_cycle;
  int timed_ctu;
  int search_latency;
  int latency_ctu;
  int searches_timed;
  bit result_stalled;
  logic [127:0] stalled_data;
  logic stalled_last;

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
  end

  // verilator lint_off ZERODLY
  always #(period_ns / 2.0) clk = ~clk;
  // verilator lint_on ZERODLY

  function automatic void report(input string message);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $error("%s", message);
  endfunction

  task automatic stop_bench();
    $display("%0d result beats checked in %0d cycles", beats_checked, cycle);
    $display("%0d searches held to the schedule", searches_timed);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  function automatic int next_result_ctu(input int first);
    int ctu;
    ctu = first;
    while (ctu < ctu_count && aborted[ctu])
      ctu++;
    return ctu;
  endfunction

  // result comparison
  task automatic check_field(input int ctu, input int beat, input string name,
                             input logic signed [63:0] expected, input logic signed [63:0] got);
    if (got !== expected)
      report($sformatf("CTU %0d (column %0d) beat %0d %s: expected %0d, got %0d",
                       ctu, expected_beats[ctu * RESULT_BEATS][7:0], beat, name, expected, got));
  endtask

  task automatic check_beat(input int ctu, input int beat, input logic [127:0] data, input logic last);
    logic [127:0] expected;
    logic [63:0] expected_half;
    logic [63:0] got_half;
    int block;
    expected = expected_beats[ctu * RESULT_BEATS + beat];
    check_field(ctu, beat, "res_last", 64'(beat == RESULT_BEATS - 1), 64'(last));
    if (beat == 0) begin
      check_field(ctu, beat, "CTU column", 64'(expected[7:0]), 64'(data[7:0]));
      check_field(ctu, beat, "QP", 64'(expected[13:8]), 64'(data[13:8]));
      check_field(ctu, beat, "first in band", 64'(expected[16]), 64'(data[16]));
      check_field(ctu, beat, "no valid vector", 64'(expected[17]), 64'(data[17]));
      check_field(ctu, beat, "last in band", 64'(LAST_IN_BAND & expected[18]), 64'(data[18]));
      check_field(ctu, beat, "unused header bits [15:14]", 64'(expected[15:14]), 64'(data[15:14]));
      if (data[127:19] !== expected[127:19])
        report($sformatf("CTU %0d beat 0 unused header bits [127:19]: expected %h, got %h",
                         ctu, expected[127:19], data[127:19]));
    end
    else begin
      for (int half = 0; half < 2; half++) begin
        block = 2 * (beat - 1) + half;
        expected_half = expected[64 * half +: 64];
        got_half = data[64 * half +: 64];
        if (block < BLOCK_COUNT) begin
          check_field(ctu, beat, $sformatf("block %0d cost", block),
                      64'(expected_half[31:0]), 64'(got_half[31:0]));
          check_field(ctu, beat, $sformatf("block %0d dx", block),
                      64'($signed(expected_half[39:32])), 64'($signed(got_half[39:32])));
          check_field(ctu, beat, $sformatf("block %0d dy", block),
                      64'($signed(expected_half[47:40])), 64'($signed(got_half[47:40])));
          check_field(ctu, beat, $sformatf("block %0d valid", block),
                      64'(expected_half[48]), 64'(got_half[48]));
          check_field(ctu, beat, $sformatf("block %0d unused bits", block),
                      64'(expected_half[63:49]), 64'(got_half[63:49]));
        end
        else begin
          check_field(ctu, beat, "unused upper half", 64'(expected_half), 64'(got_half));
        end
      end
    end
  endtask

  // stimulus loading
  initial begin
    string folder;
    int command_total;
    int reference_total;
    int files_columns;

    for (int index = 0; index <= MAX_CTUS; index++)
      control[index] = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $error("no +test= plusarg");
      $finish;
    end
    folder = {CASES, "part/", test_name, "/"};
    $readmemh({folder, "control.hex"}, control);
    $readmemh({folder, "command.hex"}, command_words);
    $readmemh({folder, "current.hex"}, current_words);
    $readmemh({folder, "reference.hex"}, reference_words);
    $readmemh({folder, "expected.hex"}, expected_beats);

    ctu_count = int'(control[0][15:0]);
    files_columns = int'(control[0][23:16]);
    forward_gap_percent = int'(control[0][31:24]);
    result_stall_percent = int'(control[0][39:32]);
    random_order = control[0][40];
    result_pause = int'(control[0][63:48]);
    if (ctu_count < 1 || ctu_count > MAX_CTUS) begin
      $error("no usable stimulus in %s (CTU count %0d)", folder, ctu_count);
      $finish;
    end
    if (files_columns != CANDIDATE_COLUMNS) begin
      $error("%s was generated for %0d candidate columns, the design has %0d: run release-1.3/tests/gen_part_cases.py",
             folder, files_columns, CANDIDATE_COLUMNS);
      $finish;
    end

    command_total = 0;
    reference_total = 0;
    for (int ctu = 0; ctu < ctu_count; ctu++) begin
      command_count[ctu] = int'(control[ctu + 1][15:0]);
      reference_count[ctu] = int'(control[ctu + 1][31:16]);
      early_delay[ctu] = int'(control[ctu + 1][47:32]);
      after_reset[ctu] = control[ctu + 1][48];
      stall_results[ctu] = control[ctu + 1][49];
      aborted[ctu] = control[ctu + 1][50];
      current_ahead_of[ctu] = control[ctu + 1][51];
      reset_after_reference[ctu] = int'(control[ctu + 1][63:52]);
      search_cycles[ctu] = int'(control[ctu + 1][95:64]);
      command_offset[ctu] = command_total;
      reference_offset[ctu] = reference_total;
      command_total += command_count[ctu];
      reference_total += reference_count[ctu];
    end
    if (command_total > MAX_COMMAND_WORDS || reference_total > MAX_REFERENCE_WORDS) begin
      $error("stimulus in %s exceeds the bench's memories", folder);
      $finish;
    end
    cycle_limit = POWER_UP_RESET_CYCLES + DRAIN_CYCLES + ctu_count * (QUIET_CYCLES + 12000);
  end

  // forward words
  task automatic present(input source_t source);
    logic [131:0] word;
    slot_source = source;
    fwd_valid <= 1'b1;
    case (source)
      SOURCE_COMMAND: begin
        word = command_words[command_offset[command_ctu] + command_sent];
        fwd_kind <= word[129:128];
        fwd_data <= word[127:0];
      end
      SOURCE_CURRENT: begin
        fwd_kind <= KIND_CURRENT;
        fwd_data <= current_words[CURRENT_WORDS * current_ctu + current_sent];
      end
      default: begin
        fwd_kind <= KIND_REFERENCE;
        fwd_data <= reference_words[reference_offset[reference_ctu] + reference_sent];
      end
    endcase
  endtask

  // Kind and data change at random while fwd_valid is low, so that logic which takes them
  // without the valid shows. They come from a seed of their own to leave the run's other draws
  // as they were.
  task automatic idle_forward();
    slot_source = SOURCE_NONE;
    fwd_valid <= 1'b0;
    fwd_kind <= 2'($random(idle_seed));
    fwd_data <= {$random(idle_seed), $random(idle_seed), $random(idle_seed), $random(idle_seed)};
  endtask

  task automatic start_command(input bit ahead);
    command_ctu = command_next;
    command_next++;
    command_sent = 0;
    command_active = 1'b1;
    command_ahead = ahead;
    command_sent_ahead = ahead;
  endtask

  task automatic start_current(input bit ahead);
    current_ctu = current_next;
    current_next++;
    current_sent = 0;
    current_active = 1'b1;
    current_ahead = ahead;
    current_sent_ahead = ahead;
  endtask

  task automatic note_loads(input int ctu);
    if (current_done[ctu] && reference_done[ctu])
      loads_done_cycle[ctu] = cycle;
  endtask

  task automatic word_accepted();
    last_progress = cycle;
    case (slot_source)
      SOURCE_COMMAND: begin
        if (command_words[command_offset[command_ctu] + command_sent][129:128] == KIND_COMMAND
            && first_command_cycle < 0)
          first_command_cycle = cycle;
        if (command_sent == 0 && !command_ahead)
          command_fall_due = cycle + REQUEST_FALL_CYCLES;
        command_words_since_rise++;
        command_sent++;
        if (command_sent == command_count[command_ctu]) begin
          command_active = 1'b0;
          command_done[command_ctu] = 1'b1;
          if (command_ahead && current_ahead_of[command_ctu] && current_next == command_ctu)
            start_current(1'b1);
        end
      end
      SOURCE_CURRENT: begin
        if (current_sent == 0 && !current_ahead)
          current_fall_due = cycle + REQUEST_FALL_CYCLES;
        current_words_since_rise++;
        current_sent++;
        if (current_sent == CURRENT_WORDS) begin
          current_active = 1'b0;
          current_done[current_ctu] = 1'b1;
          note_loads(current_ctu);
        end
      end
      SOURCE_REFERENCE: begin
        if (reference_sent == 0)
          reference_fall_due = cycle + REQUEST_FALL_CYCLES;
        reference_words_since_rise++;
        reference_sent++;
        if (reference_sent == reference_count[reference_ctu]) begin
          reference_active = 1'b0;
          reference_done[reference_ctu] = 1'b1;
          note_loads(reference_ctu);
        end
      end
      default: begin
      end
    endcase
  endtask

  // request rules: each rising edge asks for one transfer
  task automatic follow_requests();
    if (!fwd_cmd_request && previous_cmd_request && command_words_since_rise == 0 && !command_sent_ahead)
      report($sformatf("fwd_cmd_request fell at cycle %0d before a word of its transfer arrived", cycle));
    if (!fwd_cur_request && previous_cur_request && current_words_since_rise == 0 && !current_sent_ahead)
      report($sformatf("fwd_cur_request fell at cycle %0d before a word of its transfer arrived", cycle));
    if (!fwd_ref_request && previous_ref_request && reference_words_since_rise == 0)
      report($sformatf("fwd_ref_request fell at cycle %0d before a word of its transfer arrived", cycle));

    if (fwd_cmd_request && !previous_cmd_request)
      command_words_since_rise = 0;
    if (fwd_cur_request && !previous_cur_request) begin
      current_words_since_rise = 0;
      current_rises++;
    end
    if (fwd_ref_request && !previous_ref_request)
      reference_words_since_rise = 0;

    if (fwd_cmd_request && !previous_cmd_request) begin
      if (command_ahead) begin
        command_ahead = 1'b0;
        if (!reset_seen && command_active
            && command_words[command_offset[command_ctu] + command_sent][129:128] != KIND_COMMAND)
          report($sformatf("CTU %0d's bitmap writes were still held when the search ended, cycle %0d",
                           command_ctu, cycle));
      end
      else if (command_active)
        report("fwd_cmd_request rose during an unfinished command transfer");
      else if (command_next < ctu_count) begin
        if (early_delay[command_next] != 0 || after_reset[command_next])
          report($sformatf("fwd_cmd_request rose at cycle %0d, before CTU %0d's command was due to be sent unrequested",
                           cycle, command_next));
        else
          start_command(1'b0);
      end
    end

    if (fwd_cur_request && !previous_cur_request) begin
      if (current_ahead)
        current_ahead = 1'b0;
      else if (current_active)
        report("fwd_cur_request rose during an unfinished current transfer");
      else if (current_next < ctu_count)
        start_current(1'b0);
    end

    if (fwd_ref_request && !previous_ref_request) begin
      if (reference_active)
        report("fwd_ref_request rose during an unfinished reference transfer");
      else if (reference_next < ctu_count) begin
        if (!command_done[reference_next])
          report($sformatf("fwd_ref_request rose before CTU %0d's command arrived", reference_next));

        // the current request rises after a reset and at the end of every search
        if (current_rises <= reference_next - first_ctu_since_reset)
          report($sformatf("fwd_ref_request rose at cycle %0d, before the search of CTU %0d ended",
                           cycle, reference_next - 1));
        reference_ctu = reference_next;
        reference_next++;
        reference_sent = 0;
        reference_active = 1'b1;
      end
    end
  endtask

  function automatic int check_fall(input string name, input logic request, input int due);
    if (due < 0 || request !== 1'b1)
      return -1;
    if (cycle > due) begin
      report($sformatf("%s still high %0d cycles after the first word of its transfer, cycle %0d",
                       name, REQUEST_FALL_CYCLES, cycle));
      return -1;
    end
    return due;
  endfunction

  // search time against the schedule
  // A search ends at the rise of the current request after the CTU's loads (the command
  // request rises with it unless the next command came during the search). It takes the
  // schedule's coarse and fine cycles plus a latency that the specification leaves open, so
  // the latency is measured on the run's first CTU with a fine search and later CTUs must
  // match it. A CTU without predictors, or whose fine search waits for the previous CTU's
  // results, is not compared.
  task automatic time_search(input bit command_rise, input bit current_rise);
    int latency;
    bit comparable;
    if (timed_ctu >= ctu_count || loads_done_cycle[timed_ctu] < 0)
      return;
    if (command_rise && !current_rise)
      report($sformatf("fwd_cmd_request rose at cycle %0d without fwd_cur_request, after CTU %0d's loads",
                       cycle, timed_ctu));
    if (!current_rise)
      return;

    latency = cycle - loads_done_cycle[timed_ctu] - search_cycles[timed_ctu];
    comparable = search_cycles[timed_ctu] > COARSE_CYCLES
                 && (timed_ctu == first_ctu_since_reset
                     || (last_beat_cycle[timed_ctu - 1] >= 0
                         && last_beat_cycle[timed_ctu - 1] < loads_done_cycle[timed_ctu]));
    if (comparable && search_latency < 0) begin
      search_latency = latency;
      latency_ctu = timed_ctu;
      $display("CTU %0d: search ended %0d cycles after its loads, %0d in the schedule and %0d of latency",
               timed_ctu, cycle - loads_done_cycle[timed_ctu], search_cycles[timed_ctu], latency);
    end
    else if (comparable) begin
      searches_timed++;
      if (latency != search_latency)
        report($sformatf("CTU %0d: search ended %0d cycles after its loads, expected %0d (schedule %0d, latency %0d as on CTU %0d)",
                         timed_ctu, cycle - loads_done_cycle[timed_ctu],
                         search_cycles[timed_ctu] + search_latency, search_cycles[timed_ctu],
                         search_latency, latency_ctu));
    end
    timed_ctu++;
  endtask

  // the fixed order is the top's; the shuffled order sends the command
  // transfer first, so the current request must wait through it, and mixes
  // current and reference words at random
  function automatic source_t pick_source();
    if (random_order) begin
      if (command_active)
        return SOURCE_COMMAND;
      if (current_active && reference_active)
        return $urandom_range(1) ? SOURCE_CURRENT : SOURCE_REFERENCE;
    end
    if (current_active)
      return SOURCE_CURRENT;
    if (reference_active)
      return SOURCE_REFERENCE;
    if (command_active)
      return SOURCE_COMMAND;
    return SOURCE_NONE;
  endfunction

  // reset in mid-traffic
  task automatic begin_reset();
    if (result_ctu < ctu_count && stall_results[result_ctu] && res_valid !== 1'b1)
      report("no result beat was waiting when rst_n was asserted");
    in_reset = 1'b1;
    reset_seen = 1'b1;
    reset_cycle = 0;
    rst_n <= 1'b0;
    res_ready <= 1'b0;
    idle_forward();
    current_active = 1'b0;
    current_ahead = 1'b0;
    reference_active = 1'b0;
    command_active = 1'b0;
    command_fall_due = -1;
    current_fall_due = -1;
    reference_fall_due = -1;
    result_stalled = 1'b0;
  endtask

  task automatic during_reset();
    int resumed;
    if (reset_cycle >= RESET_LATENCY) begin
      if (fwd_ready !== 1'b0)
        report($sformatf("fwd_ready is %b in cycle %0d of the reset", fwd_ready, reset_cycle));
      if (res_valid !== 1'b0)
        report($sformatf("res_valid is %b in cycle %0d of the reset", res_valid, reset_cycle));
      if ({fwd_cmd_request, fwd_cur_request, fwd_ref_request} !== 3'b000)
        report($sformatf("requests are %b in cycle %0d of the reset",
                         {fwd_cmd_request, fwd_cur_request, fwd_ref_request}, reset_cycle));
    end

    // offer a word and take results for the rest of the reset; neither may transfer
    if (reset_cycle == RESET_LATENCY - 1) begin
      fwd_valid <= 1'b1;
      fwd_kind <= KIND_COMMAND;
      fwd_data <= POISON_COMMAND;
      res_ready <= 1'b1;
    end

    // the next CTU's first word is offered in the first cycle after the reset
    if (reset_cycle == RESET_CYCLES - 1) begin
      rst_n <= 1'b1;
      in_reset = 1'b0;
      resumed = 0;
      while (resumed < ctu_count && !after_reset[resumed])
        resumed++;
      if (resumed == ctu_count) begin
        report("the run has no CTU to send after its reset");
        stop_bench();
      end
      command_next = resumed;
      first_ctu_since_reset = resumed;
      timed_ctu = resumed;
      current_rises = 0;
      current_next = resumed;
      reference_next = resumed;
      result_ctu = resumed;
      result_beat = 0;
      start_command(1'b1);
      present(SOURCE_COMMAND);
    end
    reset_cycle++;
  endtask

  task automatic drive_results();
    if (result_ctu < ctu_count && stall_results[result_ctu] && !reset_seen
        && result_beat >= RESULTS_BEFORE_STALL)
      res_ready <= 1'b0;
    else if (cycle < pause_until)
      res_ready <= 1'b0;
    else if (result_stall_percent != 0)
      res_ready <= ($urandom_range(99) >= result_stall_percent);
    else
      res_ready <= 1'b1;
  endtask

  task automatic take_result();
    if (res_valid === 1'b1 && res_ready) begin
      last_progress = cycle;
      if (result_ctu >= ctu_count)
        report($sformatf("result beat at cycle %0d after the last expected CTU", cycle));
      else begin
        check_beat(result_ctu, result_beat, res_data, res_last);
        beats_checked++;
        result_beat++;

        // hold the rest of the CTU's results back past the next CTU's loads and coarse search
        if (result_pause != 0 && result_beat == RESULTS_BEFORE_PAUSE && result_ctu + 1 < ctu_count)
          pause_until = cycle + result_pause;
        if (result_beat == RESULT_BEATS) begin
          last_beat_cycle[result_ctu] = cycle;
          result_ctu = next_result_ctu(result_ctu + 1);
          result_beat = 0;
          if (result_ctu >= ctu_count)
            finished_cycle = cycle;
        end
      end
    end

    // a stalled beat must stay as it is until it is taken
    if (result_stalled && (res_valid !== 1'b1 || res_data !== stalled_data || res_last !== stalled_last))
      report($sformatf("result beat changed while res_ready was low, cycle %0d", cycle));
    result_stalled = (res_valid === 1'b1) && !res_ready;
    stalled_data = res_data;
    stalled_last = res_last;
  endtask

  task automatic print_figures();
    int longest;
    int start;
    int previous;
    longest = 0;
    start = first_command_cycle;
    previous = -1;
    for (int ctu = 0; ctu < ctu_count; ctu++) begin
      if (aborted[ctu])
        continue;
      if (previous >= 0)
        start = last_beat_cycle[previous];
      if (last_beat_cycle[ctu] - start > longest)
        longest = last_beat_cycle[ctu] - start;
      previous = ctu;
    end
    $display("FIGURE ctu_cycles %0d", longest);
    $display("FIGURE candidate_columns %0d", CANDIDATE_COLUMNS);
  endtask

  // power-up
  initial begin
    rst_n = 1'b0;
    fwd_valid = 1'b0;
    fwd_kind = KIND_REFERENCE;
    fwd_data = '0;
    idle_seed = 1;
    res_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    error_count = 0;
    running = 1'b0;
    in_reset = 1'b0;
    reset_seen = 1'b0;
    reset_cycle = 0;
    last_progress = 0;
    slot_source = SOURCE_NONE;
    command_next = 0;
    command_ctu = 0;
    command_sent = 0;
    command_active = 1'b0;
    command_ahead = 1'b0;
    current_next = 0;
    current_ctu = 0;
    current_sent = 0;
    current_active = 1'b0;
    current_ahead = 1'b0;
    reference_next = 0;
    reference_ctu = 0;
    reference_sent = 0;
    reference_active = 1'b0;
    previous_cmd_request = 1'b0;
    previous_cur_request = 1'b0;
    previous_ref_request = 1'b0;
    result_ctu = 0;
    result_beat = 0;
    beats_checked = 0;
    pause_until = 0;
    command_sent_ahead = 1'b0;
    current_sent_ahead = 1'b0;
    command_words_since_rise = 0;
    current_words_since_rise = 0;
    reference_words_since_rise = 0;
    current_rises = 0;
    first_ctu_since_reset = 0;
    command_fall_due = -1;
    current_fall_due = -1;
    reference_fall_due = -1;
    first_command_cycle = -1;
    finished_cycle = -1;
    timed_ctu = 0;
    search_latency = -1;
    latency_ctu = -1;
    searches_timed = 0;
    result_stalled = 1'b0;
    stalled_data = '0;
    stalled_last = 1'b0;
    for (int ctu = 0; ctu < MAX_CTUS; ctu++) begin
      command_done[ctu] = 1'b0;
      current_done[ctu] = 1'b0;
      reference_done[ctu] = 1'b0;
      loads_done_cycle[ctu] = -1;
      last_beat_cycle[ctu] = -1;
    end
  end

  always @(posedge clk) begin
    bit accepted;
    source_t source;

    if (!running) begin
      cycle++;
      if (cycle == POWER_UP_RESET_CYCLES) begin
        rst_n <= 1'b1;
        result_ctu = next_result_ctu(0);
        running = 1'b1;
        cycle = 0;
      end
    end
    else begin
      cycle++;
      accepted = fwd_valid && fwd_ready === 1'b1;

      if (cycle > RESET_LATENCY && !in_reset
          && $isunknown({fwd_ready, fwd_ref_request, fwd_cur_request, fwd_cmd_request, res_valid}))
        report($sformatf("unknown handshake output at cycle %0d", cycle));

      if (in_reset) begin
        during_reset();
      end
      else begin
        if (accepted)
          word_accepted();
        take_result();
        command_fall_due = check_fall("fwd_cmd_request", fwd_cmd_request, command_fall_due);
        current_fall_due = check_fall("fwd_cur_request", fwd_cur_request, current_fall_due);
        reference_fall_due = check_fall("fwd_ref_request", fwd_ref_request, reference_fall_due);
        time_search(fwd_cmd_request === 1'b1 && !previous_cmd_request,
                    fwd_cur_request === 1'b1 && !previous_cur_request);
        follow_requests();

        // an unrequested command during the previous CTU's search
        if (!command_active && command_next < ctu_count && command_next > 0
            && early_delay[command_next] != 0 && loads_done_cycle[command_next - 1] >= 0
            && cycle >= loads_done_cycle[command_next - 1] + early_delay[command_next])
          start_command(1'b1);

        if (reference_active && reset_after_reference[reference_ctu] != 0 && !reset_seen
            && reference_sent >= reset_after_reference[reference_ctu]) begin
          begin_reset();
        end
        else begin
          if (!fwd_valid || accepted) begin
            source = pick_source();
            if (source != SOURCE_NONE
                && !(forward_gap_percent != 0 && $urandom_range(99) < forward_gap_percent))
              present(source);
            else
              idle_forward();
          end
          drive_results();
        end
      end

      previous_cmd_request = fwd_cmd_request === 1'b1;
      previous_cur_request = fwd_cur_request === 1'b1;
      previous_ref_request = fwd_ref_request === 1'b1;

      // watchdogs
      if (cycle - last_progress > QUIET_CYCLES) begin
        report($sformatf("no transfer for %0d cycles: CTU %0d beat %0d awaited, transfers sent for %0d command, %0d current, %0d reference",
                         QUIET_CYCLES, result_ctu, result_beat, command_next, current_next, reference_next));
        stop_bench();
      end
      if (cycle > cycle_limit) begin
        report($sformatf("run exceeded %0d cycles", cycle_limit));
        stop_bench();
      end

      if (finished_cycle >= 0 && cycle >= finished_cycle + DRAIN_CYCLES) begin
        if (test_name == "workload")
          print_figures();
        stop_bench();
      end
    end
  end

endmodule
