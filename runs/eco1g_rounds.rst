1.0 GHz rounds on the third route's base
========================================

The 1.0 GHz revision starts from the base revision's database of the third
route (flow variant ``eco``, commit 4b4bc55), copied into the variant
``eco1g`` by ``make eco1g``, which applied two rounds in the build of the
clean-checkout run. Each round extracts its input in a session of its own,
loads the three corners with ``clk`` at 1000.0 ps, repairs, places only new and
resized cells, and routes their nets again.

Before the rounds
-----------------

With the clock at 1.0 ns the unchanged base had no failing endpoint at SS in the
round's own report: setup +19.9 ps at SS, +160.5 at TT and +221.4 at FF. Hold
read +5.5, +0.1 and -8.1 ps at SS, TT and FF, the base revision's miss on four
scan paths, and ten register clock pins read up to 67.5 ps of slew at TT in the
base sign-off.

.. list-table::
   :header-rows: 1

   * - Path group at SS
     - Failing endpoints
     - Worst slack (ps)
   * - ``clk``
     - 0
     - +19.9
   * - ``apb_clk``, path delays
     - 0
     -

Round 1
-------

Setup at SS with 20 ps of margin, first by Vt swap and sizing and then by
buffers, without cloning, pin swaps or buffer removal, then hold with no margin.
It resized one cell and added four hold buffers; setup read +25.3 ps at SS and
hold +5.5, +11.7 and +0.3 ps at SS, TT and FF. Five cells changed, 0.01% of the
47,989 standard cells of the base (fill, tap and decap cells not counted), and
SLVT stayed at 3.1%. Detailed routing ended with no violation.

Round 2
-------

The driver of each leaf with a register clock pin over 70 ps of slew at SS is
resized in place, the one change to the clock tree that the raise allows, and
hold is repaired with 5 ps of margin, since the resized drivers' nets are routed
again after the repair. One driver was resized, ``clkbuf_leaf_158_clk_regs``
from BUFx12 to BUFx16f (``u_ingress.head_group[124]`` read 72.2 ps at SS), and
eight hold buffers were added at ten endpoints. Hold then read +5.2, +13.0 and
+5.1 ps at SS, TT and FF, and setup +25.3 ps at SS. The leaf driver is the one
exception of the frozen clock tree in ``signoff/mgt_eco.toml``.

Sign-off
--------

``make signoff-eco1g`` (``signoff run signoff/mgt_eco.toml --record`` with the
change count and the SLVT share) at commit 294ef31 passed 26 checks, among them
``equiv`` and ``rtl`` on the rounds' netlist (proved equivalent to the frozen
RTL), ``frozen`` (no logic, pin, pin order, outline or clock tree change but the
listed leaf driver; 12 cells added, 2 resized, none removed, 71 nets routed
again), ``slack``, ``electrical``, ``drc`` and ``lvs``. It failed ``power`` and
``ir``, since the workload still ran the clock at 1.042 ns, and ``clocks``.
With the workload given the 1.0 ns period (commit ca872b4), ``--only power,ir``
passed: 91.1 mW at TT and a drop of 2.35% on VDD and 2.12% on VSS on the frozen
grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 960 MHz
     - 1.0 GHz revision
   * - Setup at SS (ps)
     - +61.6
     - +25.3
   * - Hold at SS, TT, FF (ps)
     - +5.5, +0.1, -8.1
     - +5.5, +13.8, +5.2
   * - Port register skew at SS, TT, FF (ps)
     - 40.6, 36.3, 33.5
     - 40.6, 36.2, 33.4 (limit 50)
   * - Clock pin slew at TT (ps)
     - 67.5 on 10 pins
     - 62.3 on 2 pins
   * - Power (mW) and drop, VDD and VSS
     - 88.5, 2.26%, 2.08%
     - 91.1, 2.35%, 2.12%
   * - Cells changed against the base
     -
     - 14 of 47,989 (0.03%)
   * - SLVT share
     - 3.1%
     - 3.1%

The one miss is the clock pin slew at TT, 62.3 ps on two pins of
``u_result.out_word`` whose leaf read under 70 ps at SS in round 2's session. A
round that judges the slew at TT itself would resize that leaf's driver too.
The own checks on the 1.0 GHz database passed: scan shift through all 32
chains, the four-state check on the gates, SLVT 3.1%, the clock report at each
corner (SRAM leads 45.9 to 86.7 ps at FF, setup +25.3 ps at SS with no endpoint
under 20 ps) and each macro within 10% of its power (68.3 mW for 14).

