Integration notes
=================

The block ``mgt`` sits in the switch pipeline between the parser to the north
and multicast replication to the south. It is a hard block of one flat level in
ASAP7 with 14 fakeram macros, a fixed outline and pins on the north, south and
west edges. It comes in two revisions. The base revision runs at 960 MHz, and
the 1.0 GHz revision is a timing ECO on the base database, so it keeps the
outline and the pins. The ports, registers and software rules are given in the
interface specification, and these notes give what the chip needs beyond it.
Both revisions are signed off; the README lists the weaknesses that stay
open.

The figures below were read from the base revision's final database of build
C, release 1.2's first build (flow variant ``eco``, built by one ``make
signoff`` from a clean checkout at commit 3615959; ``runs/release_1_2.rst``),
called the base database here. ``make handoff-base``, the clock report at
each corner and the scan shift were run on it. The 1.0 GHz revision's figures,
where they differ, come from its final database (flow variant ``eco1g``) of the
same build.

Outline and pins
----------------

The die is 454.896 x 105.840 um, and the core is inset by 2.16 um on each side.
Pins on the north and south edges are on M5 (0.024 um wide, 0.084 um deep), and
pins on the west edge are on M4. The east edge has no pins. Positions are pin
centres along the edge, counted from the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um)
     - Ports
     - Pins
   * - North
     - 148.428 to 172.044
     - ``req_valid``, ``req_ready``, ``req_ipv6``, ``req_vlan``, ``req_group``
     - 143
   * - North
     - 326.412 to 390.060
     - ``req_source``, ``req_tag``, ``req_port``, ``req_prune``
     - 147
   * - South
     - 326.412 to 358.380
     - ``res_valid``, ``res_ready``, ``res_tag``, ``res_mask``, ``res_flags``
     - 66
   * - West
     - 2.604 to 105.036
     - Clocks, resets, APB, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 158

The pin placer interleaves the ports inside each span. On the west edge they lie
as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - Span on the west edge (um)
   * - ``scan_in``
     - 2.604 to 94.284
   * - ``scan_out``
     - 2.892 to 102.924
   * - ``apb_prdata``
     - 60.588 to 72.012
   * - ``apb_pslverr``, ``apb_pready``, ``apb_penable``, ``apb_psel``
     - 77.196 to 79.020
   * - ``apb_pwrite``, ``apb_rst_n``, ``apb_pstrb``
     - 79.788 to 80.268
   * - ``apb_pwdata``
     - 80.940 to 97.644
   * - ``apb_paddr``
     - 82.860 to 105.036
   * - ``test_mode``
     - 92.940
   * - ``rst_n``
     - 93.516
   * - ``apb_clk``
     - 97.452
   * - ``scan_en``
     - 103.020
   * - ``clk``
     - 103.116
   * - ``apb_pprot``
     - 104.652 to 104.844

The abstract obstructs every layer from M1 to M9 over the extent of the block's
shapes, which is the full height and 0 to 452.736 um along the strip. The east
2.16 um of the outline hold no shape. No chip wiring may cross the block, and the
chip reaches it only through its pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Base revision
     - 1.0 GHz revision
     - Scan shift
   * - ``clk``
     - 1041.7 ps (960 MHz)
     - 1000.0 ps
     - 10 ns from the tester
   * - ``apb_clk``
     - 8 ns (125 MHz)
     - 8 ns
     - 10 ns from the tester

``apb_clk`` is asynchronous to ``clk``. Every path between them is a
synchronized crossing that the block bounds on its own. The block's constraints
give 30 ps of setup uncertainty on ``clk``, 240 ps on ``apb_clk`` and 8 ps of
hold uncertainty on both, with derates of 5% on cells and wires and 10% on the
SRAM delays.

Each clock pin drives a tree inside the block. The port budgets count from the
mean arrival of the clock at the block's registers, so the chip must balance the
``clk`` pin as a sink with that insertion delay. The clock report on the base
database, with extracted parasitics, gives the following for ``clk``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival (ps)
     - Register skew (ps)
     - SRAM clock pins (ps)
     - SRAM lead over the mean (ps)
     - Clock tree path of the model (ps)
   * - SS
     - 403.6
     - 139.2
     - 254.6 to 323.1
     - 60.4 to 132.2
     - 238.9 to 512.8
   * - TT
     - 312.4
     - 122.5
     - 195.5 to 246.2
     - 50.9 to 104.1
     - 184.6 to 410.5
   * - FF
     - 261.6
     - 115.2
     - 162.5 to 202.9
     - 46.0 to 88.6
     - 154.5 to 357.0

