Physical design
===============

The block is one flat level in ASAP7 with 14 fakeram macros. It is a strip about
4.5 times as long as it is tall, between the parser to the north and multicast
replication to the south. The macros stand in one row along the south edge, the
logic sits in channels between them and in a band above them, and requests enter
from the north while results leave to the south at the east end. The flow is
OpenROAD-flow-scripts with the project's hooks in ``flow/``, and ``flow/floorplan.py``
derives the outline, the macro places and the pin regions from the synthesized
netlist.

Outline
-------

The outline follows from a starting utilization of 52%, counted as the cell area
after synthesis with every flop already a scan flop, plus the macros, over the
core area. The synthesis at 8 walk contexts gives the figures below. The
generator rounds the height to 2.16 um, where rows and M4 tracks meet, and the
width to 0.432 um, where sites and M5 tracks meet.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area after synthesis
     - 4,952 um2
   * - Scan growth (DFFHQNx1 to SDFHx1)
     - 571 um2
   * - Macro area (LEF)
     - 18,242 um2
   * - Core area at 52%
     - 45,702 um2
   * - Core
     - 450.576 x 101.520 um
   * - Die (2.16 um margin)
     - 454.896 x 105.840 um

The outline is recomputed from each synthesis until the RTL is frozen. After that
the generator is given the frozen width and height.

Macro row
---------

Every macro is 84 um tall except the mode/head macros, which are 42 um tall and
stand in pairs, 0.48 um (10 M4 tracks) apart. Abutted, the lowest read pin of
the upper macro breaks M4 spacing to the blockage of the lower one. An 84 um macro leaves no room for logic beside it in a core of
104 um, so all 14 stand in one row flush with the south core edge. Their pins are
all on one vertical edge on M4, so each macro turns that edge to the channel that
it serves (R0 faces west, MY faces east), and the other edges meet back to back.

.. code-block:: text

   x (um)  2   18  35   54  71  88  106 123 139   172 189 205  224 241 257  276 293 326              435 452
           +------+---+----+---+---+----+---+---+-----+---+---+----+---+---+----+---+---+----------------+---+
   band    | APB  |     request registers, hash, admission, CPU bus, key and S4 buses along the strip      |   |
           |      +---+----+---+---+----+---+---+-----+---+---+----+---+---+----+---+---+----------------+   |
   row     | regs |key| ch |age|key| ch |age|mh1| sel |mh3|key| ch |age|key| ch |age|src| walk contexts  |src|
           | maint| 0 | 0  | 0 | 1 | 1  | 1 |mh0| ect |mh2| 2 | 2  | 2 | 3 | 3  | 3 |adr| result, merge  |lst|
           |      |MY |    |R0 |MY |    |R0 |MY |     |R0 |MY |    |R0 |MY |    |R0 |MY |                |R0 |
           +------+---+----+---+---+----+---+---+-----+---+---+----+---+---+----+---+---+----------------+---+

Each macro is found by its master and the pattern of its instance name
(``u_way2.u_key.``, ``u_source.u_addr.`` and so on), so the placement script
holds no list of instance names. Each lies on the manufacturing grid with its
pins on track: the lower edge is a multiple of the M4 pitch (0.048 um), and the
pin edge is placed so that the pins fall on M5 tracks. A mirrored macro whose
width is not a multiple of 0.048 um therefore stands up to one pitch away from
its neighbour.

Channels
--------

The width that the macros leave (233 um) is shared out by weight. A channel holds
the logic of the macros that face it, and the weights follow the flops and macro
pins that each channel takes in the first synthesis. No channel is narrower than
16 um, so that each of its rows keeps a tap.

.. list-table::
   :header-rows: 1

   * - Channel
     - Weight
     - Width (um)
     - Contents
     - Flops
   * - APB
     - 0.7
     - 16.3
     - APB half of the crossing, and room for the west pins
     - 80
   * - Way (each of four)
     - 0.8
     - 18.6
     - Key copy, compare, member reduce, staging registers, aging slice
     - 379 to 508
   * - Select
     - 1.4
     - 32.6
     - Ingress, hash, admission, way select
     - 1,297
   * - Walk
     - 4.7
     - 109.5
     - Walk contexts, source compare, merge, result buffer
     - 4,142

