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

The routed base revision of release 1.2's first build (build C; build F's
database of release 1.3 is the same at every stage, Status),
455 x 106 um. The 14 macros stand in one row along
the south edge, request pins are on the north edge and result pins on the south
edge at the east end. Standard cells are shaded by the unit that they belong
to; the netlist is flat, so a gate without a unit name takes the unit of the
cells around it, and the shading is approximate.

## Status

Release 1.3 is the current release (`runs/release_1_3.rst`), built at
commit c913608 (build F). It adds hand-off timing models that the chip can be
timed with and the check that holds them to the block. Its databases are
release 1.2's (`runs/release_1_2.rst`): build F's stages equal release 1.2's
at all 15, and its recorded sign-off figures are release 1.2's.

Since release 1.2 (`runs/models_first.rst`, `runs/models_second.rst`,
doc/integration.rst, Timing models and Model check):

- The Liberty models are written by the project's own sweep of the block's
  timing (`flow/handoff_model.tcl`, `scripts/write_model.py`), no longer by
  `write_timing_model`. For each revision, mode (`func`, `shift`) and corner
  there is a late and an early model, with the SDC's derates, setup and hold
  tables by data and clock transition, clock-to-output tables by clock
  transition and load, no arc on the resets, VDD and VSS as supply pins, the
  clock tree paths of the flops, and each input's capacitance fitted to the
  SDC's driver. The sweep and the check read the sequential libraries without
  the clock gates' enabled-arc condition (`scripts/clock_gate_liberty.py`), as
  the sign-off's timing does, so the shift models time the registers behind
  the clock gates.
- `make model-check` (run by every `make handoff`) times the block's ports
  with the netlist and SPEF and with the models at 13 contexts, and fails where
  a model is more than 2 ps or 1% optimistic. It was seen to fail on a model
  with one arc shortened by 20 ps and on models written without the derates.
- The abstract and the models of each revision are committed in `views/`, and
  the sign-off of each revision compares them with the views that `make
  signoff` now writes first (the check `rebuilt`).
- The last flow and constraint comments that said "we" are worded as the rest.
  Every stage from synthesis on has new inputs, and build E rebuilt them.

Build E is a clean checkout of commit cbdb85e (the comment change, with the
stage inputs of the commits that carry the models) with an empty `build/`, at
8 threads: one `make signoff SIGNOFF_ARGS=--record ECO1G_SIGNOFF_ARGS=--record`
from 05:03 to 10:52, which ended with rc 0. Both revisions read SIGNOFF PASS
in it (base 28 checks, setup +45.6 ps and hold +11.9 ps; 1.0 GHz 29 checks,
+21.3 and +12.0 ps) with every own check passing, and the base revision's
`--record` run left `runs/signoff.csv` unchanged, so its figures are release
1.2's. `make stage-digests` on E's databases and `make compare-builds
OTHER_DIGESTS=runs/rebuild_order.rst` read PASS, 0 of 15 stages differing from
release 1.2's build A. At commit c913608, `make handoff-base` and `make handoff-eco1g` on E's
two final databases (14:25 to 14:49) wrote the views committed in `views/`,
and the model check passed at SS, TT and FF in both modes of both revisions
(largest optimism 1.35 ps, largest pessimism 2.04 ps); `signoff run ... --only
rebuilt` on the committed views reads 13 of 13 for each revision
(`runs/models_second.rst`). The build at c913608 did not run in build E, so E
is not the release build; build F is.

What changed since release 1.1 is in the flow only, so that it builds the same
databases every time (`runs/rebuild_order.rst`): every list that a script
edits is taken by name, the thread count is fixed, the first ECO pass reads
its constraints as the sign-off does, the global route hook's timing repair
runs to its end, every ECO route also reroutes the nets beside its changed
cells and every net that reaches a pin off its access points within 8 um of a
new wire, and checks them before routing, and every detailed route waits for
its memory. `make stage-digests` and `make compare-builds` compare two builds
stage by stage. No target, RTL, constraint or floorplan changed.

