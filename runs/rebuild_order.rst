Flow changes for a repeatable rebuild, and the builds that tried them
=====================================================================

Release 1.1 was signed off from a build pieced together over restarts at eight
commits, and two builds from other clean checkouts did not rebuild it: the
clock tree stage took its decisions in another order, and the base ECO stage's
first pass then stopped in detailed routing with DRT-1231
(``runs/eco_base_second.rst``). This record gives the flow changes made for
release 1.2, the experiments that found the causes, and what the builds made
with them showed. No target and no RTL changed.

Changes
-------

Object order (commit 50d92e4)
  Every list of objects that a script of the flow edits, or names new cells
  and nets from, is now taken in the order of the objects' names, and every
  sort by a figure keeps that order for equal figures (Tcl's sort is stable):

  - ``flow/scan_swap.tcl``: flops swapped to scan flops, and so created, by
    name;
  - ``flow/scan_stitch.tcl``: flops collected by name before the sorts by
    position; the runs of one clock branch by net name before the sort by
    their centre;
  - ``flow/pdn.tcl``: the V8 cuts of a macro's supply stack removed in the
    order of the wire's shapes; the old ``lsort -unique`` of the shapes'
    handles followed memory addresses, and the order of removal decides which
    records the next shapes take;
  - ``flow/pre_cts.tcl`` and ``flow/post_cts.tcl``: macros, clock nets, leaf
    nets, tree points (by pin name, so that of two points equally near the aim
    the same one wins), removed repeaters, and the port registers, which were
    an ``lsort -unique`` of timer handles;
  - ``flow/post_global_route.tcl``: clock nets over the limits by name, which
    also numbers the split leaves alike, and the clock pins of a split leaf by
    instance name before the sort by position;
  - ``flow/eco.tcl``: filler and decap cells, port cells (an ``lsort -unique``
    of handles before), leaf nets, register clock pins, clock buffer pins,
    changed cells, and rows by their place;
  - ``eco/load.tcl`` (fillers), ``eco/finish.tcl`` (changed cells, rows) and
    ``eco/round_2.tcl`` (register clock pins).

  The thread count is fixed at 8 (``FLOW_THREADS``, ``ECO1G_THREADS``) and is
  part of every stage's inputs, so a build at another count rebuilds every
  stage.

Read order of the first ECO pass (commit adf9059)
  ``flow/eco.tcl`` reads the SPEF, the SDC and the SPEF again, as
  ``eco/load.tcl`` and the sign-off do, and extracts with ``eco/extract.tcl``,
  which sets the platform's via resistance as the sign-off does.

Global route hook (commit 4a721ce)
  A placement estimate and then a global-route estimate are made after the
  clock edits and before the stage's timing repair, and that repair is no
  longer caught: a stop of it stops the stage.

ECO routes (commits adf9059, 7c03937, 8e784b0; see DRT-1231 below)
  Every ECO route (``flow/eco.tcl`` and ``eco/finish.tcl``, through
  ``eco/reroute.tcl``) also takes out the wires of the signal nets that reach
  a cell beside a changed cell (within 1 um along the row, in its row or the
  rows above and below), and a check before the route recomputes those nets
  and the changed cells' own, requires every one of them without a wire, runs
  pin access and requires an access point on every pin of every net to be
  routed; it stops with FLW-0779 and the nets or pins named. Since commit
  8e784b0 every net whose wire reaches a pin off its preferred access points
  also loses its wire before the route.

Memory (commit 7e7015a)
  Every detailed route, the flow's and the ECO stages', starts only once 32 GB
  are available (``flow/route_memory.tcl``), so that two builds can run side by
  side with their routes apart.

Build comparison (commit 50d92e4)
  ``make stage-digests`` writes the SHA-256 of the DEF and of the Verilog
  netlist that OpenROAD writes from each stage's database, fifteen stages from
  synthesis to the 1.0 GHz revision's final stage, and ``make compare-builds
  OTHER_DIGESTS=...`` compares two builds' tables stage by stage. It fails on a
  stage that differs, is missing, or appears in one table only
  (``tests/test_stage_digests.py`` gives it each of those bad inputs). The
  GDS files are not compared, since their headers carry the time of writing.

EST-0104 in the global route hook
---------------------------------

The hook strengthens and splits clock drivers on the global route's
parasitics and then runs the stage's timing repair again. On every build so
far that repair stopped at once with ``[ERROR EST-0104] inconsistent
parasitics state`` and was caught. The cause was read from runs of the hook on
the fourth route's clock tree database (``4_cts.odb`` of the release 1.1
build), with the global route made in the same OpenROAD process and the stage's own
repairs left out, at 4 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Edits
     - Then, before ``repair_timing``
     - Result
   * - a
     - 14 drivers resized, 12 leaves split
     - nothing; a second global-route estimate; one more incremental route
       and estimate
     - EST-0104 each time
   * - a
     - (same process)
     - a placement estimate, then a global-route estimate
     - the repair ran (38 buffers inserted, 437 cells resized in its setup
       part)
   * - c
     - none (incremental route and legalization only)
     - global-route estimate
     - the repair ran
   * - d
     - 14 drivers resized, no leaf split
     - global-route estimate
     - EST-0104
   * - f
     - the committed hook
     - placement estimate, then global-route estimate
     - the repair ran through setup and into hold repair; the run was stopped
       there, as the run had skipped the stage's own repairs and had 529
       failing endpoints to mend