The east end takes over half of the flops, in the walk contexts, the result
buffer and the source stage, and it also faces 794 pins of the two source macros,
so it gets the widest channel. In the first placement the registers, counters and
maintenance engine settled in the band over the select channel, near the
configuration they feed, and the APB channel held only the 80 flops of the APB
half. That channel is therefore kept near the minimum width, and its share went
to the walk channel.

Rows stop 2.16 um beside and 1.08 um above every macro. That keep-out leaves room
for the M4 pin escapes and for the supply stacks at the macro edge.
The band above the row is 17.5 um tall and carries the request registers under
their pins and the buses that run along the strip.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Ports
     - Count
   * - North
     - Select channel
     - ``req_valid``, ``req_ready``, ``req_ipv6``, ``req_vlan``, ``req_group``
     - 143
   * - North
     - Walk channel to the east edge
     - ``req_source``, ``req_tag``, ``req_port``, ``req_prune``
     - 147
   * - South
     - Walk channel
     - ``res_valid``, ``res_ready``, ``res_tag``, ``res_mask``, ``res_flags``
     - 66
   * - West
     - Whole edge
     - Clocks, resets, APB, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 158

The pin placer orders the pins inside each span. Pins on the north and south
edges use M5 and those on the west edge use M4.

Buses along the strip
---------------------

Over the macros, M1 to M4 are blocked and M5 and M7 run across the strip, so only
M6 runs along it there. In the band, M2, M4 and M6 run along the strip. M8 and M9
carry power only. The free tracks along the strip at a cut are counted as follows.

.. list-table::
   :header-rows: 1

   * - Layer and region
     - Height (um)
     - Pitch (um)
     - Tracks
     - Usable
   * - M6 over the macros
     - 84.0
     - 0.064
     - 1,312
     - 942 at a column of macro supply stacks
   * - M6 in the band
     - 16.4
     - 0.064
     - 256
     - 256
   * - M4 in the band
     - 16.4
     - 0.048
     - 342
     - 342
   * - M2 in the band
     - 16.4
     - 0.036
     - 456
     - 200, the rest taken by rails and cell pins
   * - Total
     -
     -
     -
     - 1,740, or about 1,305 at 75% use

The buses that cross each cut follow from the pipeline. The key bus (128 key bits,
8 index bits and 4 controls) runs from the select channel to the ways. Each way
returns its member mask and hit (49 wires), since its mode/head macro stands beside
the select channel. The S4 word (115) runs from the select channel to the east end.
The CPU bus (32 bits each way, address and controls, 76 wires), the maintenance
slot (20) and the configuration (57) run from the APB channel to every staging
register and to the east end, and a few counter events and credits (12) come back.

.. list-table::
   :header-rows: 1

   * - Cut
     - Key
     - Way results
     - S4 word
     - CPU, maintenance, configuration, events
     - Total
     - Share of 1,305
   * - APB to way 0
     - 0
     - 0
     - 0
     - 165
     - 165
     - 13%
   * - Way 0 to way 1
     - 140
     - 49
     - 0
     - 159
     - 348
     - 27%
   * - Way 1 to select
     - 140
     - 98
     - 0
     - 159
     - 397
     - 30%
   * - Select to way 2
     - 140
     - 98
     - 115
     - 165
     - 518
     - 40%
   * - Way 2 to way 3
     - 140
     - 49
     - 115
     - 165
     - 469
     - 36%
   * - Way 3 to the east end
     - 0
     - 0
     - 115
     - 165
     - 280
     - 21%

The busiest cut, east of the select channel, uses 40% of the tracks.
Global routing with no overflow is the check of this table.

Power grid
----------

The grid has followpin rails on M1 and M2 and a mesh on M8 and M9. Signals keep M1
to M7, so the mesh reaches the rails through single-cut via stacks under the M9
straps, and reaches each macro's horizontal M4 supply straps the same way.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Direction
   * - M1, M2 rails
     - 0.018
     - 0.54
     - horizontal
   * - M8 straps
     - 0.32
     - 3.24
     - horizontal
   * - M9 straps
     - 1.6
     - 10.8
     - vertical

M8 runs along the rails. A wide M8 strap would cover the rails of the other net
and leave them without a stack, so each M8 strap is only 0.32 um wide and is
centred on a rail of its own net, which leaves the neighbouring rails 0.27 um away
free for their stacks. The pdngen tool tries to repair such narrow straps as
channels and fails, so ``flow/pdn.tcl`` draws the M8 straps itself and lets
pdngen add only their vias to M9. Vias between M8 and M9 have a cut pitch of
0.114 um, since the default arrays break the via spacing rule.

