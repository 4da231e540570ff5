# ============================================================================
# test_power.py
# Power breakdown groups on a small netlist
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

import power_groups  # noqa: E402
import power_table  # noqa: E402
from power_groups import SHARED, SPARES, NetlistError, load_design  # noqa: E402
from power_table import TableError, breakdown, breakdown_tables, read_cells  # noqa: E402

LIBERTY = """
library (small) {
  cell (BUF) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (INV) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (AO22) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (Y) { direction : output; function : "(A1 * A2) + (B1 * B2)"; }
  }
  cell (DFF) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (ICG) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) { direction : input; clock : true; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; }
  }
  cell (RAM) {
    memory () { type : ram; address_width : 2; word_width : 2; }
    pin (clk) { direction : input; clock : true; }
    bus (addr) { bus_type : two; direction : input; }
    bus (dout) { bus_type : two; direction : output; }
  }
}
"""

NETLIST = r"""
module top (cfg_clk, scan_clk, scan_en, data_in, data_out, word_out);
  input cfg_clk;
  input scan_clk;
  input scan_en;
  input data_in;
  output data_out;
  output [1:0] word_out;
  wire [1:0] address;
  wire [1:0] \u_staging.read ;

  // clock
  BUF cfg_clk_trunk_0 (.A(cfg_clk), .Y(trunk));
  AO22 \u_clock_mux.u_mux  (.A1(trunk), .A2(select_n), .B1(scan_clk), .B2(select), .Y(clk));
  BUF clkbuf_0_clk (.A(clk), .Y(tree));
  ICG \u_ghash.clock_gate.u_icg  (.CLK(tree), .ENA(\u_ghash.enable ), .SE(scan_en), .GCLK(gated));
  BUF clkbuf_0_gated (.A(gated), .Y(gated_leaf));
  BUF clkbuf_group_0 (.A(tree), .Y(group));
  INV clkload0 (.A(group));
  BUF clkbuf_sram_0 (.A(tree), .Y(ram_clk));

  // registers
  DFF \u_ghash.product[0]$_DFF_P_  (.CLK(gated_leaf), .D(from_count), .QN(product));
  DFF \u_pkt_proc.count$_SDFF_PP0_  (.CLK(group), .D(count_next), .QN(count));
  DFF \u_pkt_proc.hold[0]$_DFFE_PP_  (.CLK(group), .D(hold_next), .QN(hold));
  RAM \u_staging.u_sram_a0.u_macro  (.clk(ram_clk), .addr(address), .dout(\u_staging.read ));

  // logic
  INV _1_ (.A(count), .Y(from_count));
  INV _2_ (.A(count), .Y(count_next));
  INV _3_ (.A(hold), .Y(hold_q));
  AO22 _4_ (.A1(\u_ghash.enable ), .A2(data_in), .B1(enable_n), .B2(hold_q), .Y(hold_next));
  INV _5_ (.A(\u_ghash.enable ), .Y(enable_n));
  BUF _6_ (.A(data_in), .Y(\u_ghash.enable ));
  BUF _7_ (.A(product), .Y(out_buffer));
  BUF _8_ (.A(hold), .Y(address[0]));
  BUF _9_ (.A(count), .Y(address[1]));
  BUF _10_ (.A(scan_en), .Y(select));
  INV _11_ (.A(select), .Y(select_n));

  // spare cells
  INV spare_g000_tielo (.A(data_in), .Y(spare_tie));
  INV spare_g000_inv (.A(spare_tie), .Y(spare_open));
  DFF spare_g000_flop (.CLK(spare_tie), .D(spare_tie), .QN(spare_q));
  TAP tap_0 ();
  assign data_out = out_buffer;
  assign word_out = \u_staging.read ;
endmodule
"""


@pytest.fixture
def design(tmp_path):
    (tmp_path / "small.lib").write_text(LIBERTY)
    (tmp_path / "top.v").write_text(NETLIST)
    return load_design(tmp_path / "top.v", [tmp_path / "small.lib"])


def cells_text(design, clock=0.25):
    lines = []
    for name in sorted(design.group):
        share = clock if design.group[name] in ("register", "macro") else 0.0
        lines.append(f"{name} {design.netlist.instances[name].cell} {1.0:.6e} {share:.6e}")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def test_clock_groups(design):
    shared = {name for name, group in design.group.items() if group == "shared tree"}
    subtree = {name for name, group in design.group.items() if group == "unit subtree"}
    assert shared == {"cfg_clk_trunk_0", "u_clock_mux.u_mux", "clkbuf_0_clk", "u_ghash.clock_gate.u_icg",
                      "clkbuf_group_0", "clkbuf_sram_0"}
    assert subtree == {"clkbuf_0_gated", "clkload0"}
    assert "tap_0" not in design.group


