import argparse
import re
import subprocess
import sys
from pathlib import Path

from scan_shift_cells import gate_netlist, write_cells

CHAIN_COUNT = 32
CHAIN_LIMIT = 500
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def bare(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    loads = {}
    cells = {}
    for cell, instance, body in STATEMENT.findall(Path(path).read_text()):
        if cell in ("module", "input", "output", "wire"):
            continue
        instance = bare(instance)
        pins = {pin: bare(net) for pin, net in PIN.findall(body)}
        cells[instance] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((instance, pin))
    for target, source in ASSIGN.findall(Path(path).read_text()):
        loads.setdefault(bare(source), []).append((f"assign {bare(target)}", "A"))
        cells[f"assign {bare(target)}"] = ("assign", {"A": bare(source), "Y": bare(target)})
    return cells, loads


def next_stage(cells, loads, net, scan_outputs):
    """Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outputs:
            found.append((net, inversions))
        for instance, pin in loads.get(net, []):
            cell, pins = cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append((instance, inversions))
            elif pin == "A" and (cell == "assign" or BUFFER.match(cell)):
                pending.append((pins["Y"], inversions))
            elif pin == "A" and INVERTER.match(cell):
                pending.append((pins["Y"], inversions + 1))
    return found


def trace_chains(netlist):
    cells, loads = read_netlist(netlist)
    scan_outputs = {f"scan_out[{chain}]": chain for chain in range(CHAIN_COUNT)}
    chains = []
    errors = []
    for chain in range(CHAIN_COUNT):
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        while True:
            found = next_stage(cells, loads, net, scan_outputs)
            if len(found) != 1:
                where = flops[-1] if flops else net
                errors.append(f"chain {chain}: {where} reaches {len(found)} scan inputs or outputs")
                break
            sink, extra = found[0]
            inversions += extra
            if sink in scan_outputs:
                if scan_outputs[sink] != chain:
                    errors.append(f"chain {chain}: ends at {sink}")
                break
            if sink in flops or len(flops) > 4 * CHAIN_LIMIT:
                errors.append(f"chain {chain}: loops at {sink}")
                break
            flops.append(sink)
            inversions += 1
            net = cells[sink][1]["QN"]
        chains.append({"flops": flops, "inverting": inversions % 2 == 1})
    return chains, errors


def read_report(path):
    report = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 7 and fields[0].isdigit():
            report[int(fields[0])] = {
                "length": int(fields[2]),
                "inverting": fields[3] == "yes",
                "first": bare(fields[4]),
                "last": bare(fields[6]),
            }
    return report


def compare_report(chains, report):
    errors = []
    if sorted(report) != list(range(CHAIN_COUNT)):
        errors.append(f"report lists chains {sorted(report)}")
    for chain, traced in enumerate(chains):
        listed = report.get(chain)
        if listed is None or not traced["flops"]:
            continue
        seen = {"length": len(traced["flops"]), "inverting": traced["inverting"],
                "first": traced["flops"][0], "last": traced["flops"][-1]}
        for field, value in seen.items():
            if value != listed[field]:
                errors.append(f"chain {chain}: {field} is {value} in the netlist, {listed[field]} in the report")
    return errors


# STIMULUS
# Each chain gets 0011 repeated, in a phase of its own, and then a single one at a
# place of its own, so that a wrong length, a swapped pair of chains or a stuck
# flop all show at the outputs.
def stimulus_bit(chain, cycle):
    if cycle < 32:
        return 1 if (cycle + chain) % 4 >= 2 else 0
    return 1 if cycle == 40 + 2 * chain else 0


def shift(netlist, chains, folder):
    folder.mkdir(parents=True, exist_ok=True)
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + 40 + 2 * CHAIN_COUNT + 8
    stimulus = folder / "stimulus.mem"
    with open(stimulus, "w") as out:
        for cycle in range(cycles):
            word = "".join(str(stimulus_bit(chain, cycle)) for chain in reversed(range(CHAIN_COUNT)))
            out.write(word + "\n")

    sources = write_cells([netlist], folder / "cells")
    binary = folder / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary),
                       "tb/scan/scan_shift_tb.sv", str(netlist)] + [str(source) for source in sources]
    run_command = ["vvp", "-n", str(binary), f"+stimulus={stimulus}", f"+cycles={cycles}"]
    log = folder / "scan_shift.log"
    with open(log, "w") as out:
        for command in (compile_command, run_command):
            out.write(" ".join(command) + "\n")
            out.flush()
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=900)
            if result.returncode != 0:
                return None, f"{command[0]} failed, see {log}"

    observed = {}
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SHIFT" and fields[1].isdigit():
            observed[int(fields[1])] = fields[2][::-1]
    if len(observed) != cycles or "SHIFT DONE" not in log.read_text():
        return None, f"simulation ended early, see {log}"
    return (observed, cycles), None


def check_outputs(chains, observed, cycles):
    """Each chain's output at cycle m must be its input at cycle m - length + 1."""
    errors = []
    measured = []
    for chain, traced in enumerate(chains):
        length = len(traced["flops"])
        flip = 1 if traced["inverting"] else 0
        bad = []
        for cycle in range(length - 1, cycles):
            wanted = str(stimulus_bit(chain, cycle - length + 1) ^ flip)
            seen = observed[cycle][chain]
            if seen != wanted:
                bad.append(f"cycle {cycle} gave {seen} for {wanted}")
        ones = [cycle for cycle in range(cycles) if observed[cycle][chain] == str(1 ^ flip)]
        measured.append(ones[-1] - (40 + 2 * chain) + 1 if ones else None)
        if bad:
            errors.append(f"chain {chain}: {len(bad)} wrong bits, first {bad[0]}")
    return errors, measured


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="a gate netlist, or a database to write one from")
    parser.add_argument("--report", help="the flow's chain report, compared with the traced chains")
    parser.add_argument("--out", default="build/checks/scan_shift")
    args = parser.parse_args()

    errors = []
    netlist = gate_netlist(args.netlist, args.out)
    chains, trace_errors = trace_chains(netlist)
    errors += trace_errors
    if args.report:
        errors += compare_report(chains, read_report(args.report))

    lengths = [len(chain["flops"]) for chain in chains]
    for chain, length in enumerate(lengths):
        if length == 0 or length > CHAIN_LIMIT:
            errors.append(f"chain {chain}: {length} flops, limit {CHAIN_LIMIT}")

    measured = []
    if not errors:
        result, failure = shift(netlist, chains, Path(args.out))
        if failure:
            errors.append(failure)
        else:
            shift_errors, measured = check_outputs(chains, *result)
            errors += shift_errors

    for chain, length in enumerate(lengths):
        note = f"  shifted {measured[chain]}" if measured else ""
        inverting = "inverting" if chains[chain]["inverting"] else "straight"
        print(f"chain {chain:2d}  {length:4d} flops  {inverting}{note}")
    for error in errors:
        print(error)

    flops = sum(lengths)
    if errors:
        print(f"SCAN SHIFT FAIL: {len(errors)} errors, {flops} flops in {CHAIN_COUNT} chains, longest {max(lengths)} of {CHAIN_LIMIT}")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {flops} flops in {CHAIN_COUNT} chains flushed, longest {max(lengths)} of {CHAIN_LIMIT}")


if __name__ == "__main__":
    main()