How the figures were made: in build F, a clean checkout of commit c913608
with an empty `build/`, `make signoff SIGNOFF_ARGS=--record
ECO1G_SIGNOFF_ARGS=--record` built the base revision (synthesis, floorplan,
placement, clock tree, global and detailed route, final stage, and the ECO
stage's two passes), wrote its views (`make handoff-base`, with the model
check), and ran the base sign-off and own checks (`make own-checks`, `make
clock-report`, `make macro-power`) beside the three 1.0 GHz rounds; then it
wrote the 1.0 GHz views and ran the 1.0 GHz sign-off and the same own checks
with the count of changed cells. Each sign-off's `rebuilt` check compared the
committed `views/` with the views just written. `runs/signoff.csv` is that
run's record of both revisions. `signoff run signoff/mgt.toml --release` and
`signoff run signoff/mgt_eco.toml --release`, and `make model-check`, then ran
on build F's databases and views in runs of their own.

## Targets and results

The figures are build F's, at commit c913608 (Status): the `--record` runs of
`make signoff` and its own checks. They are those of release 1.2's build C.

| Target | Limit | Base, 960 MHz | 1.0 GHz revision | Where from |
|---|---|---|---|---|
| Core clock | 1.0417 ns, 1.000 ns | setup +45.6 ps at SS | setup +21.3 ps at SS at 1.000 ns | sign-off `slack` |
| Hold at SS, TT, FF | 0 | +12.5, +15.9, +11.9 ps | +12.7, +15.9, +12.0 ps | sign-off `slack` |
| Sustained first-bucket lookups | at least 996 per 1,000 cycles | 996 | 996 | sign-off `bench`, `test=workload` |
| First-bucket latency | at most 9 cycles | 7 (8 behind a maintenance slot) | 7 (8) | sign-off `bench` |
| Cells | about 50,000 | 37,093 at synthesis, 48,107 placed without fill, taps and decaps | 48,116 placed without fill, taps and decaps | sign-off `size`, `make vt-share` |
| SLVT share of cells | at most 35% | 3.2% | 3.3% | `make vt-share` |
| Cells changed by the ECO | at most 5% | | 17 of 48,107 (0.04%): 9 added, 1 resized, 7 Vt swaps | `scripts/eco_count.py` |
| Starting utilization | 52% | 51.95% (55% at the end) | same outline | `flow/floorplan.py`, the final stage's report |
| Static drop per rail | at most 3% | VDD 2.17%, VSS 2.08% at 89.0 mW | VDD 2.26%, VSS 2.12% at 91.6 mW | sign-off `ir` and `power` |
| Clock pin slew at TT | at most 60 ps | 49.9 ps | 49.9 ps | sign-off `clocks` |
| Port register skew | 5% of the period | 41.8 ps at SS (limit 52.1) | 41.8 ps at SS (limit 50.0) | sign-off `clocks` |
| SRAM clock lead at FF | at least 35 ps | 46.0 to 88.6 ps | 46.1 to 88.2 ps | `make clock-report` |
| Hold at the SRAM inputs, FF | 0 | +44.1 ps | +44.1 ps | `make clock-report` |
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

- No sign-off check and no own check fails on build F's databases (nor on
  release 1.2's builds C and D);
  `signoff/pending` is empty and has been removed.
Fixed since release 1.2 and released in 1.3, built in build F:

- An earlier record (`runs/models_first.rst`) said that in shift mode the
  sign-off's timing does not reach the 2,072 of 7,763 `clk` registers behind
  the clock gates. It does: the sign-off reads the sequential libraries without
  the gates' enabled-arc condition. The project's sweep and model check read
  the kit's libraries as they are, where OpenROAD's timer disables the gates'
  unconditional arc by the test enable's constant, so the first shift models
  had 18 scan outputs and 15 scan inputs without arcs. Both now read run-time
  copies without the condition, and every shift model has all its arcs
  (`runs/models_second.rst`).

