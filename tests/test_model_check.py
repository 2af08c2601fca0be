"""The model check and the views check fail on a model that differs from the block."""
import pathlib
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent.parent / "scripts"
PERIOD = 1000.0
TRANSITIONS = [5, 20, 80]
LOADS = [1, 5, 20]
CORNER_SCALE = {"slow": 1.3, "typical": 1.0, "fast": 0.8}


def figures(scale):
    """A sweep of a block with a clock clk, an input a, an output y[0], a reset r and a constant s."""
    lines = ["axis\ttransition\t" + "\t".join(map(str, TRANSITIONS)),
             "axis\tload\t" + "\t".join(map(str, LOADS)),
             "area\t100.0", f"period\tclk\t{PERIOD}",
             "pin\ta\tinput\tdata\tclk\t1.0", "pin\tclk\tinput\tclock\tclk\t2.0",
             "pin\tr\tinput\treset\t-\t1.0", "pin\ts\tinput\tconstant\t-\t1.0",
             "pin\ty[0]\toutput\tdata\tclk\t0.0"]
    for j, clock in enumerate(TRANSITIONS):
        lines.append(f"tree\t{j}\tclk\t{scale * (100 + 0.1 * clock)}\t{scale * (150 + 0.2 * clock)}")
        for i, transition in enumerate(TRANSITIONS):
            setup, hold = scale * (40 + 0.2 * transition - 0.1 * clock), scale * (30 - 0.1 * transition)
            lines.append(f"input\t{i}\t{j}\ta\t{PERIOD - setup}\t{PERIOD - setup - 3}\t{-hold}\t{-hold - 2}")
        for k, load in enumerate(LOADS):
            late, early = scale * (300 + 2 * load + 0.3 * clock), scale * (250 + 2 * load + 0.3 * clock)
            slew = scale * (10 + 3 * load)
            lines.append(f"output\t{k}\t{j}\ty[0]\t{PERIOD - late}\t{PERIOD - late - 5}\t{early}\t{early + 4}"
                         f"\t{slew}\t{slew + 1}\t{slew - 1}\t{slew}")
    lines += ["driver\tBUFx2_ASAP7_75t_L\tY", "driven\tclk\t20.0\t18.0",
              f"driven\ta\t12.0\t11.0\t{PERIOD - 44}\t{PERIOD - 47}\t-28\t-30",
              "driven\tr\t10.0\t9.0", "driven\ts\t10.0\t9.0", f"driventree\tclk\t{scale * 102}\t{scale * 156}"]
    return "\n".join(lines) + "\n"


def write_models(folder, corner):
    folder.mkdir(exist_ok=True)
    (folder / f"figures_{corner}.tsv").write_text(figures(CORNER_SCALE[corner]))
    (folder / "curve.tsv").write_text("".join(
        f"curve\t{load / 10}\t{5 + load}\t{4 + load}\t{load / 20}\t{load / 25}\t{load / 21}\t{load / 26}"
        f"\t{5 + load}\t{4 + load}\n" for load in range(400)))
    (folder / "library.lib").write_text("library (x) {\n" + "".join(
        f"  {key} : {value};\n" for key, value in (
            ("nom_process", 1), ("nom_temperature", 25), ("nom_voltage", 0.7),
            ("input_threshold_pct_fall", 50), ("input_threshold_pct_rise", 50),
            ("output_threshold_pct_fall", 50), ("output_threshold_pct_rise", 50), ("slew_derate_from_library", 1),
            ("slew_lower_threshold_pct_fall", 10), ("slew_lower_threshold_pct_rise", 10),
            ("slew_upper_threshold_pct_fall", 90), ("slew_upper_threshold_pct_rise", 90))) + "}\n")
    paths = {}
    for side in ("late", "early"):
        paths[side] = folder / "lib" / f"mgt_func_{corner}_{side}.lib"
        paths[side].parent.mkdir(exist_ok=True)
        subprocess.run([sys.executable, str(SCRIPTS / "write_model.py"),
                        "--figures", str(folder / f"figures_{corner}.tsv"), "--driver-curve", str(folder / "curve.tsv"),
                        "--library", str(folder / "library.lib"), "--name", paths[side].stem, "--side", side,
                        "--title", "test", "--out", str(paths[side])], check=True, capture_output=True)
    return paths


