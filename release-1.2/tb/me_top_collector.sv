module me_top_collector
  import me_top_bench_pkg::*;
  import me_release_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                gaps,
  input  logic [3:0]          epoch_phase,

  input  logic                md_valid,
  output logic                md_ready,
  input  logic [127:0]        md_data,
  input  logic                md_last,

  output logic [MAX_CTUS-1:0] completed,
  output int                  beat_in_ctu,
  output int                  completed_in_epoch,
  output int                  rejected_in_epoch,
  output int                  partition_completed_in_epoch [PARTITIONS],
  output int                  error_count
);

  localparam int ERROR_LIMIT = 40;

  string test;
  logic [63:0] header [HEADER_WORDS];
  logic [255:0] ctu_words [MAX_CTUS];
  logic [127:0] expected [MAX_CTUS * BEATS];
  int ctu_count;

  int partition_ctus [PARTITIONS][MAX_CTUS];
  int partition_ctu_count [PARTITIONS];
  int cursor [PARTITIONS];
  longint completion_cycle [MAX_CTUS];
  longint cycle;

  int active_ctu;
  int mismatches;
  logic ctu_failed;
  logic held_last;
  logic [127:0] held_data;
  logic held_md_last;
  logic rst_n_last;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    for (int i = 0; i < HEADER_WORDS; i++)
      header[i] = '0;
    $readmemh(case_file(test, "run.hex"), header);
    $readmemh(case_file(test, "ctus.hex"), ctu_words);
    $readmemh(case_file(test, "expected.hex"), expected);
    ctu_count = int'(header[HEADER_CTU_COUNT]);
    for (int p = 0; p < PARTITIONS; p++)
      partition_ctu_count[p] = 0;
    for (int c = 0; c < ctu_count; c++) begin
      ctu_record_t record;
      record = ctu_record_t'(ctu_words[c]);
      partition_ctus[record.partition][partition_ctu_count[record.partition]] = c;
      partition_ctu_count[record.partition]++;
      completion_cycle[c] = -1;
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

  function automatic void report(int ctu, int beat, string field, longint unsigned want, longint unsigned got);
    ctu_record_t record;
    record = record_of(ctu);
    mismatches++;
    ctu_failed = 1'b1;
    if (mismatches <= ERROR_LIMIT)
      $display("md_: CTU %0d (partition %0d, band %0d, column %0d) beat %0d %s: expected %0d (%h) got %0d (%h)",
               ctu, record.partition, record.band, record.column, beat, field, want, want, got, got);
  endfunction

  function automatic void compare_header(int ctu, logic [127:0] want, logic [127:0] got);
    if (got[7:0] !== want[7:0])
      report(ctu, 0, "CTU column", want[7:0], got[7:0]);
    if (got[13:8] !== want[13:8])
      report(ctu, 0, "QP", want[13:8], got[13:8]);
    if (got[16] !== want[16])
      report(ctu, 0, "first in band", want[16], got[16]);
    if (got[17] !== want[17])
      report(ctu, 0, "no valid vector", want[17], got[17]);
    if (got[18] !== (LAST_IN_BAND & want[18]))
      report(ctu, 0, "last in band", LAST_IN_BAND & want[18], got[18]);
    if (got[127:125] !== want[127:125])
      report(ctu, 0, "partition", want[127:125], got[127:125]);
    if ({got[124:19], got[15:14]} !== {want[124:19], want[15:14]})
      report(ctu, 0, "unused bits", 0, 1);
  endfunction

  function automatic void compare_block(int ctu, int beat, int block, logic [63:0] want, logic [63:0] got);
    string name;
    name = $sformatf("block %0d", block);
    if (got[31:0] !== want[31:0])
      report(ctu, beat, {name, " cost"}, want[31:0], got[31:0]);
    if (got[39:32] !== want[39:32])
      report(ctu, beat, {name, " dx"}, want[39:32], got[39:32]);
    if (got[47:40] !== want[47:40])
      report(ctu, beat, {name, " dy"}, want[47:40], got[47:40]);
    if (got[48] !== want[48])
      report(ctu, beat, {name, " valid"}, want[48], got[48]);
    if (got[63:49] !== want[63:49])
      report(ctu, beat, {name, " unused bits"}, want[63:49], got[63:49]);
  endfunction

  initial begin
    md_ready = 1'b0;
    completed = '0;
    beat_in_ctu = 0;
    completed_in_epoch = 0;
    rejected_in_epoch = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      partition_completed_in_epoch[p] = 0;
      cursor[p] = 0;
    end
    error_count = 0;
    mismatches = 0;
    active_ctu = -1;
    ctu_failed = 1'b0;
    held_last = 1'b0;
    held_data = '0;
    held_md_last = 1'b0;
    rst_n_last = 1'b0;
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n_last <= rst_n;
    md_ready <= !gaps || ($urandom_range(0, 3) != 0);

    if (!rst_n) begin
      active_ctu = -1;
      beat_in_ctu = 0;
      held_last = 1'b0;
    end
    else begin

      if (!rst_n_last) begin
        completed_in_epoch = 0;
        rejected_in_epoch = 0;
        for (int p = 0; p < PARTITIONS; p++) begin
          cursor[p] = first_in_epoch(p);
          partition_completed_in_epoch[p] = 0;
        end
      end

      // a beat that was offered and not taken must stay
      if (held_last && (md_valid !== 1'b1 || md_data !== held_data || md_last !== held_md_last)) begin
        error_count++;
        $error("md_: beat withdrawn or changed before md_ready");
      end
      held_last = md_valid && !md_ready;
      held_data = md_data;
      held_md_last = md_last;

      if (md_valid && md_ready) begin
        if (beat_in_ctu == 0) begin
          int p;
          p = int'(md_data[127:125]);
          ctu_failed = 1'b0;
          if (cursor[p] >= partition_ctu_count[p]) begin
            error_count++;
            active_ctu = -1;
            $error("md_: header of a CTU from partition %0d, which has no CTU outstanding (data %h)", p, md_data);
          end
          else begin
            active_ctu = partition_ctus[p][cursor[p]];
            cursor[p]++;
            compare_header(active_ctu, expected[active_ctu * BEATS], md_data);
          end
        end
        else if (active_ctu >= 0) begin
          compare_block(active_ctu, beat_in_ctu, 2 * (beat_in_ctu - 1),
                        expected[active_ctu * BEATS + beat_in_ctu][63:0], md_data[63:0]);
          if (beat_in_ctu < BEATS - 1)
            compare_block(active_ctu, beat_in_ctu, 2 * beat_in_ctu - 1,
                          expected[active_ctu * BEATS + beat_in_ctu][127:64], md_data[127:64]);
          else if (md_data[127:64] !== 64'd0)
            report(active_ctu, beat_in_ctu, "unused high half", 0, md_data[127:64]);
        end
        if (md_last !== (beat_in_ctu == BEATS - 1)) begin
          error_count++;
          $error("md_: md_last is %0d on beat %0d of a CTU", md_last, beat_in_ctu);
        end
        if (beat_in_ctu == BEATS - 1 || md_last) begin
          if (active_ctu >= 0) begin
            completed[active_ctu] <= 1'b1;
            completion_cycle[active_ctu] = cycle;
            completed_in_epoch++;
            partition_completed_in_epoch[record_of(active_ctu).partition]++;
            if (expected[active_ctu * BEATS][17])
              rejected_in_epoch++;
            if (ctu_failed) begin
              error_count++;
              $error("md_: CTU %0d (partition %0d, column %0d) mismatched at cycle %0d", active_ctu,
                     record_of(active_ctu).partition, record_of(active_ctu).column, cycle);
            end
            else
              $display("md_: CTU %0d (partition %0d, column %0d) matched at cycle %0d", active_ctu,
                       record_of(active_ctu).partition, record_of(active_ctu).column, cycle);
          end
          beat_in_ctu = 0;
          active_ctu = -1;
        end
        else begin
          beat_in_ctu++;
        end
      end
    end
  end

endmodule
