# ======================================================================
# test_designs.py
# The 1.3 GHz grade's design file and the LEF pin comparison
# ======================================================================

import copy
import importlib.util
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import lef_pins

DESIGN = ROOT / "design.json"
GRADE_1300 = ROOT / "designs" / "padauk_lora_1300.json"
LEF_PINS = ROOT / "scripts" / "lef_pins.py"
MOVE_PIN = ROOT / "tests" / "faults" / "move_lef_pin.py"

spec = importlib.util.spec_from_file_location("move_lef_pin", MOVE_PIN)
move_lef_pin = importlib.util.module_from_spec(spec)
spec.loader.exec_module(move_lef_pin)


# ======================================================================
# designs/padauk_lora_1300.json against design.json
# ======================================================================

# The only fields in which the 1.3 GHz grade's file may differ, with the
# value each file must hold there
PERIOD_1200 = 0.8333
PERIOD_1300 = 0.7692
GRADE_SDC = "constraints/grade_1300.sdc"


def walk(base, grade, path, out):
    """Differences of two JSON values, as 'path: base against grade'."""
    if isinstance(base, dict) and isinstance(grade, dict):
        for key in sorted(set(base) | set(grade)):
            where = f"{path}.{key}" if path else key
            if key not in grade:
                out.append(f"{where}: in design.json alone")
            elif key not in base:
                out.append(f"{where}: in the 1300 file alone")
            else:
                walk(base[key], grade[key], where, out)
    elif isinstance(base, list) and isinstance(grade, list):
        if len(base) != len(grade):
            out.append(f"{path}: {len(base)} entries against {len(grade)}")
        for index, (a, b) in enumerate(zip(base, grade)):
            walk(a, b, f"{path}[{index}]", out)
    elif type(base) is not type(grade) or base != grade:
        out.append(f"{path}: {json.dumps(base)} against {json.dumps(grade)}")


def grade_differences(base, grade):
    """Every difference of the 1300 file from design.json other than the
    clk period and target (0.8333 against 0.7692 ns) and the grade's
    constraints ahead of design.json's. An empty list is a pass."""
    out = []
    base, grade = copy.deepcopy(base), copy.deepcopy(grade)
    try:
        base_clock, grade_clock = base["clocks"][0], grade["clocks"][0]
        base_sdc, grade_sdc = base["flow"]["sdc"], grade["flow"]["sdc"]
    except (KeyError, IndexError, TypeError) as error:
        return [f"clocks[0] or flow.sdc missing: {error!r}"]
    for key in ("period_ns", "target_ns"):
        if base_clock.get(key) != PERIOD_1200 or grade_clock.get(key) != PERIOD_1300:
            out.append(f"clocks[0].{key}: {base_clock.get(key)} against {grade_clock.get(key)}, "
                       f"not {PERIOD_1200} against {PERIOD_1300}")
        base_clock.pop(key, None)
        grade_clock.pop(key, None)
    if grade_sdc != [GRADE_SDC] + base_sdc:
        out.append(f"flow.sdc: {base_sdc} against {grade_sdc}, not {GRADE_SDC} ahead of design.json's")
    base["flow"].pop("sdc")
    grade["flow"].pop("sdc")
    walk(base, grade, "", out)
    return out


def read_designs():
    return json.loads(DESIGN.read_text()), json.loads(GRADE_1300.read_text())


def test_grade_1300_equals_design_but_clock_and_constraints():
    base, grade = read_designs()
    assert grade_differences(base, grade) == []


def change_plusarg(design):
    design["bench"]["plusargs"][1] = "+test=random +seed=3"


def change_period(design):
    design["clocks"][0]["period_ns"] = 0.8333


def change_sdc_order(design):
    design["flow"]["sdc"].reverse()


def change_hclk(design):
    design["clocks"][1]["target_ns"] = 2.4


def add_field(design):
    design["goal"]["claimed"] = 1.0


@pytest.mark.parametrize("change, where", [
    (change_plusarg, "bench.plusargs[1]"),
    (change_period, "clocks[0].period_ns"),
    (change_sdc_order, "flow.sdc"),
    (change_hclk, "clocks[1].target_ns"),
    (add_field, "goal.claimed"),
])
def test_grade_check_sees_a_change(change, where):
    base, grade = read_designs()
    change(grade)
    differences = grade_differences(base, grade)
    assert differences, "the check passed a changed copy"
    assert any(line.startswith(where) for line in differences), differences


# ======================================================================
# scripts/lef_pins.py on a small LEF
# ======================================================================

TINY_LEF = """\
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 20.16 BY 10.08 ;
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.016 0.084 2.04 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.448 0.084 2.472 ;
    END
  END data[1]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.88 0.084 2.904 ;
    END
  END res_valid
  PIN ahb_hready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  20.076 5.04 20.16 5.064 ;
    END
  END ahb_hready
  PIN wt_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.984 9.996 10.008 10.08 ;
    END
  END wt_tdata[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.12 0.5 3.72 9.5 ;
        RECT  12.12 0.5 13.72 9.5 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 20.16 10.08 ;
  END
END tiny
END LIBRARY
"""


def lef_pins_command(*words):
    return subprocess.run([sys.executable, str(LEF_PINS), *map(str, words)], capture_output=True, text=True)