The M8 straps run the full width of the core, across the macros too, since the
bumps feed only the M9 straps under them and the M8 straps carry the current
sideways to the others. Over a macro, the stacks from M9 down to its M4 straps
are built first, and each is then judged by the extent of its own M8 shapes
against the straps:

- a stack that comes within 0.04 um of a strap of the other net is taken out,
  so no stack can short the rails;
- a stack that lies wholly inside a strap of its own net keeps its landing on
  M8 but loses its single V8 cut, so that pdngen puts a full array of up to 42
  cuts at that crossing of M8 and M9;
- a stack that only grazes a strap of its own net is taken out, since it would
  leave a notch below the spacing and step rules;
- every other stack stays as it is.

On the third route's floorplan 3,006 stacks stay clear of the straps, 338 lie
inside a strap of their own net and 805 are taken out, and there are 606 full
arrays between M8 and M9 over the macros. The rule depends only on height, so
the same M4 strap loses its stack in every column, and about 16% of each
macro's M4 straps have no stack of their own. Each is part of one pin of the
macro, which joins them inside.

The pitch is derived from the current. The block draws 110 to 130 mW at the
typical corner, including about 66 mW of macros. The grid is frozen before the
1.0 GHz revision, so it is sized for 130 mW plus 4%, or 135 mW and 193 mA per rail
at 0.7 V. That is 4.2 uA/um2 over the core (3.0 W/mm2), and 3.5 uA/um2 in the
channels once the macro current is taken out. The limit is 3% of the supply, or
21 mV, on each rail. Resistances are the platform's (rails 70.4 and 46.2 ohm/um on
M1 and M2, vias 17.2 ohm for V1 to V3, 11.8 ohm for V4 and V5, 8.2 ohm for V6 and
V7 and 6.3 ohm for V8), and 0.4 ohm a square on M8 and M9.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Estimate
     - Drop (mV)
   * - Rails between stacks 10.8 um apart, 1.87 uA/um on 27.9 ohm/um
     - i r p\ :sup:`2` / 8
     - 0.8
   * - Stack from M2 to M9 (80.7 ohm) carrying 20 uA
     - I R
     - 1.6
   * - Mesh, 2.7 ohm a square on M9 and 4.1 on M8, fed by 16 um bump contacts every 50 um
     - I R\ :sub:`sq` ln(a / d) / 2 pi, I = 10.6 mA
     - 6.4
   * - Stacks from M4 to M9 on a 256x64 macro (46.3 ohm, about 45 stacks under one strap)
     - I R
     - 4.8
   * - Worst path, macro supply
     -
     - 11.2

One cut a level is enough for the macro stacks. A 256x64 macro under one strap
of each net draws 4.3 mA through about 45 stacks, or 95 uA a stack and 4.4 mV
across its 46.3 ohm. A 256x128 draws 7.1 mA through 90 to 180 stacks, and the
256x256 12.9 mA through about 280, less than that a stack. A second cut would
take a second M5 and M7 track at every stack and two more cuts on V4 to V8 that
the deck would have to accept.

The sign-off drop check feeds each rail where the chip's bumps land on the
block. We model a square grid of 16 um pads at a pitch of 50 um for each rail,
two rows along the strip centred on the block, with the VSS grid shifted by half
a pitch along the strip from the VDD grid. A pad contacts every M9 strap of its
net that lies under it, and each such strap is fed at five points spread over
the pad's height. ``scripts/power_sources.py`` reads the straps from the
database and prints the feed points for the ``[power]`` table of the sign-off
configuration. The bump plan of the chip must give each rail at least this
density over the block.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Straps under a pad
     - Feed points
   * - VDD
     - 18
     - 1 or 2
     - 140
   * - VSS
     - 18
     - 1 or 2
     - 130

``scripts/drop_estimate.tcl`` computes the drop on any database from placement
on, with these feed points, the planned macro powers and the cell powers of an
earlier sign-off power report, and ``scripts/drop_path.py`` follows the worst
point back to its feed point, layer by layer. Grid versions are judged with them
at placement. The run record of the third route gives the cause of the second
route's miss, the versions tried and the figures.

Clock tree
----------