The 1.0 GHz revision keeps the tree unchanged. Its mean register arrival is
403.7, 312.6 and 261.7 ps at SS, TT and FF, its SRAM clocks lead by 60.5 to
131.9 ps at SS and 46.1 to 88.2 ps at FF, and the clock tree path of its models
is 239.3 to 512.8 ps at SS, 185.0 to 410.6 ps at TT and 155.0 to 357.1 ps at FF.

The 14 SRAM clock pins are taken off the tree on branches of their own that lead
the registers on purpose. The lead covers the macros' 50 ps hold and gives the
read paths that time, and the worst hold slack at an SRAM input was +44.1 ps at
FF (``u_way2.u_mh``). The base revision's ECO resizes an SRAM clock tap that
leads by less than 40 ps at FF; in this build every tap led by more, and none
was resized. The clock tree path of the timing models runs from below the earliest SRAM
tap to above the latest register, so neither of its ends is the register
arrival. The chip should balance ``clk`` to the mean register arrival of the
table and must leave the SRAM taps as they are. The ``apb_clk`` tree serves 80
flops, and its clock tree path in the models is 55.2 to 67.6 ps at SS and 34.2
to 39.3 ps at FF.

Resets
------

Both resets are asynchronous and active low. Each is sampled by a two-flop
synchronizer of its own clock on assertion and on release, and both clocks must
run while their reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum time low
     - After release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - The table is cleared for 256 cycles, and ``req_ready`` rises within 270
       cycles of the rising edge. APB transfers until then end with
       ``apb_pslverr``.
   * - ``apb_rst_n``
     - 3 ``apb_clk`` cycles (24 ns)
     - The core half of the APB crossing is released after the APB half through
       a second synchronizer on ``clk``, which holds with ``clk`` at 125 MHz or
       faster.

Inside the block the wire from each reset pin to its synchronizer is bounded to
one cycle of its clock. In test mode the synchronizers are bypassed and the
tester drives both resets directly.

Port budgets
------------

Every request, result and APB port is registered inside the block, and so is
each end of a scan chain. The budget is the maximum delay outside the block,
counted from the mean arrival of the port's clock at the block's registers. The
minimum delay outside is 0 on every port, so a neighbour's output may change at
the earliest at the clock edge as the block's registers see it. The block takes
the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Assumed at the pin
   * - ``req_*``, ``res_ready``
     - ``clk``
     - 416.7 ps (base) or 400.0 ps (1.0 GHz), 40% of the period
     - BUFx2 driver
   * - ``req_ready``, ``res_valid``, ``res_tag``, ``res_mask``, ``res_flags``
     - ``clk``
     - 416.7 ps (base) or 400.0 ps (1.0 GHz), 40% of the period
     - 5 fF load
   * - APB inputs
     - ``apb_clk``
     - 3,600 ps, 45% of the period
     - BUFx2 driver
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     - 3,600 ps, 45% of the period
     - 10 fF load
   * - ``scan_in[0]``, ``scan_out[0]``, functional mode
     - ``apb_clk``
     - 3,600 ps, 45% of the period
     - BUFx2 driver, 5 fF load
   * - ``scan_in[31:1]``, ``scan_out[31:1]``, functional mode
     - ``clk``
     - 416.7 ps (base) or 400.0 ps (1.0 GHz), 40% of the period
     - BUFx2 driver, 5 fF load
   * - Every port in scan shift
     - Tester clocks
     - 4,000 ps, 40% of the period
     - BUFx2 driver, 5 or 10 fF load

The driver is ``BUFx2_ASAP7_75t_L`` on every input. ``scan_en`` and ``test_mode``
are held constant in each mode and are not timed. The mode SDCs carry these
budgets for timing the block alone with its netlist and SPEF. The timing models
give the block's side of each port from the pin itself, so a chip timed with
them needs no budgets.

Scan
----

The block has 32 scan chains against a limit of 500 flops each. Chain 0 holds the
80 ``apb_clk`` flops, and chains 1 to 31 hold the 7,745 ``clk`` flops, 249 or
250 each. The scan flops have only an inverting output, so the five chains of
249 flops (1, 7, 13, 19 and 25) invert the shifted data and the others pass it
straight. The six reset synchronizer flops are in no chain. The flow's chain
report lists each chain's first and last flop and whether it inverts, and the
chain table in the base flow's results gives every chain in order.

To shift the chains:

- hold ``test_mode`` and ``scan_en`` at 1, which opens every clock gate;
- run ``clk`` and ``apb_clk`` in phase from the tester at 10 ns;
- hold ``rst_n`` and ``apb_rst_n`` high and every functional input steady,
  and change them only between shifts;
