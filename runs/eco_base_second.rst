Second pass of the base ECO, and the 1.0 GHz rounds on it
==========================================================

The fourth route left the base revision (960 MHz) with two misses: hold of
-1.1 ps at FF on one endpoint, and an SRAM clock that led the mean register
arrival by 32.8 ps at FF against the 35 ps of the clock report
(``runs/route_fourth.rst``). The first had its cause in the ECO stage's
session, the second in the global route stage's clock edits after the SRAM taps
were placed; both can be mended on the routed database. This record gives the change, the base revision's sign-off on it, and
the 1.0 GHz rounds rebuilt on the new base.

Change
------

- ``make eco`` now runs two passes. The first is ``flow/eco.tcl`` as before
  (clock sinks, slew, setup with 60 ps of margin, hold with 12 ps). The second,
  ``eco/base_round.tcl``, reads the first pass's routed database, extracts it
  in a session of its own, and then:

  - resizes, from BUFx4 to BUFx8 in place, the tap of each SRAM whose clock
    leads the mean register arrival by under 40 ps at FF (the step that the
    1.0 GHz revision's third round had, now shared as ``eco/sram_lead.tcl``);
  - repairs hold at every corner with the 12 ps margin, on parasitics
    extracted from the routed layout, so that no net split by the first pass's
    slew repair is read with its wire on the wrong side of the new buffer;
  - places the new and resized cells and routes their nets, as the 1.0 GHz
    rounds do (``eco/finish.tcl``).

- The ECO rounds (``eco/load.tcl``) read the SPEF before the SDC and again
  after it, as the sign-off does, so that the port budgets count from the
  register that the extracted tree gives. The period of a round is
  ``ECO_PERIOD``: 1000.0 ps for the 1.0 GHz rounds, the SDC's own for the base.

Run
---

In the build of the fourth route's clean-checkout run (``runs/route_fourth.rst``),
at commit d2dc6c9. The first pass's inputs (the final stage, ``flow/eco.tcl``
and the ECO and repair settings) were unchanged since commit af79061, so its
database was kept as the new stage's input: it was renamed
``6_eco_repair.odb`` and its stamp written over the same inputs, instead of
running the first pass a second time. ``make eco`` then ran the second pass
and the final stage (35 minutes, 28.5 GB at most in detailed routing).

The pass's own session, with the SPEF read before and after the SDC, read the
same figures as the sign-off of the fourth route's base: setup +60.7 ps at SS,
hold +10.6, +15.8 and -1.1 ps at SS, TT and FF.

- SRAM taps: ``sram_clock_tap_6`` (``u_way1.u_key``, 32.8 ps ahead at FF) and
  ``sram_clock_tap_13`` (``u_way3.u_mh``, 38.7 ps) from BUFx4 to BUFx8.
- Hold: 12 endpoints under the margin, the worst
  ``u_way3.key_e2[61]`` at -1.1 ps; 12 BUFx2 hold buffers (the resizer's
  report counts 10 insertions); hold after the repair +12.0, +16.3 and
  +12.0 ps at SS, TT and FF, setup unchanged.
- 14 cells placed (12 new, 2 resized; at most 1.1 um of displacement), 28 nets
  routed again, 0 routing violations after six passes of the router.

Sign-off of the base
--------------------

``signoff run signoff/mgt.toml --record`` on the new database: SIGNOFF PASS,
28 checks passed (``frozen``, ``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable). ``signoff run signoff/mgt.toml
--release`` in a run of its own: SIGNOFF PASS, 29 checks passed, among them
``record``, which compares the figures with the recorded run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth route, first ECO version
     - With the second pass
   * - Setup at SS, TT, FF (ps)
     - +60.7, +188.6, +247.0
     - +60.9, +188.7, +247.2
   * - Hold at SS, TT, FF (ps)
     - +10.6, +15.8, -1.1 (one endpoint)
     - +12.0, +16.3, +8.9
   * - Clock pin slew at TT (ps)
     - 47.3
     - 47.3
   * - Port register skew at SS, TT, FF (ps)
     - 42.0, 38.8, 38.1 (limit 52.1)
     - 42.0, 39.1, 38.4 (limit 52.1)
   * - Register clock skew at SS (ps)
     - 138.7
     - 138.5
   * - SRAM clock lead at FF (ps)
     - 32.8 to 97.3
     - 40.6 to 97.2
   * - Worst hold at an SRAM input at FF (ps)
     - +40.1
     - +45.8
   * - Static drop, VDD and VSS
     - 2.08%, 2.07%
     - 2.08%, 2.07%
   * - Power at TT (mW), of it macros
     - 89.1, 66.8
     - 89.1, 66.8
   * - Placed cells, utilization
     - 48,952, 55.0%
     - 48,964, 55.0%
   * - Wire (mm), vias
     - 614, 548,284
     - 614, 548,341
   * - DRC, LVS, routing
     - 0, 0, 0
     - 0, 0, 0