def run(view, delta=0.0, bound=50.0):
    """Timing of both views at two contexts; delta makes the model's late output delay shorter."""
    lines = [f"period\tclk\t{PERIOD}", "pin\ta\tinput\tclk", "pin\ty[0]\toutput\tclk", "pin\tr\tinput\t-",
             "pin\tclk\tclock\tclk"]
    for context, entry in enumerate(("20\t20\t5", "driver\tdriver\tsdc")):
        lines.append(f"context\t{context}\t{entry}")
        lines.append(f"input\t{context}\ta\t{PERIOD - 44}\t{PERIOD - 47}\t-28\t-30\t20\t20")
        late = 311.0 - (delta if view == "model" else 0.0)
        lines.append(f"output\t{context}\ty[0]\t{PERIOD - late}\t{PERIOD - late - 5}\t261\t265\t25\t26\t24\t25")
        if view == "netlist":
            lines.append(f"bound\t{context}\tr\t{bound}")
            lines.append(f"clock\t{context}\tclk\t102\t154\t0\t0\t20\t20")
        else:
            lines.append(f"clock\t{context}\tclk\t-\t-\t0\t0\t20\t20")
    return "\n".join(lines) + "\n"


def compare(tmp_path, models, delta=0.0, bound=50.0):
    (tmp_path / "netlist.tsv").write_text(run("netlist", bound=bound))
    (tmp_path / "model.tsv").write_text(run("model", delta))
    return subprocess.run([sys.executable, str(SCRIPTS / "model_check.py"), "compare",
                           "--netlist", str(tmp_path / "netlist.tsv"), "--model-figures", str(tmp_path / "model.tsv"),
                           "--model", str(models["late"]), "--model-early", str(models["early"]),
                           "--title", "test"], capture_output=True, text=True)


def test_same_timing_passes(tmp_path):
    result = compare(tmp_path, write_models(tmp_path, "typical"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout


def test_shortened_arc_fails(tmp_path):
    result = compare(tmp_path, write_models(tmp_path, "typical"), delta=10.0)
    assert result.returncode == 1
    assert "y[0] rise late delay" in result.stdout and "10.00 ps optimistic" in result.stdout


def test_failing_reset_bound_fails(tmp_path):
    result = compare(tmp_path, write_models(tmp_path, "typical"), bound=-1.0)
    assert result.returncode == 1
    assert "r: the block's own bound fails" in result.stdout


def test_arc_on_a_reset_fails(tmp_path):
    models = write_models(tmp_path, "typical")
    text = models["late"].read_text()
    models["late"].write_text(text.replace('pin ("r") {', 'pin ("r") {\n      timing () {\n'
                                           '        related_pin : "clk";\n        timing_type : setup_rising;\n'
                                           '        rise_constraint (mgt_constraint) {\n'
                                           '          values ("1, 1, 1", "1, 1, 1", "1, 1, 1");\n        }\n      }'))
    result = compare(tmp_path, models)
    assert result.returncode == 1
    assert "on a reset" in result.stdout


def views(tmp_path):
    folder = tmp_path / "views"
    for corner in CORNER_SCALE:
        models = write_models(folder, corner)
        for side, path in models.items():
            for mode in ("func", "shift"):
                target = folder / "lib" / f"mgt_{mode}_{corner}_{side}.lib"
                if target != path:
                    target.write_text(path.read_text())
    for name in ("mgt.gds", "netlist/mgt.v", "netlist/mgt_physical.v", "constraints/func.sdc",
                 "constraints/shift.sdc", "spef/mgt_slow.spef", "spef/mgt_typical.spef", "spef/mgt_fast.spef"):
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        (folder / name).write_text("x\n")
    pins = [("a", "INPUT", "SIGNAL"), ("clk", "INPUT", "CLOCK"), ("r", "INPUT", "SIGNAL"), ("s", "INPUT", "SIGNAL"),
            ("y[0]", "OUTPUT", "SIGNAL"), ("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]
    (folder / "mgt.lef").write_text("".join(f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n  END {name}\n"
                                            for name, direction, use in pins))
    return folder


def check_views(folder):
    return subprocess.run([sys.executable, str(SCRIPTS / "handoff_check.py"), "--views", str(folder)],
                          capture_output=True, text=True)


def test_views_pass(tmp_path):
    result = check_views(views(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clock tree path" in result.stdout


def test_renamed_abstract_pin_fails(tmp_path):
    folder = views(tmp_path)
    lef = folder / "mgt.lef"
    lef.write_text(lef.read_text().replace("PIN a\n", "PIN b\n"))
    result = check_views(folder)
    assert result.returncode == 1
    assert "differ" in result.stderr


def test_fast_model_copied_from_slow_fails(tmp_path):
    folder = views(tmp_path)
    (folder / "lib" / "mgt_func_fast_late.lib").write_text((folder / "lib" / "mgt_func_slow_late.lib").read_text())
    result = check_views(folder)
    assert result.returncode == 1
    assert "do not rise in that order" in result.stderr


def test_missing_model_fails(tmp_path):
    folder = views(tmp_path)
    (folder / "lib" / "mgt_shift_typical_early.lib").unlink()
    result = check_views(folder)
    assert result.returncode == 1
    assert "missing" in result.stderr