So the resizing of drivers on the database (``swapMaster``, outside the
resizer) is what leaves the state that the repair refuses, and a placement
estimate between the edits and the global-route estimate clears it. Reading:
the timer keeps the resized drivers' nets for a parasitic update that only the
resizer's own incremental route gives. The hook's repair in the builds below
ran to its end.

Clock wire estimate against the global route
--------------------------------------------

The clock tree stage estimates every clock wire with M5's resistance and
capacitance (``set_wire_rc -clock -layer M5``). Read on the same kind of
run's global route (run e), for the 969 clock nets:

- The tree's wires lie on M4 (7,702 um of guides), M5 (4,294 um) and M6
  (1,100 um). M4 has 5% more resistance and 10% more capacitance per um than
  M5. Estimated on M4 instead of M5, the worst load slew of a net rises by 0
  to 10%.
- The global route's worst load slew is 1.09 times the M5 estimate at the
  median over the clock nets and 1.15 times at the 90th percentile. The nets
  far over it are nets whose routed wire is much longer than the estimate's
  Steiner tree: wire capacitance on the global route against the estimate (run
  g) 37.9 against 21.6 fF on clknet_0_clk_regs, 25.3 against 11.9 fF on
  clknet_5_5_0_clk_regs, 28.5 against 12.5 fF on clknet_5_6_0_clk_regs, 24.2
  against 10.9 fF on clknet_leaf_41_clk_regs; their slews read 183 against 87,
  107 against 54, 97 against 49 and 99 against 40 ps.
- Leaf nets are routed on M2 and M3 as well: clknet_leaf_251_clk_regs had
  guides on M1 to M3 only, though the clock nets' layers start at M4, and read
  89 ps on the global route against 78 ps estimated with the same wire
  capacitance (18.5 fF); M2 and M3 have 2.4 and 1.9 times M5's resistance.

So the layer of the estimate is not what makes the tree miss its slew on the
global route: the routed length of a few nets and the lower layers of the leaf
nets are. The estimate was left at M5, and the hook still mends those nets;
how many drivers it changed in each build is given below.

DRT-1231 in the base ECO's first pass
-------------------------------------

The second clean build's stop was reproduced on its own final database
(``flow/eco.tcl`` as at commit bd9cea0, 8 threads, the database written just
before the detailed route): the same 449 new or resized cells, 856 nets to
route again, and, in three earlier runs of the stage, the same stop.

- The flop ``u_walk.g_entry[4].source[71]$_DFF_P_`` (SDFHx1) did not move and
  its D net ``u_walk.write_source[71]`` was not changed. The pass had put the
  hold buffer hold18664 0.49 um to its left, where the decap FILLER_242_6464
  (DECAPx6) had stood, with plain fillers in between, and hold buffers
  hold18832 and hold18833 in the rows below and above.
- Pin access was not lost: ``pin_access`` on that database found every pin of
  the design with an access point (0 of 162,873 pins without), as did the
  router's own pin access, and the flop's preferred access point for D was the
  same as in the routed database, on M1 0.405 um into the cell.
- The flop's D pin has a shape on M2 as well (SDFHx1's D, SE and SI do; no
  register's clock pin does). The flow's detailed route had reached D there,
  planar on M2, ending 0.297 um into the cell, which is not an access point.