Worst paths (sign-off ``slack``):

.. code-block:: text

   setup/func/SS  +0.060866 ns  u_way3.key_e2[46]$_DFF_P_/QN to u_select.pointer_e3[1]$_DFF_P_/D
   hold/func/SS   +0.012042 ns  u_source.u_list.u_macro/rd_out[26] to u_source.list_stage[26]$_SDFFE_PN0P_/D
   hold/func/TT   +0.016259 ns  u_result.buffer[4][57]$_DFFE_PP_/QN to u_result.buffer[7][55]$_DFFE_PP_/SI
   hold/func/FF   +0.008921 ns  u_ingress.skid_port[4]$_DFFE_PP_/QN to u_ingress.head_port[4]$_DFFE_PP_/D

Drop and clock (sign-off ``ir``, ``clocks``):

.. code-block:: text

   drop/VDD  2.0823 % (at most 3), 14.6 mV at clkbuf_5_15_0_clk_regs (169.344, 39.69)
   drop/VSS  2.0746 % (at most 3), 14.5 mV at u_way0.u_age.u_macro (62.216, 44.064)
   port_skew/func/SS/clk  0.042009 ns (at most 0.052085), 0 of 728 port registers over
   slew/func/TT  47.263 ps (at most 60), u_maint.sweep_index[6]$_SDFFE_PN0P_/CLK; 0 of 7831 pins over

The own checks on the base all passed: scan shift through all 32 chains
(longest 250), the four-state check on RTL and gates, SLVT 3.1% of 48,964
cells, each macro within 10% of its power (66.75 mW for 14), and the clock
report at SS, TT and FF. At FF the SRAM clocks lead the mean register arrival
(273.5 ps) by 40.6 ps (``u_way1.u_key``) to 97.2 ps, and the worst hold at an
SRAM input is +45.8 ps (``u_way2.u_mh``, ``wd_in[31]``).

1.0 GHz rounds on the new base
------------------------------

``make eco1g`` in the same build, at commit d2dc6c9, redid all three rounds,
since their start and ``eco/load.tcl`` had changed. Each round's session now
reads the SPEF before and after the SDC, so its port paths read as the
sign-off's; with the clock at 1.0 ns the unchanged base read setup +19.2 ps at
SS in round 1's session (the fourth route's rounds, on the first ECO version's base
and reading the SDC first, had read +19.0 ps), with no failing endpoint.

.. list-table::
   :header-rows: 1

   * - Round
     - What it changed
     - Setup SS (ps)
     - Hold SS, TT, FF (ps), before and after
     - Cells changed in the round
   * - 1
     - Setup at SS with 20 ps of margin: one endpoint under it
       (``u_select.pointer_e3[1]``, +19.2 ps), one Vt swap; hold with no
       margin: none under it
     - +23.3
     - +12.0, +16.3, +8.9; unchanged
     - 1 Vt swap
   * - 2
     - Leaf drivers of register clock pins over 62 ps at SS: none; hold with
       12 ps of margin
     - +23.4
     - +12.1, +16.3, +9.0; +12.1, +16.3, +12.0
     - 1 new
   * - 3
     - SRAM taps under 40 ps of lead at FF: none (the base's ECO had resized
       both); hold with 12 ps of margin
     - +23.6
     - +12.0, +16.3, +9.2; +12.0, +16.3, +12.1
     - 3 new

Round 2 repaired hold at FF to +12.0 ps, and round 3's session read +9.2 ps on
its routed result: the incremental route moved neighbouring wires, as on the
fourth route, which is why the rounds keep a 12 ps margin. SLVT stayed at 3.1% after every round, and the round
checks counted 1, 2 and 5 of the base's 48,964 standard cells changed. Every
round routed to 0 violations.

Sign-off of the 1.0 GHz revision
--------------------------------

