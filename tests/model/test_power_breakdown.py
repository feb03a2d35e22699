"""The power breakdown script on a small netlist of its own: the sums by unit
and class, the split of unnamed cells, and the exits on unreadable input."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "power_breakdown.py"

LIBERTY = """library (small) {
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_inv_1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (sg13g2_nand2_1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A&B)"; }
  }
  cell (sg13g2_dfrbp_1) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (Q) { direction : output; }
    pin (Q_N) { direction : output; }
  }
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) { direction : input; }
    pin (GATE) { direction : input; }
    pin (SCE) { direction : input; }
    pin (GCLK) { direction : output; }
  }
  cell (sg13g2_fill_1) { }
}
"""

NETLIST = """// a small engine
module small (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 wire n2;
 wire gclk;
 wire ck1;
 sg13g2_buf_1 clkbuf_0_clk (.A(clk), .X(ck1));
 sg13g2_slgcp_1 \\u_a.u_gate  (.CLK(ck1), .GATE(d), .SCE(1'b0), .GCLK(gclk));
 sg13g2_dfrbp_1 \\u_a.r_reg  (.CLK(gclk), .D(n1), .RESET_B(d), .Q(n2));
 sg13g2_dfrbp_1 \\u_a.u_b.s_reg  (.CLK(ck1), .D(n1), .RESET_B(d), .Q(q));
 sg13g2_nand2_1 _1_ (.A(d), .B(n2), .Y(n1));
 sg13g2_buf_1 hold1 (.A(n2), .X(n3));
 sg13g2_inv_1 _2_ (.A(n3), .Y(n4));
 sg13g2_dfrbp_1 \\own_reg  (.CLK(ck1), .D(n4), .RESET_B(d), .Q(n5));
endmodule
"""

# instance, cell, total power in W (internal, switching, leakage, total)
POWER = [
    ("clkbuf_0_clk", "sg13g2_buf_1", 0.4e-3),
    ("u_a.u_gate", "sg13g2_slgcp_1", 0.2e-3),
    ("u_a.r_reg", "sg13g2_dfrbp_1", 0.1e-3),
    ("u_a.u_b.s_reg", "sg13g2_dfrbp_1", 0.1e-3),
    ("_1_", "sg13g2_nand2_1", 0.3e-3),
    ("hold1", "sg13g2_buf_1", 0.05e-3),
    ("_2_", "sg13g2_inv_1", 0.05e-3),
    ("own_reg", "sg13g2_dfrbp_1", 0.1e-3),
    ("FILLER_1", "sg13g2_fill_1", 0.0),
]


def write_case(folder, power=POWER, total_mw=None, netlist=NETLIST, table_extra=""):
    (folder / "cells.lib").write_text(LIBERTY)
    (folder / "final.v").write_text(netlist)
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, total in power:
        lines.append(f"{name}\t{cell}\t{total * 0.75}\t{total * 0.25}\t0.0\t{total}")
    (folder / "instances.tsv").write_text("\n".join(lines) + "\n" + table_extra)
    if total_mw is None:
        total_mw = sum(total for _, _, total in power) * 1000.0
    figures = {"power_mw": total_mw, "workload_ns": 100.0, "period_ns": 8.0}
    for key in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        figures[key + "_power_mw"] = 0.0
    (folder / "report.json").write_text(json.dumps({"figures": figures}))


def run(folder):
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--report", str(folder / "report.json"),
         "--instances", str(folder / "instances.tsv"), "--netlist", str(folder / "final.v"),
         "--liberty", str(folder / "cells.lib"), "--clock", "clk", "--units", "u_a,u_a.u_b",
         "--level", "small"],
        capture_output=True, text=True)


def rows(text, first):
    """name -> fields of the table that starts with the header word first."""
    table = {}
    inside = False
    for line in text.splitlines():
        if line.startswith(first + " "):
            inside = True
            continue
        if inside:
            if not line.strip():
                break
            name = line[:28].strip()
            table[name] = line[28:].split()
    return table


def test_sums_by_class_and_unit(tmp_path):
    write_case(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    classes = rows(result.stdout, "class")
    assert classes["clock buffers and inverters"][:2] == ["1", "0.400"]
    assert classes["clock gates"][:2] == ["1", "0.200"]
    assert classes["flops"][:2] == ["3", "0.300"]
    assert classes["hold buffers"][:2] == ["1", "0.050"]
    assert classes["other logic"][:2] == ["2", "0.350"]
    units = rows(result.stdout, "unit")
    # The nand feeds u_a.r_reg and u_a.u_b.s_reg: half to each unit. The
    # clock buffer reaches the gate (u_a), s_reg (u_b) and own_reg.
    assert units["u_a"][1] == f"{0.2 + 0.1 + 0.15 + 0.4 / 3:.3f}"
    assert units["u_b"][1] == f"{0.1 + 0.15 + 0.4 / 3:.3f}"
    assert units["small (own)"][1] == f"{0.1 + 0.05 + 0.05 + 0.4 / 3:.3f}"


def test_unreadable_power_line_fails(tmp_path):
    write_case(tmp_path, table_extra="_3_\tsg13g2_inv_1\tnot-a-number\t0\t0\t0\n")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "cannot read" in result.stderr


def test_short_power_line_fails(tmp_path):
    write_case(tmp_path, table_extra="_3_\tsg13g2_inv_1\n")
    assert run(tmp_path).returncode == 1


def test_unreadable_netlist_statement_fails(tmp_path):
    write_case(tmp_path, netlist=NETLIST.replace(" sg13g2_inv_1 _2_ (.A(n3), .Y(n4));",
                                                 " sg13g2_inv_1 _2_ .A(n3) .Y(n4);"))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "netlist statement" in result.stderr


def test_instance_missing_from_netlist_fails(tmp_path):
    write_case(tmp_path, power=POWER + [("_9_", "sg13g2_inv_1", 0.01e-3)])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "not in the netlist" in result.stderr


def test_sum_unlike_the_report_fails(tmp_path):
    write_case(tmp_path, total_mw=1.4)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "sum to" in result.stderr
