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
called the base database here. The clock report at each corner and the scan
shift were run on it. The 1.0 GHz revision's figures, where they differ, come
from its final database (flow variant ``eco1g``) of the same build. The timing
models, the model check and the drive figures of the pins come from build E, a
clean build at commit cbdb85e whose base revision gave the same sign-off
figures as build C (Timing models).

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
database, with extracted parasitics, gives the following for ``clk``. The clock
tree paths are those of build E's models of the base revision at a clock
transition of 2 ps (Timing models).

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival (ps)
     - Register skew (ps)
     - SRAM clock pins (ps)
     - SRAM lead over the mean (ps)
     - Clock tree path of the models (ps)
   * - SS
     - 403.6
     - 139.2
     - 254.6 to 323.1
     - 60.4 to 132.2
     - 302.8 to 498.2
   * - TT
     - 312.4
     - 122.5
     - 195.5 to 246.2
     - 50.9 to 104.1
     - 232.6 to 399.0
   * - FF
     - 261.6
     - 115.2
     - 162.5 to 202.9
     - 46.0 to 88.6
     - 193.4 to 347.7

The 1.0 GHz revision keeps the tree unchanged. Its mean register arrival is
403.7, 312.6 and 261.7 ps at SS, TT and FF, its SRAM clocks lead by 60.5 to
131.9 ps at SS and 46.1 to 88.2 ps at FF.

The 14 SRAM clock pins are taken off the tree on branches of their own that lead
the registers on purpose. The lead covers the macros' 50 ps hold and gives the
read paths that time, and the worst hold slack at an SRAM input was +44.1 ps at
FF (``u_way2.u_mh``). The base revision's ECO resizes an SRAM clock tap that
leads by less than 40 ps at FF; in this build every tap led by more, and none
was resized. The clock tree path of the timing models runs from the earliest
early to the latest late arrival at the flops, with the derates, so it is wider
than the register skew, and the SRAM taps lie below it. The chip should balance
``clk`` to the mean register arrival of the table and must leave the SRAM taps as
they are. The ``apb_clk`` tree serves 80 flops, and its clock tree path in the
models is 53.0 to 64.6 ps at SS and 33.0 to 40.7 ps at FF.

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
each OpenROAD session (``FLOW_THREADS`` by default). With the default databases
the targets first build the revision (``make eco`` or ``make eco1g``). A
database given with ``HANDOFF_BASE_DATABASE`` or ``ECO1G_DATABASE`` is only
read, and a missing one, or one without its GDS, fails the target. The views are
written to ``<revision>.partial`` and replace the revision's folder only once
every view is written, checked and has passed the model check, and the session
logs go to ``logs/<revision>``. ``make signoff`` writes both revisions' views
before their sign-off runs.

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
   * - ``lib/mgt_<mode>_<corner>_late.lib``
     - Timing model of the late (max) timing, for each mode (``func``,
       ``shift``) and corner (``slow``, ``typical``, ``fast`` for SS, TT, FF)
   * - ``lib/mgt_<mode>_<corner>_early.lib``
     - Timing model of the early (min) timing, likewise
   * - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - The SDC of each mode with the revision's period, as OpenROAD writes it

The abstract and the twelve timing models of each revision are also committed,
in ``views/base`` and ``views/eco1g``. Each names its generator in its first
lines, and the sign-off of each revision compares them with the ones that
``make signoff`` has just written from the signed-off database (the check
``rebuilt``). The GDS, netlists and SPEF are not committed.

Each step runs in a session of its own:

- The extraction (``flow/handoff_extract.tcl``) reads the database and writes
  the SPEF, and never writes the database back, since the extractor rewrites
  the wires that it reads.
- The abstract is written with ``write_abstract_lef -bloat_occupied_layers``
  (``flow/handoff_lef.tcl``), and the netlists with ``write_verilog``.
- Each mode's SDC is read with the three corners and their SPEF loaded,
  because the port delays refer to the register nearest the mean clock arrival
  at every corner. The 1.0 GHz revision sets ``clk_period`` to 1000.0
  before the functional SDC is read.
- The timing models come from the project's own sweep of the block's timing
  (next section), in OpenROAD sessions on two threads each
  (``MODEL_THREADS``), at most three at once for the base revision, whose
  hand-off runs beside the 1.0 GHz routes (``HANDOFF_BASE_JOBS``), and six for
  the 1.0 GHz revision (``HANDOFF_ECO1G_JOBS``).
- ``scripts/handoff_check.py`` checks the views, and the model check
  (``make model-check``, below) compares the models with the netlist.

Timing models
-------------

