"""The build comparison fails on a differing, missing or malformed stage."""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "stage_digests.py"


def compare(tmp_path, first, second):
    a, b = tmp_path / "a.tsv", tmp_path / "b.tsv"
    a.write_text(first)
    b.write_text(second)
    return subprocess.run([sys.executable, str(SCRIPT), "compare", str(a), str(b)],
                          capture_output=True, text=True)


GOOD = "1_synth\taaa\tbbb\n4_cts\tccc\tddd\n"


def test_same_builds_pass(tmp_path):
    run = compare(tmp_path, GOOD, GOOD)
    assert run.returncode == 0, run.stdout
    assert "PASS" in run.stdout


def test_differing_def_fails(tmp_path):
    run = compare(tmp_path, GOOD, GOOD.replace("ccc", "ccx"))
    assert run.returncode == 1
    assert "4_cts" in run.stdout and "DEF differ" in run.stdout


def test_stage_in_one_build_only_fails(tmp_path):
    run = compare(tmp_path, GOOD, "1_synth\taaa\tbbb\n")
    assert run.returncode == 1
    assert "in one build only" in run.stdout


def test_missing_database_fails(tmp_path):
    run = compare(tmp_path, GOOD, GOOD.replace("ccc\tddd", "missing\tmissing"))
    assert run.returncode == 1


def test_malformed_line_fails(tmp_path):
    run = compare(tmp_path, GOOD, GOOD + "junk\n")
    assert run.returncode != 0


RECORD = """Build A's stage digests:

.. list-table::
   :header-rows: 1

   * - Stage
     - DEF
     - Netlist
   * - 1_synth
     - {synth_def}
     - {synth_netlist}
   * - 4_cts
     - {cts_def}
     - {cts_netlist}
"""
FULL = "1_synth\t" + "a" * 64 + "\t" + "b" * 64 + "\n4_cts\t" + "c" * 64 + "\t" + "d" * 64 + "\n"


def record(tmp_path, **digits):
    path = tmp_path / "record.rst"
    values = dict(synth_def="a" * 16, synth_netlist="b" * 16, cts_def="c" * 16, cts_netlist="d" * 16)
    values.update(digits)
    path.write_text(RECORD.format(**values))
    table = tmp_path / "full.tsv"
    table.write_text(FULL)
    return subprocess.run([sys.executable, str(SCRIPT), "compare", str(table), str(path)],
                          capture_output=True, text=True)


def test_record_with_same_digits_passes(tmp_path):
    run = record(tmp_path)
    assert run.returncode == 0, run.stdout + run.stderr


def test_record_with_other_digits_fails(tmp_path):
    run = record(tmp_path, cts_netlist="d" * 15 + "e")
    assert run.returncode == 1
    assert "4_cts" in run.stdout and "netlist differ" in run.stdout


def test_record_with_short_digits_fails(tmp_path):
    run = record(tmp_path, synth_def="a" * 8)
    assert run.returncode != 0
