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

Left open after trial 7: 16 clock nets read over 45 ps of slew at SS on the
tree stage's global route, the spine roots' nets at 74.5 and 81.5 ps, the
trunk's at 58.3 ps, the gate roots' up to 56.3 ps and one gate leaf at 59.5 ps.
Whether the global-route estimate counts the double width that the trunk and
spine nets are given was not checked; the routed and extracted trial below is
the measure.
