Release 1.2
===========

Release 1.2 delivers both revisions of the block from one uninterrupted
``make signoff`` at commit 3615959 (build C), and a second clean build at the
same commit (build D) gave the same DEF and netlist at all 15 stages and the
same recorded sign-off figures. It replaces release 1.1
(``runs/release_1_1.rst``), whose databases did not rebuild from its own
checkout.

.. list-table::
   :header-rows: 1

   * - Revision
     - Database
     - ``--record``
     - ``--release``
     - Own checks
   * - 960 MHz base (``signoff/mgt.toml``)
     - flow variant ``eco``, ECO stage in two passes
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - all pass: scan shift, four-state on RTL and gates, SLVT 3.2%, clock
       report (SRAM clock lead 46.0 ps at FF and more), macro power
   * - 1.0 GHz (``signoff/mgt_eco.toml``)
     - flow variant ``eco1g``, rounds 1 to 3 on that base
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - all pass: scan shift, four-state on RTL and gates, SLVT 3.3%, clock
       report at 1.0 ns (SRAM clock lead 46.1 ps at FF and more), macro
       power, change count 17 of 48,107 (0.04%)

What changed since release 1.1
------------------------------

No target, no RTL, no constraint and no floorplan changed. The flow changed so
that it builds the same databases every time, and the ECO routes changed so
that they do not stop (``runs/rebuild_order.rst`` gives each change, the
experiments behind it and its figures):

- Every list of objects that a script of the flow, the ECO stages or the
  rounds edits, or names new cells and nets from, is taken in the order of the
  objects' names; release 1.1's clock tree stage and first ECO pass walked the
  port registers in the order of the timer's object handles, which follows
  memory addresses. The thread count is fixed at 8 and is part of every stage's
  inputs.
- The base ECO's first pass reads the SPEF, the SDC and the SPEF again, as the
  rounds and the sign-off do, so its port budgets count from a register picked
  on the extracted tree.
- The global route hook's timing repair, which stopped with EST-0104 after the
  clock edits in release 1.1's build, runs to its end, and a stop of it stops
  the stage.
- Every ECO route takes out the wires of the nets beside its changed cells and
  of every net that reaches a pin off its preferred access points within 8 um
  of a global-route guide of a net to be routed, and a check before the route
  requires all of them without a wire and an access point on every pin to be
  routed. Release 1.1's flow stopped with DRT-1231 in two of three clean
  builds.
- Every detailed route waits until 32 GB are available, so that two builds can
  share the machine with their routes apart.
- ``make stage-digests`` and ``make compare-builds`` compare two builds stage
  by stage.

Build C
-------

A clean checkout of commit 3615959 with an empty ``build/`` (a link to an
empty cache folder), on 8 threads, ran

::

    make signoff SIGNOFF_ARGS=--record ECO1G_SIGNOFF_ARGS=--record

once, uninterrupted, from 11:37 to 16:39 (5 h 2 min), and it ended with rc 0.
Nothing else of the project ran on the machine beside it but build D's stages
up to the global route (below), the stage digests of C's finished stages
(single-thread OpenROAD sessions), the layout picture, and, once each
revision's database was built, the base revision's ``--release`` run and
``make handoff-base`` and ``make handoff-eco1g``. The stage inputs of
commit 3615959 are those of commit 9f92a9e, at which build A made its ECO
stages (``runs/rebuild_order.rst``).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis to the clock tree stage's database
     - 11:37 to 11:51
   * - Global route stage (hook: clock edits, timing repair)
     - 30 min 23 s
   * - Detailed route
     - 52 min 27 s, peak 29.5 GB, 0 violations
   * - Detailed route's database; final stage (fill, report, GDS)
     - 13:14; to about 13:21
   * - Base ECO, first pass: 114 cells changed, 13,174 nets routed again
     - detailed route 38 min 1 s (15,130, 977, 511, 5, 0 violations), peak
       28.3 GB
   * - Base ECO, second pass: 5 hold buffers, 3,481 nets
     - detailed route 25 min 54 s (3,244, 253, 154, 0), peak 28.3 GB
   * - Base ECO's passes' databases; the base revision's final stage and GDS
     - 14:07 and 14:43; 14:46
   * - Base sign-off with ``--record`` and own checks, beside round 1
     - 14:46 to 15:05
   * - 1.0 GHz round 1: 1 cell sized up, 7 Vt swaps, 2,716 nets
     - detailed route 21 min 46 s (4,004, 197, 102, 0), peak 28.1 GB
   * - 1.0 GHz round 2
     - no leaf driver resized (the 14 SRAM clock taps, BUFx4, read 63.5 to
       64.4 ps at SS, over the round's 62 ps, and the round resizes only
       BUFx12 and BUFx16f), 1 hold buffer, 939 nets: detailed route 22 min
       51 s (647, 97, 60, 8, 8, 0), peak 28.3 GB; database 15:51
   * - 1.0 GHz round 3
     - 8 hold buffers, 5,139 nets: detailed route 19 min 38 s (4,552, 325,
       134, 0), peak 28.1 GB; database 16:18
   * - 1.0 GHz final stage's database; its sign-off with ``--record`` and
       own checks
     - 16:18; 16:18 to 16:39

