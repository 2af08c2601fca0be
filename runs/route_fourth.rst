Fourth route, the clock tree mended before routing
===================================================

The third route left the base revision with two misses at sign-off, both on the
clock: hold of -8.1 ps at FF on four scan paths, and clock pin slew of 67.5 ps
at TT against 60 on ten register clock pins. This record gives their cause as
read from the third route's own databases, the changes to the clock tree and
global route stages, and the clean-checkout run that followed.

Cause
-----

Both misses came from clock changes that the routed-database ECO stage had to
make, and each of those changes had its cause before routing.

- **A crowded leaf.** The port register balancing of the clock tree stage
  moved late registers to an earlier leaf of the same tree, with no limit on
  the pins a leaf takes. It moved 198 pins in two passes, and
  ``clknet_leaf_275_clk_regs`` ended with 44 pins (the tree builder's leaves
  drive 12 on average). Its pins read 142 ps of slew at SS in the placement
  estimate, 176 ps on the global route and 163 ps routed, and its registers
  came 40 ps after the mean. Two more leaves that took moved pins read 71 and
  72 ps routed (27 and 30 pins). The ECO stage moved 47 pins off these leaves
  to their neighbours, and the neighbours that took them broke the slew limit
  at TT.
- **A tree net far slower routed than estimated.** ``clknet_5_15_0_clk_regs``,
  a BUFx12 at (168.9, 39.4) um driving 16 leaf buffers 40 to 60 um to its east,
  gave them 110 to 130 ps of input slew in the placement estimate with which
  the tree was built, but 320 ps on the global route's parasitics and 325 ps
  after detailed routing, against the buffers' limit of 320 ps.
  ``clknet_5_21_0_clk_regs`` read 220 ps estimated and 273 ps on the global
  route. The ECO stage made the first a BUFx24 and repaired hold on the
  extracted layout, but the net was then routed again, the clock of the
  leaves below it moved, and four scan paths under it came 8.1 ps short of
  hold at FF.

The figures are from sessions on the third route's ``4_cts.odb`` (placement
estimate), ``5_1_grt.odb`` (global route parasitics) and ``6_final.odb`` with
its SPEF, at SS.

Changes
-------

- The clock tree stage's balancing moves at most four pins to a leaf over both
  passes, and none to a leaf that already drives 20 clock pins. A late register
  with no leaf under the cap stays and is reported.
- A hook at the end of the global route stage (``flow/post_global_route.tcl``)
  reads the clock nets on the global route's parasitics. A driver whose buffer
  loads read over 260 ps at SS, or a leaf driver whose register clock pins read
  over 55 ps at SS, becomes a stronger buffer (BUFx24 for a BUFx12). A leaf
  that stays over the limit with a BUFx24 is split: the half of its pins
  farther from the driver, along the wider side of their box, moves to a new
  leaf driver placed amid them on the same tree net. Decisions are taken on
  one timing, applied together inside an incremental global route, and judged
  again, up to three rounds. The stage's timing repair then runs again, and the
  guides are written again, so that detailed routing starts from the mended
  tree and the ECO stage has no clock change to make.
- The 1.0 GHz revision's second round judges a clock pin at 62 ps of slew at SS
  instead of 70 ps, since the slew falls only about a tenth from SS to TT
  (``u_result.out_word[31]``: 68.5 ps at SS, 61.3 ps at TT in the same
  session).

Trials of the hook
------------------

Each trial ran the hook in a session of its own on the third route's
``5_1_grt.odb``, except the first.

