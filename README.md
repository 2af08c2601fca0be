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

The routed base revision of build C (the same as builds F and G), 455 x 106 um. The 14
macros stand in one row along the south edge, with request pins on the north
edge and result pins on the south edge at the east end. Cells are shaded by
unit, approximately, as the netlist is flat.

## Targets and results

The figures are from build G at commit 6946098, the `--record` runs of
`make signoff` and its own checks. They equal those of release 1.2's build C
and release 1.3's build F.

| Target | Limit | Base, 960 MHz | 1.0 GHz revision | Where from |
|---|---|---|---|---|
| Core clock | 1.0417 ns, 1.000 ns | setup +45.6 ps at SS | setup +21.3 ps at SS at 1.000 ns | sign-off `slack` |
| Hold at SS, TT, FF | 0 | +12.5, +15.9, +11.9 ps | +12.7, +15.9, +12.0 ps | sign-off `slack` |
| Sustained first-bucket lookups | at least 996 per 1,000 cycles | 996 | 996 | sign-off `bench`, `test=workload` |
| First-bucket latency | at most 9 cycles | 7 (8 behind a maintenance slot) | 7 (8) | sign-off `bench` |
| Cells | about 50,000 | 37,093 at synthesis, 48,107 placed without fill, taps and decaps | 48,116 placed without fill, taps and decaps | sign-off `size`, `make vt-share` |
| SLVT share of cells | at most 35% | 3.2% | 3.3% | `make vt-share` |
| Cells changed by the ECO | at most 5% | | 17 of 48,107 (0.04%): 9 added, 1 resized, 7 Vt swaps | `scripts/eco_count.py` |
| Starting utilization | 52% | 51.95% (55% at the end) | same outline | `flow/floorplan.py`, final stage report |
| Static drop per rail | at most 3% | VDD 2.17%, VSS 2.08% at 89.0 mW | VDD 2.26%, VSS 2.12% at 91.6 mW | sign-off `ir` and `power` |
| Clock pin slew at TT | at most 60 ps | 49.9 ps | 49.9 ps | sign-off `clocks` |
| Port register skew | 5% of the period | 41.8 ps at SS (limit 52.1) | 41.8 ps at SS (limit 50.0) | sign-off `clocks` |
| SRAM clock lead at FF | at least 35 ps | 46.0 to 88.6 ps | 46.1 to 88.2 ps | `make clock-report` |
| Hold at the SRAM inputs, FF | 0 | +44.1 ps | +44.1 ps | `make clock-report` |
| Macro power | 3, 5, 9 mW | within 10% each, 66.8 mW for 14 | within 10% each, 68.3 mW for 14 | `make macro-power` |
| DRC, LVS, routing | clean | 0, 0, 0 | 0, 0, 0 | sign-off `drc`, `lvs`, `routing` |
| Equivalence to the frozen RTL | proved | passed | passed after each round and on the final database, and the frozen checks | sign-off `equiv`, `rtl` |
| Scan chain length | at most 500 flops | longest 250 of 32 chains, all flushed | longest 250, all flushed | `make scan-shift` |
| Coverage of lines and branches | 90% | 100% and 100% | | sign-off `coverage` |
| Mutants caught | 85% and 70% | 100% and 95% | | sign-off `mutants` |

The walk-context file has 8 entries, as the pipeline holds at most 8 lookups
in their walks (`runs/synth_size.rst`), so the block is smaller than the
planned 50,000 cells. Flat timing across a hierarchy does not apply.

## Status

Release 1.4 (`runs/release_1_4.rst`) is current. Its figures, those above,
come from build G at commit 6946098: one `make signoff` with `--record` in a
clean checkout, whose base stages had been built there at commit 783722e with
the same inputs, and a `--release` run of each revision. Each 1.0 GHz round
was proved equivalent to the synthesized netlist and the frozen RTL, with its
macros checked, before the next round started, and the revision's frozen check
held the power grid's own layers. Both revisions read SIGNOFF PASS, and no own
check fails. Build G's databases equal release 1.2's (`runs/release_1_2.rst`)
at all 15 stages, and its recorded figures are release 1.2's. `signoff/pending`
has been removed as empty. `runs/history.rst` gives each release's changes,
builds A to G and the figures behind the open items (earlier releases:
`runs/release_1_3.rst`, `runs/release_1_1.rst`, `runs/release_1_0.rst`).

## Open items

- The released clock tree is the tree builder's stock tree, mended after
  placement and on the global route: 129 to 139 ps of skew over all `clk`
  registers and a mean insertion delay of 404 to 409 ps at SS. The designed
  distribution (Physical design, Clock tree, in `doc/physical.rst`) is built
  by `make CLOCK_TREE=spine` and is not yet released. On trial 13's routed
  base database, built from the flow of commit aa0bf53, `make clock-report`
  passes with the tree's targets judged: 326.8 ps mean insertion and 28.4 ps
  skew at SS, at most 49.1 ps of slew at any clock tree pin at SS in both
  modes, SRAM leads of 40.6 to 81.1 ps at FF; setup is +59.2 ps at SS on the
  sign-off's timing (`runs/clock_spine_trials.rst`).
  Release 2.0 still has to build both revisions on it: the 1.0 GHz rounds resize
  only the stock tree's LVT buffers and SRAM taps, the parts that only the stock
  tree needs are still in the flow, and the clock picture in `doc/images` is
  the trial's.
