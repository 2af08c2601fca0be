First detailed route and sign-off
=================================

This run took the RTL with the balanced CRC tree, the registered CPU bus in
``mgt_regs`` and the result buffer's write enable off ``res_ready`` from
synthesis to GDS, at 8 walk contexts and 960 MHz. The flow gained three stages
for it. ``make route`` fills every free site with filler and decap cells and then
runs the detailed router, ``make final`` extracts, reports and streams the GDS,
and ``make clock-report`` measures the tree on the final database. The whole
sign-off was run once on the result.

Results
-------

Setup is at the slow corner and hold at the fast corner, with 5% derates, 10% on
the SRAM views and the clocks' uncertainty. Up to global route the figures use
the placement estimate of ``flow/report_stage.tcl``, and the final row uses the
extracted SPEF, read for each corner. Cells are counted without taps, fill and
macros.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
     - Cells
   * - Global route, earlier RTL
     - +24.7
     - 0
     - +10.0
     - 0
     -
     - 24,848
     - 54%
     - 45,094
   * - Synthesis
     -
     -
     -
     -
     -
     - 4,952 without macros
     -
     - 37,093 and 14 macros
   * - Detailed placement
     - -7.9
     - -7.9
     - -14.7 (ideal clocks)
     - not routed
     -
     - 24,185
     - 53%
     - 38,262
   * - Clock tree and repair
     - +60.9
     - 0
     - +10.0
     - not routed
     -
     - 24,587
     - 54%
     - 41,771
   * - Global route and repair
     - +64.0
     - 0
     - +9.3
     - 0
     -
     - 24,762
     - 54%
     - 43,838
   * - Detailed route and final report
     - +31.5
     - 0
     - -13.6
     - 0
     - 2
     - 24,762
     - 54%
     - 43,838, and 101,809 fill and decap

The tool's own lines::

   [INFO FLW-0710] Swapped 7825 flops to scan flops, kept 6 synchronizer flops plain.
   [INFO FLW-0722] Stitched 32 scan chains: 80 apb_clk flops, 7745 clk flops.
   [INFO GPL-1005] Routability final weighted congestion: 1.0110
   [INFO RSZ-0032] Inserted 1201 hold buffers.
   Total          5426272       1051731           19.38%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 1872 hold buffers.
   [INFO DPL-0001] Placed 101809 filler instances.
   [INFO DRT-0199]   Number of violations = 2.
   Worstcase IR drop: 2.94e-02 V
   worst slack max 31.5
   worst slack min -13.6

The RTL changes did what they were meant to. At placement a single endpoint
fails, by 7.9 ps, on a path from the way-0 key macro through the key compare and
the member select to ``u_select.member_e3[22]``, and neither the CRC nor the
``res_ready`` fan-out appears among the worst paths. After global route the
worst path runs from the ``res_ready`` port into ``u_result.out_valid``, with
64 ps to spare. Global routing ended with no overflow. In its fifth round 23
gcells over the mode/head macros and the way-1 macros were one horizontal track
over, and the extra rounds cleared them. M3 is the busiest layer at 31% and M7
carries under 1%.

Detailed routing took 59 minutes on 8 threads with a peak of 30 GB, and ended
with 605,669 um of wire, 525,895 vias and two M4 spacing markers. Both lie where
the two mode/head macros of a pair abut, between the lowest read pin of the upper
macro (``u_way1.mh_rdata[0]`` and ``u_way3.mh_rdata[0]``) and the blockage of the
lower one. The router did not clear them in 64 rounds.

With extracted parasitics setup kept 31.5 ps, 33 ps less than the estimate at
global route, and hold fell to -13.6 ps at the fast corner.

Clock tree on the routed design
-------------------------------

``make clock-report`` on ``6_final.odb`` with ``6_final.spef`` gives the
following insertion delays. The lead of an SRAM counts from its late arrival to
the mean register arrival.

.. list-table::
   :header-rows: 1

   * - Leaves
     - Corner
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - All registers
     - SS
     - 7,749
     - 371.8
     - 424.0
     - 477.8
     - 106.0
   * - Port registers
     - SS
     - 679
     - 414.3
     - 428.2
     - 470.9
     - 56.6
   * - SRAM clock pins
     - SS
     - 14
     - 280.1
     - 326.1
     - 395.0
     - 114.9
   * - All registers
     - FF
     - 7,749
     - 232.0
     - 273.0
     - 321.5
     - 89.5
   * - Port registers
     - FF
     - 679
     - 259.2
     - 275.4
     - 312.2
     - 53.1
   * - SRAM clock pins
     - FF
     - 14
     - 182.4
     - 214.7
     - 276.8
     - 94.4

