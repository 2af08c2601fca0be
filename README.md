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

Release 1.1 is signed off, from the build described below: the base revision
(960 MHz) reads SIGNOFF PASS on `signoff/mgt.toml` (28 checks passed with
`--record`, and 29 with `--release`, the release bars, which compare the
figures with the record), and the 1.0 GHz revision SIGNOFF PASS on
`signoff/mgt_eco.toml` (29 checks passed with `--record`, 30 with
`--release`). Every own check passes on both databases, among them the clock
report's SRAM clock lead at FF (40.6 ps against 35 on the base) and the count
of cells that the raise changed (5 of 48,964, 0.01%, against 5%). Release 1.1
is marked in `runs/release_1_1.rst`; release 1.0, marked earlier from the
fourth route's first base ECO (`runs/release_1_0.rst`), had the 1.0 GHz
revision signed off and the base not.

Release 1.2 is open. Release 1.1's databases do not rebuild from its own
checkout: two later clean builds took the clock tree stage's decisions in
another order and stopped in the base ECO's detailed route (DRT-1231). Since
then the flow has been changed towards rebuilding the same databases every
time (`runs/rebuild_order.rst`): every list that a script edits is taken by
name, the thread count is fixed, the first ECO pass reads its constraints as
the sign-off does, the global route hook's timing repair runs to its end, and
every ECO route also reroutes the nets beside its changed cells and every net
that reaches a pin off its access points within 8 um of a new wire, and checks
them before routing; `make stage-digests` and `make compare-builds` compare two
builds stage by stage.

That flow has built both revisions once, in build A, and both sign off there,
but not yet from one uninterrupted run at one commit. Build A is a clean
checkout with an empty `build/`: its stages up to the final stage were made at
commits 50d92e4, adf9059 and 7c03937, whose later changes did not touch those stages' inputs,
and `make signoff SIGNOFF_ARGS=--record ECO1G_SIGNOFF_ARGS=--record` at commit
9f92a9e rebuilt everything from the base ECO on. In that run the base revision
reads SIGNOFF PASS on `signoff/mgt.toml` (28 checks; setup +45.6 ps at SS,
hold +12.5, +15.9 and +11.9 ps at SS, TT and FF, drop 2.17% and 2.08% at
89.0 mW) with every own check passing, and the 1.0 GHz revision
SIGNOFF PASS on `signoff/mgt_eco.toml` (29 checks; setup +21.3 ps at SS at
1.000 ns, hold +12.7, +15.9 and +12.0 ps, drop 2.26% and 2.12% at 91.6 mW, 17
of 48,107 cells changed by the raise), again with every own check passing;
the `make signoff` run ended with rc 0. A second clean
build, B, gave the same DEF and netlist as A at every stage from synthesis to
the base revision's final ECO stage; its 1.0 GHz rounds were not run. None of
the five ECO routes stopped. Release 1.2 still needs the one uninterrupted run
at one commit and a second build at that commit (Open items); build A's
figures are in the record, not in the table below.

The figures below are release 1.1's. They come from the fourth route with the
base ECO's second pass (`runs/route_fourth.rst`, `runs/eco_base_second.rst`).
`make signoff` was
started from a clean checkout with an empty `build/` at commit 7a489c7 and
restarted at three fixes of the global route hook (commits d5ac870, 0e66191
and 38d524f) and one of the ECO stage's hold margin (commit af79061), each
restart redoing only the stages whose inputs had changed. The base database is
thus built from synthesis to the clock tree at 7a489c7, from global route to
the final stage at 38d524f, and through the ECO stage's first pass at af79061.
In that build, at commit d2dc6c9, `make eco` ran the new second pass (the first
pass's inputs were unchanged, and its database was kept as the second pass's
input, as the run record says) and `make eco1g` redid the three 1.0 GHz rounds.
The sign-off steps of the `make signoff` recipe were then run as their own
targets in that checkout, at commits b3bd8d7 (base) and 19f5a14 (1.0 GHz
revision), which changed only the pending list and the 1.0 GHz configuration's
frozen exceptions:
`signoff run signoff/mgt.toml --record` and `--release`, `make own-checks`,
`make clock-report` and `make macro-power` on the base, and `make
signoff-eco1g` with `--record`, `signoff run signoff/mgt_eco.toml --release`
and the same own checks on the 1.0 GHz revision. The RTL, synthesis,
floorplan, grid and placement are those of the clean checkout, unchanged since
the third route.