The models say what the block's own timing says at its pins. They are written
by ``scripts/write_model.py`` from a sweep in OpenROAD
(``flow/handoff_model.tcl``) that loads one corner's libraries, the database,
that corner's SPEF and the mode's SDC of the hand-off. The SDC keeps its clocks,
case analysis, exceptions and derates (5% early and late on cells and wires, 10%
on the SRAM delays), and loses its port delays, drivers, loads and clock
uncertainty, which are the chip's. Every port of a clock gets a delay of 0 on
that clock, so that a slack at a pin is the block's own requirement or delay.
No part of the models comes from ``write_timing_model``.

.. list-table::
   :header-rows: 1

   * - Pins
     - Arcs
     - Tables
   * - Inputs of a clock
     - ``setup_rising`` and ``hold_rising`` on the clock's pin
     - Data pin transition by clock pin transition
   * - Outputs of a clock
     - ``rising_edge`` from the clock's pin
     - Clock pin transition by output load, delay and transition
   * - ``clk``, ``apb_clk``
     - ``min_clock_tree_path``, ``max_clock_tree_path``
     - Clock pin transition
   * - ``rst_n``, ``apb_rst_n``, ``scan_en``, ``test_mode``, unread inputs
     - None
     -

The transition axis is 2, 5, 10, 20, 40, 80, 160 and 320 ps, and the load axis
1, 2.5, 5, 10, 20 and 40 fF. The SDC's ``BUFx2_ASAP7_75t_L`` driver makes 3.2
to 172.7 ps at the pins of the base revision over the three corners (3.2 ps at
FF on the shortest wire, 172.7 ps at SS on the longest), and its loads are 5 and 10 fF, so
both lie inside the axes with room on both sides. Every input has
``max_transition`` at 320 ps and every output ``max_capacitance`` at 40 fF.

- A Liberty arc holds one delay table. The late model holds the late delays and
  transitions of the clock-to-output arcs, which setup at the neighbour needs,
  and the early model the early ones, which hold needs. The checks and the
  clock tree paths are the same in both. The chip reads the late model as the
  library of max timing and the early one as that of min timing (in OpenSTA,
  ``read_liberty -max`` and ``read_liberty -min``). Two arcs between the same
  pins in one file do not serve, because OpenSTA keeps only the first.
- The checks and delays carry the derates. The chip must not derate the
  model's arcs again.
- An input pin's capacitance is the lumped load at which the SDC's driver
  makes the same transition at the pin as it makes through the pin's wire in
  the block, for a rise and a fall (``rise_capacitance``,
  ``fall_capacitance``). A stronger driver sees more of the wire. An output
  pin has no capacitance, because the block's wire to the pin is in the delay
  tables.
- The clock tree paths are the earliest early and the latest late arrival of
  the clock's rising edge at the block's flops. The SRAM clock pins lead the
  flops on purpose and are not in the range. The chip should balance ``clk``
  to the mean register arrival of the table in Clocks.
- VDD and VSS are the primary power and ground pins, with VDD at the corner's
  nominal voltage, and every signal pin names them.
- In shift mode every scan input and output has its arcs: the sweep reads the
  sequential libraries as the sign-off does, so the clock reaches the
  registers behind the clock gates (Model check).

The late models of the base revision give these clock-to-output delays at a
clock transition of 2 ps and a load of 5 fF, over every output of each clock,
in functional mode (``scripts/handoff_check.py``).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ps)
     - ``apb_clk`` (ps)
   * - SS
     - 591.4 to 925.2
     - 168.9 to 195.9
   * - TT
     - 452.2 to 698.7
     - 120.9 to 139.2
   * - FF
     - 373.5 to 599.3
     - 93.3 to 106.5

The resets carry no check. What the chip must give them:

- ``rst_n`` and ``apb_rst_n`` may assert and release at any time with respect to
  their clocks, because each is sampled by a two-flop synchronizer of its own
  clock. Each must stay low for the time given in Resets, with its clock
  running.
- The transition at each reset pin must stay within the axis (320 ps), so that
  the block's own bound on the wire to its synchronizer, one cycle of the
  reset's clock, holds. The model check times that bound at every check point.
  On the base revision the worst slack of the bound was 904.2 ps (``rst_n``, SS,
  functional mode) and 7,960.3 ps (``apb_rst_n``).
- In shift mode the tester holds both resets inactive while the chains shift
  and changes them only between shifts. The bound is then one tester period.
- ``scan_en`` and ``test_mode`` are held at 0 in functional mode and at 1 in
  shift, and have no arcs in either.

Model check
-----------

``make model-check`` (and every ``make handoff``) times the block's ports twice
at each corner in each mode, for each revision, in OpenROAD's timer
(``flow/model_check.tcl``): once with the gate netlist and the corner's SPEF as
the top, and once with a small top that holds one instance of the models with
the same ports. Both runs have the same clocks at the pins and the same context,
which is the mode's SDC without its port delays, drivers, loads and clock
uncertainty, and a delay of 0 at every port of a clock. The netlist run keeps the
SDC's derates. The model run sets the derate of the model's cell to 1, because
the models carry them.

