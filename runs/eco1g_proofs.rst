1.0 GHz rounds with their proofs: build G, base stages
======================================================

Since commit 299dfc8 each round of the 1.0 GHz ECO is followed by the macro
check and the sign-off's ``equiv`` and ``rtl`` on the round's database, and the
revision's frozen check also holds the layers that only the power grid uses
(Design plan, Timing budgets; ``eco/eco.mk``). This record is of the
build that is to run the rounds again with their proofs. It has built the base
revision; the rounds have not run yet.

Build G
-------

Build G is a clean checkout of commit 783722e with an empty ``build/`` (a link
to an empty cache folder), on 8 threads. ``make eco`` ran from 00:57 to
06:22:46 and ended with rc 0. Commit 783722e differs from release 1.3's
commit c913608 in a comment of ``mgt_maint`` (line count unchanged), in
documents and in the trial flow of the designed clock tree, which the default
flow does not run. The commits after it that the rounds need (299dfc8 and
later) change ``eco/eco.mk``, ``signoff/mgt_eco.toml``,
``scripts/frozen_macros.py`` and documents, none of them an input of the base
stages, so a ``make signoff`` in the same checkout at a later commit finds the
base stages up to date.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis to the clock tree stage's database
     - 00:57 to 01:12
   * - Global route stage; detailed route (87 min)
     - database 01:49; 03:16
   * - Base revision's final stage; base ECO, first and second pass
     - 03:23; databases 04:59 and 06:15

This machine ran the flow about 1.7 times slower than the one of build F
(detailed route 87 minutes against 51, at 2.0 GHz): the rounds, each about
55 minutes here with its route, and the sign-off did not fit in the time left.
A dry run of the CI script on another clone, with 6 cores, ran beside the
first 22 minutes (rc 0).

Stages against release 1.2
--------------------------

``scripts/stage_digests.py write`` on build G's databases and ``compare``
against release 1.2's table (``runs/rebuild_order.rst``):

.. code-block:: text

   1_synth                same DEF and netlist
   2_floorplan            same DEF and netlist
   3_3_place_gp           same DEF and netlist
   3_place                same DEF and netlist
   4_cts                  same DEF and netlist
   5_1_grt                same DEF and netlist
   5_route                same DEF and netlist
   6_final                same DEF and netlist
   eco/6_eco_repair       same DEF and netlist
   eco/6_eco_round        same DEF and netlist
   eco/6_final            same DEF and netlist
   eco1g/6_eco_round1     FAIL: no digest in one build
   eco1g/6_eco_round2     FAIL: no digest in one build
   eco1g/6_eco_round3     FAIL: no digest in one build
   eco1g/6_final          FAIL: no digest in one build
   FAIL 4 of 15 stages differ or are missing

The four stages of the 1.0 GHz revision are missing, as they have not been
built, so the comparison ends in FAIL; all 11 stages that were built are
release 1.2's, synthesis included, so the comment change left the netlist as it
was. The lowest available memory, read every 30 s, was 18 GB.

Checks run on the base databases
--------------------------------

On build G's base revision (``eco/6_final``, the database the rounds start
from), from 06:23 to about 06:33:

- ``scripts/frozen_macros.py`` against the base's final stage
  (``base/6_final``): PASS, 14 macros unchanged through the base ECO.
- The round's proof command with ``-D database=eco/6_final``: ``equiv`` PASS
  (6 of 6, 70 s) and ``rtl`` PASS (7 of 7, 307 s; 8 of 26,584 compare points
  rest on 20,000 random cycles, as in every earlier sign-off).
- The frozen check of ``signoff/mgt_eco.toml`` with its start set to the base's
  final stage and its database to ``eco/6_final``, in a trial copy of the
  configuration: layers V7, M8, V8 and M9 pass with 0 changes, as do logic,
  pins, pin order and outline; ``clock_tree`` fails with 44 changes, as
  expected, since the base ECO moves register clock pins between leaves and
  resizes SRAM clock taps (98 cells added, 21 resized, 8,721 nets rerouted).
  The grid's layers are therefore left alone by an ECO route of this flow.


Not run
-------

- The three rounds, their proofs and macro checks, the 1.0 GHz revision's
  final stage, hand-off views and sign-off with the grid's layers held.
- The base revision's sign-off and own checks on build G (its databases are
  release 1.2's, stage by stage, and its configuration has not changed).
