Integration notes
=================

The block ``mgt`` sits in the switch pipeline between the parser to the north
and multicast replication to the south. It is delivered as a hard block with a
fixed outline, a Liberty timing view, a LEF abstract, the routed database and
GDS, the gate netlist, the SPEF and the SDC of each mode.

Neighbours and ports
--------------------

Request pins are on the north edge and result pins on the south edge, placed
above and below the logic that uses them. APB, scan, resets and clocks are on
the west edge. Every port is registered inside the block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
     - Driver and load assumed
   * - Request (``req_*``)
     - ``clk``
     - 40% of the period, input and output
     - BUFx2 driver, 5 fF load
   * - Result (``res_*``)
     - ``clk``
     - 40% of the period, input and output
     - BUFx2 driver, 5 fF load
   * - APB (``apb_p*``)
     - ``apb_clk``
     - 45% of the period, input and output
     - BUFx2 driver, 10 fF load

The budgets count from the mean clock arrival at the block's port registers.
The parser and the replication block abut the strip, so their wires to the pins
are short, and both must meet the same share of the cycle on their side.

Clocks and resets
-----------------

``clk`` runs at 960 MHz in the base revision and at 1.0 GHz in the ECO
revision. ``apb_clk`` runs at 125 MHz and is asynchronous to ``clk``. In scan
shift both clocks come from the tester at 100 MHz.

Both clocks must run while their reset is asserted. ``rst_n`` must be held low
for at least 4 ``clk`` cycles and ``apb_rst_n`` for at least 3 ``apb_clk``
cycles. After ``rst_n`` rises, the block clears its table for 256 cycles and
raises ``req_ready`` within 270 cycles. APB transfers during that time end with
``apb_pslverr``.

Software
--------

The table is written through staging registers and commands, as the interface
specification describes. Software must:

- poll STATUS.BUSY after each CMD write before staging the next words,
- write a source bucket before linking it from an entry or another bucket,
- issue a DRAIN after unlinking a bucket and wait for it before reusing the
  bucket,
- change a group's mode or head with an ENTRY_WRITE that sets only WE_MH, so
  that counts aged by the sweep are not written back,
- store IPv4 sources zero-extended to 128 bits.

Power
-----

The typical power is about 110 to 130 mW, of which the macros take 66 mW at
their stated figures (3 mW for each 256x64, 5 mW for each 256x128, 9 mW for the
256x256). The power grid uses M8 and M9 and is frozen at the base revision, so
it is sized for the ECO revision's 4% more.

The static drop is analysed with feed points that model the chip's bumps over
the block. Each rail is fed from pad-wide contacts on the M9 straps at a pitch of
50 um or less along the strip. The chip's bump plan must give each rail at least
that density over the block, or the drop figure does not hold. The bumps land
on the block's own M9 straps with no chip grid between, so the 3% limit covers
the whole path from bump to cell. Any drop in the package or bump is outside
this figure.