The core clock ``clk`` drives 7,749 registers, 8 clock gates and 14 SRAM clock
pins. It enters on the west edge at the north-west corner, and its registers are
spread unevenly along the 450 um of the strip. The select channel and the walk
channel at the east end hold over half of them, and the band over the abutted
way-0 macros holds none. The 2,072 registers behind the 8 clock gates of the walk
contexts lie in two clusters, x = 231 to 300 um and 340 to 394 um, either side of
the source address macro. We distribute the clock with a designed tree of four
parts, so that every register sees the same number of buffer stages and nearly
the same wire: a driven trunk from the pin, a balanced spine along the band above
the macros, taps on an even pitch, and a local tree under each tap. The flow
builds it with ``flow/clock_spine.tcl`` when ``CLOCK_TREE=spine`` is set, and
release 1.3's stock tree (below) otherwise. The plan below is the one built by
trial 13 of ``runs/clock_spine_trials.rst``; the first plan, as reviewed in the
Design review (cases C1 to C7), put the spine roots at the middle with 113 um
nets, which the extraction of trial 7 showed too slow.

.. figure:: images/clock_tree.png

   The designed tree of clk on trial 13's routed base database, drawn by
   ``make clock-image``: each driver is joined to its loads by straight lines,
   wider for the levels nearer the pin. The trunk and spine levels share the band
   along the north edge. It is a trial's picture, not a release's.

Every register reaches the pin through nine buffers, so the insertion delay is
that of about 400 um of buffered wire to the quarter nodes plus three local
stages. In LVT the tree came out at 384 ps at SS on the global route (trial 2),
over the 350 ps aimed at, so every tree buffer is SLVT but the APB root and the
two SRAM feeds: 537 SLVT cells, about 1% of the block, against the cap of 35%.
The tree has 540 buffers and 135.9 um2 of cell area, against the stock tree's
991 buffers and 214.0 um2 in release 1.3.

Trunk and spine
~~~~~~~~~~~~~~~

The trunk and spine buffers stand in the band above the macros (y = 87.2 to
103.7 um), on one line at y = 95 um, since the band is the only row area that
runs the whole length. Their nets run along the band on M4.

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Position x (um)
     - Drives
     - Net
   * - Root ``clock_root``
     - 1 BUFx24
     - 3, beside the pin
     - the trunk buffer
     - 127 um, one load
   * - Trunk ``clock_trunk``
     - 1 BUFx24
     - 131, 57% of the way to the middle
     - the centre buffer
     - 97 um, one load
   * - Centre ``clock_spine_0``
     - 1 BUFx24
     - 227
     - both spine roots, the SRAM nodes of the two middle quarters and the
       feeds of the two lower mode/head macros
     - 57 um each way
   * - Spine roots ``clock_spine_0_west``, ``clock_spine_0_east``
     - 2 BUFx24
     - 171, 284
     - the half-spine node and the outer quarter's SRAM node of their half,
       and in the east the gate driver
     - 57 um
   * - Half-spine nodes ``clock_spine_1_*``
     - 2 BUFx24
     - 114, 341
     - two quarter nodes each
     - 57 um each way
   * - Quarter nodes ``clock_spine_2_*``
     - 4 BUFx24
     - 57, 171, 284, 398
     - the taps of their quarter
     - to the taps, up to 60 um along and 55 um down
   * - Taps ``clock_tap_*``
     - 9 BUFx24
     - at the centroid of their branches, in columns 1, 3, 5, 6, 7, 9, 11, 12
       and 13
     - the branches of their column
     - over half the column

Every quarter node's input lies five buffers and about 397 um of band wire from
the pin. The first
plan fed the spine roots from the trunk at the middle, so that their nets ran
113 um back to the half-spine nodes with the SRAM nodes and feeds on them. In
trial 7's extraction those nets read 97 and 148.5 ps of slew at SS, and the
west half arrived 17 to 20 ps after the east. Here no net below the trunk
reaches more than 57 um from its driver, and the nets of the root and the trunk
carry one load each. With the trunk buffer half way (trial 12) the root's 110 um
net read 7.9 fF and 35.9 ps of slew at SS and the trunk's 111 um net, along the
busier middle of the band, 13.8 fF and 59.7 ps, so the trunk buffer stands at
57% of the way, where the two read 47.2 and 49.1 ps (trial 13).
The centre buffer splits the halves at the middle, so both halves see the same
wire.