- The 8 um reach of the off-access reroute is not proved, and a route that
  stops would end the run with DRT-1231 in the log. The reroute makes each ECO
  route take about 20 minutes or more.
- The global route hook still strengthens or splits about 35 clock drivers.
- The routes wait for 32 GB of memory, but the sign-off does not.
- The global route databases of two builds differ in about 151,000 bytes.
- The 1.0 GHz round 2 leaves the 14 SRAM clock taps over its slew aim at SS.
- Wires that each revision's last ECO route moves after hold repair are
  covered only by the 12 ps hold margin.
- The fakeram views are typical only, so SRAM timing, power and drop figures
  are estimates. The three SPEF files are one extraction, as the platform has
  one RC model.
- Input capacitances in the models are fitted to the SDC's BUFx2 driver.
- Mutant survivors without a test (`runs/bench_first.rst`): bit 27 of a 32-bit
  counter, which needs 2^27 events, and in the second draw the way-3 lookup
  qualifier stuck at 1, which changes no output, a half-cycle clock inversion
  on one walk entry, which a zero-delay simulation cannot show, and a 4-cycle
  delay of STATUS.BUSY, which stays within the specification's command bound
  of 768 cycles (1,024 for a REFRESH), since the longer settle also delays the
  engine's choice of its next job (`runs/command_latency.rst`).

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
| `runs/` | Run table, the record of each run that decided something, and the release history |

## Tools and commands

The flow needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog and Python 3 with
pytest. Sign-off is the installed `signoff` command, which the project requires
and does not contain.

| Command | Runs |
|---|---|
| `make check` | The test command, which CI runs through `.ci/run`: the model tests, `signoff run signoff/mgt.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan and scan checks, and `signoff run --early` on the placed database |
| `make bench`, `make vectors` | The testbench alone, and a rewrite of the model vectors |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make final` | The flow stages, on 8 threads, a fixed count (`FLOW_THREADS`) that is part of each stage's inputs |
| `make eco` | The base revision's timing ECO on the routed database, in two passes: `flow/eco.tcl` (clock sinks, slew, setup and hold), then `eco/base_round.tcl` on the extracted result of the first (SRAM clock taps and hold). It writes the flow variant `eco`, the base revision's database. |
| `make eco1g` | A copy of that database with the rounds of `eco/` applied, the flow variant `eco1g` (the 1.0 GHz revision). After each round the changed cells are counted against 5%, the SLVT share is checked, `scripts/frozen_macros.py` holds the macros to the base, and the sign-off's `equiv` and `rtl` prove the round's database equivalent to the synthesized netlist and the frozen RTL (`build/signoff/mgt_eco_roundN`); the make stops at the first round that fails. |
| `make signoff` | Both revisions built, each revision's views written, then its sign-off (`signoff/mgt.toml`, `signoff/mgt_eco.toml`) and own checks, failing where any fails. The sign-off compares the abstract and the models committed in `views/` with the views written. For the 1.0 GHz revision the count of changed cells is checked against 5% and the macros against the base; its sign-off also holds logic, pins, outline, clock tree and the power grid's own layers (V7 to M9) to the base. The base revision's checks run while the 1.0 GHz rounds are built, logged in `build/signoff_base.log`. |
| `make own-checks` | Scan shift through every chain, the four-state reset check on RTL and gates, and the SLVT share |
| `make clock-report` | Insertion delay and skew of the registers, the slew at every clock tree pin in both modes, port register spread, SRAM clock lead, hold at the SRAM inputs, the skew term of the worst paths, and the setup slack spread at SS, TT and FF |
| `make clock-image` | The picture of the designed clock tree, `doc/images/clock_tree.png` |
| `make macro-power` | Each macro's power against its planned figure |
| `make handoff` | Both revisions built, their hand-off views written into `build/handoff/` (GDS, LEF abstract, netlists, SPEF, SDC, and late and early Liberty timing models of the `func` and `shift` modes at SS, TT and FF), and the model check on them |
| `make model-check` | The model check alone on the views written. It times the block's ports with the netlist and SPEF and with the models at 13 contexts, and fails where a model is more than 2 ps or 1% optimistic (Integration notes, Timing models and Model check). |
| `make stage-digests`, `make compare-builds OTHER_DIGESTS=FILE` | The digest of the DEF and the netlist of each stage's database, into `build/flow/stage_digests.tsv`, and a comparison of that table with another build's, failing where a stage differs or is missing |

From a clean checkout the base revision's final stage takes about 1 h 45 min
and `make signoff` about five hours (build C of `runs/release_1_2.rst`: global
route 30 minutes, detailed routing 52 minutes at a peak of 29.5 GB, five ECO
routes of 20 to 38 minutes). Each detailed route waits until 32 GB are
available. `build/` may be a link to a cache folder.
