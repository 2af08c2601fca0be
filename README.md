# Sneezeweed-MGT: multicast group table

`mgt` is the IGMP/MLD snooping group table with source filtering of a 48-port
switch ASIC. It answers one lookup per core clock: a request with a VLAN, a
group and a source returns the egress port mask, after a 4-way hashed group
lookup and a walk of the group's source buckets. The CPU writes the table over
APB4, and an aging sweep removes ports that are no longer refreshed. The block
is one flat level in ASAP7, with 14 fakeram macros, signed off at 960 MHz, and
raised to 1.0 GHz by timing ECO on the frozen database.

![routed layout](doc/images/layout.png)

The routed block after the timing ECO, 455 x 106 um: the 14 macros stand in one
row along the south edge under the M6 wiring along the strip, request pins are
on the north edge and result pins on the south edge at the east end.

## Status

The block is not signed off. The RTL is frozen (`runs/rtl_freeze.rst`) and the
outline is fixed from its measured areas. `make signoff` was run from a clean
checkout to GDS and through the whole sign-off (`runs/route_second.rst`), and
again in the same build once the timing ECO stage was added. The last run ends
in SIGNOFF FAIL with two real misses, both listed in `signoff/pending`:

- static IR drop of 12.4% (VDD) and 15.8% (VSS) at the macros against 3%;
- clock skew of five walk-context registers on port paths, 64.1 ps from the
  mean at SS against 52.1 ps.

Its other failures are rows of the pending list under which nothing fails any
more, which this commit removes, and the `record` check on the cell area, which
`runs/signoff.csv` now holds from this database. Timing, DRC, LVS, routing,
power, function and all the project's own checks pass. The 1.0 GHz ECO revision
has not been started.

Figures come from `make signoff` at commit 5aedb24, run in the build that the
clean checkout at commit 4440b74 made (the two differ only in the ECO stage and
its make targets); function figures come from the same run. Of the flow, only
comments in `flow/eco.tcl` have changed since that run, which is enough for
`make signoff` on a later commit to run the ECO stage again.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Core clock, base revision | 960 MHz | setup +25.6 ps at SS; hold +6.8, +15.4, +6.6 ps at SS, TT, FF | sign-off `slack` |
| Core clock, ECO revision | 1.0 GHz | not started | |
| Sustained first-bucket lookups | at least 996 per 1,000 cycles | 996 | sign-off `bench`, run `test=workload` |
| First-bucket latency | at most 9 cycles | 7 (8 behind a maintenance slot) | sign-off `bench`, run `test=workload` |
| Cells | about 50,000 | 37,093 at synthesis, 46,770 placed without fill and taps | sign-off `size` |
| SLVT share of cells | at most 35% | 3.6% | `make vt-share` |
| Starting utilization | 52% | 51.95% (54.6% at the end) | `flow/floorplan.py`, sign-off `placement` |
| Static IR drop per rail | at most 3% | VDD 12.4%, VSS 15.8% at 88.2 mW (open) | sign-off `ir` and `power` |
| Clock pin slew at TT | at most 60 ps | 54.2 ps | sign-off `clocks` |
| Port register skew | 5% of the period, 52.1 ps | 64.1 ps at SS (open) | sign-off `clocks` |
| SRAM clock lead at FF | at least 35 ps | 51.0 to 81.7 ps | `make clock-report` |
| Macro power | 3, 5, 9 mW | within 10% each, 66.8 mW for 14 | `make macro-power` |
| DRC, LVS, routing | clean | 0, 0, 0 | sign-off `drc`, `lvs`, `routing` |
| Scan chain length | at most 500 flops | longest 250 of 32 chains, all flushed | `make scan-shift` |
| Coverage of lines and branches | 90% | 100% and 100% | sign-off `coverage` |
| Mutants caught | 85% and 70% | 100% and 95% | sign-off `mutants` |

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

It runs the model tests, `signoff run signoff/mgt.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the floorplan and scan checks, and
`signoff run --early` on the placed database.

Other targets: `make bench` runs the testbench alone, `make vectors` rewrites
the model vectors, and `make synth`, `make floorplan`, `make place`, `make cts`,
`make global-route`, `make route` and `make final` run the flow stages.
`make eco` runs the timing ECO on the routed database (`flow/eco.tcl`) and
writes the flow variant `eco`, which sign-off reads. `make signoff` rebuilds the
design to GDS and through the ECO, runs the whole sign-off and the project's own
checks (`make own-checks`: scan shift through every chain, the four-state reset
check on RTL and gates, the SLVT share; `make clock-report`: insertion delay,
skew, SRAM clock lead, hold at the SRAM inputs and the setup slack spread at SS,
TT and FF; `make macro-power`: each macro's power against its planned figure),
and fails where any of them fails. From a clean checkout it takes about two hours
on 8 threads; detailed routing alone takes about 37 minutes and
28 GB, and the ECO's routing 25 minutes. The `build/` folder may be a link to a
cache folder.
