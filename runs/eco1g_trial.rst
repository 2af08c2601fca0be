Trial of the first 1.0 GHz round
================================

The first round of the 1.0 GHz timing ECO was tried on the base ECO database of
commit 5aedb24, whose sign-off at 960 MHz the second route records. That
database is about to be superseded, so these figures show what the round does
and how the stage behaves, not the figures of the revision. The database with its
SPEF, SDC and GDS, the synthesized netlist and the floorplan's generated files
were copied from that build into ``build/h_eco1g/flow``, and the stage was run
there:

.. code-block:: text

   make -f Makefile -f eco/eco.mk eco1g FLOW_BUILD=<project>/build/h_eco1g/flow ECO1G_BASE=
   make -f Makefile -f eco/eco.mk signoff-eco1g FLOW_BUILD=<project>/build/h_eco1g/flow ECO1G_BASE= \
     ECO1G_SIGNOFF_OUT=build/h_eco1g/signoff ECO1G_SIGNOFF_ARGS="--only timing,equiv,rtl" SIGNOFF_CORES=4

The second command runs ``signoff run signoff/mgt_eco.toml -D flow=... --only
timing,equiv,rtl -j 4`` and then the ECO count and the SLVT share.

Starting point at 1.0 ns
------------------------

Sign-off timing of the unchanged base database with the clock at 1.0 ns (a copy of
the configuration with the files pointed at the base, ``--only timing``) found
4 of 17,294 endpoints short at SS, all in path group ``clk``. No other path group
failed. The round's own report before repair gave the same worst slack.

.. list-table::
   :header-rows: 1

   * - Path group
     - Failing endpoints at SS
     - Worst slack (ps)
     - Total (ps)
   * - ``clk``
     - 4
     - -16.1
     - -31.0
   * - ``apb_clk``, path delay
     - 0
     -
     -

The four are the way-hit select registers at S3 behind the key compare of way 3:
``u_select.member_e3[21]`` (-16.1 ps), ``u_select.group_hit_e3`` (-10.5),
``u_select.member_e3[25]`` (-2.8) and ``u_select.bucket_e3`` (-1.5). In a scratch
session loaded as the round is, 72 endpoints lay within 20 ps and 163 within
50 ps, and the round's repair found the same 72 inside its margin.

What the round changed
----------------------

Round 1 repairs setup at SS with 20 ps of margin, first with Vt swaps and sizing
only and then with buffers, without cloning, pin swaps or buffer removal, and
then hold with no margin. Swaps and sizing were enough, so no buffer was added
and the hold repair found nothing to do:

- 32 cells swapped from LVT to SLVT in place, on the failing paths and on others
  inside the margin;
- 7 cells resized, all already SLVT: two OR4x1 to OR4x2, and five buffers
  (BUFx2 to BUFx3 twice, BUFx4f to BUFx5, BUFx4f to BUFx12f, BUFx2 to BUFx6f);
- no clock cell touched, no cell added or removed.

The resized cells kept their places (no displacement in the legalization), 20
nets were routed again, 103,493 of 103,499 filler and decap cells went back and
29 plain fillers filled the rest. Detailed routing went from 478 violations after
the first pass to 72, 59, 5, 5 and none after the sixth iteration. It took
53 minutes on 4 threads with a peak of 27.1 GB. The round took 61 minutes and the
final stage with the GDS 5 more.

Before and after
----------------

Sign-off figures, one corner a session, from ``build/h_eco1g/signoff_base`` (base
at 1.0 ns) and ``build/h_eco1g/signoff`` (after round 1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 1.0 ns
     - After round 1
     - Limit
   * - Setup slack SS / TT / FF (ps)
     - -16.1 / +138.9 / +193.2
     - +20.9 / +138.5 / +192.9
     - 0
   * - Endpoints failing setup at SS
     - 4
     - 0
     - 0
   * - Hold slack SS / TT / FF (ps)
     - +6.8 / +15.4 / +6.6
     - +6.6 / +14.7 / +6.6
     - 0
   * - Port register skew SS / TT (ps)
     - 64.1 / 50.6
     - 64.1 / 50.6
     - 50
   * - Clock pin slew at TT (ps)
     - 54.2
     - 54.2
     - 60
   * - Cells changed, of 46,770
     - 0
     - 39 (0.08%)
     - 5% (2,338)
   * - SLVT share of cells
     - 3.6%
     - 3.7%
     - 35%

After the round the worst setup path at SS is a port path (``req_valid`` to
``u_ingress.skid_source[39]``), and the result outputs have 47.8 ps.

The round extracts its input in a session of its own, and that extraction of the
final database equals sign-off's SPEF apart from its date line. The round then
loads the three corners in one session. At SS its slack equals sign-off's before
repair (-16.1 ps). Its estimate after repair was +21.5 ps, and the final database
read in such a session gives +21.3 ps against sign-off's +20.9 ps. At TT and FF
the session differs from sign-off's sessions of one corner: hold 11.3 and 4.8 ps
against 15.4 and 6.6 ps on the base, and setup at TT 147.7 against 138.9 ps. Its
output paths at SS also read about 17 ps worse than sign-off's (+0.9 against
+18.2 ps to ``res_tag[6]`` on the base). The cause was not looked for. Hold repair
in the round is therefore on the safe side.

