Third route, the base closure
=============================

The second route missed two limits at sign-off: static drop of 12.4% (VDD) and
15.8% (VSS) against 3%, and port register skew of 64.1 ps at SS against
52.1 ps. This record gives the cause of each, the changes, the versions judged
before routing, and the clean-checkout run.

Cause of the drop
-----------------

We took the sign-off's own solution of the second route (its current file) and
the resistor network of the same grid (``write_pg_spice``), and followed the
worst point of each rail back to a feed point with ``scripts/drop_path.py``.
Along a path of falling potential the drop is the sum of the resistors' I R,
and the search reproduced the sign-off's worst figures (110.6 against 110.7 mV,
86.8 against 86.8 mV).

.. list-table:: Worst VSS point, ``u_way2.u_mh`` M4 at (180.44, 32.93) um
   :header-rows: 1

   * - Part of the path
     - Drop (mV)
   * - M4 strap of the macro to its stack at x = 177.66 um
     - 1.6
   * - Stack M4 to M9, one cut a level, 0.12 mA
     - 5.4
   * - M9 strap at x = 177.66 um, from y = 32.9 to 91.3 um, up to 8.6 mA
     - 58.2
   * - Stack from M9 down to the rails in the band above the macros
     - 8.2
   * - Rails along the band to the next strap, x = 177.7 to 188.4 um
     - 8.2
   * - Stack up to M9 and the fed strap at x = 188.46 um
     - 12.6 and 12.3
   * - Total
     - 110.6

- Each macro column reached the mesh through one M9 strap of each net over it,
  54 to 109 single-cut stacks at one x. The strap over the two mode/head macros
  of ways 2 and 3 (x = 177.66 um) carries no feed point, so the 8.6 mA of both
  climbed 58 um of M9 to the band above the macro row.
- With the M8 straps stopped beside the macros, that band was the only place
  where the strap met M8 or the rails. From there the current went sideways
  through single-cut stacks and the M1 and M2 rails to a fed strap.
- The fed VSS strap next to the column (x = 188.46 um) straddles the 0.04 um
  gap between ``u_way2.u_mh`` and ``u_way2.u_key``, so pdngen landed no stack
  of either macro on it.
- The worst VDD point, ``u_way3.u_key`` at (249.33, 71.71) um, has the same
  cause: its one VDD strap (x = 247.86 um) is not fed, carries 7.2 mA to the
  band, and the current reaches the fed strap at x = 258.66 um through the
  rails (28 mV) and single-cut stacks (39 mV).

The drop was therefore the missing sideways path over the macro row, not the
number of cuts in the macro stacks, which took 5 to 6 mV.

Grid versions
-------------

Each version was judged at placement with ``scripts/drop_estimate.tcl``, which
takes the sign-off's feed points, the planned macro powers (3, 5 and 9 mW) and
the cell powers of the second route's sign-off report by instance name. Cells
that the clock tree and the repairs add later are not in the estimate, which
covers 79.6 of the 88.2 mW.

.. list-table::
   :header-rows: 1

   * - Version
     - Change
     - VDD
     - VSS
   * - Second route
     - M8 straps stop 1 um beside each macro (sign-off, 88.2 mW)
     - 12.4%
     - 15.8%
   * - 1
     - M8 straps across the macros; stacks within 0.25 um of an M8 strap of
       the other net taken out, with their patches on M5 to M8
     - 1.86%
     - 2.04%
   * - 2
     - Stacks judged by the extent of their own M8 shapes; those grazing a
       strap of their own net taken out; those inside it lose their V8 cut so
       that pdngen builds the full array (606 arrays over the macros, 288 in
       version 1)
     - 1.76%
     - 1.99%

The first trial of version 1 left the patches of the removed stacks floating
(782 unconnected M6 and M7 shapes on VDD, ``PSM-0038``), and a trial that
rebuilt the grid on a placed database without the final ``pdngen`` call had no
vias between the M8 and M9 straps at all and read 3.32%. Neither is in the
table. The review of version 1 found the faults G1 to G6 of the design review,
which version 2 fixes or answers.

In version 2 the worst VDD point is ``u_source.u_list`` at the east end, 7.0 mV
of its 12.3 mV in M8 over 32 um to the nearest fed strap, and the worst VSS
point is ``u_way0.u_age``, with 3.9 mV in M8 and 3.4 mV in M9.

.. image:: ../doc/images/drop_vss_second.png
   :alt: VSS drop of the second route, red at 21 mV

.. image:: ../doc/images/drop_vss_third.png
   :alt: VSS drop of the third route, red at 21 mV

The pictures (``scripts/drop_map.py``) shade each instance's worst supply point
from blue (no drop) to red (21 mV, the limit): above, the second route's
sign-off solution; below, the third route's.

Port registers
--------------

The sign-off counts 728 registers on port paths. The timing ECO had balanced
679 of them, those of the request and result ports, and missed the ends of the
scan chains, since ``scan_in`` and ``scan_out`` are timed in functional mode
too. The five that failed were chain ends on walk-context registers under a
shallow gated subtree, such as ``u_walk.g_entry[5].member[43]``, the last
register of chain 11. The clock tree stage now finds the same 728 registers and
balances them in two passes: BUFx2 stages at the clock pin of a register more
than 15 ps early, and a move to an earlier net of its own tree for one more
than 15 ps late. Arrivals are taken midway between early and late, as the
sign-off takes them.