Then, in runs of their own in the same checkout, on build C's databases:

::

    signoff run signoff/mgt.toml -j 8 --release --out build/signoff/mgt_release
    signoff run signoff/mgt_eco.toml -D flow=build/flow -j 8 --release \
      --out build/signoff/mgt_eco_release

The first ran from 15:05 to 15:21, once the base sign-off was done and beside
round 1, and read SIGNOFF PASS with 29 checks; the second ran from 16:39 to
16:55 and read SIGNOFF PASS with 30 checks. In each the ``record`` check
compared the 20 recorded figures with ``runs/signoff.csv`` and passed.

The lowest available memory in the run, read every 30 s, was 7.6 GB at 15:10,
when the base revision's ``--release`` run (its largest processes 7.6 and
3.9 GB) ran beside round 1's detailed route (26.9 GB).

Sign-off figures
----------------

Each build's ``--record`` runs within its ``make signoff``;
``runs/signoff.csv`` is build C's record. Build D's ``--record`` runs wrote
the same file, figure for figure, and every item line of D's two sign-off
reports reads as C's (the same value, the same path), but for the folder that
names the DRC markers.

.. list-table::
   :header-rows: 1

   * - Class
     - Base, build C
     - Base, build D
     - 1.0 GHz, build C
     - 1.0 GHz, build D
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (frozen: 0 changes)
     - SIGNOFF PASS, 29 checks (frozen: 0 changes)
   * - Setup at SS, TT, FF (ps)
     - +45.6, +183.5, +242.4
     - +45.6, +183.5, +242.4
     - +21.3, +158.7, +217.6 (at 1.000 ns)
     - +21.3, +158.7, +217.6 (at 1.000 ns)
   * - Hold at SS, TT, FF (ps)
     - +12.5, +15.9, +11.9
     - +12.5, +15.9, +11.9
     - +12.7, +15.9, +12.0
     - +12.7, +15.9, +12.0
   * - Port register skew at SS (limit)
     - 41.8 ps (52.1)
     - 41.8 ps (52.1)
     - 41.8 ps (50.0)
     - 41.8 ps (50.0)
   * - Clock pin slew at TT
     - 49.9 ps
     - 49.9 ps
     - 49.9 ps
     - 49.9 ps
   * - Static drop VDD, VSS; power at TT
     - 2.17%, 2.08%; 89.0 mW
     - 2.17%, 2.08%; 89.0 mW
     - 2.26%, 2.12%; 91.6 mW
     - 2.26%, 2.12%; 91.6 mW
   * - SRAM clock lead at FF; worst SRAM input hold at FF
     - 46.0 to 88.6 ps; +44.1 ps
     - 46.0 to 88.6 ps; +44.1 ps
     - 46.1 to 88.2 ps; +44.1 ps
     - 46.1 to 88.2 ps; +44.1 ps
   * - DRC, LVS, routing
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Own checks
     - scan shift (32 chains, longest 250), four-state RTL and gates, SLVT
       3.2% of 48,107 cells, every macro's power within 10% (66.8 mW), clock
       report at SS, TT and FF: all pass
     - scan shift (32 chains, longest 250), four-state RTL and gates, SLVT
       3.2% of 48,107 cells, every macro's power within 10% (66.8 mW), clock
       report at SS, TT and FF: all pass
     - cells changed by the raise 17 of 48,107 (0.04%: 9 added, 1 resized, 7
       Vt swaps), scan shift, four-state RTL and gates, SLVT 3.3% of 48,116
       cells, every macro's power within 10% (68.3 mW), clock report at
       1.0 ns: all pass
     - cells changed by the raise 17 of 48,107 (0.04%: 9 added, 1 resized, 7
       Vt swaps), scan shift, four-state RTL and gates, SLVT 3.3% of 48,116
       cells, every macro's power within 10% (68.3 mW), clock report at
       1.0 ns: all pass

