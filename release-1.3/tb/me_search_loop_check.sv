module me_search_loop_check
  import me_pkg::*;
(
  input logic                         clk,
  input logic                         rst_n,
  input logic [7:0]                   bank_ce,
  input logic                         coarse,
  input logic                         upper_accumulate,
  input logic                         lower_accumulate,
  input logic [CANDIDATE_COLUMNS-1:0] accumulate_lower,
  input logic                         search_done
);

  // cycles from the registered bank address to the registered accumulated SAD
  localparam int LOOP_LIMIT = 9;

  // a read still waiting after this many cycles has lost its accumulation
  localparam int LOST_CYCLES = 4 * LOOP_LIMIT;

  localparam int MAX_REPORTS = 4;

  longint tick = 0;
  longint reads [$];
  bit search_ended = 1'b0;
  int searches = 0;
  int failures = 0;
  int search_reads = 0;
  int search_shortest = 0;
  int search_longest = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= MAX_REPORTS)
      $error("early-termination loop: %s", message);
  endfunction

  task automatic clear_search();
    search_ended = 1'b0;
    search_reads = 0;
    search_shortest = 0;
    search_longest = 0;
  endtask

  // Each bank read cycle of a fine search feeds exactly one accumulation cycle in some column,
  // the first row of a two-offset group and its 65th row included, so reads and accumulations
  // are paired in order.
  always @(posedge clk) begin
    bit accumulated;
    longint read_tick;
    int loop_cycles;

    accumulated = 1'b0;
    for (int j = 0; j < CANDIDATE_COLUMNS; j++)
      accumulated |= (accumulate_lower[j] ? lower_accumulate : upper_accumulate) && !coarse;

    if (rst_n !== 1'b1) begin
      reads.delete();
      clear_search();
    end
    else begin
      // stage C writes the accumulators at this edge
      if (accumulated) begin
        if (reads.size() == 0)
          fail($sformatf("accumulation at cycle %0d without a bank read", tick));
        else begin
          read_tick = reads.pop_front();
          loop_cycles = int'(tick - read_tick);
          if (loop_cycles > LOOP_LIMIT)
            fail($sformatf("accumulated SAD registered %0d cycles after the bank address of cycle %0d, limit %0d",
                           loop_cycles, read_tick, LOOP_LIMIT));
          if (search_reads == 0 || loop_cycles < search_shortest)
            search_shortest = loop_cycles;
          if (loop_cycles > search_longest)
            search_longest = loop_cycles;
          search_reads++;
        end
      end

      // stage A registered these enables at the previous edge
      if (|bank_ce)
        reads.push_back(tick - 1);

      if (reads.size() > 0 && tick - reads[0] > LOST_CYCLES) begin
        fail($sformatf("bank read of cycle %0d has no accumulation after %0d cycles", reads[0], LOST_CYCLES));
        reads.delete();
      end

      // one line a fine search, once its last read has been accumulated
      if (search_done)
        search_ended = 1'b1;
      if (search_ended && reads.size() == 0) begin
        if (search_reads > 0) begin
          searches++;
          if (search_shortest == search_longest)
            $display("early-termination loop: search %0d, accumulated SAD registered %0d cycles after the bank address (%0d reads, limit %0d)",
                     searches, search_longest, search_reads, LOOP_LIMIT);
          else
            $display("early-termination loop: search %0d, accumulated SAD registered %0d to %0d cycles after the bank address (%0d reads, limit %0d)",
                     searches, search_shortest, search_longest, search_reads, LOOP_LIMIT);
        end
        clear_search();
      end
    end

    tick++;
  end

endmodule

bind me_search_core me_search_loop_check u_loop_check (
  .clk(clk),
  .rst_n(rst_n),
  .bank_ce(bank_ce),
  .coarse(coarse),
  .upper_accumulate(upper_accumulate),
  .lower_accumulate(lower_accumulate),
  .accumulate_lower(accumulate_lower),
  .search_done(search_done)
);
