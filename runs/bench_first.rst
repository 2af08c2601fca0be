Bench, coverage and mutants at 8 contexts
=========================================

We ran ``signoff run signoff/mgt.toml --only lock,design,bench,coverage,mutants``
on the RTL with 8 walk contexts, with the default mutant draw and a second draw
(``--seed 2``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 11 of 11 runs pass, 8.0 s of simulation together
   * - coverage
     - 669 of 669 lines, 279 of 279 branches
   * - mutants, default draw
     - 30 of 30 caught (one set aside), 19 of 20 in control logic
   * - mutants, second draw
     - 27 of 30 caught, 20 of 20 in control logic

The workload prints::

   FIGURE lookups_per_kcycle 996
   FIGURE hit_latency_cycles 7
   FIGURE hit_latency_worst_cycles 8

A first-bucket lookup takes 7 cycles. One that waits behind a maintenance slot
takes 8, which the interface specification now states.

What the runs found
-------------------

- With 24 contexts, two mutants in the context file's free and issue selects
  survived, because no input can make the pipeline hold more than 8 contexts.
  The file now has 8 entries (see the record of the first synthesis).
- A width error in the bench stripped the ``ff`` prefix from every IPv6 group
  that it built, so IPv6 hits and walks ran only in the model vectors. With the
  prefix in place they run in every run, and the RTL passed them.
- A WALK_LIMIT lowered during a walk may cut it at any bucket up to the old
  limit, so CNT_STEPS can count more buckets than the new limit implies. The
  scoreboard allows that, as the specification's rule on configuration
  written while lookups are in flight implies.

Survivors
---------

- Default draw: bit 27 of a 32-bit counter stuck at 0. The counters only count
  up or clear, so reaching the bit takes 2^27 events, beyond any short run.
- Second draw: ``u_way3.lookup_e2`` stuck at 1 gave port traces equal to the
  design's in every run, including idle slots that carry way 3's last key. An
  inverted clock on one walk entry moves its capture by half a cycle, which a
  zero-delay simulation cannot see, since no entry is read in the cycle that
  it is written. ``settle_count`` bit 2 stuck at 1 delays STATUS.BUSY falling
  by a few cycles after some commands, which the specification's bound on
  command time allows. These three stay listed as survivors.
