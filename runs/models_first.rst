Timing models against the block's own timing
============================================

The hand-off's Liberty models were written by ``write_timing_model`` until
release 1.2, without the SDC's derates, from an ideal input transition, with a
setup check on the resets and VDD and VSS as plain inputs. They are now written
from a sweep of the block's own timing (``flow/handoff_model.tcl``,
``scripts/write_model.py``) and held to the netlist with its SPEF by the model
check (``make model-check``). These runs decided how. All ran on build E, a
clean checkout of commit cbdb85e, whose stage inputs are those of the commit
that carries the models.

First runs on the base flow's final database
--------------------------------------------

The first runs used ``build/flow/results/asap7/mgt/base/6_final.odb`` of build
E, the routed database before the base ECO, in a scratch hand-off folder
(``make handoff-base HANDOFF_BASE_DATABASE=... HANDOFF_DIR=...``). Each run's
fault and its fix:

.. list-table::
   :header-rows: 1

   * - Fault seen
     - Cause
     - Fix
   * - In the check's netlist run 847 drivers were unannotated and 509 partly
       annotated
     - The netlist sat below a small top and its SPEF was read with ``-path``.
       The nets of the block's ports then have their driver or their loads at the
       top, and the SPEF did not reach them.
     - The netlist is its own top in the netlist run. The models sit in a top
       of one instance with ports of the same names.
   * - ``scan_out[31]``'s transition read 196 ps in the sweep and 218 ps in
       the check
     - The check ran in the standalone ``sta`` and the sweep in OpenROAD, whose
       timers are not the same build.
     - The check runs in OpenROAD, the timer of the sweep and of the sign-off.
   * - Output delays and transitions did not change with the load below about
       the wire's capacitance, and then fell (``scan_out[31]``: 196 ps up to
       30 fF, 36 ps at 32 fF)
     - The timer reduces a net's parasitics once, with the pin loads of that
       moment, and keeps the reduction when ``set_load`` changes a load later
       (table below).
     - The sweep and the check read the SPEF again after every change of the
       output loads, and go through the loads in the outer loop.
   * - With the SDC's driver, the model was up to 49 ps optimistic in hold on
       ``scan_in[5]`` (shift mode, SS)
     - The pin capacitance was the load at which the driver makes the same
       transition. On a 40.6 fF wire the driver's delay through the wire's
       resistance is shorter than into that lumped load.
     - Each input's capacitance is the lumped load at which the driver, with
       the model's tables, gives the block's setup and hold slacks with that
       driver (the two balanced), for a rise and a fall; each clock pin's, the
       block's earliest and latest arrival at the flops.

``scan_out[31]`` at SS in fresh OpenROAD sessions, each with one load set
before the first timing query, and then the same load changed in the session:

.. list-table::
   :header-rows: 1

   * - Load (fF)
     - Fresh session: transition, slack (ps)
     - Load changed later, from 0 fF
   * - 0
     - 196.1, 202.0
     - 196.1, 202.0
   * - 5
     - 264.6, 178.8
     - 196.1, 202.0
   * - 20
     - 470.4, 110.0
     - 196.1, 202.0
   * - 28
     - 580.9, 73.2
     - 196.1, 202.0
   * - 35
     - 677.7, 41.0
     - 38.7, 256.6

``sta::delays_invalid`` after the change left the figures as they were; reading
the SPEF again gave the fresh ones (22 s for each read). The sign-off sets the
loads once, from the SDC, before it times, so its figures are the fresh ones.

With these fixes the check passed at every corner in both modes on that
database, the largest optimism 1.37 ps (``scan_in[10]`` setup rise with the
SDC's driver, SS) and the largest pessimism 2.04 ps.

The check fails on a bad model
------------------------------

Both on the same database, functional mode at SS, with the netlist run of the
passing check:

- The late model with the ``cell_rise`` table of ``res_valid`` shortened by
  20 ps: FAIL, "res_valid rise late delay (226 ps in, 28 ps clock, 28 fF): the
  model is 20.14 ps optimistic, over its 9.07 ps", and 12 more such lines.
- Models written from the sweep of an SDC without its ``set_timing_derate``
  lines: FAIL, largest optimism 47.98 ps ("res_tag[9] rise late delay"),
  26,208 figures over their tolerance.

``tests/test_model_check.py`` plants a shortened arc, an arc on a reset and a
failing reset bound in small models and runs in CI.

Shift mode and the clock gates
------------------------------

In shift mode the sweep found 18 scan outputs that no register of their clock
reaches and 15 scan inputs that reach no register. OpenROAD's timer, with the
sign-off's own shift SDC (``effective.sdc`` of the sign-off run) on the base
revision's final database, reports for each clock gate:

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 17.41:19.51
     v -> v 17.47:19.29
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 17.47:19.29

The gate's test enable is 1 in shift, so the conditional arc's condition holds,
the timer disables the unconditional arc by the constant, and only the falling
edge passes the gate. 2,072 of the 7,763 ``clk`` registers then see no rising
clock in shift, and the sign-off times none of their shift paths. Its checks
pass, because the registers are still clocked by ``clk`` on the other edge. The
models say what the block's timing says, so the shift models have no arcs on
those ports. The gap is listed in the README's open items and was left, since
closing it changes the shift constraints or the clock gates, which this work
keeps as released.

Correction: the sign-off's timing reads the sequential libraries without the
clock gates' enabled-arc condition and does time those registers in shift; the
runs above read the kit's libraries as they are. The sweep and the check now
read such copies too, and the gap in the models is closed
(``runs/models_second.rst``).

Run times
---------

On the first database, with at most three sessions at once on two threads each
beside build E's ECO route: each sweep 384 to 438 s, the six sweeps and three
driver curves 17 min, the check's twelve runs 6.5 min (four at once). A sweep
reads the SPEF eight times: once to start, once for each load and once for the
SDC's driver.