def test_units(design):
    assert design.unit["clkbuf_0_clk"] == SHARED
    assert design.unit["clkbuf_0_gated"] == "u_ghash"
    assert design.unit["clkload0"] == "u_pkt_proc"
    assert design.unit["clkbuf_sram_0"] == "u_staging"
    assert design.unit["_1_"] == "u_ghash"
    assert design.unit["_7_"] == "u_ghash"
    assert design.unit["_8_"] == "u_staging"
    assert design.unit["_6_"] == SHARED
    assert design.unit["_10_"] == SHARED


def test_register_classes(design):
    classes = design.register_class
    assert classes["u_ghash.product[0]$_DFF_P_"] == "behind a gate"
    assert classes["u_pkt_proc.count$_SDFF_PP0_"] == "every cycle"
    assert classes["u_pkt_proc.hold[0]$_DFFE_PP_"] == "under a condition"
    assert design.feedback["u_pkt_proc.hold[0]$_DFFE_PP_"]
    assert not design.feedback["u_ghash.product[0]$_DFF_P_"]
    counts, _ = power_groups.register_counts(design)
    assert counts["u_pkt_proc"] == {"every cycle": 1, "under a condition": 1, "behind a gate": 0}


def test_spare_cells(design):
    spares = {name for name, group in design.group.items() if group == "spare"}
    assert spares == {"spare_g000_tielo", "spare_g000_inv", "spare_g000_flop"}
    assert {design.unit[name] for name in spares} == {SPARES}
    assert "spare_g000_flop" not in design.register_class


def test_clocked_spare(tmp_path):
    (tmp_path / "small.lib").write_text(LIBERTY)
    (tmp_path / "top.v").write_text(NETLIST.replace(".CLK(spare_tie)", ".CLK(group)"))
    with pytest.raises(NetlistError, match="spare cell spare_g000_flop is on the clock network"):
        load_design(tmp_path / "top.v", [tmp_path / "small.lib"])


def test_clock_on_data_pin(tmp_path):
    (tmp_path / "small.lib").write_text(LIBERTY)
    (tmp_path / "top.v").write_text(NETLIST.replace(".D(count_next)", ".D(group)"))
    with pytest.raises(NetlistError, match="no clock pin"):
        load_design(tmp_path / "top.v", [tmp_path / "small.lib"])


def test_bad_netlist(tmp_path):
    (tmp_path / "small.lib").write_text(LIBERTY)
    (tmp_path / "top.v").write_text(NETLIST.replace("(.A(count), .Y(count_next));", "(.A(count), .Y(count_next))"))
    with pytest.raises(NetlistError):
        load_design(tmp_path / "top.v", [tmp_path / "small.lib"])


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------
def test_breakdown_sums(design, tmp_path):
    (tmp_path / "idle.cells").write_text(cells_text(design))
    by_group, by_unit, by_class = breakdown(design, read_cells(tmp_path / "idle.cells"))
    assert by_group["shared tree"] == pytest.approx(6.0)
    assert by_group["unit subtree"] == pytest.approx(2.0)
    assert by_group["flop clock"] == pytest.approx(0.75)
    assert by_group["sram clock"] == pytest.approx(0.25)
    assert by_group["register"] == pytest.approx(2.25)
    assert sum(by_group.values()) == pytest.approx(len(design.group))
    assert by_unit["u_staging"]["pins"] == pytest.approx(0.25)
    assert by_class["u_pkt_proc"]["under a condition"] == [1, pytest.approx(0.25)]


def test_bad_cells_line(tmp_path):
    (tmp_path / "idle.cells").write_text("u_a.b DFF 1.0\n")
    with pytest.raises(TableError, match="unparsed"):
        read_cells(tmp_path / "idle.cells")


def test_cells_against_netlist(design, tmp_path):
    (tmp_path / "idle.cells").write_text(cells_text(design).replace("clkload0 INV", "clkload1 INV"))
    with pytest.raises(TableError, match="without power"):
        breakdown(design, read_cells(tmp_path / "idle.cells"))


def report_text(total):
    return (f"POWER NETS 30 FOUND 30\nPOWER TT cell 18 1.0 1.0 0.0 {total - 1.0:.6f}\n"
            "POWER TT macro 1 0.5 0.0 0.5 1.000000\nPOWER PINS 60 UNANNOTATED 0\nPOWER MACRO RAM 1\n")


def test_tables_against_totals(design, tmp_path):
    for name, _ in power_table.CASES:
        (tmp_path / f"{name}.cells").write_text(cells_text(design))
        (tmp_path / f"{name}.txt").write_text(report_text(len(design.group)))
    lines = breakdown_tables(design, tmp_path)
    assert any(line.startswith("Groups differ from the case totals by at most 0.000000 mW") for line in lines)
    (tmp_path / "scrub.txt").write_text(report_text(len(design.group) + 0.01))
    with pytest.raises(TableError, match="off the case total"):
        breakdown_tables(design, tmp_path)
