# ======================================================================
# test_unit_ports.py
# The port step of the unit-by-unit RTL proof (tools/unit_ports.py)
# ======================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
UNIT_PORTS = ROOT / "tools" / "unit_ports.py"

# The release's unit lacks the test enable
REFERENCE = """/* reference */
module unit(clk, rst, d, q);
  input clk;
  wire clk;
  input rst;
  input [3:0] d;
  output [3:0] q;
endmodule
"""

# The tree's unit in one-bit gates, with the test enable
UNIT = """/* gates */
module unit(clk, rst, scan_en, d, q);
  input clk;
  input rst;
  input scan_en;
  input [3:0] d;
  output [3:0] q;
  wire gclk;
  gate g (.CLK(clk), .SE(scan_en), .GCLK(gclk));
endmodule
"""

# A top with the unit as a black box
BOXES = """(* blackbox *)
module unit(clk, rst, d, q);
  input clk;
  input rst;
  input [3:0] d;
  output [3:0] q;
endmodule
"""

TOP = """/* gates */
module top(clk, rst, scan_en, d, q);
  input clk;
  input rst;
  input scan_en;
  input [3:0] d;
  output [3:0] q;
  wire inner;
  unit u (
    .clk(clk),
    .rst(rst),
    .scan_en(SCAN),
    .d(d),
    .q(q)
  );
endmodule
"""


def run(*args):
    return subprocess.run([sys.executable, str(UNIT_PORTS), *map(str, args)], capture_output=True, text=True)


@pytest.fixture
def files(tmp_path):
    (tmp_path / "ref.v").write_text(REFERENCE)
    (tmp_path / "unit.gates.v").write_text(UNIT)
    (tmp_path / "ref.v.boxes").write_text(BOXES)
    return tmp_path


def test_ports_lists_the_reference(files):
    result = run("ports", files / "ref.v", "unit")
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines() == ["input clk", "input rst", "input d", "output q"]


def test_tie_holds_the_new_input(files):
    out = files / "tied.gates.v"
    result = run("tie", files / "ref.v", files / "unit.gates.v", out, "unit", "scan_en=0")
    assert result.returncode == 0, result.stderr
    assert result.stdout == "tied: input scan_en of unit held at 0\n"
    text = out.read_text()
    assert "module unit(clk, rst, d, q);" in text
    assert "  wire scan_en = 1'b0;" in text and "input scan_en" not in text


def test_tie_refuses_an_input_without_value(files):
    result = run("tie", files / "ref.v", files / "unit.gates.v", files / "out.v", "unit", "test_mode=0")
    assert result.returncode == 1
    assert "input scan_en of unit, which the release lacks, has no value" in result.stderr


def test_tie_refuses_a_lost_port(files):
    (files / "lost.gates.v").write_text(UNIT.replace(", d, q)", ", q)").replace("  input [3:0] d;\n", ""))
    result = run("tie", files / "ref.v", files / "lost.gates.v", files / "out.v", "unit", "scan_en=0")
    assert result.returncode == 1
    assert "unit of the netlist lacks d" in result.stderr


def test_cut_takes_a_pin_driven_by_a_held_input(files):
    (files / "top.gates.v").write_text(TOP.replace("SCAN", "scan_en"))
    out = files / "cut.gates.v"
    result = run("cut", files / "ref.v.boxes", files / "top.gates.v", out, "top", "unit", "scan_en=0")
    assert result.returncode == 0, result.stderr
    assert result.stdout == "cut: pin scan_en of unit u, driven by input scan_en held at 0\n"
    text = out.read_text()
    assert ".scan_en(" not in text
    assert "    .d(d),\n    .q(q)\n  );" in text


def test_cut_refuses_a_pin_driven_by_logic(files):
    (files / "top.gates.v").write_text(TOP.replace("SCAN", "inner"))
    result = run("cut", files / "ref.v.boxes", files / "top.gates.v", files / "out.v", "top", "unit", "scan_en=0")
    assert result.returncode == 1
    assert "pin scan_en of u is driven by inner, no input of top" in result.stderr


def test_cut_refuses_an_input_held_at_another_value(files):
    (files / "top.gates.v").write_text(TOP.replace("SCAN", "rst"))
    result = run("cut", files / "ref.v.boxes", files / "top.gates.v", files / "out.v", "top", "unit",
                 "scan_en=0", "rst=1")
    assert result.returncode == 1
    assert "which the proofs do not hold at one value" in result.stderr