- In an incremental route an unchanged net keeps its old wire. When a worker
  of the search and repair ripped ``u_walk.write_source[71]`` up, around the
  new buffers' wires, it found no access point where the old wire met the pin,
  and the router stopped. A third clean build, of commit bd9cea0, stopped at
  ``u_hash.key_e1[7]$_DFF_P_/D``, whose preferred access point is on M2 too.

The fix takes out the wires of the changed cells' neighbours' signal nets as
well, so that every net near a change is routed from its access points. On the
reproduced database it took out 4,180 more wires (5,014 nets to route in all)
and the route converged: 6,897, 420, 183, 1 and 0 violations after its
iterations, 36 min at 8 threads, peak 27.4 GB, against the stop in the 2nd
optimization iteration at 157 violations before. A cell placed over the flop's
D pin (a BUFx2 0.216 um into the cell) did not take its access point away
(``pin_access`` still found one), so the check does not rest on pin access
alone. The check before the route, run on the database on which the router had
stopped, failed as it should: FLW-0779, 4,180 nets that kept their wires,
``u_walk.write_source[71]`` among them.

This is not enough. In build A (below) the first pass rerouted 1,735 nets,
1,482 of them beside its 114 changed cells, its check before the route passed,
and its detailed route still stopped with DRT-1231 in its 2nd optimization
iteration (the third pass), at 254 violations: "Pin u_walk.g_entry[1].port[4]$_DFF_P_/D does
not have access point". That flop (SDFHx1, orientation FS) is reached by its
unchanged net ``u_walk.write_port[4]`` in the same way, planar on the D pin's
M2 shape 0.315 um into the cell, while its preferred access point lies
0.405 um in. Rerun up to the route on A's final database (the pass is
repeatable: the same 114 cells and 1,735 nets), the net had kept its wire; the
nearest changed cell, the hold buffer hold18198, stood 0.4 um across and ten
rows (2.7 um) below the flop, outside the neighbourhood of one row, and 33
rerouted nets had a pin within 5 um of it.