- drive ``scan_in[i]`` before each rising edge and sample ``scan_out[i]``
  after it (the shift testbench samples at the falling edge).

A chain delivers its first bit after as many cycles as it has flops, so 250
cycles flush every chain. The scan shift on the base database traced the 32
chains in the gate netlist, found them as the chain report gives them, and
shifted a pattern of its own through each in simulation. All 7,825 flops were
flushed, and the longest chain has 250.

Power
-----

VDD and VSS are pins on the block's M9 straps, 1.6 um wide, which run the height
of the core with one pair every 10.8 um: 41 VDD straps from x = 10.26 to
442.26 um and 42 VSS straps from x = 4.86 to 447.66 um. The grid is frozen with
the base revision, so both revisions have the same straps.

The sign-off drop analysis feeds each rail where the chip's bumps are assumed to
land. Each rail has 16 um pads on a 50 um grid over the block, in two rows, with
the VSS grid shifted by half a pitch along the strip. A pad contacts every M9
strap of its net under it, and each such strap is fed at five points over the
pad's height. The chip's bump plan must give each rail at least this density
over the block, or the drop figure does not hold.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres along the strip (um)
     - Rows (um)
     - Bumps
     - Feed points
   * - VDD
     - 14.948 + 50 k, k = 0 to 8
     - 27.92 and 77.92
     - 18
     - 140
   * - VSS
     - 39.948 + 50 k, k = 0 to 8
     - 27.92 and 77.92
     - 18
     - 130

In a hierarchy the static drop limit is shared out between the levels. The bumps
land on the block's own M9 straps with no chip grid between, so the block's share
is the whole path from the bump contact to the cells, and its limit is 3% of
0.7 V (21 mV) on each rail. The drop in the package and the bumps is the chip's
share and lies outside this figure. The current that the grid was sized for is
derived in the physical design notes (Power grid).

The sign-off of the base revision measured 89.0 mW at the
typical corner on the workload, 66.8 mW of it in the macros, and a worst static
drop of 15.2 mV (2.17%) on VDD at ``clkbuf_5_14_0_clk_regs`` and 14.6 mV
(2.08%) on VSS at ``u_way0.u_age``. That is the block's share of the chip's
drop budget at these feed points. The 1.0 GHz revision measured 91.6 mW, 68.3
mW of it in the macros, and 15.8 mV (2.26%) on VDD and 14.9 mV (2.12%) on VSS
at the same places.

Views
-----

Each revision's views are written by one make target into a folder of their own.

.. list-table::
   :header-rows: 1

   * - Target
     - Database read
     - Folder
   * - ``make handoff-base``
     - ``HANDOFF_BASE_DATABASE``, by default ``build/flow/results/asap7/mgt/eco/6_final.odb``
     - ``build/handoff/base``
   * - ``make handoff-eco1g``
     - ``ECO1G_DATABASE``, by default ``build/flow/results/asap7/mgt/eco1g/6_final.odb``
     - ``build/handoff/eco1g``
   * - ``make handoff``
     - Both
     - Both

``HANDOFF_DIR`` moves the folders and ``HANDOFF_THREADS`` sets the threads of
each session (``FLOW_THREADS`` by default). With the default databases the
targets first build the revision (``make eco`` or ``make eco1g``). A database
given with ``HANDOFF_BASE_DATABASE`` or ``ECO1G_DATABASE`` is only read, and a
missing one, or one without its GDS, fails the target. The views are written to
``<revision>.partial`` and replace the revision's folder only once every view is
written and checked, and the session logs go to ``logs/<revision>``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``mgt.gds``
     - The revision's ``6_final.gds``, copied
   * - ``mgt.lef``
     - Abstract with every pin, VDD and VSS included, and the obstructions
   * - ``netlist/mgt.v``
     - Gate netlist without fillers, decaps and taps
   * - ``netlist/mgt_physical.v``
     - Every cell with its supply connections, for LVS
   * - ``spef/mgt_slow.spef``, ``mgt_typical.spef``, ``mgt_fast.spef``
     - Parasitics extracted with the platform's rules
   * - ``lib/mgt_slow.lib``, ``mgt_typical.lib``, ``mgt_fast.lib``
     - Timing models at SS, TT and FF, functional mode
   * - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - The SDC of each mode with the revision's period, as OpenROAD writes it

Each step runs in an OpenROAD session of its own (``flow/handoff_*.tcl``):

- The extraction reads the database and writes the SPEF, and never writes the
  database back, since the extractor rewrites the wires that it reads.
