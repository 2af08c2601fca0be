First global route at 8 walk contexts
=====================================

With the walk-context file at 8 entries, the flow ran from synthesis through
global routing (``make -f flow/flow.mk flow-check``, then ``global-route``). The
scan enable now gets a buffer tree, chains are cut in x slabs with each clock
branch kept together inside a slab, the tree builder balances the levels of the
gated branches, and each SRAM clock hangs on its own tap. Setup is at the slow
corner and hold at the fast corner, with 5% derates, 10% on the SRAM views and
the clocks' uncertainty.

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
   * - Synthesis
     -
     -
     -
     -
     - 4,937 without macros
     -
     - 37,211 and 14 macros
   * - Global placement (CI check)
     -
     -
     -
     -
     -
     - 52% at the start
     - check_placed and check_floorplan clean
   * - Detailed placement
     - -79.9
     - -7,301
     - -15.2 (ideal clocks)
     - not routed
     - 24,235
     - 53%
     - 38,997, 5,894 taps, 14 macros
   * - Clock tree and repair
     - +37.4
     - 0
     - +10.0
     - not routed
     - 24,749
     - 54%
     - 44,018, 5,894 taps, 14 macros
   * - Global route and repair
     - +24.7
     - 0
     - +10.0
     - 0
     - 24,848
     - 54%
     - 45,094, 5,894 taps, 14 macros

The tool's own lines::

   [INFO FLW-0710] Swapped 7747 flops to scan flops, kept 6 synchronizer flops plain.
   [INFO FLW-0722] Stitched 32 scan chains: 80 apb_clk flops, 7667 clk flops.
   [INFO FLW-0730] Took 14 SRAM clock pins off the clock net.
   [INFO RSZ-0046] Found 2141 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3481 hold buffers.
   [INFO GPL-1005] Routability final weighted congestion: 0.9916
   Total          5416718       1047775           19.34%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 689788 um
       final |       0 |     676 |       89 |      3 |    66 |    +0.1% |   24.686 |   -18499.1 |        0.0 |     26 | u_regs.reg_rdata\[24\]$_SDFF_PN0_/D
       final |       0 |     886 |            0 |    +0.3% |  10.005 |   0.000 | u_result.buffer[6][51]$_DFFE_PP_/SI

At placement 222 endpoints in the result buffer fail, again from ``res_ready``,
and 82 in the source staging registers, from the CPU write bus that runs from the
registers to the east end. The clock tree step repaired both. The SRAM taps land
35 to 119 ps ahead of the mean register arrival of 442 ps at the slow corner, and
two of them stay under the 40 ps that the flow aims for.

Global routing ends with no overflow on any layer. M2, M3 and M6 are the busiest
at 26 to 30% of their derated tracks, and M7 carries under 1%. Repair with the
global-route parasitics leaves 24.7 ps of setup slack, short of the 60 ps margin
(the -18,499 ps column counts against that margin, and RSZ-0062 refers to it),
and meets hold with 10 ps after 886 more hold buffers. Detailed routing, the
final report and sign-off have not been run.
