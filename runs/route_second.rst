Second route, from a clean checkout
===================================

``make signoff`` was run from a clean checkout at commit 4440b74 with an empty
``build/``: synthesis of the frozen RTL to GDS and the whole sign-off, after the
fixes that the first route's misses called for:

- SRAM clock branches chosen by their lead at the fast corner, with repeated
  lines where no tree point near the macro arrives early enough;
- a BUFx16f driver on clock leaf nets wider than 70 um;
- a 0.48 um gap between the stacked mode/head macros, and M8 straps that stop
  1 um beside each macro;
- hold repaired with 15 ps of margin, slew and load with 20%;
- the outline frozen at 450.576 x 101.520 um.

A scratch build of the same inputs ran first through global route, and the clean
build repeated it exactly: the same SRAM clock branches and leads, the same
3,568 hold buffers after the tree and 236 after global route.

Clock branches
--------------

From ``4_sram_clock_taps.rpt``, placement estimate, leads over the mean register
arrival (449.4 ps at SS, 290.9 ps at FF):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Tree point
     - Repeaters
     - Lead at SS (ps)
     - Lead at FF (ps)
   * - u_source.u_addr
     - clkbuf_1_1_1_clk_regs/A
     - 1
     - 84.6
     - 61.6
   * - u_source.u_list
     - clkbuf_1_0__f_clk/A
     - 2
     - 97.4
     - 64.1
   * - u_way0.u_age
     - load_slew10097/Y
     - 3
     - 116.7
     - 81.4
   * - u_way0.u_key
     - clkbuf_regs_0_clk/Y
     - 4
     - 72.1
     - 53.8
   * - u_way0.u_mh
     - clkbuf_2_0_0_clk_regs/A
     - 0
     - 66.0
     - 44.8
   * - u_way1.u_age
     - clkbuf_1_0_0_clk_regs/A
     - 1
     - 94.4
     - 59.0
   * - u_way1.u_key
     - clkbuf_1_0_0_clk_regs/A
     - 2
     - 68.1
     - 43.9
   * - u_way1.u_mh
     - clkbuf_1_0_1_clk_regs/A
     - 1
     - 76.3
     - 50.6
   * - u_way2.u_age
     - clkbuf_1_0_0_clk_regs/A
     - 1
     - 97.3
     - 60.8
   * - u_way2.u_key
     - clkbuf_1_0_0_clk_regs/A
     - 1
     - 101.8
     - 63.8
   * - u_way2.u_mh
     - clkbuf_1_0_1_clk_regs/Y
     - 0
     - 68.2
     - 47.1
   * - u_way3.u_age
     - clkbuf_1_1__f_clk/A
     - 1
     - 108.2
     - 71.8
   * - u_way3.u_key
     - clkbuf_1_1__f_clk/A
     - 1
     - 104.0
     - 69.1
   * - u_way3.u_mh
     - clkbuf_1_0_1_clk_regs/A
     - 1
     - 81.0
     - 53.4

A first attempt at hold repair with 30 ps of margin found 9,348 endpoints
short, nearly every scan path, and stopped at the resizer's limit of buffers;
the flow keeps 15 ps.

Stages
------

Setup at SS and hold at FF, with 5% derates, 10% on the SRAM views and the
clocks' uncertainty; placement estimate up to global route. Cells are counted
without taps, fill and macros.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Area (um2)
     - Utilization
     - Cells
     - SLVT
   * - Clock tree and repair
     - +63.8
     - 0
     - +9.6
     -
     - 24,812
     - 54%
     - 45,035
     - 3.5%
   * - Global route and repair
     - +76.6
     - 0
     - +12.8
     - 0
     - 24,955
     - 55%
     - 46,328
     - 3.6%

Global route, usage by layer before repair: M2 26.4%, M3 30.5%, M4 21.0%,
M5 12.9%, M6 24.9%, M7 0.8%, no overflow on any layer.

Detailed route took 37 minutes on 8 threads at 28 GB and ended with no
violation. The whole command took 1 h 37 min of wall time, of which about
15 minutes were a pause while a trial of the ECO on the first database finished
its routing (the two would not have fitted in memory together).

Sign-off of the routed database, before the ECO
------------------------------------------------

The grid and gap fixes held: no short, no M8 or M4 marker, no DRC or routing
violation, and no data slew over its limit. The run ended in SIGNOFF FAIL, and
most of it came from one fault of the clock branches: each repeater and its
output net had the same name. The sign-off's netlist reader then stopped, which
failed gate simulation, equivalence, structure, crossings and power, and a SPEF
read left those 19 nets without parasitics, which showed a hold miss of -28 ps
at SS at the SRAM outputs and a clock slew of 116 ps at TT, neither of which the
layout has. The scan shift simulation failed on the same netlist.

Timing ECO
----------