Sign-off verdict
----------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 118 s
   PASS  parasitics   3 of 3 items passed, 211 s
   PASS  electrical   13 of 13 items passed, 212 s
   PASS  slack        36 of 36 items passed, 212 s
   PASS  corners      11 of 11 items passed, 212 s
   PASS  rtl          7 of 7 items passed, 232 s
           note: not a full proof: 8 of 26584 compare points rest on 20000 random cycles (u_hash.index_e1[0], ...)
   FAIL  clocks       14 of 16 items passed, 476 s
           fail port_skew/func/SS/clk: 0.064072 ns (at most 0.05), u_walk.g_entry[5].member[43]$_DFF_P_/CLK at 0.3453, mean 0.4093; 7 of 728 port registers over
           fail port_skew/func/TT/clk: 0.050618 ns (at most 0.05), u_walk.g_entry[5].member[43]$_DFF_P_/CLK at 0.267, mean 0.3176; 1 of 728 port registers over
   PASS  constrained  19 of 19 items passed, 476 s
   PASS  exceptions   3 of 3 items passed, 477 s
   PASS  sdc          21 of 21 items passed, 477 s
   figures: period_ns=1 setup_slack_ns=0.020855 hold_slack_ns=0.006601 ...
   SIGNOFF FAIL mgt_eco (not signed off): 9 passed; failed: clocks

The same 8 compare points rested on random cycles in the base sign-off. A
separate ``--only frozen`` run on the same database passed: no change to logic,
pins, pin order, outline or clock tree, with 39 cells resized, none moved,
added or removed, and 118 nets rerouted (the router also reworks neighbours of
the 20 nets that were taken up).

Own checks
----------

``scripts/eco_count.py`` counted 39 changed cells of 46,770 (0.08%, PASS) and
``scripts/vt_share.py`` 3.7% SLVT (PASS), after the round and again in the
sign-off target. Each was made to fail once:

- ``eco_count.py`` with ``--limit-pct 0.05`` on the same pair of databases:
  ECO COUNT FAIL, 0.08% against 0.05%, exit 1;
- ``eco_count.py`` given the netlist ``6_final.v`` in place of the ECO database:
  ECO COUNT FAIL, openroad could not read it, exit 1;
- ``vt_share.py`` on a netlist of three buffers, two of them SLVT: VT SHARE FAIL,
  66.7% against 35%, exit 1.

Open and not checked
--------------------

- Port register skew fails at 1.0 ns: 5% of the period is 50 ps, and the same
  walk-context registers that miss at 960 MHz now miss at SS (7 of 728) and at
  TT (1 of 728). The round changed no clock cell, and data repair cannot move
  it. A later round can resize the early leaf buffers in place, each listed as
  an exception of the frozen check. Not tried.
- Only timing, equivalence, the RTL comparison and the frozen check were run on
  this database. DRC, LVS, routing, antenna, power, drop, gate simulation,
  crossings, structure, placement, goals, record, the bench, scan shift, the
  clock report and macro power were not.
- The round was run once. Its repair chose the same 39 cells in an earlier
  scratch session at 4 threads, but whether the routing repeats exactly was not
  checked.
- The round's own stops (a removed cell, a missing SPEF, routing violations left)
  were not seen to fail.
- After the trial the report in ``eco/load.tcl`` was tidied. It was run again
  alone on the start and the final database of the trial and printed the figures
  above, but the round as committed has not routed a database.
