package me_top_bench_pkg;

  // case table sizes
  parameter int MAX_CTUS = 64;
  parameter int MAX_RC_WORDS = 8192;
  parameter int MAX_PHASES = 16;
  parameter int MAX_PICTURE_WORDS = 65536;
  parameter int HEADER_WORDS = 8 + MAX_PHASES;
  parameter int PARTITIONS = 8;
  parameter int BEATS = 44;

  parameter string CASE_ROOT = {me_release_pkg::CASES, "top/"};

  // run header words
  parameter int HEADER_COLUMNS = 0;
  parameter int HEADER_CTU_COUNT = 1;
  parameter int HEADER_RC_COUNT = 2;
  parameter int HEADER_PICTURE_COLUMNS = 3;
  parameter int HEADER_PICTURE_ROWS = 4;
  parameter int HEADER_PICTURE_COUNT = 5;
  parameter int HEADER_PHASE_COUNT = 6;
  parameter int HEADER_CURRENT_WAIT = 7;
  parameter int HEADER_PHASES = 8;

  // register map
  parameter logic [11:0] REG_CONTROL = 12'h000;
  parameter logic [11:0] REG_PENALTY = 12'h004;
  parameter logic [11:0] REG_PICTURE = 12'h008;
  parameter logic [11:0] REG_CTU_COUNT = 12'h010;
  parameter logic [11:0] REG_REJECTED_COUNT = 12'h014;
  parameter logic [11:0] REG_ERROR_COUNT = 12'h018;
  parameter logic [11:0] REG_PART_CTU_COUNT = 12'h020;
  parameter logic [11:0] REG_REVISION = 12'h044;

  parameter logic [31:0] DEFAULT_CONTROL = 32'h0000_0002;
  parameter logic [31:0] DEFAULT_PENALTY = 32'h0100_0010;
  parameter logic [31:0] DEFAULT_PICTURE = 32'h0000_00f0;

  // one CTU of the schedule, as the generator packs it
  typedef struct packed {
    logic [15:0] start_count;
    logic [31:0] picture;
    logic [31:0] penalty;
    logic [31:0] control;
    logic [15:0] taken_count;
    logic [15:0] taken_start;
    logic [15:0] search_count;
    logic [15:0] search_start;
    logic [15:0] transfer_count;
    logic [15:0] transfer_start;
    logic [7:0]  current_picture;
    logic [7:0]  reference_picture;
    logic [3:0]  phase;
    logic [2:0]  spare;
    logic        first_in_band;
    logic [7:0]  column;
    logic [7:0]  band;
    logic [1:0]  flags;
    logic        after_stray;
    logic        stray;
    logic        held;
    logic [2:0]  partition;
  } ctu_record_t;

  function automatic string case_file(string test, string name);
    return {CASE_ROOT, test, "/", name};
  endfunction

endpackage
