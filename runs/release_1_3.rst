Release 1.3
===========

Release 1.3 delivers both revisions of the block with hand-off timing models
that carry the block's own timing, and the model check that holds them to it,
from one uninterrupted ``make signoff`` at commit c913608 (build F). Its
databases are release 1.2's: since then the stage inputs changed in comments
only, and build F's stages equal release 1.2's at all 15 (below). It replaces
release 1.2 (``runs/release_1_2.rst``); the sign-off figures are the same.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``--record``
     - ``--release``
     - Own checks
     - Model check (``make handoff``, ``make model-check``)
   * - 960 MHz base (``signoff/mgt.toml``)
     - SIGNOFF PASS, 29 checks, ``rebuilt`` 13 of 13
     - SIGNOFF PASS, 30 checks, ``record`` 20 of 20
     - all pass: scan shift (7,825 flops, 32 chains, longest 250), four-state
       on RTL and gates, SLVT 3.2% of 48,107 cells, clock report, macro
       power (66.8 mW, each within 10%)
     - PASS at SS, TT and FF in both modes, both times
   * - 1.0 GHz (``signoff/mgt_eco.toml``)
     - SIGNOFF PASS, 30 checks, ``rebuilt`` 13 of 13 (frozen: 5 of 5)
     - SIGNOFF PASS, 31 checks, ``record`` 20 of 20
     - all pass: cells changed by the raise 17 of 48,107 (0.04%), scan
       shift, four-state on RTL and gates, SLVT 3.3% of 48,116 cells, clock
       report at 1.0 ns, macro power (68.3 mW, each within 10%)
     - PASS at SS, TT and FF in both modes, both times

::

    make signoff SIGNOFF_ARGS=--record ECO1G_SIGNOFF_ARGS=--record

ran once, uninterrupted, in a clean checkout of commit c913608 with an empty
``build/`` (a link to an empty cache folder), on 8 threads, from 14:53 to
20:09:52 (5 h 17 min), and ended with rc 0. Its ``--record`` runs left
``runs/signoff.csv`` as it was, figure for figure. Beside it ran a dry run of
the CI script on another clone (first minutes), the stage digests of build E,
the base revision's ``--release`` run, ``make model-check-base`` and the stage
digests of build F, each named below.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis to the clock tree stage's database
     - 14:53 to 15:01
   * - Global route stage; detailed route (51 min, peak 29.7 GB)
     - database 15:22; 16:13
   * - Base revision's final stage; base ECO, first and second pass
     - 16:14; databases 17:04 and 17:35
   * - ``make handoff-base`` (three sessions at once), beside round 1
     - 17:39 to about 17:58
   * - Base sign-off with ``--record``, own checks
     - to 18:17
   * - 1.0 GHz rounds 1, 2 and 3
     - databases 18:07, 18:48, 19:29
   * - ``make handoff-eco1g`` (six sessions at once); 1.0 GHz sign-off with
       ``--record`` and own checks
     - about 19:33 to 19:50; 19:50 to 20:09:52

Then, in runs of their own in the same checkout, on build F's databases:

::

    signoff run signoff/mgt.toml -j 8 --release --out build/signoff/mgt_release
    signoff run signoff/mgt_eco.toml -j 8 --release --out build/signoff/mgt_eco_release

The first ran from 18:25 to 18:50, beside round 2, and read SIGNOFF PASS with
30 checks, ``rebuilt`` and ``record`` (20 of 20 figures against
``runs/signoff.csv``) among them. The second ran from 20:09 to 20:25, as the make's
own checks ended and then alone but for ``make model-check-eco1g``, and read
SIGNOFF PASS with 31 checks, ``rebuilt``, ``frozen`` and ``record`` (20 of 20)
among them.

The lowest available memory in the run, read every 30 s, was 6.5 GB at 18:36,
when the base revision's ``--release`` run ran beside round 2's detailed route.

Sign-off figures
----------------

The recorded figures are release 1.2's (``runs/signoff.csv`` unchanged):

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - 1.0 GHz
   * - Setup at SS (ps)
     - +45.6
     - +21.3 (at 1.000 ns)
   * - Hold, worst corner (ps)
     - +11.9
     - +12.0
   * - Power at TT (mW)
     - 89.0
     - 91.6
   * - Timed endpoints, exceptions
     - 34,849, 18
     - 34,849, 18

Two builds, stage by stage
--------------------------

After the 1.0 GHz revision's final stage, ``make stage-digests`` in build F and
``make compare-builds OTHER_DIGESTS=runs/rebuild_order.rst`` against release
1.2's table (build A) ended with "PASS 0 of 15 stages differ or are missing":
every stage's DEF and netlist, from synthesis to the 1.0 GHz revision's final
stage, are release 1.2's. Build E (a clean checkout of cbdb85e,
``runs/models_second.rst``) gave the same.

Hand-off views and the model check
----------------------------------

``make signoff`` wrote each revision's views before its sign-off, and the
sign-off's ``rebuilt`` check found the committed ``views/base`` and
``views/eco1g`` equal to them (13 of 13 files each). The model check ran
inside each ``make handoff`` and again as ``make model-check-base`` (19:15 to
19:22) and ``make model-check-eco1g`` (20:13 to 20:26, three sessions at once, beside the 1.0 GHz ``--release`` run) on build F's views.
Each read PASS, 6 of 6 corners and modes, with 29,640 figures at 13 contexts in
each:

.. list-table::
   :header-rows: 1

   * - Revision, corner (both modes)
     - Largest optimism (ps)
     - Largest pessimism (ps)
   * - base and 1.0 GHz, SS
     - 1.35, ``scan_in[17]`` hold rise, SDC driver and loads
     - 2.04, ``apb_prdata[16]`` rise transition, 28 fF
   * - base and 1.0 GHz, TT
     - 1.04, ``res_mask[31]`` fall early delay, 28 fF
     - 1.96, ``res_mask[31]`` rise transition, 28 fF
   * - base, FF
     - 1.00, ``res_mask[31]`` fall early delay, 28 fF
     - 1.92, ``res_mask[31]`` rise transition, 28 fF
   * - 1.0 GHz, FF
     - 1.01, ``res_mask[31]`` fall early delay, 28 fF
     - 1.92, ``res_mask[31]`` rise transition, 28 fF

What differs or went unchecked
------------------------------

- The models are two files for each corner and mode, a late and an early one,
  and not one: the timer keeps only the first of two arcs between the same
  pins and has no flag for a minimum-delay arc (doc/integration.rst, Timing
  models).
- The model check's tolerance of 1% of an arc's value is about 9 ps on the
  longest clock-to-output arcs at SS.
- The SRAM views are typical only, so the models' SRAM timing is the same at
  every corner, and the three SPEF files are one extraction.
