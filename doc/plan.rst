Design plan
===========

The multicast group table (MGT) answers one IGMP/MLD snooping lookup per core
clock for a 48-port switch. A lookup hashes (VLAN, group) to an index in a
4-way table, compares the four stored keys, and follows the hit entry's chain
of source buckets until it finds the packet's source. The result is the egress
port mask. The CPU writes the table over APB, and an aging sweep removes ports
whose membership has not been refreshed.

The block is one flat level, ``mgt``, in ASAP7 with 14 fakeram macros. The base
revision is signed off at 960 MHz. A second revision is brought to 1.0 GHz by
timing ECO on the frozen base database. What is seen at the ports and
registers is given in the interface specification. This document gives the
implementation and derives its sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``mgt``
     - Top level, reset synchronizer of the core domain
   * - ``mgt_ingress``
     - Input registers, admission of lookups, walk and maintenance slots, result credits
   * - ``mgt_hash``
     - Key build and CRC-8 index
   * - ``mgt_way`` (4)
     - Key, mode/head and age macros of one way, key compare, member reduce, hit gating, aging slice, staging registers
   * - ``mgt_select``
     - Way-hit select, multiple hit, mode and head
   * - ``mgt_source``
     - Source macros, two source compares, listed select, staging registers
   * - ``mgt_walk``
     - Walk-context file, walk scheduling, walk decision
   * - ``mgt_merge``
     - Mask merge and prune
   * - ``mgt_result``
     - Output register and 16-entry result buffer
   * - ``mgt_maint``
     - Table clear, aging timer and sweep, CPU commands
   * - ``mgt_regs``
     - Registers, counters, register bus
   * - ``mgt_apb``
     - APB4 slave and the crossing to the core clock
   * - ``mgt_sram_*``, ``mgt_clock_gate``, ``mgt_sync``, ``mgt_reset_sync``
     - Wrappers of macros, clock gates and synchronizers

Pipeline
--------

Edges are counted from the request transfer at E0. Each stage is captured at the
edge given, by flops or by a macro's own input registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Captured at
     - Work
     - Placed
   * - S0
     - E0
     - Request into the input registers
     - North band
   * - S1
     - E1
     - Key build, CRC-8 hash, slot choice
     - Select channel
   * - S2
     - E2
     - Index and controls to the 12 group macros, key copies into each way
     - Select channel to ways
   * - S3
     - E3
     - Group read, 128-bit compare in each way, way-hit select
     - Ways to select channel
   * - S4
     - E4
     - Head or walk pointer to the two source macros
     - Select channel to east end
   * - S5
     - E5
     - Source read, two 128-bit compares, listed select, walk decision
     - East end
   * - S6
     - E6
     - Mask merge, prune, result into the output register or buffer
     - East end

A first-bucket lookup with ``res_ready`` high transfers its result at E7, so the
latency is 7 cycles against the limit of 9. The two spare cycles are kept for
retiming that placement may ask for.

Slots and walks
~~~~~~~~~~~~~~~

One slot enters S1 in each cycle. It is a lookup, a walk step, a maintenance
operation or empty, and it owns the macros that its stage reaches. Only the
maintenance engine writes macros, so reads never race with writes of another
slot.

A lookup takes a result credit and a walk-context reservation at its request
transfer. A credit returns when the result transfers, and a reservation when
the result is formed at the end of the walk. There are 16 credits, and the
result buffer holds 16 entries. One of them always stays free, because the
output register holds a result whenever the buffer does, so equal pointers
always mean an empty buffer. At E5 a lookup whose source was not
in its first bucket and whose bucket has a next pointer turns its reservation
into a walk context. The others release it. A waiting context asks for a walk
slot, and walk slots go ahead of new lookups, so each further bucket costs one
admission cycle. Walk slots of different contexts follow each other through the
pipeline, and the source macros serve one bucket per cycle.

At full rate a first-bucket lookup holds its credit for about 8 cycles and its
reservation for 6, so 16 credits leave room for ``res_ready`` falling.

The walk-context file has ``WALK_CONTEXTS`` entries, 8 as set after the first
synthesis (see Size). An entry
holds the tag, ingress port, prune bit, source, member and mode masks, pointer
and step count, about 265 flops. The file has one write port and two read ports
(the slot request and the decision at S5), and each entry is clock-gated.

Maintenance
~~~~~~~~~~~

The maintenance engine takes at most one slot in any 256 cycles, outside the
clear after reset. It serves the aging sweep and the CPU commands one at a time.

