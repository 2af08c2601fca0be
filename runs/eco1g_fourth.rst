1.0 GHz rounds on the fourth route's base
=========================================

The 1.0 GHz revision starts from the base revision's database of the fourth
route (flow variant ``eco``, second version of the ECO stage, built at commit
af79061; ``runs/route_fourth.rst``), with round 3 at commit f02b20a, copied into
the variant ``eco1g`` by ``make eco1g``, which applied three rounds in the build
of the clean-checkout run. Each round extracts its input in a session of its
own, loads the three corners with ``clk`` at 1000.0 ps, repairs, places only new
and resized cells, and routes their nets again. The figures of each round are
those of its own session, which reads the SDC before the SPEF: its port budgets
count from a register picked on the unannotated tree, so port paths read up to
about 40 ps apart from the sign-off (``runs/route_fourth.rst``). Sign-off is the
judge.

Before the rounds
-----------------

With the clock at 1.0 ns the unchanged base had no failing endpoint at SS in the
round's report: setup +19.0 ps at SS, +148.1 at TT and +209.8 at FF. Hold read
+10.6, +15.8 and -1.1 ps at SS, TT and FF, the last the base revision's miss at
``u_way3.key_e2[61]``. ``u_way1.u_key``'s clock led the mean register arrival
by 32.8 ps at FF in the base's clock report, against 35.

.. list-table::
   :header-rows: 1

   * - Round
     - What it changed, and why
     - Setup SS (ps)
     - Hold SS, TT, FF (ps)
     - Cells changed in the round
   * - 1
     - Setup at SS with 20 ps of margin (one endpoint under it; one Vt swap),
       then hold with no margin (one hold buffer, for the base's miss at FF)
     - +23.2
     - +10.6, +16.3, +8.7
     - 1 new, 1 Vt swap
   * - 2
     - Leaf drivers of register clock pins over 62 ps at SS: none (only the
       SRAM clock pins read 63 to 65 ps, whose taps the round does not size);
       hold with 12 ps of margin
     - +23.3
     - +12.0, +16.3, +12.1
     - 13 new
   * - 3
     - SRAM taps under 40 ps of lead at FF from BUFx4 to BUFx8:
       ``sram_clock_tap_6`` (``u_way1.u_key``, 33.0 ps) and
       ``sram_clock_tap_13`` (``u_way3.u_mh``, 38.8 ps); setup and hold again
     - +24.0
     - +12.1, +16.3, +12.1
     - 1 new, 2 resized

SLVT stayed at 3.1% after every round. The change count against the start, and
the sign-off, are below.

Against the start, ``scripts/eco_count.py`` counts 18 of the base's 48,952
standard cells changed (0.04%, limit 5%): 15 added, 2 resized and 1 Vt swap,
none removed. The equivalence to the synthesized netlist and to the frozen RTL
was proved by the sign-off (``equiv``, ``rtl``).

Sign-off
--------

``make signoff-eco1g`` with ``--record``: SIGNOFF PASS, 29 checks passed, among
them ``frozen`` (no logic, pin, pin order, outline or clock tree change but the
two listed taps), ``equiv`` and ``rtl``, ``slack``, ``clocks``, ``power`` and
``ir`` on the workload at 1.0 ns, ``drc`` and ``lvs``; the change count and the
SLVT share passed with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 960 MHz
     - 1.0 GHz revision
   * - Setup at SS, TT, FF (ps)
     - +60.7, +188.6, +247.0
     - +23.8, +163.9, +221.9
   * - Hold at SS, TT, FF (ps)
     - +10.6, +15.8, -1.1
     - +12.0, +16.3, +9.3
   * - Port register skew at SS, TT, FF (ps)
     - 42.0, 38.8, 38.1 (limit 52.1)
     - 41.8, 38.4, 37.6 (limit 50.0)
   * - Clock pin slew at TT (ps)
     - 47.3
     - 47.3
   * - SRAM clock lead at FF (ps)
     - 32.8 to 97.3
     - 40.8 to 97.0
   * - Worst hold at an SRAM input at FF (ps)
     - +40.1
     - +45.6
   * - Power at TT (mW), of it macros
     - 89.1, 66.8
     - 91.7, 68.3
   * - Static drop, VDD and VSS
     - 2.08%, 2.07%
     - 2.17%, 2.12%
   * - Cells changed against the base
     -
     - 18 of 48,952 (0.04%)
   * - SLVT share
     - 3.1%
     - 3.1%

The own checks on the 1.0 GHz database passed: scan shift through all 32
chains, the four-state check on RTL and gates, SLVT 3.1%, the clock report at
each corner with ``clk`` at 1.0 ns (setup +23.8 ps at SS, 6 endpoints between
20 and 30 ps) and each macro within 10% of its power (68.3 mW for 14).
