package me_pkg;

  // candidate columns of the SAD array, 6 to 12
  parameter int CANDIDATE_COLUMNS = 6;

  // forward-bus word kinds
  parameter logic [1:0] KIND_REFERENCE = 2'd0;
  parameter logic [1:0] KIND_CURRENT = 2'd1;
  parameter logic [1:0] KIND_COMMAND = 2'd2;
  parameter logic [1:0] KIND_BITMAP = 2'd3;

  parameter int BLOCK_COUNT = 85;
  parameter int RESULT_BEATS = 44;

endpackage