- The sweep reads the four AGE words of one index in one slot and writes the
  decremented counts back in a later slot. A sweep takes 512 slots, or about
  131,100 cycles at the 256-cycle spacing.
- Staging registers sit beside their macros, in each way and at the source end.
  They are filled and read 32 bits at a time over one CPU bus along the strip,
  so a maintenance slot sends only an index and controls along the strip.
- After a core reset the engine writes zero to all 256 indices of all 14
  macros, one index per cycle, before the first lookup is admitted.

Maintenance costs at most 1 cycle in 256, so sustained first-bucket throughput
is at least 255/256, or 996.1 lookups per 1,000 cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - LEF size (um)
   * - fakeram_256x128
     - 4
     - KEY words
     - 16.72 x 84.0
   * - fakeram_256x64
     - 4
     - MH words
     - 16.72 x 42.0
   * - fakeram_256x128
     - 4
     - AGE words
     - 16.72 x 84.0
   * - fakeram7_256x256
     - 1
     - SRCADDR words
     - 33.25 x 84.0
   * - fakeram_256x128
     - 1
     - SRCLIST words
     - 16.72 x 84.0

The macros cover 18,242 um2. Their Liberty is typical only, with 218 ps access
and 50 ps setup and hold, so timing derates them by 10% at every corner. The
figures that depend on them are estimates.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 1.0417 ns (1.000 ns in the ECO revision)
     - 10 ns
   * - ``apb_clk``
     - ``apb_clk``
     - 8 ns
     - 10 ns

In ``shift`` both clocks come from the tester, ``scan_en`` and ``test_mode`` are
1 and every clock gate passes its clock. The functional clocks are
asynchronous, and every path between them is a synchronized crossing bounded by
a maximum delay.

Resets
~~~~~~

Each reset pin is sampled by a two-flop synchronizer of its own clock, on
assertion and on release, so every flop of the domain enters and leaves reset at
the same edge. All other flops use a synchronous reset, since no ASAP7 scan flop
has an asynchronous one. ``req_ready`` and ``res_valid`` are flops ANDed with
the synchronizer's output flop, so they fall at the edge at which the reset
takes effect and never inside a cycle.

The APB crossing has a half on each clock. Both halves are reset only by the
APB reset. The core half takes the APB domain's synchronized reset through a
second synchronizer on ``clk``, so it is reset and released after the APB half.

The minimum reset lengths follow from the synchronizers.

- ``rst_n``: two synchronizer stages, the edge at which the synchronous resets
  apply, and one cycle for the sampling of an asynchronous edge, or 4 ``clk``
  cycles.
- ``apb_rst_n``: two stages and the reset edge, or 3 ``apb_clk`` cycles
  (24 ns). The core half then sees the synchronized APB reset for at least
  16 ns, which covers its two stages and reset edge (3.1 ns at 960 MHz) with
  room for ``clk`` as slow as 250 MHz.

In ``test_mode`` the synchronizers are bypassed, and they are the only flops
outside the scan chains.

Timing budgets
--------------

Stage paths at SS (0.63 V, 100 C) in LVT, with 5% OCV, 30 ps of uncertainty,
setup, and the early SRAM clock, estimated from the Liberty tables:

.. list-table::
   :header-rows: 1

   * - Stage
     - S1
     - S2
     - S3
     - S4
     - S5
     - S6
   * - Path (ps)
     - 615
     - 425
     - 725
     - 440
     - 705
     - 430

S3 is the tightest. It holds 240 ps of derated macro access, the 128-bit
compare in five levels, the hit fan-out across the way, about 110 um of wire
back to the select channel and the select itself. Every stage fits the
1,000 ps of the ECO revision.

Request and result ports have 40% of the period outside the block and 60%
inside, and the APB ports 45% outside and 55% inside.

The SRAM clock pins are taken off the tree about 65 ps at SS (at least 35 ps at
FF) ahead of the register leaves. This covers the macros' 50 ps hold at FF and
gives the read paths that time. The paths into the macros keep more than
400 ps of setup slack to pay for it.

The clock raise from 1.0417 to 1.000 ns takes 41.7 ps from every internal path
and 25 ps from every port path. The base flow therefore repairs setup with
60 ps of margin, so that the ECO starts from few failing endpoints. The ECO may
resize, swap or add at most 5% of the frozen base's standard cells, counted
without filler, decap and tap cells: 2,399 of the 47,989 of the third route's
base. ``scripts/eco_count.py`` counts them by instance name and master and
fails above 5%. That allows at most about 5 points more SLVT, so the base
revision keeps SLVT near 20% of cells against the 35% cap.