## Targets and results

| Target | Limit | Base, 960 MHz | 1.0 GHz revision | Where from |
|---|---|---|---|---|
| Core clock | 1.0417 ns, 1.000 ns | setup +60.9 ps at SS | setup +23.5 ps at SS at 1.000 ns | sign-off `slack` |
| Hold at SS, TT, FF | 0 | +12.0, +16.3, +8.9 ps | +12.1, +16.3, +9.1 ps | sign-off `slack` |
| Sustained first-bucket lookups | at least 996 per 1,000 cycles | 996 | 996 | sign-off `bench`, `test=workload` |
| First-bucket latency | at most 9 cycles | 7 (8 behind a maintenance slot) | 7 (8) | sign-off `bench` |
| Cells | about 50,000 | 37,093 at synthesis, 48,964 placed without fill and taps | 48,968 placed without fill and taps | sign-off `size`, `make vt-share` |
| SLVT share of cells | at most 35% | 3.1% | 3.1% | `make vt-share` |
| Cells changed by the ECO | at most 5% | | 5 of 48,964 (0.01%): 4 added, 1 Vt swap | `scripts/eco_count.py` |
| Starting utilization | 52% | 51.95% (55.0% at the end) | same outline | `flow/floorplan.py`, sign-off `placement` |
| Static drop per rail | at most 3% | VDD 2.08%, VSS 2.07% at 89.1 mW | VDD 2.17%, VSS 2.12% at 91.7 mW | sign-off `ir` and `power` |
| Clock pin slew at TT | at most 60 ps | 47.3 ps | 47.3 ps | sign-off `clocks` |
| Port register skew | 5% of the period | 42.0 ps at SS (limit 52.1) | 41.8 ps at SS (limit 50.0) | sign-off `clocks` |
| SRAM clock lead at FF | at least 35 ps | 40.6 to 97.2 ps | 40.9 to 97.0 ps | `make clock-report` |
| Hold at the SRAM inputs, FF | 0 | +45.8 ps | +45.8 ps | `make clock-report` |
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

- Release 1.2: one uninterrupted `make signoff` from a clean checkout at one
  commit, with both revisions at SIGNOFF PASS and every own check passing,
  `--release` on each, a second clean build at that commit compared stage by
  stage with `make compare-builds`, and the hand-off views of both revisions.
  Not done yet (Status). From build A's stage times, one clean `make signoff`
  takes about six hours at 8 threads: about 2 h to the final stage, 1 h 30 min
  for the base ECO's two passes, 1 h 50 min for the three 1.0 GHz rounds and
  35 min for the 1.0 GHz sign-off and own checks. Two builds staggered on this
  machine cannot route at the same time (each detailed route takes about
  28 GB of the 47 GB), so the second build is a run of its own.
- No sign-off check and no own check fails on release 1.1's databases;
  `signoff/pending` is empty and has been removed.

Fixed in the flow since release 1.1, built in build A but not yet released
(`runs/rebuild_order.rst`):

- The clock tree stage (`flow/post_cts.tcl`) and the ECO stage's first pass
  walked the port registers in the order of a sort of the timer's object
  handles, which follows memory addresses; every list that a script edits is
  now taken by name.
- The ECO stage's first pass (`flow/eco.tcl`) read the SDC before the SPEF, so
  its port budgets counted from a register picked on the unannotated tree; it
  now reads SPEF, SDC and SPEF, as the rounds and the sign-off do.
- The global route hook's timing repair stopped with EST-0104 after its clock
  edits; it now runs to its end.
- The base ECO's first pass stopped in detailed routing with DRT-1231 ("pin
  ... does not have access point") in two clean builds of release 1.1's flow
  and in build A before this fix. The cause: an unchanged net whose old wire
  reaches a flop's pin planar on the pin's M2 shape, off its access points, is
  ripped up by the incremental route's search and repair, and the router then
  finds no access point there. Every ECO route now takes out the wires of the
  nets beside its changed cells and of every net that reaches such a pin off
  its access points within 8 um of a global-route guide of a net to be routed
  (`scripts/off_access_nets.py`), and checks before the route that none of
  them kept a wire. In build A none of the five ECO routes stopped, nor B's two.

Weaknesses found and left:

