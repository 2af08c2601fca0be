Placement and clock tree at 24 walk contexts
============================================

With the walk-context file at 24 entries the flow ran from synthesis through the
clock tree: ``make -f flow/flow.mk flow-check``, then ``place`` and ``cts``. The
SDC was read again after the tree, so port delays count from the mean register
arrival, and timing was repaired at both corners with 60 ps of setup margin and
10 ps of hold margin. Timing is at the slow corner for setup and the fast corner
for hold, with 5% derates, 10% on the SRAM views and the clocks' uncertainty.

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
     - 6,837 without macros
     -
     - 46,345 and 14 macros
   * - Global placement (CI check)
     -
     -
     -
     -
     -
     - 51.98% at the start
     - check_placed and check_floorplan clean
   * - Detailed placement
     - -80.5
     - -32,222
     - -14.5 (ideal clocks)
     - not routed
     - 26,348
     - 53%
     - 47,640, 6,070 taps, 14 macros
   * - Clock tree and repair
     - +39.6
     - 0
     - -59.9
     - not routed
     - 27,862
     - 56%
     - 64,607, 6,070 taps, 14 macros

The tool's own lines::

   [INFO FLW-0710] Swapped 12470 flops to scan flops, kept 6 synchronizer flops plain.
   [INFO FLW-0722] Stitched 32 scan chains: 80 apb_clk flops, 12390 clk flops.
   check_placed: clean
   starting utilization 51.98%
   scan chains 32, 12470 flops, longest 400
   check_floorplan: clean
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 6433 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8984 hold buffers.

At placement 1,011 of the failing endpoints were bits of the result buffer. The
worst path starts at ``res_ready`` with its 417 ps input delay and fans out to the
write enables of all 24 entries (1,536 flops) before it reaches ``D``. Repair at
the clock tree step met setup with 40 ps to spare, which is 20 ps short of the
60 ps margin (RSZ-0062 refers to that margin). Capturing ``res_ready`` in a flop,
or keeping it to a small output stage, would take this path off the critical list.

Hold needed 8,984 buffers and still misses by 60 ps, almost all on scan inputs
(``SI``) of the walk contexts. The clock-gated subtrees of the 24 contexts arrive
between 460 and 560 ps at the slow corner, and the free registers at 512 ps on
average, so a chain that passes from an early branch to a late one needs a long
delay on its shift path. The SRAM taps landed 44 to 89 ps ahead of the mean
register arrival of 457 ps. The next run stitches the flops behind each clock gate
as one run and asks the tree builder to balance the levels of the gated branches.