The mechanism is thus as read above, but it is not confined to the cells beside
a change: a worker of the search and repair rips up the nets of its whole
region, and the rerouted nets reach well beyond their cells. Read on build A's
routed database, 19,631 of the 23,475 signal pins that have a shape on M2
(SDFHx1's SE, SI and D) are reached off their preferred access point, on 11,994
nets, a quarter of the block's nets; each of them, ripped up in an
incremental route, can meet the same stop. So the base ECO stage still has no remedy for this
stop with the neighbours' nets alone.

The first of the remedies left, in the order of their cost, was then tried: take
out, before the route, the wires of every net that reaches a pin off its
preferred access points. On build A's first-pass database, rerun up to the
route, ``scripts/off_access_nets.py`` found 17,885 of 21,457 routed pins with
an M2 shape reached that way, on 11,455 nets, none without a preferred access
point. With their wires taken out as well (13,190 nets to route), the route ran
through the iteration where it had stopped and converged: 12,484, 586, 357, 2
and 0 violations, 41 min 53 s at 8 threads, peak 24.8 GB. This is now part of
every ECO route (commit 8e784b0, ``eco_off_access_nets`` in
``eco/reroute.tcl``), and the pre-route check requires every net to be routed
without a wire. The Tcl part was run once on that database outside the flow
(11,455 nets, check passed); no build has yet run an ECO stage with it. The
remedies not tried are a full route in the first ECO pass and keeping the
flow's own route from reaching pins planar on M2.

Its cost: a fresh route reaches these pins off their access points again. Read
on the result of that trial route (pin access run again on it), 11,786 nets
still reach a pin with an M2 shape off its preferred access points, and 17,247
pins have no wire shape over any of their preferred access points (segments
counted, not only the wire's end points). So the incremental route itself
leaves the pins the way the flow's route does, and the count is a coarse
marker: it names a quarter of the block's nets, of which only the ones that a
worker of the search and repair rips up can stop the router. Every later ECO
route, the base revision's second pass and each 1.0 GHz round, would reroute
about as many nets, at about 40 minutes a route, and five of them would put a
clean ``make signoff`` at an estimated seven hours or more (not measured).

So only such pins near a new wire now count (commit 9f92a9e): a pin within
8 um of a global-route guide of a net that the route lays again. The search and
repair rips up nets in the workers around its violations, and a worker is 7
global-route cells (0.57 um each, so 4 um) square; 8 um is two workers. In
build A's first pass the pin at which the router had stopped lay inside a guide
of a net to be routed (``_12925_`` on M3). On that pass's database the 1,925
nets to be routed had 38,626 guides, and the reach took 11,221 of the 11,455
nets at 4 um, 11,439 at 8 um and all at 12 um: in the first pass nearly every
net is near a new wire, and the saving is in the passes that change few
cells.

Builds
------

Two clean checkouts, A and B, each with an empty ``build/`` at 8 threads, run
side by side on the one machine. Both were made up to placement at commit
50d92e4. A's clock tree and global route ran at adf9059 and its detailed route,
final stage and base ECO at 7c03937; B's clock tree and global route ran at
7e7015a and its detailed route and final stage at 3f4946b. The stage inputs of
each stage were the same in both builds: the commits between them changed only
later stages' scripts, the sign-off recipe and how the flow's stages are
started.

What the new flow did in build A, against release 1.1's build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1's build
     - Build A
   * - Clock tree: port registers balanced (two passes)
     - 99 then 100 delayed, 127 then 41 moved; from -15.2 to +59.2 ps of the
       mean at SS after the second pass
     - the same counts and spread, taken in name order
   * - Global route hook: drivers strengthened, leaves split, left over the
       limits
     - 14, 12, 1 (clknet_5_21_0_clk_regs, 277 ps, a BUFx24 already)
     - 19, 16, 1 (the same net)
   * - Global route hook: timing repair after the clock edits
     - stopped with EST-0104
     - ran to its end: 5 setup endpoints (4 cells resized), 298 hold
       endpoints (495 hold buffers)
   * - Detailed route
     - about 45 min
     - 55 min 47 s, peak 29.9 GB, 0 violations
   * - Final stage, extracted, read as the sign-off reads it (ECO first pass
       "before")
     - setup +37.5/+166.8/+233.1 ps, hold -10.9/-21.5/-29.0 ps (SS/TT/FF;
       SDC read before the SPEF)
     - setup +38.1/+181.3/+241.1 ps, hold +5.2/+9.0/+6.4 ps
   * - ECO first pass: clock pins moved, clock delays added, cells changed,
       nets routed again
     - 15, 4, 489, 932
     - 44, 0, 114, 1,735 (1,482 of them beside a changed cell); the pre-route
       check passed
   * - ECO first pass: detailed route
     - 0 violations (in this build; two other clean builds stopped with
       DRT-1231)
     - 4,705, then 294 violations after the 0th and 1st optimization
       iterations; stopped with DRT-1231 in the 2nd at 254 (above)

Stage by stage, A against B (``scripts/stage_digests.py``):

.. list-table::
   :header-rows: 1

   * - Stage
     - A against B
   * - 1_synth, 2_floorplan, 3_3_place_gp, 3_place, 4_cts, 5_1_grt, 5_route,
       6_final
     - same DEF and netlist
   * - eco/6_eco_repair, eco/6_eco_round, eco/6_final (base ECO, both
       passes, at 9f92a9e and b39a7a7, below)
     - same DEF and netlist
   * - eco1g/6_eco_round1 to eco1g/6_final
     - not compared: B's 1.0 GHz rounds were not run, so that its routes
       would not hold A's sign-off past the end of the run window

B's detailed route waited for A's to end, and A's ECO first pass then waited
for B's route. B's clock tree and global route stages took 227 and 1,867 s
against A's 230 and 1,881 s.

The global route stage's databases differ in 151,426 bytes although their
DEF, netlist and route guides (``route.guide``, written by the hook) are the
same, and so is the preferred access point of every one of the 161,286 pins
that have one. Read object by object in OpenROAD's Python, the two global route
databases also have the same nets and instances in the same order with the
same ids, attributes and locations, the same guides per net in the same order
with the same ids, the same wires, the same block properties and the same
capacity and usage in each of the 1,476,300 global-route cells of every
routing layer. What the differing bytes hold is thus still not found; the
detailed route stage's databases differ in the same way, and their DEF and
netlist are again the same. Up to the clock tree stage the
databases are the same byte for byte (the flow's log gives the SHA-1 of each
stage's database).

The ECO stages with the reach (builds A and B)
----------------------------------------------

Build A's checkout was moved to commit 9f92a9e, whose only change to a stage
input is the 8 um reach, and ``make signoff SIGNOFF_ARGS=--record
ECO1G_SIGNOFF_ARGS=--record`` was run in it (8 threads). Every stage up to the
final stage was up to date (made as above), so the run rebuilt from the base
ECO's first pass on: both base passes, the base sign-off and own checks beside
the three 1.0 GHz rounds, and the 1.0 GHz sign-off and own checks. Build B's
checkout was moved to b39a7a7 (which changed only this record) and ran ``make
eco-repair`` and then ``make eco``, staggered behind A: its routes waited for
A's, and A's waited for B's.

Each ECO route of build A:

.. list-table::
   :header-rows: 1

   * - Route
     - Cells changed
     - Nets routed again: changed or beside, off access within reach, total
     - Violations after each iteration
     - Detailed route
   * - Base, first pass
     - 114: 10 buffers (slew), 23 resized (setup), 83 hold buffers; 44
       clock pins moved to other leaves
     - 1,735 (1,482 only beside), 11,439, 13,174
     - 15,130, 977, 511, 5, 0
     - 37 min 39 s, peak 28.3 GB
   * - Base, second pass
     - 5 hold buffers; no SRAM clock tap under 40 ps of lead at FF
     - 78 (68), 3,403, 3,481
     - 3,244, 253, 154, 0
     - 30 min 9 s, peak 28.3 GB
   * - 1.0 GHz, round 1
     - setup with 20 ps of margin: 1 cell sized up, 7 Vt swaps in place; no
       hold buffer
     - 31 (29), 2,685, 2,716
     - 4,004, 197, 102, 0
     - 28 min 30 s, peak 28.1 GB
   * - 1.0 GHz, round 2
     - no leaf driver resized (the 14 SRAM clock taps read 63.5 to 64.4 ps at
       SS, over the round's 62 ps, and have no stronger twin); 1 hold buffer
     - 12 (10), 927, 939
     - 647, 97, 60, 8, 8, 0
     - 32 min 5 s, peak 28.4 GB
   * - 1.0 GHz, round 3
     - no SRAM clock tap under 40 ps of lead at FF; 8 hold buffers
     - 143 (127), 4,996, 5,139
     - 4,552, 325, 134, 0
     - 29 min 39 s, peak 28.0 GB

No route stopped; the first pass ran through the 2nd optimization iteration,
where it had stopped with DRT-1231 before, at 511 violations. Build B's first
pass took the same 114 cells and 13,174 nets and its route the same violation
counts after every iteration, and both of B's base stages gave the same DEF and
netlist as A's (``eco/6_eco_repair``, ``eco/6_eco_round`` and ``eco/6_final``,
hashed with ``scripts/stage_digest.tcl``; the database files differ in bytes,
as at the global route).

Timing at each step, as the pass or round reads it on its extracted input
(setup and hold in ps at SS, TT and FF):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
   * - Base final stage (first pass's input)
     - +38.1, +181.3, +241.1
     - +5.2, +9.0, +6.4
   * - Base first pass's result (second pass's input)
     - +45.2, +183.6, +242.5
     - +11.7, +16.0, +11.0
   * - Base signed off
     - +45.6, +183.5, +242.4
     - +12.5, +15.9, +11.9
   * - Round 1's input at 1.000 ns
     - +3.9, +158.2, +217.6
     - +12.5, +15.9, +11.8
   * - Round 2's input (round 1's routed result)
     - +21.2, +158.6, +217.5
     - +12.7, +15.9, +11.9
   * - Round 3's input (round 2's routed result)
     - +21.1, +159.1, +217.9
     - +12.6, +15.9, +10.2

Sign-off of build A (``--record`` runs of ``make signoff``, which ended with
rc 0; the ``--release`` runs were not made, since the release is to come from
one uninterrupted run, and the figures that ``--record`` wrote into build A's
checkout are not committed: ``runs/signoff.csv`` stays release 1.1's record):

.. list-table::
   :header-rows: 1

   * - Class
     - Base, 960 MHz
     - 1.0 GHz revision
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Setup at SS, TT, FF (ps)
     - +45.6, +183.5, +242.4
     - +21.3, +158.7, +217.6 (at 1.000 ns)
   * - Hold at SS, TT, FF (ps)
     - +12.5, +15.9, +11.9
     - +12.7, +15.9, +12.0
   * - Port register skew at SS (limit)
     - 41.8 ps (52.1)
     - 41.8 ps (50.0)
   * - Clock pin slew at TT
     - 49.9 ps
     - 49.9 ps
   * - Static drop VDD, VSS; power at TT
     - 2.17%, 2.08%; 89.0 mW
     - 2.26%, 2.12%; 91.6 mW
   * - SRAM clock lead at FF; worst SRAM input hold at FF
     - 46.0 to 88.6 ps; +44.1 ps
     - 46.1 to 88.2 ps; +44.1 ps
   * - DRC, LVS, routing
     - 0, 0, 0
     - 0, 0, 0; frozen: 0 changes
   * - Own checks
     - scan shift (32 chains, longest 250), four-state RTL and gates, SLVT
       3.2% of 48,107 cells, every macro's power within 10% (66.8 mW), clock
       report at SS, TT and FF: all pass
     - cells changed by the raise 17 of 48,107 (0.04%), scan shift, four-state
       RTL and gates, SLVT 3.3% of 48,116 cells, every macro's power within
       10% (68.3 mW), clock report at 1.0 ns: all pass

Against release 1.1 the base reads 15.3 ps less setup at SS (+45.6 against
+60.9), still well inside its target; why was not read. The build differs from
release 1.1's from the global route hook on, whose timing repair now runs to
its end (495 hold buffers before the route), and the first ECO pass starts
from +5.2 ps of hold at SS where release 1.1's read -10.9. Hold at the end is
about the same (+11.9 ps at FF against +8.9).

Time and memory. From build A's logs at 8 threads: synthesis to the final
stage about 2 h (global route stage 31 min, detailed route 56 min); the base
ECO's first pass 49 min and its second pass 37 min without the wait for B's
route; the base sign-off 26 min and its own checks 4 min, beside the rounds;
the rounds about 35 min each. A clean ``make signoff`` thus takes about six
hours on this machine. Each detailed route holds about 28 GB of the 47 GB, so
two builds' routes run one after the other. A build has about 3 h 35 min of
detailed routing (56 min, then 37.6, 30.2, 28.5, 32.1 and 29.7 min), so two
full builds staggered would take about nine hours, more than a run window,
and the second build of a release is a run of its own. The lowest free memory in the run, 4 GB at 08:22, came with the base
sign-off's two largest processes (5.3 and 4.1 GB) beside build B's route
(27.5 GB) and A's first round waiting for memory (4.2 GB).

Build A's stage digests (``make stage-digests``, the first 16 hex digits of each
SHA-256), against which a later build at the same stage inputs can be held:

.. list-table::
   :header-rows: 1

   * - Stage
     - DEF
     - Netlist
   * - 1_synth
     - 4888016424eae063
     - 7f63ba2a3743373a
   * - 2_floorplan
     - 875f6447dcd04eff
     - 30c43baf1c760ff1
   * - 3_3_place_gp
     - 7ccbc691abca6376
     - 09cb29b7ef7adef8
   * - 3_place
     - 08e976cda4b4ce9c
     - 1ccbcff5782bbbcc
   * - 4_cts
     - c8e1b5e09aacdc1d
     - cfcce9e30682ff76
   * - 5_1_grt
     - fe2a209c5e21c4cd
     - 033934f1e70d4362
   * - 5_route
     - 6fc6a44dae908cdf
     - 00b9ff9dd6081f5d
   * - 6_final
     - 6fc6a44dae908cdf
     - 00b9ff9dd6081f5d
   * - eco/6_eco_repair
     - e1b6658f5980372d
     - 965b7ba7d719601e
   * - eco/6_eco_round
     - 6125aba65d19b110
     - aeffcc18a7941566
   * - eco/6_final
     - 6125aba65d19b110
     - aeffcc18a7941566
   * - eco1g/6_eco_round1
     - 30c1c9aa32115beb
     - c85ac5b17b5e9de5
   * - eco1g/6_eco_round2
     - e76a195f48284837
     - 8bcd7331982c0835
   * - eco1g/6_eco_round3
     - 15f25d082dba4f01
     - c431235ea22f6e1b
   * - eco1g/6_final
     - 15f25d082dba4f01
     - c431235ea22f6e1b

Build C, release 1.2's first build, one uninterrupted ``make signoff`` from a
clean checkout of commit 3615959, whose stage inputs are those of 9f92a9e,
gave the same DEF and netlist as build A at all 15 stages, and its
``--record`` runs wrote the same figures of both revisions as A's
(``runs/release_1_2.rst``).