Fixed in the flow since release 1.1 and released in 1.2, built in builds C
and D (and before them in build A) (`runs/rebuild_order.rst`):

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
  them kept a wire. In builds A, C and D none of the five ECO routes stopped, nor
  B's two.

Weaknesses found and left:

- The 8 um reach is two of the router's search-and-repair workers; it was
  chosen from the worker's size and from where the stops lay, not proved. A
  route that stops would still end the run, with DRT-1231 named in the log.
- Cost: the off-access nets make the ECO routes longer: in build C, 13,174
  nets to route in the base's first pass (38 min), 3,481 in its second
  (26 min), and 2,716, 939 and 5,139 in the 1.0 GHz rounds (22, 23 and
  20 min), against tens of nets before. The router's first two iterations
  pass over the whole block even for a few nets, so a route takes no less than
  about 20 minutes.
- The clock tree stage estimates every clock wire on M5. The global route gives
  a few tree nets up to twice the estimate's wire length and routes the leaf
  nets on M2 and M3 as well, so the global route hook still strengthens or
  splits about 35 clock drivers; the estimate's layer was not the cause and
  was left (`runs/rebuild_order.rst`).
- Memory: the routes wait for 32 GB; the sign-off does not. In build C's run
  the lowest available memory was 7.6 GB (read every 30 s), when the base
  revision's `--release` run (its largest processes 7.6 and 3.9 GB) ran beside
  round 1's detailed route (26.9 GB).
- The global route stage's databases of two builds differ in about 151,000
  bytes although their DEF, netlist, guides, wires, ids, properties and
  global-route cell usage are the same; what the differing bytes hold was not
  found.
- The 1.0 GHz revision's round 2 reads the 14 SRAM clock taps (BUFx4) at
  63.5 to 64.4 ps of slew at SS, over the round's own aim of 62 ps, and leaves
  them, since it resizes in place only leaf drivers that are BUFx12 or
  BUFx16f (`eco/round_2.tcl`, FLW-0792); the sign-off's clock pin slew limit
  is at TT, where the worst clock pin reads 49.9 ps.
- An ECO round's incremental route moves neighbouring wires after hold has
  been repaired; with the off-access nets it moves more of them. After the
  last pass of each revision only the 12 ps hold margin covers that.
- The fakeram views are typical only, so SRAM timing, power and drop figures are
  estimates; the three SPEF files are one extraction, since the platform has
  one RC model.
- The timer reduces a net's parasitics once, with the pin loads of that moment,
  and keeps the reduction when a load changes later; the model sweep and check
  read the SPEF again after every change of the loads. An input pin's
  capacitance in the models is fitted to the SDC's BUFx2 driver, and a much
  stronger driver sees more of a long input wire than the model gives.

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
| `views/` | Abstract and timing models of each revision, as `make handoff` writes them (generated) |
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
hand-off views (GDS, LEF abstract, netlists, SPEF, SDC, and late and early
Liberty timing models of the functional and the shift mode at SS, TT and FF)
into `build/handoff/`, and runs the model check on them; `make model-check`
runs that check alone on the views written (doc/integration.rst, Timing models
and Model check). `make signoff` writes each revision's views before its
sign-off, which compares the abstract and the models committed in `views/`
with them. Every stage runs on 8 threads; the count is fixed
(`FLOW_THREADS`) and is part of every stage's inputs. `make stage-digests`
writes the digest of the DEF and the netlist of every stage's database into
`build/flow/stage_digests.tsv`, and `make compare-builds OTHER_DIGESTS=FILE`
compares it with another build's table and fails where a stage differs or is
missing. From a clean checkout the flow reaches the base revision's final
stage in about 1 h 45 min on 8 threads, and the whole `make signoff` takes
about five hours (build C of `runs/release_1_2.rst`: global route 30 minutes,
detailed routing 52 minutes at a peak of 29.5 GB, then five ECO routes of 20
to 38 minutes); every detailed route waits until 32 GB are available. The `build/` folder may be a link to a cache folder.
