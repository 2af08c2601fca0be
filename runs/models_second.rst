Shift-mode models through the clock gates, and the 1.0 GHz views
===============================================================

The first models (``runs/models_first.rst``) left 18 scan outputs and 15 scan
inputs of the shift mode without arcs, and that record put the cause in the
sign-off's own shift timing. That was wrong, and these runs replace it. All ran
on build E's databases (a clean checkout of commit cbdb85e) at commit c913608.

The cause
---------

The kit's clock gates give their CLK to GCLK arc the condition
``(ENA) + (!ENA * SE)``. With ``SE`` held at 1 by the shift SDC, OpenROAD's
timer disables the gate's unconditional arc by the constant, and only the
falling edge passes, so no rising clock reaches the 2,072 of 7,763 ``clk``
registers behind the gates. The sweep and the model check read the kit's
sequential libraries as they are, and met that. The sign-off does not: its
timing reads copies of the sequential libraries without that condition. In
build E's sign-off run, each of its nine copies of the LVT, SLVT and RVT
sequential libraries at SS, TT and FF differs from the kit's file only in ten
``when`` lines, each the enabled arc's condition on a clock gate's ``GCLK``
pin, now empty. The sign-off's shift timing therefore reaches those registers,
and the first record's "the sign-off times none of their shift paths" did not
hold.

The fix
-------

``scripts/clock_gate_liberty.py`` writes a run-time copy of a sequential
library without the condition of every clock-gate arc that holds whenever the
enable is 1, and keeps every other line. ``scripts/handoff_models.py`` writes
the copies of the LVT and SLVT sequential libraries at each corner into the
hand-off's logs (and into the check's work folder), and the sweep and both runs
of the model check read them through ``model_read_libraries`` in
``flow/model_timing.tcl``. The copies of the nine libraries that the script
wrote were compared with build E's sign-off copies, after the script's two
header lines: all nine equal. ``tests/test_clock_gate_liberty.py`` has the
script fail on a gate without such an arc, on a condition it cannot read, and
on unbalanced braces, and checks that a flop's arc and the closed gate's arc
keep their conditions.

Results
-------

``make handoff-base`` on build E's base database (``eco/6_final.odb``) and
``make handoff-eco1g`` on its 1.0 GHz database (``eco1g/6_final.odb``), side by
side, four sessions each, from 14:25 to 14:49:

- The six functional models of the base revision and its abstract came out
  equal to the committed ones, byte for byte. The six shift models changed.
- The shift models now have 2,016 tables each, as the functional ones, against
  1,884 before, and no output without a clock-to-output arc. The shift sweeps
  read no ``INF`` figure at any corner, against 1,839 lines with one before
  (the 18 outputs and 15 inputs without a register of their clock).
- The clock tree path of ``clk`` in shift starts where the functional one does
  (SS 302.8 ps on the base revision, against 344.3 ps before).
- The model check passed at every corner in both modes of both revisions, each
  with 29,640 figures at 13 contexts (shift mode: 27,456 before, with the 18
  outputs left out).

.. list-table::
   :header-rows: 1

   * - Revision, mode, corner
     - Largest optimism (ps)
     - Largest pessimism (ps)
   * - base and 1.0 GHz, func and shift, SS
     - 1.35, ``scan_in[17]`` hold rise, SDC driver and load
     - 2.04, ``apb_prdata[16]`` rise transition, 28 fF
   * - base and 1.0 GHz, func and shift, TT
     - 1.04, ``res_mask[31]`` fall early delay, 28 fF
     - 1.96, ``res_mask[31]`` rise transition, 28 fF
   * - base, func and shift, FF
     - 1.00, ``res_mask[31]`` fall early delay, 28 fF
     - 1.92, ``res_mask[31]`` rise transition, 28 fF
   * - 1.0 GHz, func and shift, FF
     - 1.01, ``res_mask[31]`` fall early delay, 28 fF
     - 1.92, ``res_mask[31]`` rise transition, 28 fF

Both revisions' abstracts and models are committed in ``views/`` from these
runs, and ``signoff run ... --only rebuilt`` read 13 of 13 on each revision
against them. The 1.0 GHz hand-off now runs six sessions at once
(``HANDOFF_ECO1G_JOBS``), since it runs alone before its sign-off; the base
hand-off keeps three beside the 1.0 GHz routes.

Build E against release 1.2
---------------------------

``make stage-digests`` on build E's results and ``make compare-builds
OTHER_DIGESTS=runs/rebuild_order.rst``: PASS, 0 of 15 stages differ or are
missing, from synthesis to the 1.0 GHz revision's final stage. The reworded
comments changed every stage's inputs from synthesis on and none of the
databases. E's ``make signoff`` ended with rc 0: the base revision SIGNOFF PASS
with 28 checks, the 1.0 GHz revision SIGNOFF PASS with 29, setup +45.6 and
+21.3 ps at SS, hold +11.9 and +12.0 ps, the figures of release 1.2.
