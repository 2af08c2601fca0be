First placement at 960 MHz
==========================

The first full-size run of the flow took the RTL with 16 walk contexts from
synthesis through detailed placement (``make place``), with scan flops swapped in
after the floorplan and 32 chains stitched after global placement. Clocks are
ideal at this stage. Timing is at the slow corner with 5% derates, 10% on the SRAM
views and 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Cell area (um2)
     - Utilization
     - Cells
   * - Synthesis
     -
     -
     -
     -
     - 5,677
     -
     - 39,629 and 14 macros
   * - Detailed placement
     - -17.9
     - -69.0
     - -14.5 (ideal clocks, before hold repair)
     - not routed
     - 24,982 with macros and taps
     - 53%
     - 40,904, 5,982 taps, 14 macros

The tool's own lines::

   worst slack max -17.9
   worst slack min -14.5
   tns max -69.0
   Design area 24982 um^2 53% utilization.
   [INFO FLW-0710] Swapped 9847 flops to scan flops, kept 6 synchronizer flops plain.
   [INFO FLW-0722] Stitched 32 scan chains: 80 apb_clk flops, 9767 clk flops.
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Six endpoints fail, all of them bits of the S1 index (``u_hash.index_e1``). The
worst path runs from ``u_ingress.head_vlan[11]`` through the key build and then
16 XOR levels in a row before the index register, 29 stages and 1,001 ps. The
CRC is computed as a serial chain, and synthesis keeps its depth. Written as one
XOR of the key bits for each index bit, it needs about seven levels, which would
leave over 200 ps. That is an RTL change.

Global placement reported a weighted routing congestion of 1.045 and could not
reach its target. The walk-context file fills the walk channel and spills into
the band over the east ways, while the APB channel holds only the 80 APB-clock
flops. Global routing is the measure of this. The cell count after placement is
40,904 without taps and macros, with 4,186 buffers and 5.0% SLVT cells.