These nets, and those of the SRAM nodes and the gate roots, are routed with
double spacing, which takes 38% off their capacitance in the extraction (0.113
against 0.182 fF/um on M4 in trial 7). A double width as well would break the
rectangles-only rule of M4 and M5 where the wire meets a via: trial 7's route
left 18 such violations on those nets and trial 9's 30 after 1 h 46 min, while
trial 12 routed clean in 7 iterations and 25 minutes. The band carries at most 11 of these nets at any cut
(x = 285 um, with the 8 gate root nets), about 22 of its 343 M4 tracks. The
global-route estimate counts spacing as nothing and double width as half the
resistance, which the extraction does not (23.0 against 21.8 Ohm/um on M4). With
double width and spacing the estimate and the extraction agreed on the root's
net (47.2 ps of slew at SS, trial 7); with double spacing alone the estimate
read that net at 76.6 ps and the mean insertion 70 ps later (trial 8). So the
tree stage times and balances the tree with double width and spacing on its
global route, and gives the nets the rule of double spacing alone before it
writes the database. The strip is cut into 16 columns of 28.16 um, one under each slot of
the tap pitch. A column with fewer than 100 registers joins the nearest column
of its quarter, since its tree would arrive 20 ps or more early even with the
weakest tap. On the released placement that leaves 9 taps. A tap stands at the
centroid of its branches, down in the channel where its column has one, so that
its own net reaches the branches over half the column's height.

Local trees
~~~~~~~~~~~

Under each tap the registers of its column are split by recursive bisection:
the set is cut at the median of its wider side until each part holds at most
24 registers, and each part gets a leaf buffer at its centroid. The leaves are
split the same way into groups of at most 8, and each group gets a branch buffer
at its centroid. Every register therefore sits three stages below its quarter
node (tap, branch, leaf). Bisection gives compact leaves of equal size, and the
order of the cut (coordinate, then instance name) is the same in every build.

.. list-table::
   :header-rows: 1

   * - Tap
     - Columns
     - Registers (released placement)
     - Leaves
     - Branches
   * - 12 (walk channel)
     - 12
     - 1,278
     - 64
     - 8
   * - 5 (select channel)
     - 4, 5
     - 1,207
     - 64
     - 8
   * - 7, 9, 11, 13
     - 7; 8 to 10; 11; 13 to 15
     - 572 to 603
     - 32
     - 4
   * - 1, 3, 6
     - 0, 1; 3; 6
     - 204 to 362
     - 16
     - 2

Leaves and branches are BUFx12. A leaf drives 24 clock pins of 0.46 fF and about
60 um of wire, 21 fF in all. A branch drives 8 leaf inputs of 1.16 fF and up to
70 um. A tap drives up to 8 branches over half a column.

Clock gates
~~~~~~~~~~~

The 8 walk-context clock gates (ICGx1) move into the band at the centroid of
their registers along the strip, 4 um apart, about x = 309 to 337 um. An ICGx1
reaches 70 ps of slew at 6 fF, so each gate drives only one BUFx24 beside it
(``clock_gate_root_*``), whose net has the double spacing too. That buffer drives
two BUFx24 branches of at most 8 leaves, one for each cluster of the gate's 259
registers. The gate driver (``clock_gate_driver``, BUFx16f) stands among the
gates and hangs on the east spine root's net, at the level of the east
half-spine node. A gated register therefore sees gate driver, gate, gate root,
branch and leaf after the east spine root, and a free one half-spine node,
quarter node, tap, branch and leaf. The enables had 141 to 187 ps of
clock-gating setup slack at SS in release 1.3.

SRAM clock branches
~~~~~~~~~~~~~~~~~~~

An SRAM clock pin is 25 fF. Each gets a BUFx12 (``clock_sram_tap_*``) beside
the macro edge that carries the pin, in the band above it, fed from the SRAM node
of its quarter (``clock_sram_node_*``, BUFx24). An SRAM tap is two buffers from
its node and a register four from the half-spine node, so a node at the level of
the half-spine node leads by two stages less their wire. The nodes of the two
middle quarters hang on the centre buffer's net, a level earlier, and those of
the outer quarters on the spine roots' nets, at the level of the half-spine
nodes, since the outer quarters' macros lie beyond the centre's 57 um. A node
stands at the point of its feeding net nearest to the centroid of its taps, so
that its own net is short. The two lower mode/head macros have their clock pins
42 um below the band, so their taps stand beside the pins, fed by a BUFx12 in the
band that hangs on the centre buffer's net (``clock_sram_feed_*``). A tap that
leads by more than 85 ps at FF would move down to its quarter node's net. The
leads must be at least 35 ps at FF on the final database, which covers the
macros' 50 ps of hold at every corner.