.. list-table::
   :header-rows: 1

   * - Trial
     - Version
     - Result
   * - 1
     - Strengthening only, one step BUFx12 to BUFx16f, judged once
     - 14 drivers; ``clknet_5_15_0_clk_regs`` was not caught, since slews read
       between swaps came out stale; 11 nets left over
   * - 2
     - All decisions on one timing, BUFx12 to BUFx24, judged twice
     - 15 drivers; both tree nets within the limit; six leaves left over at 60
       to 166 ps, three of them the crowded leaves
   * - 3 (in the clean run)
     - As 2, with the cap in the clock tree stage
     - Stopped with EST-0104 when ``repair_timing`` ran inside the incremental
       global route; 12 leaves had been left over at 58 to 92 ps with a BUFx24
   * - 4
     - Leaves over the limit with a BUFx24 split in two
     - Router crashed (signal 11 in its net callback) in the legalization after
       the split, since the new nets were made before the incremental route began
   * - 5
     - Edits made inside the incremental global route, decisions before it
     - 17 drivers strengthened, 10 leaves split (the 44-pin leaf into two of
       22), no clock net left over the limits; ``repair_timing`` afterwards
       stopped with EST-0104 in this session, which had not routed the database
       itself, so the hook reports such a stop and leaves the repair to the ECO
       stage

The clean run
-------------

``make signoff`` from a clean checkout with an empty ``build/``, at the commit
of the last hook change (synthesis to the clock tree stage ran once, and were
found up to date in the two restarts after the hook's trials 3 and 4).

Clock tree stage: the balancing moved 168 pins in two passes (127 and 41,
against 198 on the third route), none to a leaf beyond four; 100 registers got
BUFx2 stages. In the placement estimate the 728 port registers lay from -18.3
to +23.7 ps of their mean arrival at SS, and setup was +60.6 ps at SS.

Global route stage: the hook strengthened 14 drivers (13 leaves and
``clknet_5_21_0_clk_regs``), split 12 leaves whose pins stayed at 58 to 92 ps
with a BUFx24, and left one tree net, ``clknet_5_21_0_clk_regs``, at 277 ps
of buffer input slew against its margin of 260 ps (the limit is 320 ps). Its
timing repair stopped with EST-0104, as in trial 5, and was left to the ECO
stage. On the written database (global route parasitics, own session), setup
was +51.1 ps at SS and hold -8.2 ps at SS and -24.6 ps at FF on 54 endpoints.

Detailed routing: 0 violations after the fifth pass (42 minutes, 28.3 GB at
most).

Base ECO stage, first version (hold margin 5 ps): before it, setup was +37.5 ps
at SS and hold -10.9, -21.5 and -29.0 ps at SS, TT and FF on the extracted
layout. It moved 15 port registers that came 35 to 39 ps after the mean onto
leaves under the cap (their clock pins read 23 to 52 ps of slew at SS, none
over 70), gave four walk-context registers 2 BUFx2 each for arriving 41 to
43 ps early, upsized no clock driver, and added 209 hold buffers (261 new or
resized cells, 508 nets routed again, 0 violations).

Sign-off of that database (own run, not recorded, stopped after the ``ir``
check): every check passed but two. Hold at FF was -2.1 ps on one endpoint,
``u_hash.key_e1[61]`` to ``u_way3.key_e2[61]``, which the ECO stage's repair
had left at +5.1 ps or more; the sign-off's ``clocks`` check failed only
because nothing failed under the pending row of the clock pin slew, which was
then removed. Setup +61.2 ps at SS; hold +4.5 and +9.9 ps at SS and TT; static
drop 2.08% (VDD) and 2.07% (VSS).

The capture clock of that path runs through ``clkbuf_leaf_426_clk_regs``, whose
delay at FF (77 ps, against 30 ps for the launching leaf) comes from the wire
above it. The ECO stage reads hold on the layout before its own incremental
route, which reroutes the repaired nets and, as the router does, some
neighbouring wires; the third route showed the same gap (+0.1 ps at TT after a
repair to 5 ps). The ECO stage's hold margin, and that of the 1.0 GHz revision's
second round, became 12 ps.

Base ECO stage, second version (hold margin 12 ps): 437 hold buffers, 489 new
or resized cells, 932 nets routed again. A sign-off of only ``slack`` and
``clocks`` on it (own run) read hold at FF of -1.1 ps on the same endpoint, so
the margin was not the cause. Sessions of our own on the three databases, at FF
with each one's SPEF, show why:

.. list-table:: ``u_hash.key_e1[61]`` to ``u_way3.key_e2[61]`` D, hold at FF
   :header-rows: 1

   * - Database
     - Data path after the register
     - Slack (ps)
   * - Routed base, before the ECO stage
     - ``_54043_`` (INVx1) drives a 22.5 fF wire straight to D, 118 ps of slew
     - +31.2
   * - After the ECO stage, extracted
     - ``_54043_`` drives 1.5 fF to ``wire18605`` (BUFx2, SLVT), which drives
       10.4 fF to D
     - -1.1

``wire18605`` is one of the 12 buffers that the stage's slew repair put into 13
nets. In the stage's own session the split net kept its extracted parasitics,
the whole 22.5 fF wire now standing before the buffer, and the buffer's new
output net had none, so the path looked some 40 ps slower than it is once
routed, and the hold repair left it alone. A session of one corner and one of
three corners read the same -1.1 ps on the final database as the sign-off, so
the corners of the stage's session are not the cause.

The fix, not made: estimate the nets that the slew and setup repairs split, in
place of their stale extracted parasitics, before the hold repair, or repair
hold in a second pass on the extracted result of the first. It changes the base
database, and with it the 1.0 GHz revision's start, and was left, since this
was the third attempt at the base's hold at FF (the third route's -8.1 ps, and
-2.1 and -1.1 ps here). The 1.0 GHz revision's rounds extract the routed base
again, so they see this path as it is.

