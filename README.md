# Sneezeweed-MGT: multicast group table

`mgt` is the IGMP/MLD snooping group table with source filtering of a 48-port
switch ASIC. It answers one lookup per core clock: a request with a VLAN, a
group and a source returns the egress port mask, after a 4-way hashed group
lookup and a walk of the group's source buckets. The CPU writes the table over
APB4, and an aging sweep removes ports that are no longer refreshed. The block
is one flat level in ASAP7 with 14 fakeram macros. The base revision runs at
960 MHz, and the 1.0 GHz revision is raised from the frozen base database by
timing ECO.

![routed layout](doc/images/layout.png)

The routed base revision, 455 x 106 um. The 14 macros stand in one row along
the south edge, request pins are on the north edge and result pins on the south
edge at the east end. Standard cells are shaded by the unit that they belong
to; the netlist is flat, so a gate without a unit name takes the unit of the
cells around it, and the shading is approximate.

## Status

Neither revision is signed off yet, and release 1.0 is not marked. The base
revision's sign-off fails on two misses, both from changes that its timing ECO
stage made to the clock of the routed database, and the 1.0 GHz revision
misses the clock pin slew limit at TT on two pins, while its setup, hold,
port skew, drop, DRC, LVS, equivalence and frozen checks pass. The lasting fix of the base misses is a cap on the clock pins that a
leaf takes in the clock tree stage's balancing, with a new route; release 1.0
follows the next clean-checkout run.

The figures come from the third route (`runs/route_third.rst`). `make signoff`
was run from a clean checkout at commit d36d7e3 with an empty `build/`, through
the base revision's sign-off. In the same build the ECO stage was run again at
commit 4b4bc55 with two fixes that that sign-off called for, and the base
revision was signed off with `--record` (`runs/signoff.csv`). The 1.0 GHz
revision was then built in that build at commit 1dd58cf (`make eco1g`) and
signed off with `--record` at commit 294ef31, its power and drop again at
commit ca872b4 with the workload at 1.0 ns (`runs/eco1g_rounds.rst`). Only the
ECO stages, the hand-off targets and the sign-off configuration of the 1.0 GHz
revision differ between those commits; the RTL, synthesis, floorplan, grid,
placement, clock tree and routing are those of the clean checkout.

## Targets and results

| Target | Limit | Base, 960 MHz | 1.0 GHz revision | Where from |
|---|---|---|---|---|
| Core clock | 1.0417 ns, 1.000 ns | setup +61.6 ps at SS | setup +25.3 ps at SS at 1.000 ns | sign-off `slack` |
| Hold at SS, TT, FF | 0 | +5.5, +0.1, -8.1 ps (open) | +5.5, +13.8, +5.2 ps | sign-off `slack` |
| Sustained first-bucket lookups | at least 996 per 1,000 cycles | 996 | 996 | sign-off `bench`, `test=workload` |
| First-bucket latency | at most 9 cycles | 7 (8 behind a maintenance slot) | 7 (8) | sign-off `bench` |
| Cells | about 50,000 | 37,093 at synthesis, 47,989 placed without fill and taps | 48,001 placed without fill and taps | sign-off `size`, `make vt-share` |
| SLVT share of cells | at most 35% | 3.1% | 3.1% | `make vt-share` |
| Cells changed by the ECO | at most 5% | | 14 of 47,989 (0.03%): 12 added, 2 resized | `scripts/eco_count.py` |
| Starting utilization | 52% | 51.95% (54.8% at the end) | same outline | `flow/floorplan.py`, sign-off `placement` |
| Static drop per rail | at most 3% | VDD 2.26%, VSS 2.08% at 88.5 mW | VDD 2.35%, VSS 2.12% at 91.1 mW | sign-off `ir` and `power` |
| Clock pin slew at TT | at most 60 ps | 67.5 ps on 10 pins (open) | 62.3 ps on 2 pins (open) | sign-off `clocks` |
| Port register skew | 5% of the period | 40.6 ps at SS (limit 52.1) | 40.6 ps at SS (limit 50.0) | sign-off `clocks` |
| SRAM clock lead at FF | at least 35 ps | 45.8 to 86.1 ps | 45.9 to 86.7 ps | `make clock-report` |
| Macro power | 3, 5, 9 mW | within 10% each, 66.8 mW for 14 | within 10% each, 68.3 mW for 14 | `make macro-power` |
| DRC, LVS, routing | clean | 0, 0, 0 | 0, 0, 0 | sign-off `drc`, `lvs`, `routing` |
| Equivalence to the frozen RTL | proved | passed | passed, and the frozen checks | sign-off `equiv`, `rtl` |
| Scan chain length | at most 500 flops | longest 250 of 32 chains, all flushed | longest 250, all flushed | `make scan-shift` |
| Coverage of lines and branches | 90% | 100% and 100% | | sign-off `coverage` |
| Mutants caught | 85% and 70% | 100% and 95% | | sign-off `mutants` |