@pytest.fixture
def tiny(tmp_path):
    lef = tmp_path / "tiny.lef"
    lef.write_text(TINY_LEF)
    table = tmp_path / "tiny_pins.txt"
    result = lef_pins_command("table", lef, "--out", table)
    assert result.returncode == 0, result.stderr
    return lef, table


def compare(table, lef, report):
    result = lef_pins_command("compare", "--pins", table, "--lef", lef, "--report", report)
    return result.returncode, report.read_text() if report.exists() else ""


def test_table_lists_outline_pins_and_edges(tiny):
    _, table = tiny
    text = table.read_text()
    assert text.startswith("# ") and "Generated by scripts/lef_pins.py from release 1.3's LEF" in text
    assert "SIZE 20.1600 BY 10.0800" in text
    assert "PIN res_valid DIRECTION OUTPUT USE SIGNAL EDGE west\n  RECT M4 0.0000 2.8800 0.0840 2.9040" in text
    assert "PIN ahb_hready DIRECTION OUTPUT USE SIGNAL EDGE east" in text
    assert "PIN wt_tdata[0] DIRECTION INPUT USE SIGNAL EDGE north" in text
    assert "SHAPES M9 COUNT 2 BBOX 2.1200 0.5000 13.7200 9.5000" in text
    parsed = lef_pins.read_table(table)
    assert [name for name, _ in parsed["edges"]["west"]] == ["data[0]", "data[1]", "res_valid"]


def test_compare_passes_on_the_same_lef(tiny, tmp_path):
    lef, table = tiny
    status, report = compare(table, lef, tmp_path / "report.txt")
    assert status == 0
    assert report.rstrip().splitlines()[-1] == "PASS pins and outline equal"


def test_compare_fails_on_a_moved_pin(tiny, tmp_path):
    lef, table = tiny
    moved = tmp_path / "moved.lef"
    text, edge = move_lef_pin.move_pin(lef.read_text(), "res_valid", "0.216")
    assert edge == "west"
    moved.write_text(text)
    status, report = compare(table, moved, tmp_path / "report.txt")
    assert status == 1
    assert "moved        res_valid: by dx 0.0000 dy 0.2160 um" in report
    assert report.rstrip().splitlines()[-1] == "FAIL 1 differences"


def test_move_command_and_edge_order(tiny, tmp_path):
    lef, table = tiny
    moved = tmp_path / "swapped.lef"
    result = subprocess.run([sys.executable, str(MOVE_PIN), lef, moved, "--pin", "data[0]", "--dx", "0.648"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    status, report = compare(table, moved, tmp_path / "report.txt")
    assert status == 1
    assert "edge order   west:" in report
    assert report.rstrip().splitlines()[-1] == "FAIL 2 differences"


@pytest.mark.parametrize("old, new, kind", [
    ("LAYER M4 ;\n        RECT  0 2.88", "LAYER M3 ;\n        RECT  0 2.88", "layer        res_valid"),
    ("DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n        RECT  0 2.88",
     "DIRECTION INOUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n        RECT  0 2.88", "direction    res_valid"),
    ("SIZE 20.16 BY 10.08", "SIZE 20.16 BY 10.152", "outline      SIZE"),
    ("data[1]", "data[2]", "pin missing  data[1]"),
    ("        RECT  12.12 0.5 13.72 9.5 ;\n", "", "moved        VDD on M9"),
])
def test_compare_fails_on_other_changes(tiny, tmp_path, old, new, kind):
    lef, table = tiny
    changed = tmp_path / "changed.lef"
    text = lef.read_text()
    assert old in text
    changed.write_text(text.replace(old, new))
    status, report = compare(table, changed, tmp_path / "report.txt")
    assert status == 1
    assert kind in report
    assert report.rstrip().splitlines()[-1].startswith("FAIL ")


@pytest.mark.parametrize("damage", ["unknown line", "no pins", "missing lef", "missing table", "edited table"])
def test_compare_refuses_what_it_cannot_read(tiny, tmp_path, damage):
    lef, table = tiny
    text = TINY_LEF
    if damage == "unknown line":
        text = text.replace("    USE SIGNAL ;\n", "    USE SIGNAL ;\n    PLACED 1 2\n", 1)
    elif damage == "no pins":
        start, end = text.index("  PIN data[0]"), text.index("  OBS")
        text = text[:start] + text[end:]
    damaged = tmp_path / "damaged.lef"
    damaged.write_text(text)
    if damage == "missing lef":
        damaged = tmp_path / "absent.lef"
    elif damage == "missing table":
        table = tmp_path / "absent.txt"
    elif damage == "edited table":
        table.write_text(table.read_text().replace("RECT M4 0.0000 2.8800", "RECT M4 0.0000 2.9800"))
    report = tmp_path / "report.txt"
    report.write_text("PASS pins and outline equal\n")
    status, text = compare(table, damaged, report)
    assert status == 2
    assert "PASS" not in text
    assert text.rstrip().splitlines()[-1].startswith("FAIL cannot compare")


def test_table_refuses_an_unreadable_lef(tmp_path):
    lef = tmp_path / "bad.lef"
    lef.write_text(TINY_LEF.replace("        RECT  0 2.88 0.084 2.904 ;", "        RECT  0 2.88 0.084 ;"))
    out = tmp_path / "table.txt"
    result = lef_pins_command("table", lef, "--out", out)
    assert result.returncode == 2
    assert "cannot read 'RECT 0 2.88 0.084'" in result.stderr
    assert not out.exists()