Sign-off of the base
--------------------

``signoff run signoff/mgt.toml --record`` on the second version's database:
SIGNOFF OPEN, 27 checks passed, ``slack`` open on the pending row above. A
separate ``--release`` run fails on that open item, as it must.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third route
     - Fourth route
   * - Setup at SS, TT, FF (ps)
     - +61.6, +194.8, +249.9
     - +60.7, +188.6, +247.0
   * - Hold at SS, TT, FF (ps)
     - +5.5, +0.1, -8.1
     - +10.6, +15.8, -1.1 (one endpoint)
   * - Clock pin slew at TT (ps)
     - 67.5 on 10 pins
     - 47.3
   * - Port register skew at SS, TT, FF (ps)
     - 40.6, 36.3, 33.5
     - 42.0, 38.8, 38.1 (limit 52.1)
   * - Register clock skew at SS (ps)
     - 142.1
     - 138.7
   * - Static drop, VDD and VSS
     - 2.26%, 2.08%
     - 2.08%, 2.07%
   * - Power at TT (mW), of it macros
     - 88.5, 66.8
     - 89.1, 66.8
   * - Placed cells, utilization
     - 47,989, 54.8%
     - 48,952, 55.0%
   * - Wire (mm), vias
     - 613, 543,002
     - 614, 548,284
   * - DRC, LVS, routing
     - 0, 0, 0
     - 0, 0, 0

The own checks on the base passed but one: scan shift through all 32 chains,
the four-state check on RTL and gates, SLVT 3.1% and every macro within 10% of
its power (66.8 mW for 14). The clock report failed: ``u_way1.u_key``'s clock
leads the mean register arrival by 32.8 ps at FF against 35 (hold at its inputs
+40.1 ps). The clock tree stage had placed its tap for a mean of 283.9 ps at FF
in the placement estimate, and the routed mean, after the global route stage's
strengthened and split leaves, is 273.4 ps. It is listed in ``signoff/pending``
under a key of its own, and the 1.0 GHz revision's third round resizes the tap.

The clock report itself read setup +18.6 ps at SS on the base, where sign-off
read +60.7 ps, on port paths of ``u_ingress``. It read the SDC before the SPEF,
and the SDC picks the register that the port budgets count from when it is read,
so it picked one that was near the mean on the unannotated tree. It now reads
the SPEF first and again after the SDC, and reads +60.7 ps. The ECO stage and
the 1.0 GHz rounds read the SDC before the SPEF in the same way; they were left
as they are, since changing them rebuilds both revisions, and their figures on
port paths are not the sign-off's.

