Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through the design and
reported faults that they could show. A second reading of the plan added the
cases marked S. The change of the power grid for the third route was reviewed
the same way, with the requirements, the plan and the change, and gave the
cases marked G. The designed clock distribution was reviewed the same way, with
the requirements and the clock tree section of the physical design notes, before
it was built, and gave the cases marked C. The plan and the interface
specification carry every fix below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A drain waiting for "no walk in flight" never finishes under back-to-back
       second-bucket lookups, so unlinked buckets can never be reused.
     - Serious
     - DRAIN marks the contexts and reservations in use when it is issued and
       finishes when each has ended, which WALK_LIMIT bounds.
     - Bench run ``test=maintenance``
   * - R2
     - ``rst_n`` falls just after an edge with ``req_valid`` high. The reset
       reaches the synchronizer output at once but ``req_ready`` is a flop, so
       the parser sees a transfer while the input register is being reset.
     - Serious
     - ``req_ready`` and ``res_valid`` are ANDed with the synchronized core
       reset.
     - Bench run ``test=core_reset``, six offsets within a cycle
   * - R3
     - A core reset during a CPU read leaves the core half of the crossing
       silent, so ``apb_pready`` never rises. A core reset right after a write
       repeats it.
     - Serious
     - Both halves of the crossing are reset only by the APB reset. The core
       half answers with an error while the core is in reset or clearing.
     - Bench run ``test=crossing_resets``, every ``clk`` cycle of a transfer
   * - R4
     - A 2 ns APB reset just after an access phase releases the core half before
       the APB half has reset, so the core half performs the abandoned write and
       then sees a spurious request.
     - Serious
     - The core half is reset from the APB domain's synchronized reset, after
       the APB half. Minimum lengths of both resets are specified.
     - Bench runs ``test=apb_reset`` and ``test=crossing_resets``
   * - R5
     - The buses along the strip need about 1,380 of about 1,550 free tracks at
       the cut beside the select channel, with M6 over the macros the only
       layer along the strip.
     - Serious
     - Staging registers sit beside their macros and are reached over one
       32-bit CPU bus, so the cut carries about 500 wires. The physical design
       notes keep a table of tracks at each cut.
     - Global route with no overflow, and its congestion map
   * - R6
     - Locking 3, 5 and 9 mW per macro on top of the Liberty's own 2.7 mW
       models 104 mW of macros instead of 66.
     - Serious
     - The sign-off power adds 0.3, 2.3 and 6.3 mW.
     - Sign-off power report, each macro against its figure
   * - R7
     - One feed point per bump at a 50 um pitch gives 4 to 5% of drop at
       2.5 W/mm2.
     - Minor
     - Feed points model pad-wide bump contacts at 50 um or less, and the grid
       is sized for the 1.0 GHz revision.
     - Sign-off drop check
   * - R8
     - Software changes a mode by read, modify and write of the whole entry,
       and a sweep expires a port in between, so the write revives it.
     - Minor
     - ENTRY_WRITE has a write enable for each of its three words.
     - Bench run ``test=maintenance``
   * - R9
     - An IPv4 request with stale upper source bits never matches and walks the
       whole chain.
     - Minor
     - IPv4 group and source are zero-extended in S1.
     - Every bench run, half of whose IPv4 requests carry random upper bits
   * - R10
     - An SRAM clock taken 50 ps early by buffer delay is only about 27 ps early
       at FF, short of the macros' 50 ps hold.
     - Minor
     - A balanced tap for each macro, at least 35 ps early at FF and about
       65 ps at SS.
     - Hold at FF at every macro input, and the skew report
   * - R11
     - 40 ps of setup margin does not cover the 41.7 ps that the clock raise
       takes from every internal path.
     - Minor
     - The base flow repairs with 60 ps of margin, and the ECO is budgeted by
       instance count.
     - Base slack at 960 MHz and its spread from 0 to 60 ps
   * - R12
     - Smaller cases: the step limit must reset nonzero, clock-gate enables
       must include the reset, a refresh of a port above 47 must be refused,
       pruning a port above 47 must clear nothing, and a transfer whose setup
       cycle fell inside the APB reset release must be served.
     - Minor
     - Each is stated in the interface specification.
     - Bench runs ``test=core_reset``, ``test=registers``, ``test=lookups``
       and ``test=apb_reset``
   * - S1
     - A reset asserted asynchronously into synchronous-reset flops reaches some
       of them at one edge and others at the next. The core half can lose its
       address but keep its write strobe and write 0 to address 0, and
       ``req_ready`` can fall inside the parser's part of the cycle.
     - Serious
     - Both reset pins are synchronized on assertion as well as release, and
       ``req_ready`` and ``res_valid`` are gated by the synchronizer's output
       flop.
     - Bench runs ``test=core_reset`` and ``test=apb_reset``, which drop each
       reset at several offsets inside a cycle and check that no output
       changes before the next edge of its clock, and ``test=crossing_resets``
   * - S2
     - An APB reset during a CPU ENTRY_WRITE leaves the command in the engine.
       Software restages another entry, and the engine writes a mix of the two.
     - Serious
     - Writes to the staging registers and to CMD are refused while
       STATUS.BUSY is set, so a staged entry is written whole.
     - Bench run ``test=apb_reset``
   * - G1
     - With the M8 straps run across the macros, a macro stack whose M8 pad
       comes within 0.04 um of a strap of the other net shorts or breaks
       spacing, as on the first route.
     - Serious
     - Such stacks are taken out, judged by the extent of their own M8 shapes.
     - Sign-off ``drc``, ``lvs`` and ``routing`` on the third route
   * - G2
     - A stack whose pad lies 6 to 36 nm from a strap of its own net, or sticks
       out of it, breaks M8 spacing or minimum step (110 and 125 stacks in the
       first version of the grid change).
     - Serious
     - A stack that only grazes a strap of its own net is taken out too.
     - Sign-off ``drc`` on the third route
   * - G3
     - Over the macros, a stack's single V8 cut inside an M8 strap keeps pdngen
       from putting its 42-cut array at that crossing, and 145 crossings had no
       via at all.
     - Moderate
     - A stack that lies wholly inside a strap of its own net loses its V8 cut,
       so pdngen puts the full array there (606 arrays against 288).
     - Drop estimate at placement and sign-off ``ir`` on the third route
   * - G4
     - The pruning takes out the same M4 supply strap in every column, so 16% of
       each macro's M4 straps have no stack of their own.
     - Minor
     - None. Each strap is part of one pin of the macro, which joins them
       inside, and the drop cost of the missing stacks is under 1 mV.
     - Sign-off ``grid`` and ``ir`` on the third route
   * - G5
     - The lateral feed from the bumps to the end macros is the weakest link.
       A model without the real bump places put VSS at ``u_way0.u_key`` at up
       to 4% on the new grid.
     - Serious
     - None beyond G3. With the sign-off's own feed points the drop was
       estimated at placement at 1.86% (VDD) and 2.04% (VSS), at 79.6 mW.
     - Sign-off ``ir`` on the third route
   * - G6
     - Each M6 pad of a stack blocks four M6 tracks, not two, so 942 to 945 of
       the 1,313 M6 tracks over a macro are usable at a stack column, not
       1,090.
     - Minor
     - The track table is corrected. The busiest cut needs 518 of about 1,305
       tracks at 75% use.
     - Global route overflow on the third route
   * - C1
     - The stage table leaves out the wire of the three 112 um hops from the
       pin to the half-spine nodes, and their input slews of 67 to 80 ps. On
       the placement estimate the mean insertion comes out at 392.9 ps at SS,
       not 307.
     - Serious
     - Tree buffers are SLVT, which takes about 7 ps from each of the eight
       stages, and the tree is timed and balanced on a global route made in the
       tree stage, which gives the spine its routed layers. The fold-back of
       the west half is kept: any balanced tree pays for the 440 um to the east
       end.
     - Clock tree stage trials 2 to 7 (``runs/clock_spine_trials.rst``) and
       ``make clock-report`` on the routed trial
   * - C2
     - 28 clock tree pins exceed 60 ps at SS on the estimate: spine inputs up to
       80 ps, branches at the foot of the densest columns up to 71 ps, and every
       SRAM tap, since the SRAM clock pin is 25 fF, which the plan left out.
     - Serious
     - Taps stand at the centroid of their branches, down in the channel. SRAM
       taps are BUFx12 beside the pin, the two lower mode/head macros get theirs
       at the pin with a feed buffer in the band, and the SRAM stubs hang on
       SRAM nodes of their own instead of the spine nets.
     - Clock tree stage trials, and ``make clock-report`` slew at every pin
   * - C3
     - Every SRAM leads by only 21.5 to 32.5 ps at FF, under the 35 ps asked
       for. The lead counts from the late arrival, the BUFx6f turns 25 fF
       slowly, and the lower mode/head pins hang 51 um below the band.
     - Serious
     - SRAM taps hang one level higher, on SRAM nodes beside the half-spine
       nodes fed from the spine roots, and the two lower macros one level
       higher again through their feed. Trial 7 leads by 39.2 to 62.7 ps at FF
       on the global route.
     - ``make clock-report`` lead check at FF
   * - C4
     - Three rounds of weakening cannot balance the sparse columns: columns 6,
       8 and 10 stay 32 to 37 ps early at BUFx10, and weakening a tap changes
       the load of its neighbours.
     - Moderate
     - Columns with fewer than 100 registers join a neighbour in their quarter
       (9 trees of registers instead of 14). A weakening round is kept only if
       it lowers the skew. In trials the one round that weakened a root raised
       the skew and was undone.
     - Clock tree stage trials 5 to 7
   * - C5
     - The resize-only rule of the 1.0 GHz revision cannot strengthen a
       BUFx24, the largest buffer, and a stronger buffer is wider, so it needs
       free sites beside it.
     - Moderate
     - None for the top levels, which are SLVT BUFx24 and can only be
       weakened. The rounds may weaken any level and strengthen the BUFx12
       branches and leaves. Sites are left to the legalizer, as for every
       resized cell.
     - The 1.0 GHz rounds on the new base
   * - C6
     - The column table is wrong for columns 6 and 14, and each gate's
       registers lie in two clusters, west and east of the source address macro,
       so a gate root at the centroid stands over the macro with 120 um nets.
     - Minor
     - The table is corrected. Each gate keeps one BUFx24 beside it (an ICGx1
       reaches 70 ps of slew at 6 fF) and its tree has two BUFx24 branches,
       one a cluster.
     - Clock tree stage trial 7
   * - C7
     - Registers in different halves share only the root and trunk, so about
       290 ps of each side is not common, not 220, and a scan slab that
       straddles the middle needs hold buffers on those links.
     - Minor
     - The figure is corrected. Hold is repaired by the flow as before, and
       the hold buffer count is reported.
     - Sign-off ``slack`` hold in both modes

