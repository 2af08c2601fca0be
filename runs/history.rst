Release history
===============

Release 1.4 is the current release of both revisions, built at commit 6946098
(build G). Its databases are release 1.2's, which every clean checkout since
has rebuilt stage for stage, where release 1.1's did not rebuild. Each release
record gives the builds, times and sign-off reports in full.

.. list-table::
   :header-rows: 1

   * - Release
     - Built from
     - Record
   * - 1.0
     - The fourth route
     - ``runs/release_1_0.rst``
   * - 1.1
     - The fourth route with the base ECO's second pass
     - ``runs/release_1_1.rst``
   * - 1.2
     - Build C, a clean checkout of commit 3615959, and build D at the same
       commit
     - ``runs/release_1_2.rst``
   * - 1.3
     - Build F, a clean checkout of commit c913608
     - ``runs/release_1_3.rst``
   * - 1.4
     - Build G, a clean checkout of commit 783722e for the base revision,
       brought to commit 6946098 for the rest
     - ``runs/release_1_4.rst``

The builds named in the records:

.. list-table::
   :header-rows: 1

   * - Build
     - Checkout
     - Outcome
   * - A
     - The flow of release 1.2, before and after the off-access fix
     - The base ECO's first pass stopped with DRT-1231 before the fix. After
       it, no ECO route stopped, and A's stage digests are the reference table
       in ``runs/rebuild_order.rst``.
   * - B
     - A second clean build beside A
     - The same as A through the base ECO. Its two ECO routes did not stop.
   * - C
     - Commit 3615959
     - Release 1.2, one uninterrupted ``make signoff``. Its recorded figures
       are build F's.
   * - D
     - Commit 3615959, a second clean checkout
     - The same as C at all 15 stages.
   * - E
     - Commit cbdb85e
     - The same as A at all 15 stages. Its final databases gave the views
       committed at c913608. Not a release build.
   * - F
     - Commit c913608
     - Release 1.3. The same as release 1.2 at all 15 stages.
   * - G
     - Commit 783722e, then 6946098
     - Release 1.4. The same as release 1.2 at all 15 stages.

Release 1.2
-----------

The changes since release 1.1 are in the flow only, so that it builds the
same databases every time (``runs/rebuild_order.rst``). No target, RTL,
constraint or floorplan changed. The fixes were built in builds C and D, and
before them in build A:

- The clock tree stage (``flow/post_cts.tcl``) and the ECO stage's first pass
  walked the port registers in the order of a sort of the timer's object
  handles, which follows memory addresses. Every list that a script edits is
  now taken by name, and the thread count is fixed.
- The ECO stage's first pass (``flow/eco.tcl``) read the SDC before the SPEF,
  so its port budgets counted from a register picked on the unannotated tree.
  It now reads SPEF, SDC and SPEF, as the rounds and the sign-off do.
- The global route hook's timing repair stopped with EST-0104 after its clock
  edits. It now runs to its end.
- The base ECO's first pass stopped in detailed routing with DRT-1231 ("pin
  ... does not have access point") in two clean builds of release 1.1's flow
  and in build A before this fix. An unchanged net whose old wire reaches a
  flop's pin planar on the pin's M2 shape, off its access points, is ripped up
  by the incremental route's search and repair, and the router then finds no
  access point there. Each ECO route now takes out the wires of the nets
  beside its changed cells and of every net that reaches such a pin off its
  access points within 8 um of a global-route guide of a net to be routed
  (``scripts/off_access_nets.py``). A check before the route confirms that
  none of them kept a wire. In builds A, C and D none of the five ECO routes
  stopped, nor B's two.
- Every detailed route waits for its memory.
- ``make stage-digests`` and ``make compare-builds`` compare two builds stage
  by stage.

Release 1.3
-----------

Release 1.3 adds hand-off timing models that the chip can be timed with, and
the check that holds them to the block (``runs/models_first.rst``,
``runs/models_second.rst``, Integration notes, Timing models and Model check):

