Second pass of the base ECO, and the 1.0 GHz rounds on it
==========================================================

The fourth route left the base revision (960 MHz) with two misses: hold of
-1.1 ps at FF on one endpoint, and an SRAM clock that led the mean register
arrival by 32.8 ps at FF against the 35 ps of the clock report
(``runs/route_fourth.rst``). Both had their cause in the ECO stage, after
routing. This record gives the change, the base revision's sign-off on it, and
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
