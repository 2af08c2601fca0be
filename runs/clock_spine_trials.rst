Designed clock tree, tree stage trials
======================================

The designed tree (``CLOCK_TREE=spine``, ``flow/clock_spine.tcl``) was built on
the released placement of build F, which is byte for byte the placement of
release 1.2 and 1.3, in a build folder of its own. Each trial ran the tree stage
alone (about 4 minutes at 8 threads) and was judged on a global route: trial 1
by a global route run after the stage, the later trials by the global route that
the stage runs itself. Latencies are register clock latencies midway between
early and late, over the 7,749 ``clk`` registers, with the SDC's derates. The
stock tree of release 1.3 reads 403.6 ps mean and 139.2 ps skew at SS on its
final extracted database (``make clock-report``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mean SS (ps)
     - Skew SS / FF (ps)
     - SRAM lead FF (ps)
     - Worst tree slew SS (ps)
   * - 1
     - Plan as reviewed: LVT, 16 columns, taps in the band, no balancing
     - 372.7
     - 59.7 / 49.6
     - 9.6 to 38.4 (placement estimate)
     - 100 (half-spine west, placement estimate)
   * - 2
     - Taps at the centroid of their branches, SRAM taps on the half-spine
       nets, branch and tap resizing on the global route
     - 384.1
     - 53.6 / 43.1
     - 48.4 to 84.4
     - 68 (gate roots)
   * - 3
     - SLVT tree buffers, SRAM taps allowed up to the trunk's net
     - 345.5
     - 87.7 / 82.0
     - 14.7 to 98.9
     - 304 (west spine root, loaded by SRAM stubs)
   * - 4
     - SRAM taps no higher than the half-spine nets, two gate roots a gate
     - 330.2
     - 42.8 / 46.4 (34.8 before balancing)
     - not recorded
     - 76 (clock gate outputs)
   * - 5
     - Columns under 100 registers merged, only roots weakened, a round kept
       only if the skew falls, BUFx12f SRAM taps, feeds for the lower macros
     - 335.8
     - 40.6 / 44.3
     - 35.3 to 73.9
     - 104 (west half-spine net with five SRAM stubs)
   * - 6
     - One gate root beside each gate with two BUFx24 branches, SRAM nodes
       for each half
     - 324.8
     - 30.9 / 27.4
     - 30.8 to 59.5
     - 73 (west spine root)
   * - 7
     - SRAM nodes for each quarter, SLVT SRAM taps
     - 327.7
     - 30.4 / 27.8
     - 39.2 to 62.7
     - 82 (west spine root)

What decided each step:

- In LVT the tree could not reach the 350 ps aimed at (trials 1 and 2). The
  eight stages from the pin cost about 50 ps each on the spine on the global
  route, and SLVT took about 7 ps from each.
- Resizing branches oscillated: 63 to 79 buffers were resized in every round of
  trials 2 to 4 and the skew grew from 34.8 to 42.8 ps in trial 4. A stronger
  branch loads its tap and makes the whole column later. Only roots are weakened
  now, and a round is undone if the skew does not fall. In trials 5 to 7 the one
  round that weakened a root raised the skew (40.6 to 46.3 ps in trial 5) and
  was undone.
- Every SRAM stub hung on a spine net made that net slow: 304 ps of slew on the
  west spine root with the taps of way 0 and way 1 on it (trial 3), and 104 ps on
  the west half-spine net with five taps (trial 5). The SRAM taps now hang on
  four SRAM nodes of their own, one for each quarter.
- An ICGx1 turns 6 fF in 70 ps, and two gate roots read 72 ps at the gate
  outputs (trial 5). One gate root stands beside each gate now.
- Trial 7 adds 1,467 hold buffers in the tree stage, against 2,687 in the stock
  tree's stage of build F; the port registers lie 22.1 ps apart at SS and none
  needed a delay buffer.

Left open after trial 7 on the tree stage's global route: 16 clock nets read
over 45 ps of slew at SS, the spine roots' nets at 74.5 and 81.5 ps, the
trunk's at 58.3 ps, the gate roots' up to 56.3 ps and one gate leaf at 59.5 ps.

Trial 7 routed
--------------

Trial 7's tree was taken through global route, detailed route, the final stage
and the base ECO stage (``make eco CLOCK_TREE=spine``, 8 threads, 96 minutes
after the tree stage) and measured with ``make clock-report`` on the final
database and its extracted SPEF. The global route had no overflow and the
global route hook made no clock edit (no FLW-0767).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean register insertion (ps)
     - 340.2
     - 285.8
     - 258.2
   * - Register skew (ps)
     - 45.5
     - 48.1
     - 50.5
   * - Port register skew (ps)
     - 39.5
     - 41.7
     - 43.6
   * - SRAM lead, least and most (ps)
     - 32.0 to 78.9
     - not read
     - 10.5 to 54.8
   * - Worst clock tree slew (ps), 14 pins over 60
     - 148.5
     - 151.4
     - 158.8

The mean and the skew meet the targets. ``make clock-report`` fails on the
slew at SS in both modes and on the SRAM leads at FF, where 7 of the 14 pins
lead the mean register arrival by less than 35 ps. The worst setup path at SS
(``u_way3.key_e2[71]`` to ``u_select.member_e3[22]``, 44.0 ps) loses 65.9 ps to
its skew term.

What the extraction showed:

- The 14 slow pins are the loads of the trunk's net (86 ps), the two spine
  roots' nets (148.5 ps west, 97.2 ps east) and the second SRAM node's net
  (82.7 ps). Each runs about 113 um along the band on M4. The west spine root's
  net carries five loads: the half-spine node, two SRAM nodes and two SRAM feeds.
- The stage's global-route estimate read these nets at about half of the
  extracted slew (81.5 against 148.5 ps on the west spine root), while the
  gate roots' nets, without the wire rule, agreed within 3 ps (55.9 against
  58.2 ps). Over the nets of this database whose wire lies at least 93% on one
  layer, the extraction gives 21.8 Ohm/um on single-width M4 and 23.0 Ohm/um on
  the double-width, double-spacing nets, and 0.182 against 0.113 fF/um: the
  double width brings no lower resistance in the extraction, and the double
  spacing takes 38% off the capacitance.
