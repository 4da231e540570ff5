// ============================================================================
// squall_cfg_gate_tb.sv
// Top-level testbench with the unit clock gate checks
// ============================================================================

`timescale 1ns/1ps

module squall_cfg_gate_tb;

  import cfg_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int UNITS           = ROWS + CIPHER_ENGINES;
  localparam int SETTLE_CYCLES   = 8;
  localparam int HISTORY         = 2 * SETTLE_CYCLES + 1;
  localparam int WORD_REACH      = 3;
  localparam int RESET_ENTRY     = 3;
  localparam int RESET_EXIT      = 2;
  localparam int OPERATION_EDGES = 15;
  localparam int KEY_LOADED_EDGE = 17;
  localparam int PARSER_AHEAD    = 3;
  localparam int CBLK_WORDS      = 2;
  localparam int BLOCK_LEAD      = 2;

  // ==========================================================================
  // Bench
  // ==========================================================================
  squall_cfg_tb bench ();

  // ==========================================================================
  // Gated clocks
  // ==========================================================================
  logic unit_clock [UNITS];

  assign unit_clock[0] = bench.dut.u_row_writer_0.gated_clk;
  assign unit_clock[1] = bench.dut.u_row_writer_1.gated_clk;
  assign unit_clock[2] = bench.dut.u_row_writer_2.gated_clk;
  assign unit_clock[3] = bench.dut.u_row_writer_3.gated_clk;
  assign unit_clock[4] = bench.dut.u_row_writer_4.gated_clk;
  assign unit_clock[5] = bench.dut.u_row_writer_5.gated_clk;
  assign unit_clock[6] = bench.dut.u_row_writer_6.gated_clk;
  assign unit_clock[7] = bench.dut.u_row_writer_7.gated_clk;

  for (genvar engine = 0; engine < CIPHER_ENGINES; engine++) begin : gen_engine_clock
    assign unit_clock[ROWS + engine] = bench.dut.u_keystream.engine[engine].cipher.gated_clk;
  end

  longint edges [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : gen_edge_count
    initial edges[unit] = 0;

    always @(posedge unit_clock[unit]) begin
      edges[unit] <= edges[unit] + 1;
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================
  longint edges_before  [UNITS];
  bit     ran_history   [UNITS][HISTORY];
  bit     work_history  [UNITS][HISTORY];
  longint idle_checked  [UNITS];
  longint words_checked [ROWS];
  longint owed_words    [ROWS][$];
  longint spare_edge    [ROWS];

  int     low_run        = 0;
  int     high_run       = 0;
  bit     reset_seen     = 1'b0;
  longint sample         = 0;

  int     verify_owed    [ROWS];
  int     verified_seen  [ROWS];
  int     mismatch_seen  [ROWS];
  int     scrub_seen     [ROWS];
  int     scrub_holder   = -1;

  bit     key_ready_before = 1'b1;
  bit     hash_open        = 1'b0;
  longint hash_until       = 0;
  longint hash_edges       = 0;
  bit     block_open       = 1'b0;
  bit     block_keyed      = 1'b0;
  longint block_start      = 0;
  longint block_words      = 0;
  longint block_edges_from = 0;
  longint engine_edges_old [2] = '{0, 0};
  longint hash_checked     = 0;
  longint blocks_checked   = 0;

  initial begin
    for (int unit = 0; unit < UNITS; unit++) begin
      edges_before[unit] = 0;
      idle_checked[unit] = 0;
      for (int index = 0; index < HISTORY; index++) begin
        ran_history[unit][index]  = 1'b0;
        work_history[unit][index] = 1'b1;
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      words_checked[row] = 0;
      spare_edge[row]    = -10;
      verify_owed[row]   = 0;
      verified_seen[row] = 0;
      mismatch_seen[row] = 0;
      scrub_seen[row]    = 0;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (case %s, cycle %0d)", reason, bench.case_name, bench.now);
    $fatal(1, "%s", reason);
  endfunction

  function automatic string unit_name(input int unit);
    if (unit < ROWS) begin
      return $sformatf("row writer %0d", unit);
    end
    return $sformatf("cipher engine %0d", unit - ROWS);
  endfunction

  function automatic int far_row(input logic [23:0] far);
    return int'({far[20], far[16:15]});
  endfunction

  // ==========================================================================
  // Reset edges
  // ==========================================================================
  // The units apply their reset at every edge from E4 to F3, and the rows
  // then wait RB_DRAIN cycles before their first readback request.
  function automatic void track_reset();
    if (!bench.rst_sampled) begin
      low_run++;
      high_run   = 0;
      reset_seen = 1'b1;
    end else begin
      low_run = 0;
      high_run++;
    end
  endfunction

  function automatic bit reset_edge();
    return (low_run > RESET_ENTRY) || (reset_seen && low_run == 0 && high_run <= RESET_EXIT + 1);
  endfunction

  function automatic bit in_reset();
    return low_run > 0 || high_run <= RESET_EXIT + 2;
  endfunction

  function automatic bit in_drain();
    return low_run > 0 || high_run <= RESET_EXIT + 2 + RB_DRAIN;
  endfunction

  // ==========================================================================
  // Row work
  // ==========================================================================
  // A row has work while it writes, reads back or holds a frame that is not
  // verified, while it owes the EV_VERIFY of a failing frame, and while it
  // holds a scrub frame. The scrubber takes one frame at a time, so a scrub
  // frame is held until its write-back ends or another row is read for the
  // scrubber.
  function automatic void track_rows();
    for (int row = 0; row < ROWS; row++) begin
      if (bench.row_verified_frames[row] != verified_seen[row]) begin
        verified_seen[row] = bench.row_verified_frames[row];
        if (bench.row_mismatch_words[row] != mismatch_seen[row]) begin
          verify_owed[row]++;
        end
        mismatch_seen[row] = bench.row_mismatch_words[row];
      end
      if (bench.row_scrub_reads[row] != scrub_seen[row]) begin
        scrub_seen[row] = bench.row_scrub_reads[row];
        scrub_holder    = row;
      end
    end

    if (bench.sts_event_valid && bench.sts_event_code == EV_VERIFY) begin
      if (verify_owed[far_row(bench.sts_event_far)] > 0) begin
        verify_owed[far_row(bench.sts_event_far)]--;
      end
    end
    if (scrub_holder >= 0 && bench.row_wr_valid[scrub_holder] && bench.row_wr_keepdyn[scrub_holder]
        && bench.write_depth[scrub_holder] == FRAME_WORDS - 1) begin
      scrub_holder = -1;
    end
    if (low_run > RESET_ENTRY) begin
      scrub_holder = -1;
      for (int row = 0; row < ROWS; row++) begin
        verify_owed[row] = 0;
      end
    end
  endfunction

  function automatic bit row_work(input int row);
    return in_drain()
           || bench.row_wr_valid[row] || bench.row_rb_req[row] || bench.row_rb_valid[row] || bench.row_active[row]
           || bench.row_frames_pending[row] != 0 || verify_owed[row] != 0 || scrub_holder == row;
  endfunction

  // Each frame word written enters the row macro and each readback word is
  // compared, so every cycle with a word at the row pins needs an edge of
  // its own within WORD_REACH cycles.
  function automatic void check_row_words(input int row, input bit ran);
    bit word;
    word = bench.row_wr_valid[row] || (bench.row_rb_valid[row] && !in_drain());
    if (word) begin
      words_checked[row]++;
      if (spare_edge[row] == sample - 1) begin
        spare_edge[row] = -10;
      end else begin
        owed_words[row].push_back(sample);
      end
    end
    if (ran) begin
      if (owed_words[row].size() > 0) begin
        void'(owed_words[row].pop_front());
      end else begin
        spare_edge[row] = sample;
      end
    end
    if (owed_words[row].size() > 0 && owed_words[row][0] < sample - WORD_REACH) begin
      fail($sformatf("row writer %0d gated clock gave no edge within %0d cycles of the row word at cycle %0d", row,
                     WORD_REACH, owed_words[row][0] - sample + bench.now));
    end
  endfunction

  // ==========================================================================
  // Cipher engine work
  // ==========================================================================
  // key_ready is 0 for 18 cycles after key index 7 and while a block's
  // keystream is in use, and otherwise rises at least every other cycle.
  // Two low samples in a row therefore mark engine work.
  function automatic bit engine_work();
    return in_reset() || (!bench.key_ready && !key_ready_before);
  endfunction

  // H is one operation of OPERATION_EDGES edges, done by the 17th edge after
  // key index 7 transfers.
  function automatic void check_hash(input bit ran);
    if (hash_open) begin
      hash_edges += ran;
      if (sample == hash_until) begin
        hash_open = 1'b0;
        hash_checked++;
        if (hash_edges < OPERATION_EDGES) begin
          fail($sformatf("cipher engine gated clock gave %0d edges between key index 7 and the key's load, %0d needed",
                         hash_edges, OPERATION_EDGES));
        end
      end
    end
    if (bench.key_valid && bench.key_ready && bench.key_index == 3'd7 && !in_reset()) begin
      hash_open   = 1'b1;
      hash_until  = sample + KEY_LOADED_EDGE;
      hash_edges  = 0;
      block_keyed = 1'b1;
    end
  endfunction

  // A block's tag mask and keystream are computed after its CBLK is taken,
  // one operation for the mask and one for every four words. The port hold
  // lasts to the tag result and may join consecutive blocks, and a block of
  // N words comes with 7 clear words, so a window of w words needs at least
  // 5w/32 operations. The parser runs up to PARSER_AHEAD words ahead of the
  // words it has taken, and a rejected CBLK needs none.
  function automatic void check_block(input bit ran);
    longint needed;
    if (bench.pkt_valid && bench.pkt_ready && block_open) begin
      block_words++;
    end
    if (!bench.key_ready && !key_ready_before && !block_open && !in_reset()) begin
      block_open       = 1'b1;
      block_start      = sample - 1;
      block_words      = 0;
      block_edges_from = engine_edges_old[1];
      block_keyed      = hash_open;
    end else if (block_open && (bench.key_ready || in_reset())) begin
      block_open = 1'b0;
      if (!block_keyed && !in_reset()) begin
        needed = OPERATION_EDGES * (5 * ((block_words > CBLK_WORDS + PARSER_AHEAD) ?
                                         block_words - CBLK_WORDS - PARSER_AHEAD : 0) / 32);
        blocks_checked++;
        if (edges[ROWS] - block_edges_from + BLOCK_LEAD < needed) begin
          fail($sformatf("cipher engine gated clock gave %0d edges over %0d packet words of cipher blocks from cycle %0d, %0d needed",
                         edges[ROWS] - block_edges_from + BLOCK_LEAD, block_words,
                         block_start - sample + bench.now, needed));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // The gate of a unit with no work within SETTLE_CYCLES on either side must
  // be closed, and every unit's gate must be open at each reset edge.
  always @(negedge bench.cfg_clk) begin
    bit ran   [UNITS];
    bit work  [UNITS];
    int oldest;

    sample++;
    track_reset();
    track_rows();
    for (int unit = 0; unit < UNITS; unit++) begin
      ran[unit]          = edges[unit] != edges_before[unit];
      edges_before[unit] = edges[unit];
      work[unit]         = (unit < ROWS) ? row_work(unit) : engine_work();
    end

    if (reset_seen) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (reset_edge() && !ran[unit]) begin
          fail($sformatf("%s gated clock gave no edge at a reset edge", unit_name(unit)));
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        check_row_words(row, ran[row]);
      end
      if (CIPHER_ENGINES == 1) begin
        check_hash(ran[ROWS]);
        check_block(ran[ROWS]);
      end
    end

    oldest = int'(sample % HISTORY);
    for (int unit = 0; unit < UNITS; unit++) begin
      ran_history[unit][oldest]  = ran[unit];
      work_history[unit][oldest] = work[unit];
    end
    if (sample > HISTORY) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        bit middle_ran;
        bit near_work;
        middle_ran = ran_history[unit][(sample - SETTLE_CYCLES) % HISTORY];
        near_work  = 1'b0;
        for (int index = 0; index < HISTORY; index++) begin
          near_work |= work_history[unit][index];
        end
        if (!near_work) begin
          idle_checked[unit]++;
          if (middle_ran) begin
            fail($sformatf("%s gated clock ran at cycle %0d with no work within %0d cycles", unit_name(unit),
                           bench.now - SETTLE_CYCLES, SETTLE_CYCLES));
          end
        end
      end
    end
    key_ready_before    = bench.key_ready;
    engine_edges_old[1] = engine_edges_old[0];
    engine_edges_old[0] = edges[ROWS];
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  final begin
    longint least_idle;
    longint least_words;
    least_idle  = idle_checked[0];
    least_words = words_checked[0];
    for (int unit = 1; unit < UNITS; unit++) begin
      if (idle_checked[unit] < least_idle) begin
        least_idle = idle_checked[unit];
      end
    end
    for (int row = 1; row < ROWS; row++) begin
      if (words_checked[row] < least_words) begin
        least_words = words_checked[row];
      end
    end
    $display("FIGURE gate_idle_cycles_least %0d", least_idle);
    $display("FIGURE gate_row_words_least %0d", least_words);
    $display("FIGURE gate_key_loads %0d", hash_checked);
    $display("FIGURE gate_blocks %0d", blocks_checked);
  end

endmodule
