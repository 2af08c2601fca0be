import os
import re
import subprocess
import sys
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
PROJECT_MODELS = Path("tb/models")
FLAVOURS = ("R", "L", "SL")

# Instance lines of a netlist written by OpenROAD or Yosys
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def netlist_cells(path):
    text = Path(path).read_text()
    return {match.group(1) for match in INSTANCE.finditer(text)} - KEYWORDS - set(MODULE.findall(text))


def project_models():
    return sorted(PROJECT_MODELS.glob("*.sv"))


def project_model_names():
    names = set()
    for path in project_models():
        names.update(MODULE.findall(path.read_text()))
    return names


def gate_netlist(design, folder):
    """Return a Verilog netlist of the design, written from it first when it is a database."""
    design = Path(design)
    if not design.exists():
        sys.exit(f"{design} not found")
    if design.suffix != ".odb":
        return design
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{design.stem}.v"
    script = folder / "write_netlist.tcl"
    script.write_text(f"read_db {design.resolve()}\nwrite_verilog {netlist.resolve()}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not netlist.exists():
        sys.exit(f"openroad could not write a netlist of {design}")
    return netlist


def write_cells(netlists, folder):
    """Write the kit's RVT models, and copies renamed to the LVT and SLVT cells."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    needed = set()
    for netlist in netlists:
        needed |= netlist_cells(netlist)
    needed -= project_model_names()

    kit_files = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v")) + [KIT_MODELS / "empty.v"]
    if not all(path.exists() for path in kit_files) or len(kit_files) < 2:
        sys.exit(f"cell models: kit models not found in {KIT_MODELS}")

    written = []
    provided = set()
    for path in kit_files:
        text = path.read_text()
        # Each flop output gets 10 ps, so that a flop behind a deeper clock branch
        # still samples the old value of its neighbour in a zero-delay simulation.
        text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
        for flavour in FLAVOURS:
            renamed = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            names = set(MODULE.findall(renamed))
            clash = names & project_model_names()
            for name in clash:
                renamed = re.sub(rf"\bmodule\s+{name}\b", f"module {name}_kit_unused", renamed)
            provided |= names - clash
            target = folder / f"{path.stem}_{flavour}.v"
            target.write_text(renamed)
            written.append(target)

    missing = sorted(needed - provided)
    if missing:
        sys.exit(f"cell models: no model for {', '.join(missing)}")
    return written + project_models()