The walk-context file has 8 entries, the smallest accepted count, because the
pipeline cannot hold more than 8 lookups in their walks at once
(`runs/synth_size.rst`). The block is therefore smaller than the planned
50,000 cells. It is one flat level, so flat timing across a hierarchy does not
apply. The SRAM timing and power views are typical only, so the figures that
depend on them are estimates.

## Open items

Misses, each in `signoff/pending` with its cause:

- Base revision, hold at FF: -8.1 ps on four scan paths of ways 2 and 3
  (+0.1 ps at TT). The ECO stage made a tree net's driver a BUFx24 and repaired
  hold before that net was routed again, and the new wire moved the clock of
  the leaves below it.
- Base revision, clock pin slew at TT: 67.5 ps against 60 on 10 register clock
  pins, on leaves that took clock pins which the ECO stage moved off a leaf that
  the clock tree stage's balancing had crowded with 48 pins.
- 1.0 GHz revision, clock pin slew at TT: 62.3 ps on 2 pins
  (`u_result.out_word[31]`). Its second round resized in place the one leaf
  driver whose pins read over 70 ps at SS, which fixed the base's 10 pins but
  not this leaf.

Not done:

- Release 1.0, `signoff run --release` on either configuration, and the
  clean-checkout run that would follow the fix of the balancing cap.
- A single `make handoff` from a clean checkout. The views of both revisions
  were built in the build of the third route with `make handoff-base` and
  `make handoff-eco1g`.

Mutant survivors without a test (`runs/bench_first.rst`): bit 27 of a 32-bit
counter, which needs 2^27 events; and in the second draw the way-3 lookup
qualifier stuck at 1, which changes no output, a half-cycle clock inversion on
one walk entry, which a zero-delay simulation cannot show, and a 4-cycle delay
of STATUS.BUSY, which the specification's loose command bound allows.

Weaknesses found and left: the fakeram views are typical only, so SRAM timing,
power and drop figures are estimates; the Liberty models of the hand-off leave
out the SDC's derates and take an ideal input transition; the three SPEF files
are one extraction, since the platform has one RC model; the clock tree stage's
port register balancing has no cap on the pins that a leaf takes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench and simulation models of the macros |
| `model/` | Python reference model and the vector generator |
| `tests/` | Model tests and, in `tests/cases/`, the generated vectors |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan generator and hand-off views |
| `eco/` | The rounds of the 1.0 GHz timing ECO and their make targets |
| `scripts/` | The project's own checks and the drop estimate |
| `signoff/` | Sign-off configurations of both revisions and the locked limits |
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
`make eco` runs the base revision's timing ECO on the routed database
(`flow/eco.tcl`) and writes the flow variant `eco`, the base revision's
database. `make eco1g` copies it and applies the rounds of `eco/` for the
1.0 GHz revision, the flow variant `eco1g`. `make signoff` builds both, runs
the sign-off of both (`signoff/mgt.toml` and `signoff/mgt_eco.toml`) and the
project's own checks on both databases (`make own-checks`: scan shift through
every chain, the four-state reset check on RTL and gates, the SLVT share;
`make clock-report`: insertion delay, port register spread, SRAM clock lead,
hold at the SRAM inputs and the setup slack spread at SS, TT and FF;
`make macro-power`: each macro's power against its planned figure; for the
1.0 GHz revision also the count of changed cells against 5%), and fails where
any of them fails. `make handoff` builds both revisions and writes their
hand-off views (GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF and
SDC) into `build/handoff/`. From a clean checkout `make signoff` takes about
three hours on 8 threads; detailed routing alone takes about 40 minutes and
28 GB. The `build/` folder may be a link to a cache folder.
