module me_top_fetch
  import me_top_bench_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                gaps,
  input  logic [3:0]          epoch_phase,

  output logic                ref_valid,
  input  logic                ref_ready,
  output logic [255:0]        ref_data,
  output logic [2:0]          ref_part,
  input  logic [7:0]          ref_request,

  output logic                cur_valid,
  input  logic                cur_ready,
  output logic [127:0]        cur_data,
  output logic [2:0]          cur_part,
  input  logic [7:0]          cur_request,

  output logic [MAX_CTUS-1:0] loaded,
  output int                  error_count
);

  string test;
  logic [63:0] header [HEADER_WORDS];
  logic [255:0] ctu_words [MAX_CTUS];
  logic [127:0] pictures [MAX_PICTURE_WORDS];
  int ctu_count;
  int picture_columns;
  int picture_rows;
  int current_wait;
  longint cycle;

  // schedule per partition
  int partition_ctus [PARTITIONS][MAX_CTUS];
  int partition_ctu_count [PARTITIONS];
  int ref_cursor [PARTITIONS];
  int cur_cursor [PARTITIONS];

  // transfers in progress, by CTU
  int ref_pending [$];
  int cur_pending [$];
  int ref_progress [MAX_CTUS];
  int cur_progress [MAX_CTUS];
  longint cur_due [MAX_CTUS];
  logic [MAX_CTUS-1:0] ref_complete;
  logic [MAX_CTUS-1:0] cur_complete;

  // A CTU marked stray gets current beats that its partition did not ask for, this long
  // after its loads, so that they reach the partition during its search and stall the forward
  // bus until the search ends. The current transfers marked to follow them wait for them, and
  // must then be held up by the stall.
  localparam int STRAY_BEATS = 4;
  localparam int STRAY_DELAY = 1000;
  localparam int STALL_CYCLES = 1000;
  int stray_pending [$];
  longint stray_due [MAX_CTUS];
  int stray_sent [MAX_CTUS];
  bit cur_stray;
  bit strays_done;
  longint strays_done_cycle;

  logic [7:0] ref_request_last;
  logic [7:0] cur_request_last;
  logic rst_n_last;
  int ref_active;
  int cur_active;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    for (int i = 0; i < HEADER_WORDS; i++)
      header[i] = '0;
    for (int i = 0; i < MAX_CTUS; i++)
      ctu_words[i] = '0;
    $readmemh(case_file(test, "run.hex"), header);
    $readmemh(case_file(test, "ctus.hex"), ctu_words);
    $readmemh({CASE_ROOT, "pictures.hex"}, pictures);
    ctu_count = int'(header[HEADER_CTU_COUNT]);
    picture_columns = int'(header[HEADER_PICTURE_COLUMNS]);
    picture_rows = int'(header[HEADER_PICTURE_ROWS]);
    current_wait = int'(header[HEADER_CURRENT_WAIT]);
    for (int p = 0; p < PARTITIONS; p++)
      partition_ctu_count[p] = 0;
    for (int c = 0; c < ctu_count; c++) begin
      ctu_record_t record;
      record = ctu_record_t'(ctu_words[c]);
      partition_ctus[record.partition][partition_ctu_count[record.partition]] = c;
      partition_ctu_count[record.partition]++;
    end
  end

  // picture word of column x and row y, padded by edge replication
  function automatic logic [127:0] picture_word(int picture, int x, int y);
    logic [127:0] word;
    int row;
    row = y < 0 ? 0 : (y >= picture_rows ? picture_rows - 1 : y);
    if (x < 0) begin
      word = pictures[picture * picture_rows * picture_columns + row * picture_columns];
      return {16{word[7:0]}};
    end
    if (x >= picture_columns) begin
      word = pictures[picture * picture_rows * picture_columns + row * picture_columns + picture_columns - 1];
      return {16{word[127:120]}};
    end
    return pictures[picture * picture_rows * picture_columns + row * picture_columns + x];
  endfunction

  function automatic int ref_beats(int ctu);
    ctu_record_t record;
    record = ctu_record_t'(ctu_words[ctu]);
    return record.first_in_band ? 1024 : 256;
  endfunction

  // strips of four window columns, rows 0 to 127, two columns a beat
  function automatic logic [255:0] ref_beat(int ctu, int beat);
    ctu_record_t record;
    int strip;
    int row;
    int window_column;
    int x;
    int y;
    record = ctu_record_t'(ctu_words[ctu]);
    strip = record.first_in_band ? beat / 256 : 3;
    row = (beat % 256) / 2;
    window_column = 4 * strip + 2 * (beat % 2);
    x = 4 * int'(record.column) - 6 + window_column;
    y = 64 * int'(record.band) - 32 + row;
    return {picture_word(int'(record.reference_picture), x + 1, y),
            picture_word(int'(record.reference_picture), x, y)};
  endfunction

  function automatic logic [127:0] cur_beat(int ctu, int beat);
    ctu_record_t record;
    record = ctu_record_t'(ctu_words[ctu]);
    return picture_word(int'(record.current_picture), 4 * int'(record.column) + beat % 4,
                        64 * int'(record.band) + beat / 4);
  endfunction

  function automatic logic [2:0] partition_of(int ctu);
    ctu_record_t record;
    record = ctu_record_t'(ctu_words[ctu]);
    return record.partition;
  endfunction

  function automatic int first_in_epoch(int partition);
    ctu_record_t record;
    for (int k = 0; k < partition_ctu_count[partition]; k++) begin
      record = ctu_record_t'(ctu_words[partition_ctus[partition][k]]);
      if (record.phase >= epoch_phase)
        return k;
    end
    return partition_ctu_count[partition];
  endfunction

  function automatic bit has_transfer(int pending [$], int partition);
    foreach (pending[i])
      if (partition_of(pending[i]) == 3'(partition))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit gap();
    return gaps && ($urandom_range(0, 3) == 0);
  endfunction

  initial begin
    ref_valid = 1'b0;
    ref_data = '0;
    ref_part = '0;
    cur_valid = 1'b0;
    cur_data = '0;
    cur_part = '0;
    loaded = '0;
    error_count = 0;
    ref_request_last = '0;
    cur_request_last = '0;
    rst_n_last = 1'b0;
    ref_active = -1;
    cur_active = -1;
    cur_stray = 1'b0;
    strays_done = 1'b0;
    strays_done_cycle = 0;
    cycle = 0;
    ref_complete = '0;
    cur_complete = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      ref_cursor[p] = 0;
      cur_cursor[p] = 0;
    end
    for (int c = 0; c < MAX_CTUS; c++) begin
      ref_progress[c] = 0;
      cur_progress[c] = 0;
      cur_due[c] = 0;
      stray_due[c] = 0;
      stray_sent[c] = 0;
    end
  end

  function automatic ctu_record_t record_of(int ctu);
    return ctu_record_t'(ctu_words[ctu]);
  endfunction

  task automatic note_loaded(int ctu);
    loaded[ctu] <= 1'b1;
    if (record_of(ctu).stray) begin
      stray_due[ctu] = cycle + STRAY_DELAY;
      stray_sent[ctu] = 0;
      stray_pending.push_back(ctu);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ref_request_last <= ref_request;
    cur_request_last <= cur_request;
    rst_n_last <= rst_n;

    if (!rst_n) begin
      ref_valid <= 1'b0;
      cur_valid <= 1'b0;
      ref_active = -1;
      cur_active = -1;
      cur_stray = 1'b0;
      ref_pending.delete();
      cur_pending.delete();
      stray_pending.delete();
    end
    else begin

      // a new core epoch starts its partitions' schedules over
      if (!rst_n_last) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          ref_cursor[p] = first_in_epoch(p);
          cur_cursor[p] = ref_cursor[p];
        end
      end

      // beats accepted at this edge
      if (ref_valid && ref_ready) begin
        ref_progress[ref_active]++;
        if (ref_progress[ref_active] == ref_beats(ref_active)) begin
          ref_complete[ref_active] = 1'b1;
          ref_pending = ref_pending.find(item) with (item != ref_active);
          if (cur_complete[ref_active])
            note_loaded(ref_active);
        end
        ref_active = -1;
      end
      if (cur_valid && cur_ready && cur_stray) begin
        stray_sent[cur_active]++;
        if (stray_sent[cur_active] == STRAY_BEATS) begin
          stray_pending = stray_pending.find(item) with (item != cur_active);
          strays_done = 1'b1;
          strays_done_cycle = cycle;
        end
        cur_active = -1;
        cur_stray = 1'b0;
      end
      else if (cur_valid && cur_ready) begin
        cur_progress[cur_active]++;
        if (cur_progress[cur_active] == 256) begin
          cur_complete[cur_active] = 1'b1;
          cur_pending = cur_pending.find(item) with (item != cur_active);
          if (ref_complete[cur_active])
            note_loaded(cur_active);
          if (record_of(cur_active).after_stray && cycle - strays_done_cycle < STALL_CYCLES) begin
            $error("fetch: CTU %0d's current transfer ended %0d cycles after the stray beats, which did not stall it",
                   cur_active, cycle - strays_done_cycle);
            error_count++;
          end
        end
        cur_active = -1;
      end

      // one transfer for each rising request bit
      for (int p = 0; p < PARTITIONS; p++) begin
        if (ref_request[p] && !ref_request_last[p] && rst_n_last) begin
          if (has_transfer(ref_pending, p)) begin
            $error("fetch: ref_request[%0d] rose again before its transfer was complete", p);
            error_count++;
          end
          if (ref_cursor[p] < partition_ctu_count[p]) begin
            ref_pending.push_back(partition_ctus[p][ref_cursor[p]]);
            ref_progress[partition_ctus[p][ref_cursor[p]]] = 0;
            ref_cursor[p]++;
          end
          else begin
            $error("fetch: ref_request[%0d] rose with no CTU command outstanding", p);
            error_count++;
          end
        end
        if (cur_request[p] && !cur_request_last[p] && rst_n_last) begin
          if (has_transfer(cur_pending, p)) begin
            $error("fetch: cur_request[%0d] rose again before its transfer was complete", p);
            error_count++;
          end
          if (cur_cursor[p] < partition_ctu_count[p]) begin
            cur_pending.push_back(partition_ctus[p][cur_cursor[p]]);
            cur_progress[partition_ctus[p][cur_cursor[p]]] = 0;
            cur_due[partition_ctus[p][cur_cursor[p]]] = cycle + longint'(current_wait);
            cur_cursor[p]++;
          end
        end
      end

      // next reference beat, held until it is taken
      if (ref_active < 0) begin
        if (ref_pending.size() > 0 && !gap()) begin
          ref_active = ref_pending[gaps ? $urandom_range(0, ref_pending.size() - 1) : 0];
          ref_valid <= 1'b1;
          ref_data <= ref_beat(ref_active, ref_progress[ref_active]);
          ref_part <= partition_of(ref_active);
        end
        else begin
          ref_valid <= 1'b0;
        end
      end

      // next current beat, a stray one first, else once its transfer's wait is over
      if (cur_active < 0) begin
        int due [$];
        int strays [$];
        strays = stray_pending.find(item) with (stray_due[item] <= cycle);
        due = cur_pending.find(item) with (cur_due[item] <= cycle && (strays_done || !record_of(item).after_stray));
        if (strays.size() > 0) begin
          cur_active = strays[0];
          cur_stray = 1'b1;
          cur_valid <= 1'b1;
          cur_data <= cur_beat(cur_active, stray_sent[cur_active]);
          cur_part <= partition_of(cur_active);
        end
        else if (due.size() > 0 && !gap()) begin
          cur_active = due[gaps ? $urandom_range(0, due.size() - 1) : 0];
          cur_valid <= 1'b1;
          cur_data <= cur_beat(cur_active, cur_progress[cur_active]);
          cur_part <= partition_of(cur_active);
        end
        else begin
          cur_valid <= 1'b0;
        end
      end
    end
  end

endmodule