Runs for the findings
---------------------

Each figure below comes from the second route, built from a clean checkout and
signed off after the timing ECO at commit 5aedb24 (run record of the second
route), unless it says otherwise.

R5, tracks along the strip. Global route had no overflow on any layer; usage
before repair was M2 26.4%, M3 30.5%, M4 21.0%, M5 12.9%, M6 24.9% and M7 0.8%.
The routed design has 610 mm of wire, 130 mm of it on M6 along the strip, and
no routing violation.

R6, macro power. The sign-off power run (88.2 mW at TT on ``test=workload``)
gives each macro its Liberty power, and the limits add 0.3, 2.3 or 6.3 mW.
``make macro-power`` adds the two for each instance:

.. list-table::
   :header-rows: 1

   * - Macro
     - Liberty (mW)
     - Added (mW)
     - Total (mW)
     - Planned (mW)
   * - 4 fakeram_256x64 (mode/head)
     - 2.711 to 2.759
     - 0.3
     - 3.011 to 3.059
     - 3
   * - 9 fakeram_256x128 (key, age, source list)
     - 2.711 to 2.889
     - 2.3
     - 5.011 to 5.189
     - 5
   * - 1 fakeram7_256x256 (source address)
     - 2.944
     - 6.3
     - 9.244
     - 9
   * - All 14
     -
     -
     - 66.8
     - 66

