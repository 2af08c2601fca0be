Release 1.1
===========

Release 1.1 delivers both revisions of the block, both signed off, from the
fourth route with the base ECO's second pass (``runs/route_fourth.rst``,
``runs/eco_base_second.rst``). It replaces release 1.0
(``runs/release_1_0.rst``), whose base revision was not signed off.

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
     - all pass: scan shift, four-state on RTL and gates, SLVT 3.1%, clock
       report (SRAM clock lead 40.6 ps at FF and more), macro power
   * - 1.0 GHz (``signoff/mgt_eco.toml``)
     - flow variant ``eco1g``, rounds 1 to 3 on that base
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - all pass: scan shift, four-state on RTL and gates, SLVT 3.1%, clock
       report at 1.0 ns, macro power, change count 5 of 48,964 (0.01%)

What changed since release 1.0: the base ECO stage has a second pass on the
extracted result of the first, which resizes the two SRAM clock taps that led by
under 40 ps at FF and repairs hold on the routed parasitics; the ECO rounds read
the parasitics before and after the SDC. The RTL, synthesis, floorplan, grid,
placement, clock tree and routing of the base are those of release 1.0.

How the runs were made: in the build of the fourth route's clean-checkout run,
``make eco`` at commit d2dc6c9 ran the second pass (the first pass's database,
whose inputs were unchanged since commit af79061, was kept as its input) and
``make eco1g`` redid the three rounds; the sign-off steps of the ``make
signoff`` recipe then ran as their own targets in that checkout, at commit
b3bd8d7 for the base and 19f5a14 for the 1.0 GHz revision (these changed only
the pending list and the 1.0 GHz configuration's frozen exceptions). ``make
handoff-base`` and ``make handoff-eco1g`` built every view of both revisions in
the same build. ``runs/signoff.csv`` holds the recorded figures of both.