.. list-table:: Port registers against the mean register arrival, clock tree stage, placement estimate
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest (ps)
   * - SS
     - -14.7
     - +30.3
   * - TT
     - -17.1
     - +29.2
   * - FF
     - -18.7
     - +30.5

On the second route the sign-off read -64.1 ps at SS after routing.

The first pass delayed 99 registers and moved 127, the second delayed one more
and moved 71. The first version of the pass measured late arrivals and moved
registers only to leaf nets; it left a result register 59 ps late with no leaf
within reach, which a move to the tree net above it fixed.

Margin for the raise
--------------------

Of the 85 endpoints that the second route left between 20 and 60 ps at SS, 63
are result ports. Their worst path starts at the core reset synchronizer,
whose clock arrived 59 ps after the mean, and fans out through four placement
buffers (BUFx2 to BUFx5, 370 ps) to the AND gates that qualify the result. The
late launch and the reset fanout take the margin; hold buffers are on 13 of the
85 paths. The port balancing moves such late registers, and the timing ECO now
repairs setup to the flow's 60 ps margin on the extracted layout before it
repairs hold.

The clean-checkout run
----------------------

``make signoff`` was run from a clean checkout at commit d36d7e3 with an empty
``build/`` on 8 threads. It repeated the judged scratch runs exactly (the same
3,006, 338 and 805 macro stacks, the same two balancing passes), had no
overflow at global route (M3 busiest at 30.8%) and routed with no violation.
Its sign-off passed 26 checks, among them ``drc``, ``lvs``, ``routing``,
``slack`` and ``power``, and read a drop of 2.26% on VDD (15.8 mV at
``clkbuf_5_14_0_clk_regs``) and 2.08% on VSS (14.5 mV at ``u_way0.u_age``). It
failed three checks:

- ``ir`` only on the pending row of the old miss, which had to be removed;
- ``electrical``: the input slew of five leaf buffers below one tree net,
  ``clknet_5_15_0_clk_regs``, 45 um from its BUFx12 driver, was 325 ps at SS
  (334 ps at FF) against 320 ps;
- ``clocks``: port register skew of 62.7 ps at SS, 59.2 at TT and 58.5 at FF
  (``u_result.out_word[17]``, 17 registers over 52.1 ps), and 64.0 ps of clock
  pin slew at TT on 10 pins against 60.

The balancing had moved 48 result and ingress registers onto one leaf, whose
pins then read up to 163 ps of slew at SS. The ECO stage moved each slow pin to
the leaf whose driver was nearest, which for the result registers was a late
leaf, 63 ps after the mean. Two changes to the ECO stage followed, and the ECO
stage alone was run again in the same build at commit 4b4bc55:

- a clock buffer whose input slew comes within the ECO margin of 320 ps gets a
  BUFx24 driver in place (``clkbuf_5_15_0_clk_regs``, 328 ps before);
- a port register whose clock pin is slow, or that arrives more than 35 ps after
  the mean, moves to the leaf within 30 um whose driver brings it nearest the
  mean, at most four moved pins to a leaf. Tried on the first final database,
  this left the port registers within -30.4 and +33.7 ps of the mean at SS.

The clock tree stage's balancing itself still has no cap on the pins that a
leaf takes. Fixing it there changes the clock tree stage and needs a new route,
so it was not done; the ECO stage's cap covers it.

Sign-off of the base revision
-----------------------------

``signoff run signoff/mgt.toml --record`` on the database of the ECO stage run
again at commit 4b4bc55 (``runs/signoff.csv``) passed 25 checks and failed
three: ``ir`` and ``clocks`` also on the pending rows of the old misses, which
are now removed, and the two misses below.

.. list-table::
   :header-rows: 1

   * - Check
     - Second route
     - Third route, first sign-off
     - Third route, after the ECO fixes
   * - Drop, VDD and VSS
     - 12.4%, 15.8%
     - 2.26%, 2.08%
     - 2.26%, 2.08%
   * - Port register skew at SS, TT, FF (ps)
     - 64.1, 50.6, 45.3
     - 62.7, 59.2, 58.5
     - 40.6, 36.3, 33.5
   * - Clock buffer input slew at SS (ps)
     - under 320
     - 325
     - under 320
   * - Clock pin slew at TT (ps)
     - 54.2
     - 64.0
     - 67.5
   * - Setup at SS (ps)
     - +25.6
     - passed
     - +61.6
   * - Hold at SS, TT, FF (ps)
     - +6.8, +15.4, +6.6
     - passed
     - +5.5, +0.1, -8.1
   * - DRC, LVS, routing
     - clean
     - clean
     - clean

- Hold misses by 8.1 ps at FF on four scan paths of ways 2 and 3
  (``u_way3.slice[32]`` to the SI pin of ``u_way3.slice[38]``). The ECO stage
  made ``clkbuf_5_15_0_clk_regs`` a BUFx24 and repaired hold in the same
  session, before the tree net was routed again; the new wire moved the clock
  of the leaves below it.
- Ten register clock pins read up to 67.5 ps of slew at TT against 60
  (``u_ingress.skid_port[4]``). They hang on leaf nets that took up to four
  clock pins moved off the crowded leaf, which was more than those leaves could
  carry.

Both misses come from changing the clock in the ECO stage of a routed
database; the lasting fix is a cap on the pins a leaf takes in the clock tree
stage's balancing, with a new route. The setup margin is restored: the worst
endpoint at SS has 61.6 ps.
