First synthesis and the walk-context count
==========================================

The first synthesis sets ``WALK_CONTEXTS``, the parameter that moves the size
most, to come nearest the planned 50,000 cells.

Runs
----

Both runs used the flow's synthesis (``make synth``) at the 960 MHz clock, LVT
first with SLVT allowed, on the RTL with 16 result credits. The 24-context run
used a copy of the RTL with only the parameter's default changed. From
``synth_stat.txt``:

.. list-table::
   :header-rows: 1

   * - ``WALK_CONTEXTS``
     - Cells
     - Flops (DFFHQNx1)
     - Clock gates
     - Area incl. macros (um2)
   * - 16
     - 39,643
     - 9,853
     - 16
     - 23,564
   * - 24
     - 43,399
     - 11,957
     - 24
     - 24,372

Each context adds 263 flops and about 470 cells. Even the largest accepted
value stays below 50,000 at synthesis, so we set 24.

Finding
-------

A lookup takes its credit and its context at the request transfer. It gives
the context back when its walk ends, and the credit only when its result
transfers. With 16 credits, no more than 16 contexts could ever be in use, and
entries 17 to 24 would have been dead logic. The credits and the result buffer
now follow ``WALK_CONTEXTS``. A scratch simulation of the first attempt, which
gave the buffer one entry fewer than the credits, lost 23 results under
backpressure, because a full buffer then looks empty. The buffer keeps as many
entries as credits, so one is always free.

Open
----

The synthesized count is taken again at 24 contexts with the scaled buffer by
the flow's next run and entered in the run table.