- The Liberty models are written from a sweep of the block's timing
  (``flow/handoff_model.tcl``, ``scripts/write_model.py``), no longer by
  ``write_timing_model``. Each revision, mode (``func``, ``shift``) and corner
  has a late and an early model with the SDC's derates. The models hold setup
  and hold tables by data and clock transition, clock-to-output tables by
  clock transition and load, the clock tree paths of the flops, and VDD and
  VSS as supply pins. The resets have no arc, and each input's capacitance is
  fitted to the SDC's driver.
- The sweep and the check read the sequential libraries without the clock
  gates' enabled-arc condition (``scripts/clock_gate_liberty.py``), as the
  sign-off's timing does, so the shift models time the registers behind the
  clock gates.
- ``make model-check`` runs in every ``make handoff``. It was seen to fail on
  a model with one arc shortened by 20 ps and on models written without the
  derates.
- The abstract and the models of each revision are committed in ``views/``,
  and each revision's sign-off compares them with the views that ``make
  signoff`` now writes first (the check ``rebuilt``).
- The flow and constraint comments were reworded at commit cbdb85e. Only
  comments changed, but every stage from synthesis on has new inputs, and
  build E rebuilt them.

One finding was corrected. An earlier record (``runs/models_first.rst``) said
that in shift mode the sign-off's timing does not reach the 2,072 of 7,763
``clk`` registers behind the clock gates. It does, since the sign-off reads
the sequential libraries without the gates' enabled-arc condition. The sweep
and the model check had read the kit's libraries as they are, in which
OpenROAD's timer disables the gates' unconditional arc by the test enable's
constant, so the first shift models had 18 scan outputs and 15 scan inputs
without arcs. Both now read run-time copies without the condition, and each
shift model has all its arcs (``runs/models_second.rst``).

Build E is a clean checkout of commit cbdb85e (the comment change, with the
stage inputs of the commits that carry the models), run with an empty
``build/`` on 8 threads. One ``make signoff SIGNOFF_ARGS=--record
ECO1G_SIGNOFF_ARGS=--record`` ran from 05:03 to 10:52 and ended with rc 0.
Both revisions read SIGNOFF PASS, and all own checks passed:

.. list-table::
   :header-rows: 1

   * - Revision
     - Checks
     - Setup (ps)
     - Hold (ps)
   * - Base
     - 28
     - +45.6
     - +11.9
   * - 1.0 GHz
     - 29
     - +21.3
     - +12.0

The base revision's ``--record`` run left ``runs/signoff.csv`` unchanged, so
its figures are release 1.2's. ``make stage-digests`` on E's databases and
``make compare-builds OTHER_DIGESTS=runs/rebuild_order.rst`` read PASS, with 0
of 15 stages differing from release 1.2's build A. At commit c913608, ``make
handoff-base`` and ``make handoff-eco1g`` on E's two final databases (14:25 to
14:49) wrote the views committed in ``views/``. The model check passed at SS,
TT and FF in both modes of both revisions, with a largest optimism of 1.35 ps
and a largest pessimism of 2.04 ps. ``signoff run ... --only rebuilt`` on the
committed views reads 13 of 13 for each revision. The build at c913608 did not
run in build E, so E is not the release build.

Build F, the release build, is a clean checkout of commit c913608 with an
empty ``build/``. ``make signoff SIGNOFF_ARGS=--record
ECO1G_SIGNOFF_ARGS=--record`` built the base revision (synthesis, floorplan,
placement, clock tree, global and detailed route, final stage, and the ECO
stage's two passes), wrote its views (``make handoff-base``, with the model
check), and ran the base sign-off and the own checks (``make own-checks``,
``make clock-report``, ``make macro-power``) beside the three 1.0 GHz rounds.
It then wrote the 1.0 GHz views and ran the 1.0 GHz sign-off and the same
checks with the count of changed cells. Each sign-off's ``rebuilt`` check
compared the committed ``views/`` with the views just written.
``runs/signoff.csv`` is that run's record of both revisions. ``signoff run
signoff/mgt.toml --release``, ``signoff run signoff/mgt_eco.toml --release``
and ``make model-check`` then ran on build F's databases and views in runs of
their own.

