#!/usr/bin/env python3
"""Build and check the block's timing models for one revision's hand-off views.

  models  sweeps the block's own timing at each corner in each mode
          (flow/handoff_model.tcl, in OpenROAD on the database), measures the
          SDC's driver into lumped loads at each corner (flow/model_driver.tcl),
          and writes the late and early Liberty models (scripts/write_model.py)
  check   times the block's ports with the netlist and SPEF and with the models
          at each corner in each mode (flow/model_check.tcl) and compares them
          (scripts/model_check.py compare)

Both read the kit's sequential libraries as run-time copies whose clock gates
pass the clock in the shift mode too (scripts/clock_gate_liberty.py), written
into the logs or work folder, as the sign-off's timing reads them.

Sessions run side by side, at most --jobs at once, each on --threads threads.
A session that fails, or a model or a comparison that fails, fails the command
after every session has run.
"""
import argparse
import glob
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("slow", "typical", "fast")
PROCESS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
SIDES = ("late", "early")
VTS = ("LVT", "SLVT")


def run_all(jobs, sessions):
    """sessions: (name, command, environment, log). Prints each session's HANDOFF or CHECK lines."""
    def run(session):
        name, command, environment, log = session
        start = time.time()
        with open(log, "w") as file:
            status = subprocess.call(command, cwd=PROJECT, env={**os.environ, **environment},
                                     stdout=file, stderr=subprocess.STDOUT)
        with open(log) as file:
            lines = file.read().splitlines()
        marked = [line for line in lines if line.startswith(("HANDOFF", "CHECK"))]
        return name, status, time.time() - start, marked, lines[-20:]

    failed = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for name, status, seconds, marked, tail in pool.map(run, sessions):
            for line in marked:
                print(line)
            if status != 0 or not marked:
                failed.append(name)
                print(f"{name}: failed after {seconds:.0f} s; the end of its log:")
                print("\n".join(tail))
    return failed


def sequential_copies(flow_home, folder):
    """Writes the run-time copies of the sequential libraries that the sessions read."""
    os.makedirs(folder, exist_ok=True)
    for corner in CORNERS:
        for vt in VTS:
            found = sorted(glob.glob(os.path.join(
                flow_home, f"platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{vt}_{PROCESS[corner]}_nldm_*.lib*")))
            if len(found) != 1:
                sys.exit(f"handoff_models: {len(found)} sequential libraries of {vt} at the {corner} corner, not 1")
            out = os.path.join(folder, f"asap7sc7p5t_SEQ_{vt}_{PROCESS[corner]}.lib")
            if subprocess.call([sys.executable, "scripts/clock_gate_liberty.py", found[0], "--out", out],
                               cwd=PROJECT, stdout=subprocess.DEVNULL) != 0:
                sys.exit(f"handoff_models: no run-time copy of {found[0]}")
    return folder


def models(args):
    views, logs = os.path.abspath(args.views), os.path.abspath(args.logs)
    environment = dict(HANDOFF_DATABASE=os.path.abspath(args.database), HANDOFF_OUT=views, HANDOFF_LOGS=logs,
                       HANDOFF_REVISION=args.revision, FLOW_HOME=args.flow_home,
                       MODEL_SEQUENTIAL=sequential_copies(args.flow_home, os.path.join(logs, "liberty")))
    sessions = []
    for corner in CORNERS:
        sessions.append((f"driver {corner}",
                         ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", "flow/model_driver.tcl"],
                         dict(environment, HANDOFF_CORNER=corner, MODEL_DRIVER_STEP=args.driver_step,
                              MODEL_DRIVER_TOP=args.driver_top),
                         os.path.join(logs, f"driver_{corner}.log")))
        for mode in MODES:
            sessions.append((f"sweep {mode} {corner}",
                             ["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
                              "flow/handoff_model.tcl"],
                             dict(environment, HANDOFF_CORNER=corner, HANDOFF_MODE=mode,
                                  MODEL_TRANSITIONS=args.transitions, MODEL_LOADS=args.loads),
                             os.path.join(logs, f"model_{mode}_{corner}.log")))
    failed = run_all(args.jobs, sessions)
    if failed:
        sys.exit(f"handoff_models: {len(failed)} sessions failed: {', '.join(failed)}")

    os.makedirs(os.path.join(views, "lib"), exist_ok=True)
    for mode in MODES:
        for corner in CORNERS:
            libraries = sorted(glob.glob(os.path.join(
                args.flow_home, f"platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_{PROCESS[corner]}_nldm_*.lib")))
            if not libraries:
                sys.exit(f"handoff_models: no sequential library of the {corner} corner")
            for side in SIDES:
                name = f"mgt_{mode}_{corner}_{side}"
                status = subprocess.call(
                    [sys.executable, "scripts/write_model.py",
                     "--figures", os.path.join(logs, f"model_{mode}_{corner}.tsv"),
                     "--driver-curve", os.path.join(logs, f"driver_{corner}.tsv"),
                     "--library", libraries[0], "--name", name, "--side", side,
                     "--title", f"{args.revision} revision, {mode} mode, {PROCESS[corner]} corner, {side} timing",
                     "--out", os.path.join(views, "lib", f"{name}.lib")], cwd=PROJECT)
                if status != 0:
                    sys.exit(f"handoff_models: the {name} model could not be written")


