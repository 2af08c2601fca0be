# Sneezeweed-MGT: multicast group table

`mgt` is the IGMP/MLD snooping group table with source filtering of a 48-port
switch ASIC. It answers one lookup per core clock: a request with a VLAN, a
group and a source returns the egress port mask, after a 4-way hashed group
lookup and a walk of the group's source buckets. The CPU writes the table over
APB4, and an aging sweep removes ports that are no longer refreshed. The block
is one flat level in ASAP7, with 14 fakeram macros, signed off at 960 MHz, and
raised to 1.0 GHz by timing ECO on the frozen database.

![placed layout](doc/images/placed.png)

The placed block: 454 x 106 um, the 14 macros in one row along the south
edge, request pins on the north edge and result pins on the south edge.

## Status

The block is not signed off. The specification, RTL, testbench, reference
model, constraints and the flow through global route are in place, and the
bench passes with full coverage and its mutant draw. Detailed routing, GDS and
the whole sign-off run are open, so the timing figures below are from the flow
before extraction. Function figures come from commit 6abfca4, and flow figures
from the run of commit a4da313 recorded in `runs/`.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Core clock, base revision | 960 MHz | placement WNS -7.9 ps with ideal clocks, global route open | flow, `runs/` |
| Core clock, ECO revision | 1.0 GHz | open | |
| Sustained first-bucket lookups | at least 996 per 1,000 cycles | 996 | bench run `test=workload` |
| First-bucket latency | at most 9 cycles | 7 (8 behind a maintenance slot) | bench run `test=workload` |
| Cells | about 50,000 | 37,107 at synthesis, 45,094 after global route at 8 contexts | `runs/synth_size.rst`, `runs/grt_first.rst` |
| SLVT share of cells | at most 35% | 7.9% after global route | `runs/grt_first.rst` |
| Starting utilization | 52% | 51.98% | `scripts/check_floorplan.py` |
| Static IR drop per rail | at most 3% | open | |
| Scan chain length | at most 500 flops | longest 250 of 32 chains | flow chain report |
| Coverage of lines and branches | 90% | 100% and 100% | `signoff --only coverage` |

The walk-context file has 8 entries, the smallest accepted count, because the
pipeline cannot hold more than 8 lookups in their walks at once
(`runs/synth_size.rst`). The block is therefore smaller than the planned
50,000 cells. It is one flat level, so flat timing across a hierarchy does not
apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench and simulation models of the macros |
| `model/` | Python reference model and the vector generator |
| `tests/` | Model tests and, in `tests/cases/`, the generated vectors |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration, hooks and floorplan generator |
| `scripts/` | The project's own checks of the floorplan, scan and clock tree |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Plan, interface specification, physical design, integration notes, design review |
| `runs/` | Run table and the record of each run that decided something |

## Tools

The flow needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog and Python 3 with
pytest. Sign-off is the installed `signoff` command, which the project requires
and does not contain.

## Commands

The test command, which CI runs through `.ci/run`, is

    make check

It runs the model tests, `signoff run signoff/mgt.toml --only lock,design,bench`,
the flow through global placement with the floorplan and scan checks, and
`signoff run --early` on the placed database.

Other targets: `make bench` runs the testbench alone, `make vectors` rewrites
the model vectors, `make synth`, `make floorplan` and `make place` run the flow
stages, and `make signoff` rebuilds the design and runs the whole sign-off.
The `build/` folder may be a link to a cache folder.
