Release 1.0
===========

Release 1.0 delivers both revisions of the block from the fourth route
(``runs/route_fourth.rst``, ``runs/eco1g_fourth.rst``).

.. list-table::
   :header-rows: 1

   * - Revision
     - Database
     - ``--record``
     - ``--release``
     - Own checks
   * - 1.0 GHz (``signoff/mgt_eco.toml``)
     - flow variant ``eco1g``, rounds 1 to 3
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - all pass: scan shift, four-state on RTL and gates, SLVT 3.1%, clock
       report at 1.0 ns, macro power, change count 18 of 48,952 (0.04%)
   * - 960 MHz base (``signoff/mgt.toml``)
     - flow variant ``eco``
     - SIGNOFF OPEN, 27 checks passed, ``slack`` open
     - SIGNOFF FAIL on that open item
     - all pass but the clock report (SRAM clock lead 32.8 ps at FF against
       35)

The base revision is not signed off. What limits it: hold at FF is -1.1 ps on
one endpoint (``u_hash.key_e1[61]`` to ``u_way3.key_e2[61]``), and the clock of
``u_way1.u_key`` leads the registers by 32.8 ps at FF against the 35 ps that the
clock report asks for, while hold at that macro's inputs is met by 40.1 ps.
Three attempts at the base's hold at FF are recorded (the third route's
-8.1 ps, and -2.1 and -1.1 ps on the fourth route), and the cause of the last
is known and not fixed (the route record). The release goes ahead from this
database, the best routed one; the 1.0 GHz revision, built from it by timing
ECO, repairs both.

How the runs were made: ``make signoff`` from a clean checkout with an empty
``build/`` at commit 7a489c7, restarted after fixes at commits d5ac870, 0e66191,
38d524f and af79061 (each restart redid only the stages whose inputs changed),
through the 1.0 GHz revision's second round; then ``make eco1g`` for the third
round at commit f02b20a, and the sign-off steps of the ``make signoff`` recipe as
their own targets, in parallel, in that checkout at commits 97959a4 to 06d1da8
(these changed only the pending list and the 1.0 GHz configuration's frozen
exceptions). ``make handoff-base`` and ``make handoff-eco1g`` built every view of
both revisions in the same build. ``runs/signoff.csv`` holds the recorded
figures of both.