APB clock
~~~~~~~~~

``apb_clk`` has 82 sinks in the APB channel at the west end. A BUFx12 beside its
pin drives four leaves built by the same bisection.

Balance and budget
~~~~~~~~~~~~~~~~~~

The tree stage builds the tree, legalizes it and runs a global route of its own,
so that the tree is timed on the layers and detours that the router gives its
nets. It then compares the mean register latency under each tap and gate with
the mean of all registers. A tree more than 10 ps early gets a weaker root, if
the slew it drives stays under 35 ps, and the round is kept only if the skew
falls. Branches are not resized, since a stronger branch loads its tap and made
the whole column later in trials. The port registers must lie within 5% of the
period of their mean arrival, and one more than 20 ps early gets a BUFx2 at its
clock pin. No clock cell is changed after this stage. The global route hook
leaves the tree alone, and the base ECO's clock guards match only the stock
tree's cells.

The budget below is read on trial 13's final-stage database, before the base
ECO, with its extracted SPEF: each stage's buffer, from input to output, and the
wire to the next stage's input.

.. list-table::
   :header-rows: 1

   * - Stage
     - Buffer SS (ps)
     - Wire to the next, SS (ps)
     - Buffer FF (ps)
     - Wire to the next, FF (ps)
   * - Pin to the root's input
     -
     - 10.4
     -
     - 5.9
   * - Root, BUFx24
     - 25.7
     - 14.8
     - 15.9
     - 15.2
   * - Trunk, BUFx24
     - 30.3
     - 15.1
     - 20.3
     - 15.3
   * - Centre, BUFx24
     - 32.9
     - 12.5
     - 21.5
     - 13.1
   * - West spine root, BUFx24
     - 30.1
     - 8.6
     - 19.9
     - 8.8
   * - West half-spine node, BUFx24
     - 28.1
     - 6.3
     - 18.9
     - 6.4
   * - Quarter node 0, BUFx24
     - 26.4
     - 12.1
     - 17.4
     - 12.5
   * - Tap 1, BUFx24
     - 28.9
     - 1.0
     - 19.4
     - 1.2
   * - Branch, BUFx12
     - 28.0
     - 2.3
     - 17.5
     - 2.6
   * - Leaf, BUFx12
     - 28.4
     - 0.8
     - 17.6
     - 0.8
   * - Register clock pin (late arrival)
     - 342.7
     -
     - 250.2
     -

The figures are late arrivals, with the 5% derate, on the path to
``u_way0.key_stage[23]`` under tap 1 at the west end. On the path to
``u_result.out_word[23]`` under tap 12 in the east the register reads 354.8 ps
at SS, and on a gated register under gate 3, 350.8 ps. Over all registers, midway
between early and late, the mean is 326.7 ps at SS and 236.2 ps at FF, and the
skew 28.1 ps and 27.6 ps. The wire of the root's and the trunk's nets costs 15 ps each at
both corners, as wire does, while the buffers run about 35% faster at FF.

The targets are a mean insertion of at most 350 ps at SS and a skew of at most
60 ps over all ``clk`` registers, and 60 ps of slew at every pin of the tree at
SS in both modes. ``make clock-report`` measures them on the final database and
fails where one is missed once ``CLOCK_TREE=spine`` is the flow.

Two registers in the same column share everything down to their tap. Two
registers in different halves share the root, the trunk and the centre buffer,
129.2 ps at SS (late), so that about 215 to 225 ps of each side is not common and
takes the 5% derate. The 1.0 GHz revision may only resize clock buffers in place, and
the BUFx24 levels can only be weakened there.

Stock tree of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Until the designed tree is released, the flow builds the tree builder's tree
after placement from BUFx12 buffers, with clock wires estimated on M5 instead of the platform's
51 ohm/um. The tree builder makes one tree for the 8 clock gates of the walk
contexts and one for the registers, and each gate drives its own subtree of one
walk context. The APB clock has 80 flops and a tree of its own.

