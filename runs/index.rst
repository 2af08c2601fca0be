Runs
====

Each row is a run of the flow that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) for setup and at the fast corner for hold, with 5%
derates, 10% on the SRAM views and the clocks' uncertainty. Setup before the
clock tree is with ideal clocks. Area counts cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - Record
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`synth_size`
     - 16 and 24 contexts
     - Synthesis
     -
     -
     -
     -
     -
     - 23,564 and 24,372 with macros
   * - :doc:`place_first`
     - 16 contexts
     - Detailed placement
     - -17.9
     - -69.0
     - -14.5
     -
     -
     - 24,982
   * - :doc:`cts_first`
     - 24 contexts
     - Clock tree and repair
     - +39.6
     - 0
     - -59.9
     -
     -
     - 27,862
   * - :doc:`stitch_by_branch`
     - 24 contexts
     - Detailed placement
     - -127.6
     - -116,906
     -
     -
     -
     -
   * - :doc:`grt_first`
     - 8 contexts
     - Global route and repair
     - +24.7
     - 0
     - +10.0
     - 0
     -
     - 24,848
   * - :doc:`route_first`
     - 8 contexts, CRC tree, CPU bus register, result buffer enable
     - Final database and whole sign-off
     - +31.5
     - 0
     - -13.6
     - 0
     - 2
     - 24,762
   * - :doc:`route_second`
     - Frozen RTL, clean checkout, SRAM clock branches, timing ECO
     - Timing ECO on the final database and whole sign-off
     - +25.6
     - 0
     - +6.6
     - 0
     - 0
     - 24,815
   * - :doc:`route_third`
     - Frozen RTL, clean checkout, M8 straps across the macros, port registers balanced
     - Timing ECO on the final database and whole sign-off
     - +61.6
     - 0
     - -8.1
     - 0
     - 0
     - 24,900
   * - :doc:`route_fourth`
     - Frozen RTL, clean checkout, capped balancing, clock drivers mended at global route
     - Timing ECO on the final database and whole sign-off
     - +60.7
     - 0
     - -1.1
     - 0
     - 0
     - 24,978
   * - :doc:`eco1g_trial`
     - 1.0 GHz round 1 on the second route's database
     - Timing ECO at 1.0 ns, timing, equivalence and frozen checks
     - +20.9
     - 0
     - +6.6
     - 0
     -
     - 24,815
   * - :doc:`eco1g_rounds`
     - 1.0 GHz rounds 1 and 2 on the third route's base
     - Timing ECO at 1.0 ns and whole sign-off
     - +25.3
     - 0
     - +5.2
     - 0
     - 0
     - 24,901
   * - :doc:`eco1g_fourth`
     - 1.0 GHz rounds 1 to 3 on the fourth route's base
     - Timing ECO at 1.0 ns and whole sign-off
     - +23.8
     - 0
     - +9.3
     - 0
     - 0
     - 24,979
   * - :doc:`eco_base_second`
     - Fourth route's build, base ECO with a second pass on the extracted result
     - Timing ECO on the final database and whole sign-off
     - +60.9
     - 0
     - +8.9
     - 0
     - 0
     - 24,979
   * - :doc:`eco_base_second`
     - 1.0 GHz rounds 1 to 3 on that base
     - Timing ECO at 1.0 ns and whole sign-off
     - +23.5
     - 0
     - +9.1
     - 0
     - 0
     - 24,979
   * - :doc:`rebuild_order`
     - Flow with name-ordered edits, two clean builds side by side
     - Final stage (A and B, the same), then the base ECO's first pass,
       stopped with DRT-1231 in build A
     - +38.1
     - 0
     - +6.4
     - 0
     - 0
     -
   * - :doc:`rebuild_order`
     - Build A from the base ECO on at 9f92a9e (off-access reroute within
       8 um); build B's base ECO beside it
     - Both revisions signed off in build A (base SIGNOFF PASS,
       1.0 GHz SIGNOFF PASS); B the same as A through the base ECO
     - +45.6 (base), +21.3 (1.0 GHz)
     - 0
     - +11.9 (base), +12.0 (1.0 GHz)
     - 0
     - 0
     -
   * - :doc:`release_1_2`
     - Build C: one uninterrupted ``make signoff`` from a clean checkout of
       3615959; build D, a second clean checkout of it, staggered after C
     - Release 1.2: both revisions signed off in build C (base SIGNOFF PASS,
       1.0 GHz SIGNOFF PASS, with ``--record`` and ``--release``) and in
       build D; C the same as A, and D the same as C, at all 15 stages
     - +45.6 (base), +21.3 (1.0 GHz)
     - 0
     - +11.9 (base), +12.0 (1.0 GHz)
     - 0
     - 0
     - 25,094
   * - :doc:`models_first`
     - Build E: a clean checkout of cbdb85e; hand-off views of its base
       revision
     - Timing models from the block's own timing; model check PASS at every
       corner in both modes on the base revision (largest optimism 1.35 ps);
       base SIGNOFF PASS with release 1.2's figures
     - +45.6 (base)
     - 0
     - +11.9 (base)
     - 0
     - 0
     - 25,094
   * - :doc:`models_second`
     - Build E's two final databases, hand-off at c913608
     - Shift models through the clock gates (libraries read as the sign-off
       reads them); both revisions' views committed; model check PASS at
       every corner in both modes of both revisions (largest optimism
       1.35 ps); E's 1.0 GHz SIGNOFF PASS
     - +45.6 (base), +21.3 (1.0 GHz)
     - 0
     - +11.9 (base), +12.0 (1.0 GHz)
     - 0
     - 0
     - 25,094
   * - :doc:`release_1_3`
     - Build F: a clean checkout of c913608, the release build
     - Release 1.3: both revisions SIGNOFF PASS with ``--record`` and
       ``--release``, ``rebuilt`` on the committed views; model check PASS
       for both revisions at every corner in both modes; all 15 stages equal
       release 1.2's
     - +45.6 (base), +21.3 (1.0 GHz)
     - 0
     - +11.9 (base), +12.0 (1.0 GHz)
     - 0
     - 0
     - 25,094
   * - :doc:`clock_spine_trials`
     - Trial 7: designed clock tree (``CLOCK_TREE=spine``) on build F's
       placement, 113 um spine nets
     - Base ECO; ``make clock-report`` fails on 148.5 ps of tree slew at SS
       and SRAM leads of 10.5 ps at FF
     - +15.8 (clock report)
     -
     -
     - 0
     - 0
     - 24,673
   * - :doc:`clock_spine_trials`
     - Trial 12: no spine net over 57 um from its driver, double spacing
       routed, tree timed with double width
     - Base ECO; ``make clock-report`` passes (326.5 ps mean, 29.6 ps skew,
       59.8 ps slew at SS); timing, power, drop, routing and equivalence
       checks of the sign-off pass
     - +62.8
     - 0
     - +11.9
     - 0
     - 0
     - 24,645
   * - :doc:`clock_spine_trials`
     - Trial 13: trial 12 with the trunk buffer at 57% of the way to the
       middle
     - Base ECO; ``make clock-report`` passes (326.8 ps mean, 28.4 ps skew,
       49.1 ps slew at SS); timing, power, drop, routing and equivalence
       checks of the sign-off pass
     - +59.2
     - 0
     - +12.3
     - 0
     - 0
     - 24,645
   * - :doc:`release_1_4`
     - Build G: a clean checkout of 783722e (base revision), brought to
       6946098 for the 1.0 GHz rounds and the sign-off
     - Release 1.4: each 1.0 GHz round's macro check, ``equiv`` and ``rtl``
       pass; both revisions SIGNOFF PASS with ``--record`` and
       ``--release``, the grid's layers held; all 15 stages equal release
       1.2's
     - +45.6 (base), +21.3 (1.0 GHz)
     - 0
     - +11.9 (base), +12.0 (1.0 GHz)
     - 0
     - 0
     - 25,094

Function checks:

- :doc:`bench_first`: bench, coverage and two mutant draws at 8 contexts.

Releases:

- :doc:`history`: what each release changed, the builds A to G behind
  releases 1.2 to 1.4, and the weaknesses left open.

Decisions:

- :doc:`command_latency`: the worst command latency of the maintenance engine,
  768 cycles and 1,024 for a REFRESH, counted from the RTL and measured on a
  simulation of the engine alone.
- :doc:`rtl_freeze`: the RTL freeze and the outline fixed from the frozen
  netlist's areas.