Every macro lies within 10% of its figure; the macros draw 66.8 of the 88.2 mW,
not the 104 mW that the double count would have modelled.

R7, drop with the bump feed model. The first route read 2.55% on VDD and 2.03%
on VSS at 88.1 mW. The second route read 12.4% and 15.8%, worst at the macros:
its M8 straps stopped beside each macro, and the macro columns' M9 straps, which
carry no feed point, reached the mesh only above the macro row (run record of
the third route). With the M8 straps across the macros and the stacks kept only
where they land on their own net (G1 to G6), the third route read 2.26% on VDD
and 2.08% on VSS at commit 4b4bc55, and the fourth route, on the same grid,
2.08% and 2.07% at 89.1 mW, within the 2.85% aimed at.

R10, early SRAM clock. On the third route every SRAM clock led the mean
register arrival by 45.8 to 86.1 ps at FF. On the fourth route the base read
32.8 to 97.3 ps at FF (``make clock-report``): the global route stage
strengthened and split clock leaves after the taps had been placed, which made
the registers' mean 10 ps earlier than the clock tree stage had aimed at, and
``u_way1.u_key`` fell to 32.8 ps, under the 35 ps asked for. The base ECO's
second pass now resizes the tap of each SRAM under 40 ps at FF (two taps,
BUFx4 to BUFx8), and the base reads 40.6 to 97.2 ps at FF, with hold at every
macro input met by at least 45.8 ps (run record of the base ECO's second pass).

R11, base slack and its spread. On the second route setup slack at 960 MHz was
+25.6 ps at SS, and 85 endpoints lay under the flow's 60 ps margin, 63 of them
result ports behind the late reset synchronizer and its fanout. On the third
route, with the port registers balanced and setup repaired again to 60 ps on
the extracted layout, the worst endpoint had +61.6 ps at SS, and on the fourth
route +60.7 ps. The signed-off base (second ECO pass) reads +60.9 ps at SS in
sign-off; with the clock at 1.0 ns, the first 1.0 GHz round's session read it
at +19.2 ps at SS with no failing endpoint, so no endpoint fails at 1.0 ns
before the 1.0 GHz ECO.

Checked and found sound
-----------------------

The reviewers found these sound: the key and index scheme, the mask merge for
INCLUDE and EXCLUDE ports, the 7-cycle latency, the result credits and walk
reservations, freedom from deadlock with ``res_ready`` held low, macro
ownership by stage, the table clear, the scan chain count, the outline, the pin
counts, and the setup budget of every stage at 1.000 ns.