- The 8 um reach is two of the router's search-and-repair workers; it was
  chosen from the worker's size and from where the stops lay, not proved. A
  route that stops would still end the run, with DRT-1231 named in the log.
- Cost: the off-access nets make the ECO routes longer: 13,174 nets to route
  in the base's first pass (37 min), 3,481 in its second (30 min), 2,716 and
  fewer in the 1.0 GHz rounds (28 min and less), against tens of nets before.
  The router's first two iterations pass over the whole block even for a few
  nets, so a route takes no less than about 25 minutes.
- The clock tree stage estimates every clock wire on M5. The global route gives
  a few tree nets up to twice the estimate's wire length and routes the leaf
  nets on M2 and M3 as well, so the global route hook still strengthens or
  splits about 35 clock drivers; the estimate's layer was not the cause and
  was left (`runs/rebuild_order.rst`).
- Memory: in build A's run the base sign-off ran beside a detailed route and a
  round waiting for memory, and the free memory fell to 4 GB (08:22, with
  build B's route beside it). In one build alone the round is the route, so
  the 4.2 GB of the waiting round's session are not there; by that reading
  about 8 GB stay free. The routes wait for 32 GB; the sign-off does not.
- The global route stage's databases of two builds differ in about 151,000
  bytes although their DEF, netlist, guides, wires, ids, properties and
  global-route cell usage are the same; what the differing bytes hold was not
  found.
- An ECO round's incremental route moves neighbouring wires after hold has
  been repaired; with the off-access nets it moves more of them. After the
  last pass of each revision only the 12 ps hold margin covers that.
- The fakeram views are typical only, so SRAM timing, power and drop figures are
  estimates; the Liberty models of the hand-off leave out the SDC's derates and
  take an ideal input transition; the three SPEF files are one extraction,
  since the platform has one RC model.

Mutant survivors without a test (`runs/bench_first.rst`): bit 27 of a 32-bit
counter, which needs 2^27 events; and in the second draw the way-3 lookup
qualifier stuck at 1, which changes no output, a half-cycle clock inversion on
one walk entry, which a zero-delay simulation cannot show, and a 4-cycle delay
of STATUS.BUSY, which the specification's loose command bound allows.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench and simulation models of the macros |
| `model/` | Python reference model and the vector generator |
| `tests/` | Model tests and, in `tests/cases/`, the generated vectors |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan generator and hand-off views |
| `eco/` | The rounds of the 1.0 GHz timing ECO and their make targets, and the base ECO's second pass |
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
`make eco` runs the base revision's timing ECO on the routed database in two
passes, `flow/eco.tcl` (clock sinks, slew, setup and hold) and
`eco/base_round.tcl` (on the extracted result of the first: SRAM clock taps and
hold), and writes the flow variant `eco`, the base revision's database. `make eco1g` copies it and applies the rounds of `eco/` for the
1.0 GHz revision, the flow variant `eco1g`. `make signoff` builds both, runs
the sign-off of both (`signoff/mgt.toml` and `signoff/mgt_eco.toml`) and the
project's own checks on both databases (`make own-checks`: scan shift through
every chain, the four-state reset check on RTL and gates, the SLVT share;
`make clock-report`: insertion delay, port register spread, SRAM clock lead,
hold at the SRAM inputs and the setup slack spread at SS, TT and FF;
`make macro-power`: each macro's power against its planned figure; for the
1.0 GHz revision also the count of changed cells against 5%), and fails where
any of them fails; the base revision's checks run while the 1.0 GHz rounds are
built, and their output goes to `build/signoff_base.log`. `make handoff` builds both revisions and writes their
hand-off views (GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF and
SDC) into `build/handoff/`. Every stage runs on 8 threads; the count is fixed
(`FLOW_THREADS`) and is part of every stage's inputs. `make stage-digests`
writes the digest of the DEF and the netlist of every stage's database into
`build/flow/stage_digests.tsv`, and `make compare-builds OTHER_DIGESTS=FILE`
compares it with another build's table and fails where a stage differs or is
missing. From a clean checkout the flow reaches the base revision's final
stage in about two hours on 8 threads (build A of `runs/rebuild_order.rst`:
global route 31 minutes, detailed routing 56 minutes at a peak of 30 GB); every
detailed route waits until 32 GB are available. The `build/` folder may be a link to a cache folder.