``make signoff-eco1g`` with ``--record``: SIGNOFF PASS, 29 checks passed,
among them ``frozen`` with no exception (no logic, pin, pin order, outline or
clock tree change), ``equiv`` and ``rtl``, ``slack``, ``clocks``, ``power`` and
``ir`` on the workload at 1.0 ns, ``drc`` and ``lvs``. The change count against
the base passed with it: 5 of 48,964 standard cells (0.01%, limit 5%), 4 added
and 1 Vt swap, none removed; SLVT 3.1%. ``signoff run signoff/mgt_eco.toml
--release`` in a run of its own: SIGNOFF PASS, 30 checks passed, among them
``record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 960 MHz
     - 1.0 GHz revision
   * - Setup at SS, TT, FF (ps)
     - +60.9, +188.7, +247.2
     - +23.5, +163.7, +221.8
   * - Hold at SS, TT, FF (ps)
     - +12.0, +16.3, +8.9
     - +12.1, +16.3, +9.1
   * - Port register skew at SS, TT, FF (ps)
     - 42.0, 39.1, 38.4 (limit 52.1)
     - 41.8, 38.4, 37.7 (limit 50.0)
   * - Clock pin slew at TT (ps)
     - 47.3
     - 47.3
   * - SRAM clock lead at FF (ps)
     - 40.6 to 97.2
     - 40.9 to 97.0
   * - Worst hold at an SRAM input at FF (ps)
     - +45.8
     - +45.8
   * - Power at TT (mW), of it macros
     - 89.1, 66.8
     - 91.7, 68.3
   * - Static drop, VDD and VSS
     - 2.08%, 2.07%
     - 2.17%, 2.12%
   * - Placed cells
     - 48,964
     - 48,968
   * - DRC, LVS, routing
     - 0, 0, 0
     - 0, 0, 0

Worst paths (sign-off ``slack``, 1.0 GHz revision):

.. code-block:: text

   setup/func/SS  +0.02352 ns  u_way3.key_e2[90]$_DFF_P_/QN to u_select.member_e3[26]$_DFF_P_/D
   hold/func/SS   +0.012109 ns u_source.u_list.u_macro/rd_out[26] to u_source.list_stage[26]$_SDFFE_PN0P_/D
   hold/func/FF   +0.009115 ns u_ingress.skid_port[4]$_DFFE_PP_/QN to u_ingress.head_port[4]$_DFFE_PP_/D
   drop/VDD  2.1657 % (at most 3), 15.2 mV at clkbuf_5_15_0_clk_regs (169.344, 39.69)
   drop/VSS  2.1204 % (at most 3), 14.8 mV at u_way0.u_age.u_macro (62.216, 44.064)

The own checks on the 1.0 GHz database all passed: scan shift through all 32
chains, the four-state check on RTL and gates, SLVT 3.1%, each macro within 10%
of its power (68.30 mW for 14), and the clock report at each corner with
``clk`` at 1.0 ns (setup +23.5 ps at SS, 6 endpoints between 20 and 30 ps and
8 between 30 and 40 ps).

A second build from a clean checkout
------------------------------------

To see whether the flow rebuilds the result, a second clean checkout with an
empty ``build/``, at 8 threads like the first, ran ``make global-route`` at
commit b3bd8d7 and then ``make signoff`` at commit 19f5a14 (the flow's inputs
are the same at both), the second command held back until the first build's
1.0 GHz rounds had ended, so that no two detailed routes shared the memory.

- Synthesis, floorplan and placement gave the same databases byte for byte.
- The clock tree stage took the same decisions (the same 168 moved pins and
  the same buffered registers, with the same figures), but in another order:
  ``flow/post_cts.tcl`` walks the port registers in the order of a sort of
  the timer's object handles, which follows memory addresses. Its new buffers
  therefore got other names, and the databases differ from there on. The
  global route stage's hook took the same decisions with the same figures
  (14 drivers strengthened, 12 leaves split, one tree net left at 277.4 ps).
- Before the ECO stage the second build read setup +38.5 ps at SS and hold
  -9.1, -18.5 and -27.3 ps at SS, TT and FF (the first: +37.5 ps; -10.9,
  -21.5, -29.0 ps). The first pass changed 449 cells (the first build: 489).
- The first pass's detailed route then stopped with DRT-1231, "Pin
  u_walk.g_entry[4].source[71]$_DFF_P_/D does not have access point", on a net
  that the pass had not changed; ``make signoff`` ended there, so the second
  build has no sign-off.
- A retry was tried in ``flow/eco.tcl`` (commits 258bf2f and ce757ae): after
  such a stop, the wires of the net of each pin named were destroyed inside
  another incremental global route and the router ran again. Its first version
  found no instance, since the router prints the database's escaped name. The
  second rerun the whole pass, met the same stop at the same pin, destroyed the
  wire of ``u_walk.write_source[71]`` and routed again; that route's first
  iteration ended with 17,046 violations, against 1,426 in the first attempt,
  and it was stopped unfinished when the work was landed. The retry was taken
  out again (the flow is as it built the figures above), and the stop stays a
  known weakness of the ECO stage's detailed route.