The check points lie between the axes' points: input transitions and output
loads of 3 ps and 1.6 fF, 28 ps and 7 fF, 113 ps and 14 fF, and 226 ps and
28 fF, each with clock transitions of 3, 28 and 113 ps, and then the SDC's own
context, the ``BUFx2_ASAP7_75t_L`` driver on every input and the SDC's loads.
At each point ``scripts/model_check.py`` compares every input's setup and hold
slack for a rise and a fall, every output's late and early clock-to-output
delay and late transition, and each clock's earliest and latest arrival at the
flops, taken in the model run as the arrival at the model's clock pin and its
clock tree path. It fails where the model is more optimistic than the netlist by
more than 2 ps or 1% of the arc's value, whichever is larger, where a reset
carries an arc, where the SDC driver's transitions do not lie inside the axis,
or where the block's own bound on a reset wire fails.

Both the sweep and the check read the kit's sequential libraries as run-time
copies without the clock gates' enabled-arc condition
(``scripts/clock_gate_liberty.py``), as the sign-off's timing does. With the
condition, OpenROAD's timer disables the gates' unconditional clock arc by the
shift SDC's constant test enable, and no rising clock reaches the 2,072 of
7,763 ``clk`` registers behind the gates in shift.

On the final databases of build E (a clean checkout of commit cbdb85e, whose
stage inputs are those of the commits that carry the models;
``runs/models_second.rst``), ``make handoff-base`` and ``make handoff-eco1g``
at commit c913608 wrote the committed views, and the check passed at every
corner in both modes of both revisions. The two revisions and the two modes
gave the same largest figures, but for the FF corner's optimism:

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest optimism (ps)
     - Largest pessimism (ps)
   * - SS
     - 1.35, ``scan_in[17]`` hold rise, SDC driver and loads
     - 2.04, ``apb_prdata[16]`` rise transition, 28 fF
   * - TT
     - 1.04, ``res_mask[31]`` fall early delay, 28 fF
     - 1.96, ``res_mask[31]`` rise transition, 28 fF
   * - FF
     - 1.00 (base), 1.01 (1.0 GHz), ``res_mask[31]`` fall early delay, 28 fF
     - 1.92, ``res_mask[31]`` rise transition, 28 fF

Each comparison holds 29,640 figures, in each mode, at 13 contexts.

Release 1.3's build F, a clean checkout of commit c913608, wrote the same
views from its own databases (the sign-off's ``rebuilt`` check, 13 of 13 for
each revision), and its model checks, inside ``make handoff`` and again as
``make model-check``, passed with the same figures (``runs/release_1_3.rst``).
Release 1.4's build G, at commit 6946098, wrote them again, and the model
checks inside its ``make handoff`` passed with the same figures
(``runs/release_1_4.rst``).

``make handoff-base`` and ``make handoff-eco1g`` on build E's databases ran side
by side at four sessions each, from 14:25 to 14:44 and 14:49: extraction,
abstract, netlists and SDC about 2.5 min, the sweeps 270 to 316 s each, and
the check about 5 min.

Limits of the views
-------------------

- The SRAM views are typical only, so every model carries the same SRAM timing
  at SS, TT and FF, and the figures that rest on the SRAMs are estimates. The
  models carry the block's 10% derate on them.
- The platform's extraction rules hold one RC model, so the three SPEF files hold
  the same parasitics, and the corners differ only in their cell libraries.
- The models hold the block's timing only within their axes (2 to 320 ps, 1 to
  40 fF). Outside them a timer extrapolates the tables.
- An input's capacitance is fitted to the SDC's ``BUFx2_ASAP7_75t_L`` driver.
  On the inputs with long wires it lies below the net's total capacitance
  (18.5 and 16.8 fF, for a rise and a fall, against 25.4 fF on ``scan_in[9]``
  of the base revision at SS), because the driver sees the wire through its
  resistance. A much stronger
  driver sees more of the wire than the model gives.
- The timer that the sign-off uses reduces a net's parasitics once, with the
  pin loads of that moment, and keeps that reduction when a load changes later.
  The sweep and the model check read the SPEF again after every change of the
  output loads for that reason. A timer at the chip level that behaves alike
  times the block's outputs as they were first loaded.
- The sweep and the check read the kit's sequential libraries without the clock
  gates' enabled-arc condition (Model check), so that the clock passes the
  gates in shift. A timer at the chip level that reads the kit's libraries as
  they are, with the block's shift SDC, stops the clock at the gates; the
  models do not depend on that, since they carry the block's timing.
- The port delays of the mode SDCs refer to register clock pins inside the block,
  so these SDCs apply only together with the block's own netlist.
- The shift SDC bounds the clock crossings by 1041.7 ps in both revisions.
