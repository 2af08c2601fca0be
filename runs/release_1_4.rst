Release 1.4
===========

Release 1.4 delivers both revisions with each 1.0 GHz round proved equivalent
to the synthesized netlist and the frozen RTL and its macros checked against
the base before the next round starts, and with the power grid's own layers
held in the 1.0 GHz revision's frozen check (Design plan, Timing budgets;
``eco/eco.mk``). It was built in build G, a clean checkout, and its databases
equal release 1.3's at all 15 stages (below). It replaces release 1.3
(``runs/release_1_3.rst``); the sign-off figures are the same.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``--record``
     - ``--release``
     - Own checks
     - Model check (``make handoff``)
   * - 960 MHz base (``signoff/mgt.toml``)
     - SIGNOFF PASS, 28 checks, ``rebuilt`` 13 of 13; ``lock`` not
       applicable in the build's checkout
     - SIGNOFF PASS, 30 checks, ``lock``, ``rebuilt`` 13 of 13 and
       ``record`` 20 of 20 among them
     - all pass: scan shift (7,825 flops, 32 chains, longest 250), four-state
       on RTL and gates, SLVT 3.2% of 48,107 cells, clock report, macro
       power (66.8 mW, each within 10%)
     - PASS at SS, TT and FF in both modes
   * - 1.0 GHz (``signoff/mgt_eco.toml``)
     - SIGNOFF PASS, 29 checks, ``rebuilt`` 13 of 13, ``frozen`` 9 of 9;
       ``lock`` not applicable in the build's checkout
     - SIGNOFF PASS, 31 checks, ``lock``, ``rebuilt`` 13 of 13, ``frozen``
       9 of 9 and ``record`` 20 of 20 among them
     - all pass: cells changed by the raise 17 of 48,107 (0.04%), macros
       held to the base (14), scan shift, four-state on RTL and gates, SLVT
       3.3% of 48,116 cells, clock report at 1.0 ns, macro power (68.3 mW,
       each within 10%)
     - PASS at SS, TT and FF in both modes

Build G
-------

Build G is a clean checkout of commit 783722e with an empty ``build/`` (a link
to an empty cache folder), on 8 threads. ``make eco`` built the base revision
in it, from 00:57 to 06:22:46, and ended with rc 0. The same checkout was then
brought to commit 6946098, which adds the rounds' proofs and macro check
(``eco/eco.mk``, ``scripts/frozen_macros.py``), the grid's layers in
``signoff/mgt_eco.toml`` and documents; none of these is an input of a base
stage. There

::

    make signoff SIGNOFF_ARGS=--record ECO1G_SIGNOFF_ARGS=--record

ran from 14:20 to 19:06:11 and ended with rc 0. It found the 11 base stages
up to date by their content stamps, and built and checked everything else. Commit
6946098 is therefore the commit of the release's figures: the base stages'
inputs are the same there as at 783722e.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis to the clock tree stage's database (``make eco``)
     - 00:57 to 01:12
   * - Global route stage; detailed route (87 min)
     - database 01:49; 03:16
   * - Base revision's final stage; base ECO, first and second pass
     - 03:23; databases 04:59 and 06:15
   * - ``make handoff-base`` with its model check, beside round 1
     - 14:21 to 15:00
   * - Base sign-off with ``--record``, own checks
     - 15:00 to 15:37
   * - 1.0 GHz rounds 1, 2 and 3, each followed by its macro check and
       proof
     - databases 15:31, 16:40, 17:52; proofs to 15:36, 16:44, 17:57
   * - 1.0 GHz revision's final stage; ``make handoff-eco1g`` with its model
       check
     - 17:57; 18:04 to 18:33
   * - 1.0 GHz sign-off with ``--record``; own checks
     - 18:33 to 19:03; to 19:06

This machine ran the flow about 1.7 times slower than the one of build F
(detailed route 87 minutes against 51, at 2.0 GHz). Each round's detailed
route waited for 32 GB of available memory; round 3's waited while the base
revision's ``--release`` run went on. The lowest available memory, read every
30 s, was 5.0 GB at 15:06, when the base sign-off ran beside round 1's
detailed route (28.4 GB at its peak).

Then, in runs of their own, from a second clone of commit 6946098 whose
``build/`` is build G's, so that the ``lock`` check had the locked limits to
compare:

::

    signoff run signoff/mgt.toml -j 8 --release --out build/signoff/mgt_release
    signoff run signoff/mgt_eco.toml -D flow=build/flow -j 6 --release \
        --out build/signoff/mgt_eco_release

The first ran from 16:40 to 17:07, beside round 3, and read SIGNOFF PASS with
30 checks, ``lock``, ``rebuilt`` and ``record`` (20 of 20 figures against
``runs/signoff.csv``) among them. The second ran from 18:42 to 19:20, beside
the 1.0 GHz ``--record`` run and own checks (on 6 threads, so that both fit
the 15 cores),
and read SIGNOFF PASS with 31 checks, ``lock``, ``rebuilt``, ``frozen`` (9 of
9) and ``record`` (20 of 20) among them.

The rounds and their proofs
---------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Cells changed in the round
     - Macro check
     - ``equiv``
     - ``rtl``
   * - 1
     - 1 resized, 7 Vt swaps
     - PASS, 14 macros
     - PASS, 6 of 6, 61 s
     - PASS, 7 of 7, 255 s
   * - 2
     - 1 added
     - PASS, 14 macros
     - PASS, 6 of 6, 40 s
     - PASS, 7 of 7, 221 s
   * - 3
     - 8 added
     - PASS, 14 macros
     - PASS, 6 of 6, 58 s
     - PASS, 7 of 7, 254 s

Each ``rtl`` run noted, as every earlier sign-off did, that 8 of 26,584
compare points rest on 20,000 random cycles, and that the comparison holds
``scan_en`` and ``test_mode`` at 0. Against the start, the count after round 3
is 17 of 48,107 cells (0.04%): 9 added, 1 resized and 7 Vt swaps, as in
release 1.3.

Sign-off figures
----------------

Both ``--record`` runs left ``runs/signoff.csv`` as it was, figure for figure,
so the recorded figures are release 1.2's and 1.3's:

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

The 1.0 GHz revision's frozen check read 0 changes against the base revision
in each of its 9 items: logic, pins, pin order, outline, clock tree, and the
layers V7, M8, V8 and M9.

Two builds, stage by stage
--------------------------

After the ``make signoff``, ``make stage-digests`` in build G and ``make
compare-builds OTHER_DIGESTS=runs/rebuild_order.rst`` against release 1.2's
table (build A) ended with "PASS 0 of 15 stages differ or are missing": every
stage's DEF and netlist, from synthesis to the 1.0 GHz revision's final stage,
are release 1.2's, and so release 1.3's.

Hand-off views
--------------

``make signoff`` wrote each revision's views before its sign-off, and the
``rebuilt`` check found the committed ``views/base`` and ``views/eco1g`` equal
to them (13 of 13 files each), so the views did not change. The model check in
``make handoff-base`` read PASS, 6 of 6 corners and modes, with release 1.3's
largest optimism (1.35 ps, ``scan_in[17]`` hold rise at SS) and pessimism
(2.04 ps, ``apb_prdata[16]`` rise transition at SS). The one in ``make
handoff-eco1g`` read PASS, 6 of 6, with the same largest optimism and
pessimism at SS and TT and 1.01 ps of optimism at FF (``res_mask[31]`` fall
early delay), release 1.3's figures.

Not run
-------

- ``make model-check`` again in runs of its own: the model checks are those
  inside each ``make handoff``.
