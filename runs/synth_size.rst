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

Each context adds 263 flops and about 470 cells, and even the largest accepted
value stays below 50,000 at synthesis. We first set 24 and tied the result
credits to the context count, since a lookup holds its credit longer than its
context.

The mutant runs of the bench then left two survivors in the context file's
free and issue selects, and the bench showed why: no input can make the
pipeline hold more than 8 contexts at once. A context is held from the
request transfer until the result is formed. At most two requests wait in the
input and skid registers, and the slots of the last six cycles hold the rest,
since walk steps go ahead of new lookups and a walk step takes six cycles. A
scratch simulation that counted the contexts in use over long, looping and
back-to-back chains with ``res_ready`` high and low saw at most 8 at 24
contexts.

Entries beyond 8 are unreachable logic, so ``WALK_CONTEXTS`` is 8, the
smallest accepted value, and the credits are 16 again, independent of it. The
block is smaller than the planned 50,000 cells. A scratch simulation at 8
contexts of 58,000 lookups gave no error and the same throughput as at 24
(255.07 lookups per 256 cycles with the sweep running).

A first attempt at scaling the buffer gave it one entry fewer than the
credits. It lost 23 results under backpressure, because a full buffer then
looks empty, so the buffer keeps one entry for each credit.

Open
----

The synthesized count at 8 contexts is taken by the flow's next run and
entered in the run table.
