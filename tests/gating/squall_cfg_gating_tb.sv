// ============================================================================
// squall_cfg_gating_tb.sv
// Testbench with the open, shut and reset gate checks
// ============================================================================

`timescale 1ns/1ps

module squall_cfg_gating_tb;

  import cfg_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int GATES        = 102;
  localparam int MACROS       = 7;
  localparam int RESET_ENTRY  = 3;
  localparam int RESET_EXIT   = 2;
  localparam int IDLE_FROM    = 8;
  localparam int ROWS_FROM    = 4 + RB_DRAIN + 2;
  localparam int SCRUB_FIRST  = 2;
  localparam int SCRUB_LAST   = 3;
  localparam int SHOWN_ERRORS = 10;

  localparam int HAS_RESET = 1;
  localparam int IDLE      = 2;
  localparam int ROW_IDLE  = 4;
  localparam int SCRUBBING = 8;

  localparam string IDLE_CASE   = "idle";
  localparam string SCRUB_CASE  = "scrub";
  localparam string DESYNC_CASE = "desync_scrub";

  // ==========================================================================
  // Bench
  // ==========================================================================
  squall_cfg_tb bench ();

  // ==========================================================================
  // State
  // ==========================================================================
  string  gate_name  [GATES];
  int     gate_flags [GATES];
  longint gate_edges [GATES];
  longint edges_seen [GATES];

  string  macro_name        [MACROS];
  bit     macro_enable      [MACROS];
  longint macro_edges       [MACROS];
  longint macro_edges_seen  [MACROS];

  logic [63:0] macro_copy       [MACROS][256];
  longint      macro_read_at    [MACROS];
  logic [7:0]  macro_read_word  [MACROS];

  int     low_run    = 0;
  int     high_run   = 0;
  int     resets     = 0;
  bit     reset_seen = 1'b0;
  bit     armed      = 1'b0;
  bit     marks_at_edge [SCRUB_LAST + 1];

  longint open_cycles    = 0;
  longint macro_cycles   = 0;
  longint macro_rises    = 0;
  longint consumed_words = 0;
  longint idle_cycles    = 0;
  longint row_cycles     = 0;
  longint scrub_cycles   = 0;
  longint lone_cycles    = 0;
  longint reset_edges    = 0;
  longint window_edges   = 0;
  int     open_errors    = 0;
  int     shut_errors    = 0;
  int     reset_errors   = 0;
  int     forced_matches = 0;

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      gate_edges[gate] = 0;
      edges_seen[gate] = 0;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_edges[macro]      = 0;
      macro_edges_seen[macro] = 0;
      macro_read_at[macro]    = -1;
      for (int word = 0; word < 256; word++) begin
        macro_copy[macro][word] = '0;
      end
    end
  end

  // ==========================================================================
  // Failures
  // ==========================================================================
  int shown [string];

  // Each kind of failure of a check shows its first few cycles.
  function automatic void report(input string check, inout int errors, input string kind, input string reason);
    errors++;
    if (!shown.exists({check, kind})) begin
      shown[{check, kind}] = 0;
    end
    shown[{check, kind}]++;
    if (shown[{check, kind}] <= SHOWN_ERRORS) begin
      $display("GATING FAIL %s: %s (case %s, cycle %0d)", check, reason, bench.case_name, bench.now);
    end
  endfunction

  // Registers without a load condition and outputs with a valid signal are
  // compared only under it, or in every cycle with +twin_strict.
  bit twin_strict;

  initial twin_strict = $test$plusargs("twin_strict");

  `include "twin_compare.svh"

  int     differ_cycles [string];
  longint differ_first  [string];

  // The comparison only queues each difference, which keeps its inlined code
  // small, and the differences are reported after it.
  int differ_register [$];
  int differ_index    [$];

  function automatic void differ(input int register, input int index);
    differ_register.push_back(register);
    differ_index.push_back(index);
  endfunction

  function automatic void twin_differ(input int register, input int index);
    string name;
    name = (index < 0) ? TWIN_NAME[register] : $sformatf("%s[%0d]", TWIN_NAME[register], index);
    report("open", open_errors, "twin", {name, " differs from its twin"});
    if (!differ_cycles.exists(name)) begin
      differ_cycles[name] = 0;
      differ_first[name]  = bench.now;
    end
    differ_cycles[name]++;
  endfunction

  // ==========================================================================
  // Forced gates
  // ==========================================================================
  // A self-test run holds one gate's enable at +gate_level with
  // +gate_force=NAME, to show that a check fails.
  function automatic bit force_wanted(input string name, output bit level);
    string wanted;
    int    value;
    level = 1'b0;
    if (!$value$plusargs("gate_force=%s", wanted) || wanted != name) begin
      return 1'b0;
    end
    if (!$value$plusargs("gate_level=%d", value)) begin
      $fatal(1, "+gate_force needs +gate_level=0 or +gate_level=1");
    end
    level = value != 0;
    forced_matches++;
    $display("GATING forced %s enable to %0d", name, level);
    return 1'b1;
  endfunction

  initial begin
    string wanted;
    #1;
    if ($value$plusargs("gate_force=%s", wanted) && forced_matches != 1) begin
      $display("GATING FAIL setup: +gate_force=%s names no gate", wanted);
      $fatal(1, "unknown gate");
    end
  end

  // Two enables can also be mutated, with +gate_mutant=settled_removed (the
  // decompressor's enable without ~far_settled_q) or +gate_mutant=scrubber_late
  // (the scrubber's enable through a register on the root clock). Each change
  // is forced again as a constant on the ICG's own pin, because Verilator's
  // force does not follow a variable on its right-hand side, and two forces
  // of one signal from different processes disturb each other.
  logic settled_removed_enable;
  bit   scrubber_enable_late = 1'b0;
  bit   settled_removed      = 1'b0;
  bit   scrubber_late        = 1'b0;

  always_comb begin
    settled_removed_enable = bench.dut.u_decomp.rst | bench.dut.u_decomp.cmd_valid | !bench.dut.u_decomp.decomp_idle
                           | bench.dut.u_decomp.peek_q;
  end

  always @(posedge bench.cfg_clk) begin
    scrubber_enable_late <= bench.dut.u_scrubber.clock_gate_enable;
  end

  always @(settled_removed_enable or settled_removed) begin
    if (settled_removed) begin
      if (settled_removed_enable) force bench.dut.u_decomp.u_clock_gate.u_icg.ENA = 1'b1;
      else force bench.dut.u_decomp.u_clock_gate.u_icg.ENA = 1'b0;
    end
  end

  always @(scrubber_enable_late or scrubber_late) begin
    if (scrubber_late) begin
      if (scrubber_enable_late) force bench.dut.u_scrubber.u_clock_gate.u_icg.ENA = 1'b1;
      else force bench.dut.u_scrubber.u_clock_gate.u_icg.ENA = 1'b0;
    end
  end

  initial begin
    string mutant;
    if ($value$plusargs("gate_mutant=%s", mutant)) begin
      $display("GATING mutant %s", mutant);
      settled_removed = mutant == "settled_removed";
      scrubber_late   = mutant == "scrubber_late";
      if (!settled_removed && !scrubber_late) begin
        $display("GATING FAIL setup: +gate_mutant=%s is not a mutant", mutant);
        $fatal(1, "unknown mutant");
      end
    end
  end

  // ==========================================================================
  // Gates
  // ==========================================================================
  `define GATE(INDEX, NAME, INSTANCE, FLAGS) \
    initial begin \
      bit level; \
      gate_name[INDEX]  = NAME; \
      gate_flags[INDEX] = FLAGS; \
      if (force_wanted(NAME, level)) begin \
        if (level) force INSTANCE.enable = 1'b1; \
        else force INSTANCE.enable = 1'b0; \
      end \
    end \
    always @(posedge INSTANCE.gated_clk) gate_edges[INDEX] <= gate_edges[INDEX] + 1;

  // new bank gates
  `GATE(0,  "u_pkt_proc.u_clock_gate",      bench.dut.u_pkt_proc.u_clock_gate,      HAS_RESET | IDLE | SCRUBBING)
  `GATE(1,  "u_keystream.u_key_gate",       bench.dut.u_keystream.u_key_gate,       HAS_RESET | IDLE | SCRUBBING)
  `GATE(2,  "u_keystream.u_slot_gate[0]",   bench.dut.u_keystream.u_slot_gate[0],   IDLE | SCRUBBING)
  `GATE(3,  "u_keystream.u_slot_gate[1]",   bench.dut.u_keystream.u_slot_gate[1],   IDLE | SCRUBBING)
  `GATE(4,  "u_keystream.u_tag_gate",       bench.dut.u_keystream.u_tag_gate,       IDLE | SCRUBBING)
  `GATE(5,  "u_keystream.u_iv_gate",        bench.dut.u_keystream.u_iv_gate,        HAS_RESET | IDLE | SCRUBBING)
  `GATE(6,  "u_keystream.u_clock_gate",     bench.dut.u_keystream.u_clock_gate,     HAS_RESET | IDLE | SCRUBBING)
  `GATE(7,  "u_decomp.u_clock_gate",        bench.dut.u_decomp.u_clock_gate,        HAS_RESET | IDLE | SCRUBBING)
  `GATE(8,  "u_encoder.u_input_gate[0]",    bench.dut.u_encoder.u_input_gate[0],    IDLE | SCRUBBING)
  `GATE(9,  "u_encoder.u_input_gate[1]",    bench.dut.u_encoder.u_input_gate[1],    IDLE | SCRUBBING)
  `GATE(10, "u_encoder.u_output_gate[0]",   bench.dut.u_encoder.u_output_gate[0],   IDLE | SCRUBBING)
  `GATE(11, "u_encoder.u_output_gate[1]",   bench.dut.u_encoder.u_output_gate[1],   IDLE | SCRUBBING)
  `GATE(12, "u_encoder.u_output_gate[2]",   bench.dut.u_encoder.u_output_gate[2],   IDLE | SCRUBBING)
  `GATE(13, "u_encoder.u_output_gate[3]",   bench.dut.u_encoder.u_output_gate[3],   IDLE | SCRUBBING)
  `GATE(14, "u_encoder.u_clock_gate",       bench.dut.u_encoder.u_clock_gate,       HAS_RESET | IDLE | SCRUBBING)
  `GATE(15, "u_staging.u_desc_gate[0]",     bench.dut.u_staging.u_desc_gate[0],     IDLE | SCRUBBING)
  `GATE(16, "u_staging.u_desc_gate[1]",     bench.dut.u_staging.u_desc_gate[1],     IDLE | SCRUBBING)
  `GATE(17, "u_staging.u_clock_gate",       bench.dut.u_staging.u_clock_gate,       HAS_RESET | IDLE | SCRUBBING)
  `GATE(18, "u_mask_store.u_data_gate",     bench.dut.u_mask_store.u_data_gate,     IDLE)
  `GATE(19, "u_mask_store.u_clock_gate",    bench.dut.u_mask_store.u_clock_gate,    HAS_RESET | IDLE)
  `GATE(20, "u_scrubber.u_clock_gate",      bench.dut.u_scrubber.u_clock_gate,      HAS_RESET | IDLE)

  // macro gates
  `GATE(21, "u_staging.u_sram_a0",          bench.dut.u_staging.u_sram_a0.u_clock_gate, IDLE | SCRUBBING)
  `GATE(22, "u_staging.u_sram_a1",          bench.dut.u_staging.u_sram_a1.u_clock_gate, IDLE | SCRUBBING)
  `GATE(23, "u_staging.u_sram_a2",          bench.dut.u_staging.u_sram_a2.u_clock_gate, IDLE | SCRUBBING)
  `GATE(24, "u_staging.u_sram_b0",          bench.dut.u_staging.u_sram_b0.u_clock_gate, IDLE | SCRUBBING)
  `GATE(25, "u_staging.u_sram_b1",          bench.dut.u_staging.u_sram_b1.u_clock_gate, IDLE | SCRUBBING)
  `GATE(26, "u_staging.u_sram_b2",          bench.dut.u_staging.u_sram_b2.u_clock_gate, IDLE | SCRUBBING)
  `GATE(27, "u_mask_store.u_sram",          bench.dut.u_mask_store.u_sram.u_clock_gate, IDLE)

  // cipher engine and GHASH
  `GATE(28, "u_keystream.engine[0].cipher", bench.dut.u_keystream.engine[0].cipher.clock_gate, HAS_RESET | SCRUBBING)
  `GATE(29, "u_ghash",                      bench.dut.u_ghash.clock_gate,           HAS_RESET | SCRUBBING)

  // Each row writer has its own gate and eight mask entry gates. Its macro
  // hangs on a clone of its own gate.
  `define ROW_GATES(ROW) \
    `GATE(30 + ROW, $sformatf("u_row_writer_%0d", ROW), bench.dut.u_row_writer_``ROW``.u_clock_gate, HAS_RESET | ROW_IDLE) \
    for (genvar entry = 0; entry < 8; entry++) begin : gen_row_``ROW``_entry \
      `GATE(38 + 8 * ROW + entry, $sformatf("u_row_writer_%0d.gen_mask_entry[%0d]", ROW, entry), \
            bench.dut.u_row_writer_``ROW``.gen_mask_entry[entry].u_entry_gate, ROW_IDLE) \
    end

  `ROW_GATES(0)
  `ROW_GATES(1)
  `ROW_GATES(2)
  `ROW_GATES(3)
  `ROW_GATES(4)
  `ROW_GATES(5)
  `ROW_GATES(6)
  `ROW_GATES(7)

  // ==========================================================================
  // Macro clock pins
  // ==========================================================================
  // Each enable is sampled by the edge it opens the gate for, as the ICG's
  // latch holds it. A copy of each macro follows the writes at its pins, and
  // its last read is kept for the consumer check.
  `define MACRO(INDEX, NAME, WRAPPER) \
    initial macro_name[INDEX] = NAME; \
    always @(posedge bench.cfg_clk) macro_enable[INDEX] <= WRAPPER.enable; \
    always @(posedge WRAPPER.u_macro.clk) begin \
      macro_edges[INDEX] <= macro_edges[INDEX] + 1; \
      if (WRAPPER.u_macro.ce_in && WRAPPER.u_macro.we_in) begin \
        macro_copy[INDEX][WRAPPER.u_macro.addr_in] <= WRAPPER.u_macro.wd_in; \
      end \
      if (WRAPPER.u_macro.ce_in) begin \
        macro_read_at[INDEX]   <= WRAPPER.u_macro.we_in ? -1 : bench.now; \
        macro_read_word[INDEX] <= WRAPPER.u_macro.addr_in; \
      end \
    end

  `MACRO(0, "u_staging.u_sram_a0", bench.dut.u_staging.u_sram_a0)
  `MACRO(1, "u_staging.u_sram_a1", bench.dut.u_staging.u_sram_a1)
  `MACRO(2, "u_staging.u_sram_a2", bench.dut.u_staging.u_sram_a2)
  `MACRO(3, "u_staging.u_sram_b0", bench.dut.u_staging.u_sram_b0)
  `MACRO(4, "u_staging.u_sram_b1", bench.dut.u_staging.u_sram_b1)
  `MACRO(5, "u_staging.u_sram_b2", bench.dut.u_staging.u_sram_b2)
  `MACRO(6, "u_mask_store.u_sram", bench.dut.u_mask_store.u_sram)

  function automatic logic [63:0] macro_output(input int macro);
    case (macro)
      0:       return bench.dut.u_staging.u_sram_a0.u_macro.rd_out;
      1:       return bench.dut.u_staging.u_sram_a1.u_macro.rd_out;
      2:       return bench.dut.u_staging.u_sram_a2.u_macro.rd_out;
      3:       return bench.dut.u_staging.u_sram_b0.u_macro.rd_out;
      4:       return bench.dut.u_staging.u_sram_b1.u_macro.rd_out;
      5:       return bench.dut.u_staging.u_sram_b2.u_macro.rd_out;
      default: return bench.dut.u_mask_store.u_sram.u_macro.rd_out;
    endcase
  endfunction

  // ==========================================================================
  // Reset edges and windows
  // ==========================================================================
  // The units apply their reset at every edge from E4 to F3. Marks are
  // taken as the edge saw them, because the player sets them on the
  // falling edge that this monitor also uses.
  always @(posedge bench.cfg_clk) begin
    for (int mark = 0; mark <= SCRUB_LAST; mark++) begin
      marks_at_edge[mark] <= bench.marks_passed[mark];
    end
  end

  function automatic void track_reset();
    if (!bench.rst_sampled) begin
      low_run++;
      high_run = 0;
      if (low_run == 1) begin
        resets++;
      end
      if (low_run > RESET_ENTRY) begin
        reset_seen = 1'b1;
        armed      = 1'b1;
      end
    end else begin
      low_run = 0;
      high_run++;
    end
  endfunction

  function automatic bit reset_edge();
    return (low_run > RESET_ENTRY) || (reset_seen && low_run == 0 && high_run <= RESET_EXIT + 1);
  endfunction

  function automatic int windows();
    int open;
    open = 0;
    if (bench.case_name == IDLE_CASE && resets == 1 && low_run == 0) begin
      open |= (high_run >= IDLE_FROM) ? IDLE : 0;
      open |= (high_run >= ROWS_FROM) ? ROW_IDLE : 0;
    end
    if ((bench.case_name == SCRUB_CASE || bench.case_name == DESYNC_CASE) && marks_at_edge[SCRUB_FIRST]
        && !marks_at_edge[SCRUB_LAST]) begin
      open |= SCRUBBING;
    end
    return open;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  function automatic void check_macros();
    bit rose;
    macro_cycles++;
    for (int macro = 0; macro < MACROS; macro++) begin
      rose                    = macro_edges[macro] != macro_edges_seen[macro];
      macro_edges_seen[macro] = macro_edges[macro];
      macro_rises            += rose;
      if (rose != macro_enable[macro]) begin
        report("open", open_errors, "clock", $sformatf("%s clock pin rose %0d with gate enable %0d", macro_name[macro], rose,
                                              macro_enable[macro]));
      end
    end
  endfunction

  // A word taken from a macro must come from a read clocked at the edge
  // before, and must be the word last written at its address.
  function automatic void check_consumer(input int macro);
    consumed_words++;
    if (macro_read_at[macro] != bench.now - 1) begin
      report("open", open_errors, "consumer", $sformatf("%s word taken with no read clocked at the edge before", macro_name[macro]));
    end else if (macro_output(macro) != macro_copy[macro][macro_read_word[macro]]) begin
      report("open", open_errors, "consumer", $sformatf("%s read of word %0d gave %h, its copy holds %h", macro_name[macro],
                                            macro_read_word[macro], macro_output(macro),
                                            macro_copy[macro][macro_read_word[macro]]));
    end
  endfunction

  function automatic void check_gates();
    bit passed;
    int open;
    open = windows();
    idle_cycles  += (open & IDLE) != 0;
    row_cycles   += (open & ROW_IDLE) != 0;
    scrub_cycles += (open & SCRUBBING) != 0;
    if (reset_edge()) begin
      reset_edges++;
    end
    if (bench.case_name == DESYNC_CASE && (open & SCRUBBING) != 0) begin
      if (bench.dut.u_decomp.half_q && bench.dut.u_decomp.index_q == 6'd0) begin
        lone_cycles++;
      end else begin
        report("shut", shut_errors, "lone", "scrubbing window without a lone first FDRI word in u_decomp");
      end
    end
    for (int gate = 0; gate < GATES; gate++) begin
      passed           = gate_edges[gate] != edges_seen[gate];
      edges_seen[gate] = gate_edges[gate];
      if (reset_edge() && (gate_flags[gate] & HAS_RESET) != 0 && !passed) begin
        report("reset", reset_errors, "edge", $sformatf("%s passed no edge at reset edge %s%0d", gate_name[gate],
                                                (low_run > 0) ? "E" : "F", (low_run > 0) ? low_run : high_run));
      end
      if ((gate_flags[gate] & open) != 0) begin
        window_edges++;
        if (passed) begin
          report("shut", shut_errors, "edge", $sformatf("%s passed an edge in its shut window", gate_name[gate]));
        end
      end
    end
  endfunction

  always @(negedge bench.cfg_clk) begin
    track_reset();
    if (armed) begin
      open_cycles++;
      compare_twins();
      while (differ_register.size() > 0) begin
        twin_differ(differ_register.pop_front(), differ_index.pop_front());
      end
      check_macros();
      if (bench.dut.u_staging.pipe_valid_q) begin
        check_consumer(3 * int'(bench.dut.u_staging.pipe_block_q) + int'(bench.dut.u_staging.pipe_macro_q));
      end
      if (bench.dut.u_mask_store.read_issued) begin
        check_consumer(6);
      end
    end
    check_gates();
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  function automatic string verdict(input int errors);
    return (errors == 0) ? "PASS" : $sformatf("FAIL %0d", errors);
  endfunction

  final begin
    foreach (differ_cycles[name]) begin
      $display("GATING differs %s in %0d cycles from cycle %0d", name, differ_cycles[name], differ_first[name]);
    end
    $display("GATING open %s: %0d registers and outputs, %0d twin cycles, %0d macro cycles, %0d macro edges, %0d words taken",
             verdict(open_errors), TWIN_REGISTERS, open_cycles, macro_cycles * MACROS, macro_rises, consumed_words);
    $display("GATING shut %s: %0d window gate cycles, %0d idle cycles, %0d row cycles, %0d scrubbing cycles, %0d lone word cycles",
             verdict(shut_errors), window_edges, idle_cycles, row_cycles, scrub_cycles, lone_cycles);
    $display("GATING reset %s: %0d resets, %0d reset edges", verdict(reset_errors), resets, reset_edges);
  end

endmodule