def check(args):
    views, work = os.path.abspath(args.views), os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    sequential = sequential_copies(args.flow_home, os.path.join(work, "liberty"))
    top = os.path.join(work, "top.v")
    if subprocess.call([sys.executable, "scripts/model_check.py", "top", "--netlist",
                        os.path.join(views, "netlist", "mgt.v"), "--out", top], cwd=PROJECT,
                       stdout=subprocess.DEVNULL) != 0:
        sys.exit("handoff_models: the small top of the model check could not be written")
    sessions = []
    for mode in MODES:
        for corner in CORNERS:
            for view in ("netlist", "model"):
                stem = os.path.join(work, f"{mode}_{corner}_{view}")
                sessions.append((f"check {mode} {corner} {view}",
                                 ["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
                                  "flow/model_check.tcl"],
                                 dict(CHECK_VIEW=view, CHECK_CORNER=corner, CHECK_MODE=mode, CHECK_VIEWS=views,
                                      CHECK_MODEL=os.path.join(views, "lib", f"mgt_{mode}_{corner}_late.lib"),
                                      CHECK_MODEL_EARLY=os.path.join(views, "lib", f"mgt_{mode}_{corner}_early.lib"),
                                      CHECK_TOP=top, CHECK_POINTS=args.points,
                                      CHECK_CLOCK_TRANSITIONS=args.clock_transitions,
                                      CHECK_OUT=stem + ".tsv", FLOW_HOME=args.flow_home,
                                      MODEL_SEQUENTIAL=sequential),
                                 stem + ".log"))
    failed = run_all(args.jobs, sessions)
    if failed:
        sys.exit(f"handoff_models: {len(failed)} check sessions failed: {', '.join(failed)}")
    verdicts = []
    for mode in MODES:
        for corner in CORNERS:
            stem = os.path.join(work, f"{mode}_{corner}")
            status = subprocess.call(
                [sys.executable, "scripts/model_check.py", "compare",
                 "--netlist", stem + "_netlist.tsv", "--model-figures", stem + "_model.tsv",
                 "--model", os.path.join(views, "lib", f"mgt_{mode}_{corner}_late.lib"),
                 "--model-early", os.path.join(views, "lib", f"mgt_{mode}_{corner}_early.lib"),
                 "--title", f"{args.revision} {mode} {PROCESS[corner]}"], cwd=PROJECT)
            verdicts.append(status == 0)
    print(f"MODEL CHECK {args.revision}: {'PASS' if all(verdicts) else 'FAIL'}, "
          f"{verdicts.count(True)} of {len(verdicts)} corners and modes within the tolerance")
    if not all(verdicts):
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("models", "check"):
        p = sub.add_parser(name)
        p.add_argument("--views", required=True, help="the revision's views folder")
        p.add_argument("--revision", required=True)
        p.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        p.add_argument("--jobs", type=int, default=3)
        p.add_argument("--threads", type=int, default=2)
        if name == "models":
            p.add_argument("--database", required=True)
            p.add_argument("--logs", required=True)
            p.add_argument("--transitions", required=True, help="transition axis, ps")
            p.add_argument("--loads", required=True, help="load axis, fF")
            p.add_argument("--driver-step", default="0.1")
            p.add_argument("--driver-top", default="150")
        else:
            p.add_argument("--work", required=True, help="folder of the check's runs")
            p.add_argument("--points", required=True)
            p.add_argument("--clock-transitions", required=True)
    args = parser.parse_args()
    models(args) if args.command == "models" else check(args)


if __name__ == "__main__":
    main()
