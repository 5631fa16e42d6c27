"""Tests of the min view writer (flow/min_view.py) on a small Liberty view."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
WRITER = ROOT / "flow" / "min_view.py"

VIEW = """library (block_SS) {
  time_unit : "1ps";
  cell (block) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("100.00000");
        }
      }
    }
    pin("req[1]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("5.00000");
        }
      }
    }
    pin("tag[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.0, 2.0");
          values("400.00000,410.00000");
        }
        rise_transition(template_1) {
          index_1("1.0, 2.0");
          values("20.00000,30.00000");
        }
        cell_fall(template_1) {
          index_1("1.0, 2.0");
          values("390.00000,395.00000");
        }
      }
    }
  }
}
"""


def run(tmp_path, spreads, view=VIEW):
    (tmp_path / "view.lib").write_text(view)
    (tmp_path / "spreads.txt").write_text(spreads)
    out = tmp_path / "min.lib"
    result = subprocess.run([sys.executable, str(WRITER), str(tmp_path / "view.lib"), str(tmp_path / "spreads.txt"),
                             str(out), "block_SS_min"], capture_output=True, text=True)
    return result, out


def test_lowers_clock_to_output_alone(tmp_path):
    result, out = run(tmp_path, "tag[0]\t30.0\t12.5\n")
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "library (block_SS_min) {" in text
    assert 'values("370.00000,380.00000");' in text
    assert 'values("377.50000,382.50000");' in text
    # transitions, checks and the clock tree path stand as written
    assert 'values("20.00000,30.00000");' in text
    assert 'values("5.00000");' in text
    assert 'values("100.00000");' in text


def test_arc_without_spread_fails(tmp_path):
    result, out = run(tmp_path, "other\t1.0\t1.0\n")
    assert result.returncode != 0
    assert "has no spread" in result.stderr
    assert not out.exists()


def test_spread_without_arc_fails(tmp_path):
    view = VIEW.replace("timing_type : rising_edge;", "timing_type : falling_edge;")
    result, out = run(tmp_path, "tag[0]\t1.0\t1.0\n", view)
    assert result.returncode != 0
    assert "no clock-to-output table" in result.stderr


def test_negative_spread_fails(tmp_path):
    result, _ = run(tmp_path, "tag[0]\t-1.0\t1.0\n")
    assert result.returncode != 0
    assert "below zero" in result.stderr


def test_unparsed_values_fail(tmp_path):
    result, _ = run(tmp_path, "tag[0]\t1.0\t1.0\n", VIEW.replace("400.00000,410.00000", "400.0,x"))
    assert result.returncode != 0
    assert "unparsed values" in result.stderr