- The abstract is written with ``write_abstract_lef -bloat_occupied_layers``,
  and the netlists with ``write_verilog``.
- Each mode's SDC is read with the three corners and their SPEF loaded,
  because the port delays refer to the register nearest the mean clock arrival
  at every corner. The 1.0 GHz revision sets ``clk_period`` to 1000.0
  before the functional SDC is read.
- Each Liberty model is written with ``write_timing_model`` in a session that
  loads one corner's libraries and reads the SPEF for that corner. The
  functional SDC of the revision is read without its ``set_driving_cell`` lines,
  because a driver's delay would otherwise enter every arc from an input, and
  through the ``clk`` pin every clock-to-output arc.

The target fails where a session fails or a check finds a fault:

- the rules hold more than one RC model, or the SPEF has no nets;
- a terminal of the block has no pin shape in the abstract, or the abstract has
  no power or no ground pin;
- the core clock's period is not the revision's;
- a net with loads has no parasitics or only some, or an input port still has a
  slew;
- a view is missing or empty, the models' signal pins differ from the
  abstract's, the three models differ in their arcs, an output has no
  clock-to-output arc, or a clock-to-output delay at 5 fF does not fall from SS
  to TT to FF.

Every check but two was seen to fail on a bad input:

- a missing database, and a database without its GDS;
- an unrouted database, from which the extraction wrote no SPEF;
- a synthesized database, whose pins have no shapes yet, a database with the
  shapes of one pin removed, and one whose VDD terminal was marked as a signal;
- a rules file with two models;
- an older functional SDC that sets ``clk_period`` itself, with which the session
  kept 1041.7 ps;
- a SPEF with one loaded net taken out, and one with a load of a net taken out;
- an SDC whose ``set_driving_cell`` lines were indented past the filter;
- a missing fast model, a fast model that was a copy of the slow one, one with
  a table on two lines, one with its cell renamed and one with a setup table
  taken out, an abstract with a pin renamed, and models whose clock arc of
  ``res_valid`` was made a falling-edge arc.

The two that were not seen to fail guard the format of the parasitic annotation
report.

``make handoff-base`` on build C's base database, with 8 threads while the
same build's second 1.0 GHz round ran beside it (before its route), took 4 min 9 s.
Its steps took these times.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - Extraction
     - 24
   * - Abstract
     - 6
   * - Netlists
     - 3
   * - SDC, functional mode
     - 67
   * - SDC, shift mode
     - 69
   * - Liberty at SS, TT and FF
     - 24, 22 and 25

The models of the base database give these clock-to-output delays at 5 fF, over
every output of each clock.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ps)
     - ``apb_clk`` (ps)
   * - SS
     - 551.8 to 879.4
     - 159.2 to 185.0
   * - TT
     - 419.8 to 651.5
     - 113.9 to 131.2
   * - FF
     - 345.4 to 543.4
     - 87.8 to 100.2

The 1.0 GHz revision's models give 547.4 to 879.7 ps (``clk``) and 159.1 to
184.9 ps (``apb_clk``) at SS, 417.0 to 651.7 and 113.8 to 131.2 ps at TT, and
343.2 to 543.4 and 87.8 to 100.2 ps at FF. ``make handoff-eco1g`` took 3 min
49 s beside the revision's sign-off.

Limits of the views
-------------------

- The SRAM views are typical only, so every model carries the same SRAM timing
  at SS, TT and FF, and the figures that rest on the SRAMs are estimates. The
  block's constraints cover them with a 10% derate, which the models leave out
  (next item).
- ``write_timing_model`` leaves out the SDC's derates. On the second route's
  database the SS model came out the same with and without them, so the chip must apply its
  own margin to the block's arcs.
- The models are written per corner, each from that corner's libraries alone.
  They start at the pins with an ideal input transition, and their setup and
  hold checks do not depend on the transition. In an FF model of the second
  route's database made with the drivers left in, every clock-to-output arc was 5.9 to
  7.2 ps longer, and the setup and hold checks moved by up to 19 ps.
- The models hold the functional mode only. Scan shift is timed with the shift
  SDC, the netlist and the SPEF.
- The reset pins carry the setup check of their synchronizer's first flop, which
  an asynchronous reset need not meet.
- VDD and VSS appear in the models as input pins without arcs, not as supply
  pins.
- The platform's extraction rules hold one RC model, so the three SPEF files hold
  the same parasitics, and the corners differ only in their cell libraries.
- The port delays of the mode SDCs refer to register clock pins inside the block,
  so these SDCs apply only together with the block's own netlist.
- The shift SDC bounds the clock crossings by 1041.7 ps in both revisions.
