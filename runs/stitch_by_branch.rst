Scan stitching by clock branch
==============================

The first clock tree at 24 walk contexts needed 8,984 hold buffers and still
missed hold by 60 ps, mostly on scan inputs of the walk contexts. The chains were
walked in x slabs without regard to the clock gates, so consecutive flops often
sat on different gated branches, whose arrivals spread from 460 to 560 ps at the
slow corner.

We first kept the flops of each clock gate together as one run over the whole
strip, placed in the walk at their mean position. That cut the changes of clock
branch along all chains from several thousand to 28, but a run then spans the
whole walk region, and the scan nets pulled the placement apart.

.. list-table::
   :header-rows: 1

   * - Stitching
     - WNS at placement (ps)
     - TNS at placement (ps)
     - Worst path
   * - x slabs, branches mixed
     - -80.5
     - -32,222
     - ``res_ready`` to the result buffer
   * - Runs per clock gate over the whole strip
     - -127.6
     - -116,906
     - ``u_regs.cpu_wdata`` to ``u_source.list_stage``

The flow now cuts the chains into x slabs again and orders the runs of each clock
branch inside a slab. The same run found that the scan enable had no buffer tree:
the functional case analysis holds it constant, and the resizer leaves constant
nets alone (GRT-0281 reported 12,495 terminals on ``scan_en``). A pre-resize hook
lifts the case analysis for ``repair_design`` only.
