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