The ECO runs in rounds, each on the database of the one before. After every
round the cell count and the SLVT share are checked, ``scripts/frozen_macros.py``
holds the 14 macros to the base (same instances, masters, origins, orientation
and placement status), and the sign-off's ``equiv`` and ``rtl`` prove the
round's database equivalent to the synthesized netlist and to the frozen RTL,
before the next round starts. The sign-off of the revision holds its logic,
pins, pin order, outline and clock tree to the base (``frozen``), and the layers
that only the power grid uses, V7, M8, V8 and M9, since the rounds route signals
on M2 to M7.

Power and drop
--------------

.. list-table::
   :header-rows: 1

   * - Part
     - Typical power (mW)
   * - 4 fakeram_256x64 at 3 mW
     - 12
   * - 9 fakeram_256x128 at 5 mW
     - 45
   * - 1 fakeram7_256x256 at 9 mW
     - 9
   * - Logic and clock tree, estimate
     - 45 to 65
   * - Total
     - 110 to 130

The fakeram Liberty already draws about 2.7 mW per macro at 960 MHz when
clocked every cycle (1.345 pJ per edge and 129 uW of leakage). The sign-off
power therefore adds only the rest of each macro's figure: 0.3, 2.3 and 6.3 mW.

The grid is sized for 4% more than the base figure, since it is frozen before
the clock is raised. At about 125 mW over 0.049 mm2 the block draws about
2.5 W/mm2, so the feed model matters. The drop analysis feeds each rail at
points that model pad-wide bump contacts at a pitch of 50 um or less, as the
integration notes describe, and the limit is 3% of 0.7 V, or 21 mV.

Scan
----

Flops are swapped to SDFH scan flops after the floorplan and stitched by
location after global placement. About 8,000 flops in 31 core chains give about
260 flops a chain, well inside the limit of 500. Chain 0 carries the
``apb_clk`` flops (about 200). No chain ends on the first stage of a
synchronizer.

Size
----

``WALK_CONTEXTS`` is the parameter that moves the size most. Each context adds
263 flops and about 470 cells.

.. list-table::
   :header-rows: 1

   * - ``WALK_CONTEXTS``
     - Synthesized cells
     - Flops
   * - 16
     - 39,643
     - 9,853
   * - 24
     - 43,399
     - 11,957

Both counts come from the flow's synthesis at 960 MHz with 16 result credits.
Even 24 contexts stay below the planned 50,000 cells, but the pipeline cannot
use more than 8 of them at once. A context is held from the request transfer
until the result is formed. At most two requests wait in the input and skid
registers, and the slots admitted in the last six cycles hold the rest. Walk
steps go ahead of new lookups, so walks can never hold more slots than the
six-cycle loop has. Simulation of long, looping and back-to-back chains with
``res_ready`` high and low never held more than 8. Entries beyond 8 would be
logic that no input can reach, so ``WALK_CONTEXTS`` is 8, the smallest value
accepted, and the block is smaller than planned. The figures are in the run
records.

Outline
-------

The outline follows from the cell and macro areas at 52% starting utilization
and a strip of 4.5 to 1. It was fixed at RTL freeze from the areas of the frozen
netlist, as the flow's synthesis measured them:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized standard cells
     - 4,951.7 um2
   * - Scan twins of 7,831 flops (SDFH against DFFHQN)
     - 570.9 um2
   * - Cells with scan
     - 5,522.6 um2
   * - 14 macros
     - 18,242.3 um2
   * - Core at 52%: (5,522.6 + 18,242.3) / 0.52
     - 45,701.7 um2
   * - Height at 4.5:1: sqrt(45,701.7 / 4.5) = 100.78 um, rounded up to a
       multiple of 2.16 um (rows and M4 tracks)
     - 101.520 um
   * - Width: 45,701.7 / 101.52 = 450.18 um, rounded up to a multiple of
       0.432 um (sites and M5 tracks)
     - 450.576 um
   * - Core
     - 450.576 x 101.520 um, 45,742 um2
   * - Die, with 2.16 um from die to core on each side
     - 454.896 x 105.840 um
   * - Starting utilization
     - 51.95%

The plan's estimate of about 471 x 105 um assumed about 7,400 um2 of cells;
the block came out smaller (see Size). The floorplan script keeps the frozen
outline whatever the netlist, and stops if a later netlist would start above
54%. The physical design notes give the macro row, the channels, the pins, the
power grid and the tracks at each cut along the strip.