Ten SRAMs lead by 36 to 80 ps at the fast corner. The report fails on the
other four::

   u_way0.u_age.u_macro/clk                      242.2         30.8
   u_way0.u_key.u_macro/clk                      243.3         29.7
   u_way0.u_mh.u_macro/clk                       292.9        -19.9
   u_way1.u_mh.u_macro/clk                       287.9        -14.9
   FAIL: 4 SRAM clock pins lead the mean register arrival by less than 35.0 ps at the fast corner

The tree hook had placed ``u_way0.u_mh`` and ``u_way1.u_mh`` 83 and 81 ps ahead
at the slow corner, and the routed tree puts them 6 and 12 ps ahead. Both taps
hang on ``clknet_1_1_0_clk_regs``, a net of the second level whose driver is far
from the macros, and the routed wire to the taps is about 50 ps slower than the
estimate. The report was also run on a copy of an earlier database in which one
SRAM clock pin was moved onto a register leaf net. It failed there with that pin
205 ps behind.

Sign-off
--------

We ran ``signoff run signoff/mgt.toml -j 8`` once on the final database and
GDS. It took 20 minutes and ended ``SIGNOFF FAIL``, with 21 checks passed and
the following failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - hold at FF, both modes
     - -13.6 ps, 77 of 17,288 endpoints, worst ``u_way0.mh_stage[30]`` to ``u_way0.u_mh.u_macro/wd_in[30]``
   * - slack
     - hold at TT, both modes
     - -2.0 ps, 1 endpoint, ``req_vlan[11]`` to ``u_ingress.skid_vlan[11]``
   * - electrical
     - slew, both modes
     - 128 pins at SS, 52 at TT and 61 at FF over 320 ps, worst 357.5 ps at SS
   * - clocks
     - clock-pin slew at TT, both modes
     - 62.0 ps against 60 at ``u_walk.g_entry[0].member[44]``
   * - routing
     - M4 spacing
     - the 2 router markers at the stacked mode/head macros
   * - routing, lvs
     - shorts
     - VDD to VSS on M8, first at (21.060, 14.112) um over ``u_way0.u_key``
   * - drc
     - M8.L.1 and M8.S.1
     - 36 and 24 markers, all over macros
   * - crossings
     - ``other/rst_n``
     - the shift-mode entry for ``u_apb.*`` matches no crossing that the earlier entries leave
   * - record
     - run
     - error, ``runs/signoff.csv`` has no row for mgt yet

Setup passes with 31.5 ps at SS, 170.7 ps at TT and 228.2 ps at FF, so the 60 ps
of margin that repair kept at global route shrank to half once extracted. The
port registers sit within 51.7 ps of the mean arrival at SS, against a limit of
52.1 ps. The workload draws 88.1 mW at TT, of which 66.8 mW are macros, and the
drop is 17.8 mV (2.55%) on VDD and 14.2 mV (2.03%) on VSS with the bump feed
points, against 3%. Placement, grid, macros, equivalence, the gate-level bench,
coverage, mutants, power and the drop check pass.

The short and the M8 markers come from the M8 straps over the macros. Of the 77
hold misses at FF, 74 are inputs of ``u_way0.u_mh`` and ``u_way1.u_mh``, whose
taps came out late, and three are request registers in ``u_ingress``. The next
run carries a fix for the short and the markers, and repairs hold, slew and load
with more margin. The SRAM taps and the clock-pin slew are still open. The
shift-mode crossing entry has since been narrowed to the two reset pins, and the
record row is still to be written.

Changes for the next run
------------------------

The flow now holds these changes, which this run has not yet tried.

- Stacked macros stand 0.48 um (10 M4 tracks) apart, which removes the abutment
  under the two spacing markers.
- The M8 straps stop 1 um beside each macro. The stacks from M9 to the macros'
  M4 straps are drawn before the M8 straps, and where an M8 strap of the other
  net crossed a macro it shorted VDD to VSS. We found 386 VSS and 548 VDD via
  pads of these stacks on M8 straps of the other net in ``6_final.odb``, all
  over macros, and none in a scratch floorplan with the change.
- Hold is repaired with 30 ps of margin instead of 10, and slew and load with
  20%, since extraction took about 20 ps of hold and put 128 pins up to 12% over
  the 320 ps slew limit.

We also tried choosing each SRAM tap only among tree nets whose driver lies
within 60 um of the macro's clock pin, through the clock tree of a scratch run.
Near some macros no such net arrives early enough, and the taps landed from
107 ps behind to 317 ps ahead of the mean register arrival, so the change was
dropped. The tap choice against the routed tree is still open.