Release 1.4
-----------

Release 1.4 proves the 1.0 GHz revision round by round and holds more of the
frozen base (``runs/release_1_4.rst``). No target, RTL line, constraint or
stage of the base revision changed, and the databases and figures are release
1.2's:

- After each round of ``eco/eco.mk``, before the next round starts,
  ``scripts/frozen_macros.py`` holds the 14 macros to the base database
  (instance, master, origin, orientation, placement status), and the
  sign-off's ``equiv`` and ``rtl`` prove the round's database equivalent to
  the synthesized netlist and the frozen RTL. The make stops at the first
  round that fails. The check and the proof have a stamp of their own.
- The 1.0 GHz revision's frozen check also holds the layers that only the
  power grid uses, V7, M8, V8 and M9, and ``make signoff-eco1g`` runs the
  macro check on the final database.
- ``scripts/frozen_macros.py`` was seen to fail on a copy with one macro moved
  by 2.16 um and on a netlist given in place of a database.
- The interface specification states the command latency of the maintenance
  engine as a number (Commands, Maintenance slots), and ``mgt_maint`` has a
  comment changed, with the same netlist.

Build G is a clean checkout of commit 783722e, in which ``make eco`` built the
base revision. Brought to commit 6946098, whose changes are in none of the
base stages' inputs, the same checkout ran ``make signoff SIGNOFF_ARGS=--record
ECO1G_SIGNOFF_ARGS=--record``, which found the base stages up to date and built
and checked the rest. The ``--release`` runs of both revisions ran from a
second clone of 6946098 on build G's databases.

Weaknesses left open
--------------------

These are the open items of the current release that need more than a line,
with the figures behind them.

- The 8 um reach of the off-access reroute is two of the router's
  search-and-repair workers. It was chosen from the worker's size and from
  where the stops lay, and is not proved. A route that stops would still end
  the run, with DRT-1231 named in the log.
- The off-access nets make the ECO routes longer. In build C the base's first
  pass routed 13,174 nets (38 min) and its second 3,481 (26 min), and the
  1.0 GHz rounds 2,716, 939 and 5,139 (22, 23 and 20 min), against tens of
  nets before. The router's first two iterations pass over the whole block
  even for a few nets, so a route takes no less than about 20 minutes.
- The clock tree stage estimates every clock wire on M5. The global route
  gives a few tree nets up to twice the estimate's wire length and routes the
  leaf nets on M2 and M3 as well, so the global route hook still strengthens
  or splits about 35 clock drivers. The estimate's layer was not the cause and
  was left (``runs/rebuild_order.rst``).
- The routes wait for 32 GB, but the sign-off does not. In build C's run the
  lowest available memory was 7.6 GB (read every 30 s), when the base
  revision's ``--release`` run (its largest processes 7.6 and 3.9 GB) ran
  beside round 1's detailed route (26.9 GB).
- The global route stage's databases of two builds differ in about 151,000
  bytes, although their DEF, netlist, guides, wires, ids, properties and
  global-route cell usage are the same. What the differing bytes hold was not
  found.
- The 1.0 GHz revision's round 2 reads the 14 SRAM clock taps (BUFx4) at 63.5
  to 64.4 ps of slew at SS, over the round's aim of 62 ps, and leaves them.
  It resizes in place only leaf drivers that are BUFx12 or BUFx16f
  (``eco/round_2.tcl``, FLW-0792). The sign-off's clock pin slew limit is at
  TT, where the worst clock pin reads 49.9 ps.
- An ECO round's incremental route moves neighbouring wires after hold has
  been repaired, and with the off-access nets it moves more of them. After the
  last pass of each revision only the 12 ps hold margin covers that.
- The timer reduces a net's parasitics once, with the pin loads of that
  moment, and keeps the reduction when a load changes later. The model sweep
  and check therefore read the SPEF again after every change of the loads. An
  input pin's capacitance in the models is fitted to the SDC's BUFx2 driver,
  and a much stronger driver sees more of a long input wire than the model
  gives.