Each SRAM clock pin gets a branch of its own that leads the mean register
arrival by 40 to 85 ps at FF, about 65 to 120 ps at SS. That covers the macros'
50 ps of hold at every corner and gives the read paths that time. The flow takes
the SRAM clock pins off the clock net before the tree is built, so that the tree
builder does not balance them with the registers. After the tree,
``flow/post_cts.tcl`` ends each branch in a BUFx4 at the macro's clock pin and
feeds it from the point of the register tree whose predicted lead at FF is
nearest 55 ps. Within 30 um of the pin the tap hangs on that tree net itself.
Farther away the branch is a line of BUFx6f repeaters at most 60 um apart, run
through the strip above the macro row. Each branch is measured after placement,
and one outside the window is chosen again with the error of its prediction, up
to five times. The lead is judged at FF, where a lead made of buffer delay is
smallest. The branches, their repeaters and their leads at both corners are
written to ``4_sram_clock_taps.rpt``.

In the first routed tree each tap hung by one wire on the tree net whose
arrival at SS fitted best. Two of them hung on a second-level net whose driver
lay 120 um away. That wire took 108 ps at SS once routed, against 38 ps in the
placement estimate, and those two SRAMs lagged the registers at FF, which cost
-13.6 ps of hold at their inputs. Near the east end no tree point within 100 um
arrives early enough for a local tap, which is why the long branches are
repeated lines. On the second build every branch landed in the window at the
first pass, with leads of 44 to 81 ps at FF and 66 to 117 ps at SS in the
placement estimate. On the routed and extracted second build, after the ECO,
the leads were 51 to 82 ps at FF and 69 to 116 ps at SS, and the worst hold at
an SRAM input was +30.0 ps at FF.

Clock leaf nets of flops spread wider than 70 um get a BUFx16f driver instead of
the BUFx12. The first routed tree had a leaf of one walk context's gated clock
with two flops 93 um apart, whose far clock pin came to 62 ps of slew at TT
against the limit of 60.

After the tree the SDC is read again with ``clock_tree_built`` set, so that port
delays count from the mean clock arrival at the registers, and timing is repaired
only then.

``make clock-report`` measures the tree on the final database with the extracted
SPEF, one session for each corner. It prints the insertion delay (midway between
early and late arrival) and the skew of all register leaves, of the port
registers and of the SRAM clock pins, and the lead of each SRAM's late arrival
over the mean register arrival, the worst hold slack at each SRAM's inputs, and
at SS the spread of setup slack over every timed endpoint in 10 ps bins up to
60 ps. It fails where an SRAM leads by less than 35 ps at FF or where an SRAM
input misses hold. On the first routed design the registers had a mean insertion delay of
424 ps at SS and 273 ps at FF, with 106 and 90 ps of skew, and the port
registers lay within 57 ps of each other. On the second build after the ECO
the means were 409 ps at SS and 267 ps at FF, with 129 and 100 ps of skew over
all registers.

Routing and the final stage
---------------------------

Before detailed routing every free site is filled with filler and decap cells,
so that the router sees the M1 shapes inside the decap cells. The kit has no
antenna rules and no diode cell, so the repair round after routing is skipped.
The final stage extracts the layout with the platform's rules and reports timing
after reading the SPEF for each corner. The platform gives M8 and M9 no
resistance, so the final stage gives them the extraction rules' 8.4 and
8.9 ohm/um before its drop analysis. ``make final`` writes ``6_final.odb``, ``6_final.v``, ``6_final.spef``
and ``6_final.gds``. ``make layout-image`` draws ``doc/images/layout.png``
from the final GDS with KLayout.

The first route took 59 minutes on 8 threads and 30 GB, with 606 mm of wire and
526,000 vias. M3 carries the most wire (188 mm), then M6 (131 mm), and M7 only
5 mm. With extracted parasitics setup lost about 33 ps against the global-route
estimate and hold about 20 ps at the two late SRAM taps, so repair of the design
keeps 20% on slew and load. Timing repair keeps 15 ps of hold margin: 30 ps asked
for a hold buffer on 9,348 endpoints, nearly every scan path, and stopped at the
resizer's buffer limit.

Timing ECO
----------

The flow repairs hold at SS and FF on estimated parasitics, so the extracted
database can keep hold misses of a few ps, at TT too, and pins just over the
slew limit. ``make eco`` (``flow/eco.tcl``) repairs them on the routed database,
with SS, TT and FF loaded:

