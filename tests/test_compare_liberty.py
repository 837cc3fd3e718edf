"""Checks of scripts/compare_liberty.py on small Liberty models written here."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "compare_liberty.py"

HEADER = """\
library (block_ss) {
  delay_model : table_lookup;
  time_unit : "%(time_unit)s";
  capacitive_load_unit (1,fF);
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("%(transitions)s");
    index_2("1, 2, 4");
  }
  cell ("block") {
    area : 100.0
"""

CLOCK = """\
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.5000;
    }
"""

INPUT = """\
    pin("data_in") {
      direction : input;
      capacitance : 0.7500;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("%(setup)s");
        }
      }
%(extra)s    }
"""

HOLD = """\
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-3.0");
        }
      }
"""

OUTPUT = """\
    pin("data_out") {
      direction : output;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
          values("%(row_0)s", \\
                 "%(row_1)s");
        }
      }
    }
"""

FOOTER = """\
  }
}
"""


def model(setup="50.0", row_0="100, 110, 130", row_1="105, 115, 135", extra="", time_unit="1ps", scale=1.0):
    def scaled(text):
        return ", ".join(f"{float(value) / scale:.9g}" for value in text.split(","))

    fields = {
        "time_unit": time_unit,
        "transitions": scaled("10, 20"),
        "setup": scaled(setup),
        "row_0": scaled(row_0),
        "row_1": scaled(row_1),
        "extra": extra,
    }
    return (HEADER + CLOCK + INPUT + OUTPUT + FOOTER) % fields


def run(tmp_path, old_text, new_text, *options):
    old = tmp_path / "old.lib"
    new = tmp_path / "new.lib"
    old.write_text(old_text)
    new.write_text(new_text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(old), str(new), *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines(), result.stderr


def summary(lines):
    assert lines[-1].startswith("summary: ")
    return lines[-1]


def findings(lines):
    return [line for line in lines if line.startswith(("arc ", "pin ", "unparsed "))]


# equal models

def test_equal_pair_gives_no_finding(tmp_path):
    code, lines, _ = run(tmp_path, model(), model())
    assert code == 0
    assert findings(lines) == []
    assert "3 pins in both, 0 differ" in summary(lines)
    assert "2 arcs in both, 0 differ by more than 0.5 ps" in summary(lines)
    assert "largest difference +0.00000 ps" in summary(lines)


def test_time_unit_is_converted_to_ps(tmp_path):
    code, lines, _ = run(tmp_path, model(), model(time_unit="1ns", scale=1000.0))
    assert code == 0
    assert findings(lines) == []

    code, lines, _ = run(tmp_path, model(), model(time_unit="1ns", scale=1000.0, setup="52.0"))
    assert findings(lines) == ["arc data_in from clk setup_rising: rise_constraint +2.00000 ps at scalar "
                               "(50.00000 -> 52.00000)"]


def test_comments_and_continuations_are_read(tmp_path):
    text = model().replace('"105, 115, 135"', '"105, 115, \\\n135" /* second row */')
    text = text.replace("  cell (", "  /* one cell,\n     one corner */\n  cell (")
    code, lines, _ = run(tmp_path, model(), text)
    assert code == 0
    assert findings(lines) == []


# differing arcs

def test_largest_difference_of_a_table_is_found(tmp_path):
    new = model(row_0="100, 110.2, 130", row_1="106.25, 115, 135", setup="50.3")
    code, lines, _ = run(tmp_path, model(), new)
    assert code == 0
    assert findings(lines) == [
        "arc data_out from clk rising_edge: cell_rise +1.25000 ps at input_net_transition=20 ps, "
        "total_output_net_capacitance=1 fF (105.00000 -> 106.25000)"
    ]
    assert "2 arcs in both, 1 differ by more than 0.5 ps" in summary(lines)
    assert "largest difference +1.25000 ps, data_out from clk rising_edge" in summary(lines)


def test_tolerance_sets_what_is_reported(tmp_path):
    new = model(setup="50.3")
    _, lines, _ = run(tmp_path, model(), new)
    assert findings(lines) == []
    assert "largest difference +0.30000 ps" in summary(lines)

    _, lines, _ = run(tmp_path, model(), new, "--tolerance-ps", "0.2")
    assert len(findings(lines)) == 1
    assert findings(lines)[0].startswith("arc data_in from clk setup_rising: rise_constraint +0.30000 ps")


def test_capacitance_change_is_reported(tmp_path):
    new = model().replace("capacitance : 2.5000;", "capacitance : 2.5200;")
    _, lines, _ = run(tmp_path, model(), new)
    assert findings(lines) == ["pin clk: pin input 2.5000 fF -> pin input 2.5200 fF"]
    assert "3 pins in both, 1 differ" in summary(lines)


def test_markdown_table_lists_the_differing_arc(tmp_path):
    new = model(row_1="105, 115, 132.5")
    code, lines, _ = run(tmp_path, model(), new, "--markdown")
    assert code == 0
    assert lines == [
        "| Pin | Related pin | Timing type | Table | Largest difference (ps) |",
        "|---|---|---|---|---|",
        "| `data_out` | clk | rising_edge | cell_rise | -2.500 |",
    ]


def test_bus_table_groups_arcs_and_pins(tmp_path):
    new = model(row_1="105, 115, 132.5").replace("capacitance : 2.5000;", "capacitance : 2.5200;")
    code, lines, _ = run(tmp_path, model(), new, "--markdown", "--by-bus")
    assert code == 0
    assert lines == [
        "| Port | Related pin | Timing type | Arcs that differ | Largest differences (ps) | Other |",
        "|---|---|---|---|---|---|",
        "| `data_out` | clk | rising_edge | 1 | -2.5 to -2.5 | - |",
        "",
        "| Port | Pins that differ | Capacitance change (fF) | Other |",
        "|---|---|---|---|",
        "| `clk` | 1 | +0.0200 to +0.0200 | - |",
    ]


def test_bus_table_needs_a_table_style(tmp_path):
    code, _, error = run(tmp_path, model(), model(), "--by-bus")
    assert code == 2
    assert "--by-bus needs --markdown or --rst" in error


# arcs in one file only

def test_arc_in_new_file_only(tmp_path):
    code, lines, _ = run(tmp_path, model(), model(extra=HOLD))
    assert code == 0
    assert findings(lines) == ["arc data_in from clk hold_rising: only in NEW"]
    assert "0 only in OLD, 1 only in NEW; 0 unparsed groups" in summary(lines)


def test_when_condition_keeps_arcs_apart(tmp_path):
    conditioned = HOLD.replace('timing_type : hold_rising;', 'timing_type : hold_rising;\n        when : "!scan_en";')
    _, lines, _ = run(tmp_path, model(extra=HOLD), model(extra=conditioned))
    assert findings(lines) == [
        "arc data_in from clk hold_rising: only in OLD",
        "arc data_in from clk hold_rising when !scan_en: only in NEW",
    ]


def test_group_not_understood_is_counted(tmp_path):
    power = "      internal_power() {\n        related_pin : \"clk\";\n      }\n"
    code, lines, _ = run(tmp_path, model(), model(extra=power))
    assert code == 0
    assert findings(lines) == ["unparsed NEW: internal_power() at line 28 in pin data_in"]
    assert "1 unparsed groups" in summary(lines)

    sigma = model().replace("          values(\"50\");\n        }\n",
                            "          values(\"50\");\n        }\n        ocv_sigma_rise_constraint(scalar) {\n"
                            "          values(\"1\");\n        }\n")
    assert "ocv_sigma" in sigma
    code, lines, _ = run(tmp_path, sigma, model())
    assert code == 0
    assert findings(lines) == ["unparsed OLD: ocv_sigma_rise_constraint(scalar) at line 27 "
                               "in timing of data_in from clk setup_rising"]


# malformed files

def test_row_of_wrong_length_gives_exit_2(tmp_path):
    code, lines, error = run(tmp_path, model(), model(row_1="105, 115"))
    assert code == 2
    assert lines == []
    assert "cell_rise has rows of [3, 2] values" in error


def test_truncated_file_gives_exit_2(tmp_path):
    text = model()
    cut = text[:text.index("115, 135")]
    code, _, error = run(tmp_path, text, cut)
    assert code == 2
    assert "never closed" in error

    cut = text[:text.index("timing_type : rising_edge;\n") + 27]
    code, _, error = run(tmp_path, text, cut)
    assert code == 2
    assert "file ends inside group" in error


def test_missing_file_gives_exit_2(tmp_path):
    old = tmp_path / "old.lib"
    old.write_text(model())
    result = subprocess.run([sys.executable, str(SCRIPT), str(old), str(tmp_path / "absent.lib")],
                            capture_output=True, text=True)
    assert result.returncode == 2
    assert "cannot read it" in result.stderr
