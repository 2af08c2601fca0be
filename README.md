# Sneezeweed-MGT: multicast group table

`mgt` is the IGMP/MLD snooping group table with source filtering of a 48-port
switch ASIC. It answers one lookup per core clock: a request with a VLAN, a
group and a source returns the egress port mask, after a 4-way hashed group
lookup and a walk of the group's source buckets. The CPU writes the table over
APB4, and an aging sweep removes ports that are no longer refreshed. The block
is one flat level in ASAP7, with 14 fakeram macros, signed off at 960 MHz, and
raised to 1.0 GHz by timing ECO on the frozen database.

![routed layout](doc/images/layout.png)

The routed block, 454 x 106 um: the 14 macros stand in one row along the south
edge under the M6 wiring along the strip, request pins are on the north edge
and result pins on the south edge at the east end.

## Status

The block is not signed off. The specification, RTL, testbench, reference
model, constraints and the flow to GDS are in place, and the whole sign-off
has been run once. It ends in SIGNOFF OPEN with its misses listed in
`signoff/pending`: hold at the fast corner, data slew on 128 pins, one clock
pin 2 ps over its slew limit, a VDD to VSS short and M8 rule markers in the
power grid, and two M4 spacing markers at the stacked macros. Fixes for the
grid and the macro gap are in the flow but have been run only through the
clock tree. The RTL is not frozen yet, and the 1.0 GHz ECO revision has not
been started.

Function figures come from the bench at commit 6abfca4. Layout and timing
figures come from the first whole sign-off run (`runs/route_first.rst`,
`runs/signoff.csv`) on the database that the flow built at commit 1c616f8.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Core clock, base revision | 960 MHz | setup +31.5 ps at SS, hold -13.6 ps at FF (open) | sign-off `slack` |
| Core clock, ECO revision | 1.0 GHz | not started | |
| Sustained first-bucket lookups | at least 996 per 1,000 cycles | 996 | bench run `test=workload` |
| First-bucket latency | at most 9 cycles | 7 (8 behind a maintenance slot) | bench run `test=workload` |
| Cells | about 50,000 | 37,093 at synthesis, 43,838 routed without taps and fill | sign-off `size`, `runs/route_first.rst` |
| SLVT share of cells | at most 35% | 3.4% | `make vt-share` on the final database |
| Starting utilization | 52% | 51.98% | `scripts/check_floorplan.py` |
| Static IR drop per rail | at most 3% | VDD 2.55%, VSS 2.03% at 88.1 mW | sign-off `ir` and `power` |
| Scan chain length | at most 500 flops | longest 250 of 32 chains, all flushed | `make scan-shift` on the final database |
| Coverage of lines and branches | 90% | 100% and 100% | sign-off `coverage` |
| Mutants caught | 85% and 70% | 30 of 30 and 19 of 20 | sign-off `mutants` |

The walk-context file has 8 entries, the smallest accepted count, because the
pipeline cannot hold more than 8 lookups in their walks at once
(`runs/synth_size.rst`). The block is therefore smaller than the planned
50,000 cells. It is one flat level, so flat timing across a hierarchy does not
apply. The SRAM timing and power views are typical only, so the figures that
depend on them are estimates.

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
the model vectors, and `make synth`, `make floorplan`, `make place`, `make cts`,
`make global-route`, `make route` and `make final` run the flow stages.
`make signoff` rebuilds the design to GDS, runs the whole sign-off and the
project's own checks (`make own-checks`: scan shift through every chain, the
four-state reset check on RTL and gates, the SLVT share; `make clock-report`:
insertion delay, skew and SRAM clock lead at each corner), and fails where any
of them fails. Detailed routing takes about an hour on 8 threads and 30 GB.
The `build/` folder may be a link to a cache folder.