Against release 1.1 the base reads 15.3 ps less setup at SS (+45.6 against
+60.9). Its worst path is of the same kind in both, from a way-3 key register
of the hash stage (``u_way3.key_e2``) to a select register of stage 3; in
build C the data path from the launching clock pin takes 879.7 ps against
850.8 ps in release 1.1's build, through other buffers (the global route
hook's timing repair now runs to its end, and the ECO changes other cells).
The launching clock is later than the capturing one by 58.0 ps after
reconvergence pessimism, against 66.7 ps, and the endpoint's setup time is
28.4 ps against 33.2 ps; so 28.9 ps more data path, 8.7 ps less skew and
4.8 ps less setup time (read from both builds' SS setup reports). Hold at FF
is 3.0 ps better (+11.9 against +8.9).

Two builds, stage by stage
--------------------------

``make stage-digests`` hashes the DEF and the netlist that OpenROAD writes from
each stage's database, and ``make compare-builds OTHER_DIGESTS=...`` compares
two builds' tables. Build A's table is given in ``runs/rebuild_order.rst``; it
was made with the same stage inputs at commits 50d92e4 to 9f92a9e. In build C,
after its run, ``make stage-digests`` and ``make compare-builds`` against A's
table ended with "PASS 0 of 15 stages differ or are missing", and the
figures that C's ``--record`` runs wrote are those that A's wrote, figure for
figure. In build D, after its run, ``make stage-digests`` and
``make compare-builds OTHER_DIGESTS=`` with C's table ended the same way,
"PASS 0 of 15 stages differ or are missing", and D's table is C's, line for
line. D's stages had also been hashed one by one with
``scripts/stage_digest.tcl`` while its run went on, as C's were.

.. list-table::
   :header-rows: 1

   * - Stage
     - C against A
     - D against C
   * - 1_synth, 2_floorplan, 3_3_place_gp, 3_place, 4_cts, 5_1_grt
     - same DEF and netlist
     - same DEF and netlist
   * - 5_route, 6_final
     - same DEF and netlist
     - same DEF and netlist
   * - eco/6_eco_repair, eco/6_eco_round, eco/6_final
     - same DEF and netlist
     - same DEF and netlist
   * - eco1g/6_eco_round1 to eco1g/6_final
     - same DEF and netlist
     - same DEF and netlist

Build D
-------

Build D is a second clean checkout of commit 3615959 with an empty
``build/`` (a link to another empty cache folder), on 8 threads. It ran
``make global-route`` beside build C's first stages, at the lowest scheduling
priority, and was stopped there, since a detailed route holds about 28 GB of
the machine's 47 GB and D's would have held C's routes back. Once C was done,
a fresh clone of the same commit, linked to D's build folder, ran

::

    make signoff SIGNOFF_ARGS=--record ECO1G_SIGNOFF_ARGS=--record

from 17:13 to 20:28 (3 h 14 min), with rc 0. The stages up to the global
route were up to date (each stage is redone when its inputs' content changes,
and the checkout's files were those of the first clone), so the run began
with the detailed route. Nothing else ran on the machine beside it but the
stage digests of its finished stages (single-thread OpenROAD sessions). Its
detailed routes took less time than C's, which shared the machine with the
runs listed under build C; they ended with the same violation counts in every
iteration.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Detailed route
     - 33 min 5 s, peak 29.7 GB, 0 violations; database 17:47
   * - Base ECO, first pass (114 cells, 13,174 nets)
     - detailed route 23 min 54 s (15,130, 977, 511, 5, 0 violations), peak
       28.1 GB; database 18:20
   * - Base ECO, second pass (3,481 nets)
     - detailed route 19 min 19 s (3,244, 253, 154, 0), peak 28.2 GB;
       database 18:46
   * - Base revision's final stage and GDS; base sign-off with ``--record``
       and own checks, beside round 1
     - 18:49; 18:49 to 19:08
   * - 1.0 GHz rounds 1, 2 and 3
     - detailed routes 20 min 6 s (4,004, 197, 102, 0), 19 min 37 s (647,
       97, 60, 8, 8, 0) and 18 min 45 s (4,552, 325, 134, 0), peak 28.4 GB;
       databases 19:16, 19:42, 20:07
   * - 1.0 GHz final stage and GDS; its sign-off with ``--record`` and own
       checks
     - 20:10; 20:10 to 20:28

The lowest available memory in D's run, read every 30 s, was 13.8 GB at
19:02, when the base sign-off ran beside round 1's detailed route.

Then, in runs of their own in D's checkout and on D's databases, the same two
``signoff run ... --release`` commands as in build C read SIGNOFF PASS with 29
checks on the base (20:34 to 20:50) and with 30 checks on the 1.0 GHz
revision (20:50 to 21:07), each with the ``record`` check passing 20 of 20
figures against ``runs/signoff.csv``. D's hand-off views were not built; the
release's views are C's.

Hand-off views
--------------

``make handoff-base`` (after the base sign-off) and ``make handoff-eco1g``
(beside the 1.0 GHz sign-off) wrote both revisions' views from build C's
databases, in 4 min 9 s and 3 min 49 s, each with its check passing; the
figures of the views are in the integration notes.

What differs or went unchecked
------------------------------

- Build D ran in two invocations of make at the same commit, from two
  clones of it: ``make global-route``, stopped there, and ``make signoff``,
  which took the stages up to the global route as up to date. Build C is the
  one uninterrupted run.
- The database files of two builds differ in bytes from the global route stage
  on, although their DEF and netlist are the same (``runs/rebuild_order.rst``);
  the comparison is of the DEF and the netlist, not of the database files.
- The GDS files are not compared, since their headers carry the time of
  writing.
- The 8 um reach of the off-access reroute rests on the router's worker size
  and where the stops lay, not on a proof.
