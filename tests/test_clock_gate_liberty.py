"""The run-time copy of a sequential library drops only the clock gate's enabled-arc condition."""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "clock_gate_liberty.py"


def library(enabled_when='"(ENA) + (!ENA * SE)"', gate=True):
    marker = "      clock_gate_out_pin : true;\n" if gate else ""
    return f"""library (test) {{
  cell (ICGx1_TEST) {{
    pin (GCLK) {{
{marker}      direction : output;
      timing () {{
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : {enabled_when};
        cell_fall (scalar) {{ values ("10"); }}
      }}
      timing () {{
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
        cell_fall (scalar) {{ values ("11"); }}
      }}
    }}
  }}
  cell (DFF_TEST) {{
    pin (QN) {{
      direction : output;
      timing () {{
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
      }}
    }}
  }}
}}
"""


def run(tmp_path, text):
    source = tmp_path / "in.lib"
    source.write_text(text)
    out = tmp_path / "out.lib"
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def test_drops_the_enabled_condition_only(tmp_path):
    result, out = run(tmp_path, library())
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    body = text.split("*/\n", 1)[1]
    assert body.count('when : "(ENA) + (!ENA * SE)"') == 1      # the flop's arc keeps it
    assert 'when : "(!ENA * !SE)"' in body                      # the closed gate's arc keeps it
    assert len(body.splitlines()) == len(library().splitlines())
    assert "1 conditions dropped on 1 clock-gate outputs" in result.stdout


def test_fails_without_an_enabled_arc(tmp_path):
    result, _ = run(tmp_path, library(enabled_when='"(!ENA * SE)"'))
    assert result.returncode != 0
    assert "none with a conditional arc" in result.stderr


def test_fails_on_an_unreadable_condition(tmp_path):
    result, _ = run(tmp_path, library(enabled_when='"ENA ^ SE"'))
    assert result.returncode != 0


def test_fails_on_unbalanced_braces(tmp_path):
    result, _ = run(tmp_path, library() + "}\n")
    assert result.returncode != 0
    assert "unbalanced" in result.stderr


def test_a_library_without_gates_is_copied_unchanged(tmp_path):
    result, out = run(tmp_path, library(gate=False))
    assert result.returncode == 0
    assert out.read_text().split("*/\n", 1)[1] == library(gate=False)