``make signoff`` was then run again in the same build at commit 5aedb24, which
adds the timing ECO stage; only the ECO and the checks ran. Three earlier
versions of the stage failed in this build:

- At dffa715 the router met 850,201 violations a third of the way through its
  first pass and 2.16 million at its end, and stopped with a segmentation fault.
  That version refilled the rows with ``filler_placement`` before routing, and
  the next version was changed to put every filler and decap cell back in place.
- At 83523a7 ``filler_placement``, run after the legalization, took the
  restored cells' sites for free and placed 626,235 overlapping cells
  (DPL-0033). The stage now fills the free sites row by row itself.
- At 310edca the router again met 850,211 violations a third of the way
  through, so the fill had not been the cause. A scratch session showed that the
  extraction rewrites the encoding of the wires in the database that it reads
  (three nets were compared before and after). The stage now extracts a copy in a session of its own
  and reads only the SPEF.

The run that passed renamed the 19 nets, extracted the renamed copy in a
session of its own, and read it at SS, TT and FF. Before repair: setup +25.7 ps
at SS, hold -25.3, -18.5 and -25.7 ps at SS, TT and FF, on port inputs into the
skid and head registers and on ``scan_in`` paths. One clock pin,
``u_way2.key_stage[119]``, had 122 ps of slew at the end of a 40 um leaf wire
and moved to the nearest leaf of its clock, 6.8 um from its driver. The repair
found 10 slew violations (7 buffers) and inserted 435 hold buffers: 442 new or
resized cells and 866 nets to route again. 102,014 of 102,425 filler and decap
cells went back in place and 1,485 plain fillers filled the rest. Detailed
routing went from 765 violations after its first pass to none after 5
iterations. The stage took 31 minutes, the checks 20.

Sign-off of the ECO database
----------------------------

``build/signoff/mgt/report.json`` of the run at 5aedb24 (SIGNOFF FAIL: 21 checks
passed, 8 failed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, SS / TT / FF
     - +25.6 / +163.9 / +218.3 ps
     - 0
   * - Hold slack, SS / TT / FF
     - +6.8 / +15.4 / +6.6 ps
     - 0
   * - Clock pin slew at TT
     - 54.2 ps
     - 60 ps
   * - Port register skew at SS
     - 64.1 ps (miss)
     - 52.1 ps
   * - Static drop, VDD / VSS
     - 12.4% / 15.8% (miss)
     - 3%
   * - Power on the workload, TT
     - 88.2 mW (macros 66.8, clock 6.7, leakage 1.9)
     -
   * - DRC, routing, LVS
     - 0 violations, 0 router violations, no short or open
     -
   * - Cells placed, without fill and taps
     - 46,770, SLVT 3.6%
     - SLVT 35%
   * - Utilization at the end
     - 54.6%
     -
   * - Wire, vias
     - 610 mm (M3 187, M6 130, M2 107, M4 106, M5 73, M7 6), 539,624
     -
   * - Bench, coverage, mutants
     - 996 lookups/kcycle, latency 7; 100% lines and branches; 100% and 95%
     -

The other failures were rows of the pending list under which nothing failed any
more (hold at FF and TT, data and clock slew, shorts, M4 spacing, M8 markers),
and ``record`` on the cell area (6,573 against 6,348 um2 recorded from the first
route). ``runs/signoff.csv`` was then recorded again with ``--record`` on this
database.

The project's own checks passed on this database: scan shift through all 32
chains (longest 250), the four-state reset check on RTL and gates, SLVT 3.6%,
each macro's power within 10% of its planned figure, and the clock report at SS,
TT and FF. Clock report excerpt (``make clock-report``, extracted SPEF):

.. code-block:: text

   leaves (FF)             count  min (ps) mean (ps)  max (ps) skew (ps)
   all registers            7749     222.4     266.5     322.1      99.7
   port registers            679     239.1     271.1     311.8      72.7
   SRAM clock pins            14     174.1     190.9     202.4      28.3

   SRAM clock leads at FF: 51.0 (u_way0.u_mh) to 81.7 ps (u_way0.u_age)
   SRAM clock leads at SS: 69.4 (u_way0.u_key) to 116.0 ps (u_way0.u_age)
   worst hold at SRAM inputs at FF: 30.0 ps (u_way2.u_mh wd_in[0])

   Setup slack of 19056 timed endpoints at the slow corner, worst 25.6 ps
   below 0           0
    0 to 10          0
   10 to 20          0
   20 to 30         11
   30 to 40         31
   40 to 50         29
   50 to 60         14
   60 and more   18971

Open after this run
-------------------

- Static drop of 12.4% and 15.8% at the macros (see the pending list).
- Port register skew of 64.1 ps at SS on five walk-context registers.
- The repeaters of the SRAM clock lines and their nets are still named alike by
  ``flow/post_cts.tcl``; the ECO renames the nets.