1. Nets that bear the name of an instance are renamed. The repeaters of the
   SRAM clock lines and their output nets are named alike by
   ``flow/post_cts.tcl``; the sign-off's netlist reader stops on such a pair,
   and a SPEF read leaves the net without parasitics.
2. A copy of the renamed database is extracted with the platform's rules in an
   openroad session of its own, since the extractor rewrites the encoding of
   the wires that it reads, and the ECO reads only the SPEF.
3. Filler and decap cells are taken out and their places recorded.
4. A register clock pin over 70 ps of slew at SS moves to the nearest leaf net
   of its own clock, and a register on a request or result port path whose clock
   comes more than 40 ps before the mean register arrival at SS gets BUFx2 at
   its clock pin.
5. Slew and load are repaired with 10% of margin and hold with 5 ps at all
   three corners; setup is left alone.
6. Every cell that kept its master is locked while the new and resized cells
   are legalized.
7. Each filler or decap cell goes back to its old place unless a new or moved
   cell overlaps it, and the free sites left are filled row by row with plain
   fillers.
8. Only the nets of new, resized or moved pins lose their wires, and global and
   detailed routing run incrementally.

The result is the fill stage of the flow variant ``eco``, whose final stage
extracts, reports and streams it like the base. Sign-off and the project's
checks read ``results/asap7/mgt/eco/6_final.odb`` and its GDS. On the second
route the stage added 442 cells, rerouted 866 nets and took 31 minutes; the
run record of the second route gives the figures and the three failed versions
that came before it.

Scan
----

Every flop except the six reset synchronizer flops becomes an SDFH scan flop right
after the floorplan, by a new instance in place of the old one, because SDFH has
two more pins than DFFHQN. The scan enable goes to every SE pin. After global
placement the flops are stitched by location into 32 chains.

- Chain 0 takes the 80 ``apb_clk`` flops.
- The 7,745 ``clk`` flops are sorted along the strip and cut into 31 slabs of
  249 or 250 flops, one a chain, against a limit of 500, so that every chain
  stays local.
- Inside a slab the flops behind each clock gate, and the free ones, form runs
  that follow each other by their mean position, and each run is walked in
  strips 4.32 um wide, alternately up and down. A chain then changes clock branch
  only a few times, and its shift paths see little skew.
- A chain never ends on the first stage of a synchronizer. If it would, the last
  flop that is not one is moved to the end.
- ``scan_in[i]`` drives the first flop, and ``scan_out[i]``, which the RTL drives
  low, is moved from its tie cell to the last flop.

SDFH has only an inverting output, so a chain of odd length inverts the shifted
data. The stitch writes a chain report with each chain's length and whether it
inverts, and a table of every chain in order for the shift simulation.

Checks
------

The flow target ``flow-check`` runs through global placement and then two checks.
``scripts/check_placed.tcl`` reads the placed database with the committed
constraints. It fails on a name or pattern in the SDC that matches nothing, on a
port without a delay unless case analysis holds it, on an unconstrained endpoint
that no set_max_delay bounds, on a macro that is not fixed, lies outside the core,
is off the grid or overlaps another, on a supply pin that is not connected, and on
a grid that fails ``check_power_grid`` once the cells are legalized.
``scripts/check_floorplan.py`` holds the design and the flow settings to this
note: the starting utilization within one point of 52%, rows and legalized cells
outside the macro keep-outs, each macro at its planned place and orientation with
at least 16 um of channel at its pin edge, each pin on its edge and span, signals
on M1 to M7, and 32 chains of at most 500 flops, chain 0 on ``apb_clk``, each
ending on a flop that drives its scan output and never on a synchronizer's first
stage.

The clock report (``make clock-report``) is the check of the SRAM taps on the
routed design.

All three checks were seen to fail on a bad input. A copy of the SDC with
``req_ipv6`` misspelt failed ``check_placed.tcl`` on the unmatched name and the
undelayed port, and a copy of the flow settings with M8 as the top routing layer
and a wider halo failed ``check_floorplan.py`` on the layer, the keep-out rows and
the cells inside the wider keep-out. A copy of a database with one SRAM clock pin
moved onto a register leaf net failed the clock report with that pin 205 ps
behind the registers at FF.
