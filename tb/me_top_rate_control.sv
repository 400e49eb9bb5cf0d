module me_top_rate_control
  import me_top_bench_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                gaps,
  input  logic                active,
  input  logic [3:0]          phase_open,
  input  logic [3:0]          epoch_phase,
  input  logic [MAX_CTUS-1:0] loaded,

  output logic                rc_valid,
  input  logic                rc_ready,
  output logic [31:0]         rc_data,
  input  logic [7:0]          rc_request,
  input  logic [7:0]          ref_request,

  // register values that the next command needs
  input  logic [31:0]         known_control,
  input  logic [31:0]         known_penalty,
  input  logic [31:0]         known_picture,
  output logic                config_request,
  output logic [31:0]         config_control,
  output logic [31:0]         config_penalty,
  output logic [31:0]         config_picture,

  // single words from the test sequence
  input  logic                inject_valid,
  input  logic [31:0]         inject_word,
  output logic                inject_taken,

  output int                  undefined_sent,
  output int                  commands_in_flight,
  output int                  error_count
);

  // words leave this many cycles after the CTU's loads are complete
  localparam int SEARCH_DELAY = 600;

  string test;
  logic [63:0] header [HEADER_WORDS];
  logic [255:0] ctu_words [MAX_CTUS];
  logic [31:0] words [MAX_RC_WORDS];
  int ctu_count;
  int phase_count;

  int partition_ctus [PARTITIONS][MAX_CTUS];
  int partition_ctu_count [PARTITIONS];
  int command_cursor [PARTITIONS];
  int sent_ctus [PARTITIONS][$];

  logic [31:0] outgoing [$];
  int requests [$];
  longint search_due [MAX_CTUS];
  int search_waiting [$];
  logic [MAX_CTUS-1:0] search_armed;
  logic [MAX_CTUS-1:0] loaded_seen;
  logic [MAX_PHASES-1:0] phase_started;
  logic [8:0] phase_key;

  // times of each CTU's command, for the figures
  longint command_cycle [MAX_CTUS];
  longint taken_cycle [MAX_CTUS];
  longint search_words_cycle [MAX_CTUS];
  longint search_words_end [MAX_CTUS];
  longint start_words_cycle [MAX_CTUS];
  longint start_words_end [MAX_CTUS];
  longint words_taken;
  longint cycle;

  logic [7:0] rc_request_last;
  logic [7:0] ref_request_last;
  logic rst_n_last;
  logic data_word_next;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    for (int i = 0; i < HEADER_WORDS; i++)
      header[i] = '0;
    $readmemh(case_file(test, "run.hex"), header);
    $readmemh(case_file(test, "ctus.hex"), ctu_words);
    $readmemh(case_file(test, "rc.hex"), words);
    ctu_count = int'(header[HEADER_CTU_COUNT]);
    phase_count = int'(header[HEADER_PHASE_COUNT]);
    for (int p = 0; p < PARTITIONS; p++)
      partition_ctu_count[p] = 0;
    for (int c = 0; c < ctu_count; c++) begin
      ctu_record_t record;
      record = ctu_record_t'(ctu_words[c]);
      partition_ctus[record.partition][partition_ctu_count[record.partition]] = c;
      partition_ctu_count[record.partition]++;
      command_cycle[c] = -1;
      taken_cycle[c] = -1;
      search_words_cycle[c] = -1;
      search_words_end[c] = -1;
      start_words_cycle[c] = -1;
      start_words_end[c] = -1;
      search_due[c] = 0;
    end
  end

  function automatic ctu_record_t record_of(int ctu);
    return ctu_record_t'(ctu_words[ctu]);
  endfunction

  function automatic int first_in_epoch(int partition);
    for (int k = 0; k < partition_ctu_count[partition]; k++)
      if (record_of(partition_ctus[partition][k]).phase >= epoch_phase)
        return k;
    return partition_ctu_count[partition];
  endfunction

  function automatic void push_list(int start, int count);
    for (int i = 0; i < count; i++)
      outgoing.push_back(words[start + i]);
  endfunction

  function automatic bit config_matches(ctu_record_t record);
    return record.control == known_control && record.penalty == known_penalty &&
           record.picture == known_picture;
  endfunction

  initial begin
    rc_valid = 1'b0;
    rc_data = '0;
    config_request = 1'b0;
    config_control = '0;
    config_penalty = '0;
    config_picture = '0;
    inject_taken = 1'b0;
    undefined_sent = 0;
    commands_in_flight = 0;
    error_count = 0;
    rc_request_last = '0;
    ref_request_last = '0;
    rst_n_last = 1'b0;
    data_word_next = 1'b0;
    search_armed = '0;
    loaded_seen = '0;
    phase_started = '0;
    phase_key = '1;
    words_taken = 0;
    cycle = 0;
    for (int p = 0; p < PARTITIONS; p++)
      command_cursor[p] = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rc_request_last <= rc_request;
    ref_request_last <= ref_request;
    rst_n_last <= rst_n;
    inject_taken <= 1'b0;

    if (!rst_n) begin
      rc_valid <= 1'b0;
      config_request <= 1'b0;
      words_taken += longint'(outgoing.size());
      outgoing.delete();
      requests.delete();
      search_waiting.delete();
      phase_started = '0;
      phase_key = '1;
      commands_in_flight = 0;
      data_word_next = 1'b0;
      for (int p = 0; p < PARTITIONS; p++)
        sent_ctus[p].delete();
    end
    else begin

      if (!rst_n_last) begin
        undefined_sent = 0;
        for (int p = 0; p < PARTITIONS; p++)
          command_cursor[p] = first_in_epoch(p);
      end

      // word taken at this edge
      if (rc_valid && rc_ready) begin
        if (data_word_next)
          data_word_next = 1'b0;
        else if (rc_data[31:29] == 3'd2)
          data_word_next = 1'b1;
        else if (rc_data[31:29] >= 3'd3)
          undefined_sent++;
        else if (rc_data[31:29] == 3'd0) begin
          int p;
          p = int'(rc_data[28:26]);
          if (sent_ctus[p].size() > 0 && command_cycle[sent_ctus[p][$]] < 0)
            command_cycle[sent_ctus[p][$]] = cycle;
        end
        void'(outgoing.pop_front());
        words_taken++;
        for (int c = 0; c < ctu_count; c++) begin
          if (search_words_end[c] == words_taken)
            search_words_cycle[c] = cycle;
          if (start_words_end[c] == words_taken)
            start_words_cycle[c] = cycle;
        end
      end

      // words that open a phase go out first
      if (phase_key != {active, phase_open, epoch_phase}) begin
        phase_key = {active, phase_open, epoch_phase};
        for (int k = 0; k < phase_count && k < MAX_PHASES; k++) begin
          if (active && k <= int'(phase_open) && k >= int'(epoch_phase) && !phase_started[k]) begin
            phase_started[k] = 1'b1;
            push_list(int'(header[HEADER_PHASES + k][15:0]), int'(header[HEADER_PHASES + k][31:16]));
          end
        end
      end

      if (inject_valid && !inject_taken) begin
        outgoing.push_back(inject_word);
        inject_taken <= 1'b1;
      end

      // a command is taken when its partition asks for the reference that follows it
      for (int p = 0; p < PARTITIONS; p++) begin
        if (ref_request[p] && !ref_request_last[p] && rst_n_last) begin
          if (sent_ctus[p].size() > 0) begin
            int ctu;
            ctu = sent_ctus[p].pop_front();
            taken_cycle[ctu] = cycle;
            commands_in_flight--;
            push_list(int'(record_of(ctu).taken_start), int'(record_of(ctu).taken_count));
            if (record_of(ctu).start_count > 0) begin
              push_list(int'(record_of(ctu).search_start) - int'(record_of(ctu).start_count),
                        int'(record_of(ctu).start_count));
              start_words_end[ctu] = words_taken + longint'(outgoing.size());
            end
          end
        end
        if (rc_request[p] && !rc_request_last[p] && rst_n_last) begin
          if (p inside {requests}) begin
            $error("rate control: rc_request[%0d] rose again before its transfer was sent", p);
            error_count++;
          end
          requests.push_back(p);
        end
      end

      // words sent while the CTU searches
      if (loaded != loaded_seen) begin
        for (int c = 0; c < ctu_count; c++) begin
          if (loaded[c] && !loaded_seen[c] && !search_armed[c] && record_of(c).phase >= epoch_phase) begin
            search_armed[c] = 1'b1;
            search_due[c] = cycle + SEARCH_DELAY;
            search_waiting.push_back(c);
          end
        end
        loaded_seen = loaded;
      end
      if (search_waiting.size() > 0 && search_due[search_waiting[0]] <= cycle) begin
        int ctu;
        ctu = search_waiting.pop_front();
        push_list(int'(record_of(ctu).search_start), int'(record_of(ctu).search_count));
        search_words_end[ctu] = words_taken + longint'(outgoing.size());
      end

      // the oldest request whose phase is open gets its bitmap writes and command
      config_request <= 1'b0;
      if (requests.size() > 0)
        requests = requests.find(item) with (command_cursor[item] < partition_ctu_count[item]);
      foreach (requests[i]) begin
        int p;
        int ctu;
        ctu_record_t record;
        if (!active)
          break;
        p = requests[i];
        ctu = partition_ctus[p][command_cursor[p]];
        record = record_of(ctu);
        if (int'(record.phase) <= int'(phase_open)) begin
          if (config_matches(record)) begin
            push_list(int'(record.transfer_start), int'(record.transfer_count));
            sent_ctus[p].push_back(ctu);
            commands_in_flight++;
            command_cursor[p]++;
            requests.delete(i);
          end
          else if (commands_in_flight == 0 && outgoing.size() == 0) begin
            config_request <= 1'b1;
            config_control <= record.control;
            config_penalty <= record.penalty;
            config_picture <= record.picture;
          end
          break;
        end
      end

      // present the head word, with random gaps between words
      if (!rc_valid || rc_ready) begin
        if (outgoing.size() > 0 && !(gaps && $urandom_range(0, 3) == 0)) begin
          rc_valid <= 1'b1;
          rc_data <= outgoing[0];
        end
        else begin
          rc_valid <= 1'b0;
        end
      end
    end
  end

endmodule