- The slow west spine net made the west half 17 ps later than the east at the
  half-spine nodes (192.6 against 175.3 ps at SS) and 20 ps later at the
  quarter nodes, most of the 45.5 ps of skew. The wire of the 113 um hops took
  15 to 49 ps each at SS and 16 to 52 ps at FF, so the hops do not shrink at FF
  as the buffers do.
- The second SRAM node stood at the west half-spine node (x = 115 um) and drove
  taps up to x = 221 um over 105 um of wire. All 7 SRAM leads under 35 ps at FF
  hang on the two west SRAM nodes: way-0 age and key and way-1 key on the first
  (26.5 to 32.5 ps), way-1 and way-3 mode/head and way-2 age and key on the
  second (10.5 to 28.3 ps).


Trials 8 to 10: short spine nets
--------------------------------

From trial 8 no spine net reaches more than an eighth of the strip (57 um) from
its driver, except the root's. Each SRAM node stands at the point of its feeding
net nearest to the centroid of its taps, and the gate root nets take the wire
rule too. Trials 8 to 10 ran the tree stage on the same placement; the figures
are those of the stage's own global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mean SS (ps)
     - Skew SS / FF (ps)
     - SRAM lead FF (ps)
     - Clock nets over 45 ps
     - Hold buffers in the stage
   * - 8
     - A second trunk buffer at 171 um and a repeater an eighth out from each
       spine root (ten buffers from the pin to a register), SRAM nodes of the
       middle quarters on the spine roots' nets; double spacing only
     - 400.3
     - 40.7 / 42.4
     - 7.2 to 92.0, after 7 taps moved to the quarter nodes
     - 18 (root's net 76.6 ps)
     - 1,209
   * - 9
     - Trial 8 with double width and spacing again
     - 353.5
     - 31.2 / 27.2
     - 46.5 to 83.4
     - 4 (at most 48.1 ps)
     - 1,197
   * - 10
     - One trunk buffer at 114 um driving a centre buffer in the middle, whose
       net feeds spine roots at 171 and 284 um (nine buffers); SRAM nodes of the
       middle quarters and the two SRAM feeds on the centre's net
     - 342.8
     - 32.1 / 27.9
     - 47.2 to 84.1
     - 5 (trunk's net 50.6 ps)
     - 2,948

- Trial 8 showed that the global-route estimate does not count double spacing:
  the root's net, the same 114 um wire with one load as in trial 7, read
  76.6 ps against 47.2 ps with double width, and the mean came out 70 ps later.
  On that estimate 7 SRAM taps led by more than 85 ps at FF and moved down to
  the quarter nodes, where they led by 7.2 to 26.6 ps. Trial 8 was stopped in
  its detailed route.
- Trial 9 was taken through detailed routing and the final stage and stopped
  in the base ECO. Its router ran 1 h 46 min and left 30 "Rect Only" violations
  on M4 and M5, all on the double-width nets (63 of them, with 4 others, after
  45 iterations; build F's route ended clean after 7): a double-width wire
  breaks the rectangles-only rule of M4 and M5 where it meets a via. Trial 7's
  route had left 18 of them, on the quarter nodes' nets.
- Trial 10 takes one buffer out of every path, 10.7 ps of mean at SS on the
  estimate. Trial 10 was stopped before its detailed route for trial 11.
- The 2,948 hold buffers of trial 10 against 1,197 in trial 9 take the same
  area (+0.9% in both): the repair met about 1,970 hold misses in both, worst
  -34.4 and -34.6 ps at ``u_ingress.skid_source[30]`` on the placement
  estimate, and chose smaller buffers in trial 10.

Trials 11 to 13: the rule that the router draws
-----------------------------------------------

Trial 11 is trial 10 with the wire rule changed after the tree is timed: the
tree stage times and balances the tree with double width and spacing on its
global route, where the estimate agrees with the extraction, and then gives the
nets the rule of double spacing alone, which the router can draw. It was stopped
in its global route for trial 12, which also reads the SDC again on the global
route's parasitics before the port registers are judged: the port delays refer
to the register nearest the mean arrival, which the first reading had chosen
with no wire parasitics (``u_apb.acknowledge`` at the west end in trials 10
and 11, ``u_way2.slice[55]`` in trial 12). The hold repair of the stage then met
1,962 misses and added 2,939 buffers, as in trial 10. Trial 12's stage gave the
same tree as trial 10's (342.8 ps mean, 32.1 ps skew at SS); its global route
had no overflow, added 285 hold buffers and made no clock edit (no FLW-0767).
Its detailed route ended clean after 7 iterations in 25 minutes. The base ECO
changed 38 cells in its first pass and 1 in its second, and made no clock edit:
its SRAM lead guard named ``u_way0.u_key.u_macro`` (39.6 ps at FF, under the
guard's 40 ps) and left it (FLW-0794), since it resizes only the stock tree's
BUFx4 taps. The whole run from the tree stage
to the base ECO took 82 minutes at 8 threads.

Trial 12 measured with ``make clock-report`` on the final database of the base
revision (after the base ECO) and its extracted SPEF; ``make clock-report``
passes, with the tree targets judged:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean register insertion (ps), target 350 at SS
     - 326.5
     - 267.0
     - 236.2
   * - Register skew (ps), target 60 at SS
     - 29.6
     - 28.2
     - 29.3
   * - Port register skew (ps)
     - 24.8
     - 23.5
     - 24.2
   * - Worst clock tree slew (ps), target 60 at SS, func and shift
     - 59.8 (``clock_spine_0/A``, the trunk's net)
     - 58.3
     - 58.8
   * - SRAM lead, least and most (ps), at least 35 at FF
     - not judged
     - not judged
     - 39.6 (way-0 key) to 81.8
   * - Hold at the SRAM inputs, worst (ps)
     - not read
     - not read
     - +35.8
   * - Worst setup slack, all timed endpoints (ps)
     - +62.8
     -
     -
   * - Skew term of the worst setup path (ps)
     - -23.4
     -
     -

The worst setup path at SS is ``u_way3.key_e2[117]`` to
``u_select.pointer_e3[2]``, +62.8 ps with a skew term of -23.4 ps; release
1.3's stock tree gave that kind of path +45.6 ps and -58.0 ps. The tree has 540
buffers (48 BUFx24, 488 BUFx12 and one BUFx16f in SLVT, three BUFx12 in LVT),
135.9 um2, against release 1.3's 991 buffers and 214.0 um2.

A sign-off run of its own on trial 12's base database (``signoff run`` with
``--only timing,power,ir,routing,equiv``, SIGNOFF PARTIAL, all 12 checks run
passed) gave setup +62.8, +181.2 and +235.8 ps and hold +35.4, +21.1 and
+11.9 ps at SS, TT and FF in the func mode, 86.63 mW on the workload (release
1.3: 89.0 mW), a static drop of 1.80% on VDD and 2.08% on VSS, a worst register
clock pin slew of 41.3 ps at TT (release 1.3: 49.9 ps) and port registers within
13.3 ps of their mean at SS (release 1.3: 41.8 ps, limit 52.1 ps).

Left open after trial 12: the trunk's 111 um net reads 59.8 ps at SS, 0.2 ps
under the target, with 13.8 fF against the root's 7.9 fF on a net of the same
length (35.9 ps), since it runs along the busier middle of the band. The
SRAM leads of the way-0 key and age macros (39.6 and 40.4 ps at FF) are the
least, at the level of the half-spine node. Trial 13 moves the trunk buffer
from half way to 57% of the way, where the two nets' slews should come out
about equal.

Trial 13: the trunk buffer moved
--------------------------------

Trial 13 is trial 12 with the trunk buffer at 57% of the way from the root to
the centre (x = 131 um) instead of half way, so that the root's net runs 127 um
in the quiet west part of the band and the trunk's 97 um. The stage's global
route gave 342.9 ps mean and 32.6 ps skew at SS; the route ended clean after 7
iterations; the base ECO changed 29 cells in its first pass and 1 in its
second, and made no clock edit. The run from the tree stage to the base ECO
took 77 minutes at 8 threads. ``make clock-report`` on the base revision's
final database passes, with the tree targets judged:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean register insertion (ps), target 350 at SS
     - 326.8
     - 267.3
     - 236.2
   * - Register skew (ps), target 60 at SS
     - 28.4
     - 26.4
     - 27.6
   * - Port register skew (ps)
     - 23.6
     - 21.9
     - 23.0
   * - Worst clock tree slew (ps), target 60 at SS, func and shift
     - 49.1 (``clock_spine_0/A``)
     - 47.3
     - 47.7
   * - SRAM lead, least and most (ps), at least 35 at FF
     - not judged
     - not judged
     - 40.6 (way-0 key) to 81.1
   * - Hold at the SRAM inputs, worst (ps)
     - not read
     - not read
     - +35.8
   * - Worst setup slack, all timed endpoints (ps)
     - +59.2
     -
     -
   * - Skew term of the worst setup path (ps)
     - -33.4
     -
     -

The root's net now reads 47.2 ps at the trunk buffer and the trunk's 49.1 ps at
the centre buffer. The worst setup path at SS lies inside way 3
(``u_way3.slice_refresh_e2`` to ``u_way3.slice[50]``).

A sign-off run of its own on trial 13's base database (``--only
timing,power,ir,routing,equiv``, SIGNOFF PARTIAL, all 12 checks run passed) gave
setup +59.2, +179.7 and +232.6 ps and hold +25.7, +19.2 and +12.3 ps at SS, TT
and FF in the func mode, 86.62 mW on the workload, a static drop of 1.80% on VDD
and 2.08% on VSS, a worst register clock pin slew of 30.8 ps at TT and port
registers within 12.1 ps of their mean at SS. In that run's table of instance
power the 540 tree buffers draw 5.60 mW; in release 1.3's (build F's base
sign-off) its 991 tree buffers draw 7.17 mW. The 8 clock gates read 0 mW in
both tables.

Before and after, base revision at 960 MHz:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, stock tree (build F)
     - Trial 13, designed tree
   * - Setup at SS, TT, FF (ps)
     - +45.6, +183.5, +242.4
     - +59.2, +179.7, +232.6
   * - Hold at SS, TT, FF (ps)
     - +12.5, +15.9, +11.9
     - +25.7, +19.2, +12.3
   * - Skew term of the worst setup path at SS (ps)
     - -58.0
     - -33.4
   * - Skew and mean insertion at SS (ps)
     - 139.2 and 403.6
     - 28.4 and 326.8
   * - Clock tree buffers, area, power
     - 991, 214.0 um2, 7.17 mW
     - 540, 135.9 um2, 5.60 mW
   * - Hold buffers added in the clock tree and global route stages
     - 2,687 and 1,257
     - 2,941 and 264
   * - Total power on the workload
     - 89.03 mW
     - 86.62 mW
   * - Static drop, VDD and VSS
     - 2.17% and 2.08%
     - 1.80% and 2.08%
   * - Design area (final report)
     - 25,094 um2
     - 24,645 um2

The 1.0 GHz revision has not been built on the designed tree.
