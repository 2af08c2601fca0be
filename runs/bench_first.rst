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

We looked again for a short test that the interface specification supports
for each survivor, and found none, so the bench is unchanged. We then ran
``signoff run signoff/mgt.toml --only bench,coverage,mutants`` on this bench
with the default draw and with ``--seed 2``. Both gave the results in the table
above and the same four survivors.

For the three survivors of the second draw, we also built the mutated RTL next
to the unchanged RTL under the unchanged bench, and compared every output of
the two at each rising edge of ``clk`` and ``apb_clk`` in all 11 runs. With no
mutant, the comparison found no difference.

- Default draw: ``u_regs.counter[123]`` stuck at 0, which is bit 27 of
  CNT_STEPS. A write can only clear a counter, so the bit is first set after
  2^27 walk steps. At one step per cycle, this takes at least 140 ms of
  ``clk``. At the speed of test=aging (182 us simulated in 1.4 s), one such
  run would take about 18 minutes.
- Second draw: ``u_way3.lookup_e2`` stuck at 1 lets way 3 report a hit in
  walk, maintenance and idle slots. A walk result always carries GROUP_HIT
  and takes its masks and source from its context, and the other slots form
  no result. The only change left is an extra read of the source buckets,
  whose data no output uses. The comparison found no output difference in any
  run.
- Second draw: the inverted clock on the gate of walk entry 4 makes the entry
  capture at the falling edge of the cycle in which it is written, instead of
  at the next rising edge. Its enable and write data come from flops, so it
  captures the same value. The entry is next read at least four cycles later,
  when the context's walk slot reaches S4. No output can change in a zero-delay
  simulation, and the comparison found none. Only timing analysis of the
  half-cycle path would show this mutant.
- Second draw: ``settle_count`` bit 2 stuck at 1 loads 12 instead of 8 after
  a command's last slot. STATUS.BUSY therefore falls 4 cycles later, and so
  does STATUS.SWEEP at the end of a sweep. Slots keep their 256-cycle spacing,
  so lookups are unchanged. In 6 of the 11 runs, the comparison saw STATUS
  reads that returned BUSY set where the design had cleared it, and the bench
  polled again. In test=apb_reset, a staging write after the APB reset was
  refused where the design took it, which the specification allows while BUSY
  is set. The specification gives no exact time for BUSY to fall. It bounds a
  command at about 1,000 cycles plus the APB crossing, and a sweep at about
  131,100 cycles. A check on the exact fall would be a rule of our own, so we
  did not add one.
