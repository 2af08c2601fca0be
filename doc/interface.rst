Interface specification
=======================

The multicast group table (``mgt``) answers IGMP and MLD snooping lookups for a
48-port switch. Each request names a VLAN, a group and a source. The block finds
the (VLAN, group) entry in a 4-way hashed table, follows the group's chain of
source buckets until it finds the source, and returns the egress port mask. The
CPU writes the table through an APB4 slave, and an aging sweep expires ports
that are no longer refreshed.

The core runs on ``clk`` (960 MHz in the base revision, 1.0 GHz in the ECO
revision). The APB slave runs on ``apb_clk`` (125 MHz), which is asynchronous to
``clk``.

Ports
-----

All request and result signals are sampled and driven on the rising edge of
``clk``. APB signals are sampled and driven on the rising edge of ``apb_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``req_valid``
     - in
     - 1
     - clk
     - Request valid
   * - ``req_ready``
     - out
     - 1
     - clk
     - Request ready, driven from a flop
   * - ``req_tag``
     - in
     - 12
     - clk
     - Returned unchanged with the result
   * - ``req_port``
     - in
     - 6
     - clk
     - Ingress port, 0 to 47
   * - ``req_prune``
     - in
     - 1
     - clk
     - Clear the ingress port from the result mask
   * - ``req_vlan``
     - in
     - 12
     - clk
     - VLAN identifier
   * - ``req_ipv6``
     - in
     - 1
     - clk
     - 1 for MLD (IPv6), 0 for IGMP (IPv4)
   * - ``req_group``
     - in
     - 128
     - clk
     - Group address. IPv4 uses bits 31:0 and ignores the rest
   * - ``req_source``
     - in
     - 128
     - clk
     - Source address. IPv4 uses bits 31:0 and ignores the rest
   * - ``res_valid``
     - out
     - 1
     - clk
     - Result valid, driven from a flop
   * - ``res_ready``
     - in
     - 1
     - clk
     - Result ready
   * - ``res_tag``
     - out
     - 12
     - clk
     - Tag of the request
   * - ``res_mask``
     - out
     - 48
     - clk
     - Egress port mask, bit p for port p
   * - ``res_flags``
     - out
     - 4
     - clk
     - Result flags, see Results
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_clk
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - apb_clk
     - Write strobes
   * - ``apb_pprot``
     - in
     - 3
     - apb_clk
     - Ignored
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - apb_clk
     - Transfer done, driven from a flop
   * - ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - Transfer refused, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 32
     -
     - Scan chain inputs, chain 0 is the ``apb_clk`` domain
   * - ``scan_out``
     - out
     - 32
     -
     - Scan chain outputs, undefined in functional mode

A transfer takes place on a rising edge of ``clk`` at which both valid and ready
are high. ``req_valid`` may rise and fall freely, and the request fields are
read only on a transfer. ``res_valid`` stays high and the result fields stay
stable until the transfer. While ``res_valid`` is low, ``res_tag``,
``res_mask`` and ``res_flags`` are 0. ``apb_prdata`` and ``apb_pslverr`` are 0
in every cycle in which ``apb_pready`` is low.

Table format
------------

Keys and index
~~~~~~~~~~~~~~

A request is turned into a 128-bit key and an 8-bit index.

.. list-table::
   :header-rows: 1

   * - Key bits
     - IPv6 request
     - IPv4 request
   * - 127
     - 1 (valid)
     - 1 (valid)
   * - 126
     - 1
     - 0
   * - 125:120
     - ``req_vlan[11:6]``
     - ``req_vlan[11:6]``
   * - 119:32
     - ``req_group[119:32]``
     - 0
   * - 31:0
     - ``req_group[31:0]``
     - ``req_group[31:0]``

The fixed ``ff`` prefix of an IPv6 multicast group is dropped. An IPv6 request
whose ``req_group[127:120]`` is not ``8'hff`` matches no entry and is answered
as a group miss.

The index is ``crc ^ {2'b00, req_vlan[5:0]}``. The value ``crc`` is the CRC-8
of the 127-bit message ``key[126:0]`` with the generator polynomial
x^8 + x^2 + x + 1, an initial value of 0, no reflection and no final XOR. The
message is shifted in from bit 126 down to bit 0, so ``crc`` is the remainder of
``key[126:0]`` times x^8 divided by the polynomial. As a check, the message with
only bit 0 set gives ``crc = 8'h07``, and ``key[126:0] = 0`` gives 0.

Because the six low VLAN bits are folded into the index, a stored key together
with its index gives back the whole (VLAN, group) pair.

.. list-table:: Worked examples
   :header-rows: 1

   * - Request
     - Key
     - crc
     - Index
   * - IPv4, VLAN 0x123, group 239.1.2.3
     - ``128'h8400_0000_0000_0000_0000_0000_ef01_0203``
     - ``8'hf6``
     - ``8'hd5``
   * - IPv6, VLAN 0x0a5, group ff0e::1:203
     - ``128'hc20e_0000_0000_0000_0000_0000_0001_0203``
     - ``8'hc8``
     - ``8'hed``

The source is ``req_source`` for IPv6 and ``{96'b0, req_source[31:0]}`` for
IPv4. Software stores IPv4 sources in the same zero-extended form.

Group table
~~~~~~~~~~~

The group table has four ways of 256 entries. Entry (way, index) has three
words. Unused bits must be written 0 and read as 0.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - KEY (128 bits)
     - 127:0
     - Key as above, bit 127 valid
   * - MH (64 bits)
     - 47:0
     - Mode mask, bit p set when port p is in EXCLUDE mode
   * -
     - 55:48
     - Head, index of the first source bucket
   * -
     - 56
     - Head valid
   * - AGE (128 bits)
     - 2p+1:2p
     - Age count of port p, for p = 0 to 47. Nonzero means member

Source buckets
~~~~~~~~~~~~~~

The source table has 256 buckets shared by all groups. A bucket holds two
source slots and a next pointer.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - SRCADDR (256 bits)
     - 127:0
     - Source of slot 0
   * -
     - 255:128
     - Source of slot 1
   * - SRCLIST (128 bits)
     - 47:0
     - Listed-port mask of slot 0
   * -
     - 95:48
     - Listed-port mask of slot 1
   * -
     - 96
     - Slot 0 valid
   * -
     - 97
     - Slot 1 valid
   * -
     - 105:98
     - Next, index of the following bucket
   * -
     - 106
     - Next valid

Lookup
------

A lookup is answered as follows.

1. The key, index and source are formed as above.
2. Every way whose KEY word at the index equals the key (all 128 bits) hits.
   An IPv6 request without the ``ff`` prefix hits no way.
3. With no hit the result is a group miss. With two or more hits the result is
   the group-miss result with the multiple-hit flag set.
4. With one hit, ``member[p]`` is set when the AGE count of port p in that
   entry is nonzero, and ``mode`` is the MH mode mask.
5. When the head is valid the source chain is walked from the head bucket.
   Otherwise ``listed`` is 0.
6. The result mask is ``(member & (mode ^ listed)) | mrouter``.
7. When ``req_prune`` is 1 and ``req_port`` is below 48, bit ``req_port`` of
   the mask is cleared. A port of 48 to 63 clears nothing. This applies to
   every result, misses included.

The group-miss result mask is the multicast-router mask (MROUTER), or all 48
ports when CTRL.FLOOD is set, and pruning then applies as in step 7.

Source walk
~~~~~~~~~~~

The walk reads buckets one at a time, counting them from 1.

1. A slot matches when its valid bit is set and its source equals the request
   source. When slot 0 matches, ``listed`` is its mask. Otherwise, when slot 1
   matches, ``listed`` is its mask. The source-listed flag is then set and the
   walk ends.
2. With no match and no valid next pointer, ``listed`` is 0 and the walk ends.
3. With no match and a valid next pointer, when the count of buckets read has
   reached WALK_LIMIT, ``listed`` is 0, the walk-cut flag is set and the walk
   ends. A WALK_LIMIT of 0 acts as 1.
4. Otherwise the next bucket is read.

A chain that loops is therefore cut after WALK_LIMIT buckets.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``res_flags`` bit
     - Name
     - Set when
   * - 0
     - GROUP_HIT
     - Exactly one way hit
   * - 1
     - SOURCE_LISTED
     - The walk found the source
   * - 2
     - WALK_CUT
     - The walk was cut by WALK_LIMIT
   * - 3
     - MULTI_HIT
     - Two or more ways hit

``res_tag`` is the request's ``req_tag``. Configuration (MROUTER, CTRL.FLOOD,
WALK_LIMIT) written while lookups are in flight may apply to them with the old
or the new value.

Performance and ordering
------------------------

A lookup that reads only its first bucket (a group miss, a group with no chain,
or a source found in the head bucket) has a latency of 7 ``clk`` cycles from
its request transfer to its result transfer when ``res_ready`` is high and
nothing contends. The specification's limit is 9 cycles. A maintenance slot or
a walk step that takes the admission cycle while the lookup waits for it adds
one cycle each, so a lookup taken up to 2 cycles before a maintenance slot has
a latency of 8.

With ``res_ready`` held high and only such lookups, ``req_ready`` is high in
every cycle except those taken by maintenance. Maintenance takes at most one
cycle in any 256 consecutive cycles, so sustained throughput is at least 255
lookups per 256 cycles.

Each further bucket that a walk reads takes one cycle from request admission:
``req_ready`` is low for one cycle for each such bucket. Walks of different
requests overlap.

Results leave in the order in which they complete. Lookups that read only their
first bucket complete in request order, and no later request overtakes them.
A lookup that walks further can be overtaken by later requests, and the tag
identifies its result.

A lookup holds one of 16 result credits from its request transfer to its
result transfer, so at most 16 lookups are in flight. With ``res_ready`` low,
``req_ready`` falls once 16 lookups are in flight, and no result is lost. A
lookup also holds one of ``WALK_CONTEXTS`` walk contexts (8, given in ID) from
its request transfer until its result is formed. When every context is held,
``req_ready`` is low until one is released.

A walk step of one lookup takes 6 cycles from one bucket's read to the next,
and steps of different lookups overlap. A lookup that reads k buckets with
nothing contending therefore has a latency of 7 + 6 (k - 1) cycles. Slots are given to maintenance first,
then to walk steps, then to new lookups.

Registers
---------

Registers are 32 bits wide at word addresses. Reads of unmapped addresses
return 0, and writes to them or to read-only registers have no effect. All of
these end with ``apb_pslverr`` low unless a refusal below applies.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D47_0801
     - [31:16] 0x4D47, [15:8] walk contexts (8), [7:0] version 1
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] AGE_EN enables the aging timer, [1] FLOOD floods group misses
   * - 0x008
     - WALK_LIMIT
     - RW
     - 16
     - [7:0] most buckets read by one lookup
   * - 0x00C
     - AGE_PERIOD
     - RW
     - 0x0004_0000
     - [31:0] ``clk`` cycles between aging ticks
   * - 0x010
     - MROUTER0
     - RW
     - 0
     - [31:0] multicast-router ports 31 to 0
   * - 0x014
     - MROUTER1
     - RW
     - 0
     - [15:0] multicast-router ports 47 to 32
   * - 0x018
     - STATUS
     - RO
     - 0
     - [0] BUSY, a command is in progress, [1] SWEEP, an aging sweep is in progress
   * - 0x01C
     - CMD
     - WO
     - 
     - Starts a command, see Commands. Reads return 0
   * - 0x040
     - CNT_LOOKUPS
     - RC
     - 0
     - Results formed
   * - 0x044
     - CNT_HITS
     - RC
     - 0
     - Results with GROUP_HIT
   * - 0x048
     - CNT_MULTI
     - RC
     - 0
     - Results with MULTI_HIT
   * - 0x04C
     - CNT_STEPS
     - RC
     - 0
     - Buckets read after the first, over all lookups
   * - 0x050
     - CNT_CUTS
     - RC
     - 0
     - Results with WALK_CUT
   * - 0x054
     - CNT_OVERRUNS
     - RC
     - 0
     - Aging ticks dropped because a sweep was still in progress
   * - 0x100 + 0x40 w + 4 k
     - KEY_STAGE(w, k)
     - RW
     - 0
     - Staged KEY word of way w, bits 32k+31:32k, k = 0 to 3
   * - 0x110 + 0x40 w + 4 k
     - MH_STAGE(w, k)
     - RW
     - 0
     - Staged MH word of way w, k = 0 to 1 (bits 63:57 read 0)
   * - 0x120 + 0x40 w + 4 k
     - AGE_STAGE(w, k)
     - RW
     - 0
     - Staged AGE word of way w, k = 0 to 3 (bits 127:96 read 0)
   * - 0x200 + 4 k
     - SRCADDR_STAGE(k)
     - RW
     - 0
     - Staged SRCADDR word, k = 0 to 7
   * - 0x220 + 4 k
     - SRCLIST_STAGE(k)
     - RW
     - 0
     - Staged SRCLIST word, k = 0 to 3 (bits 127:107 read 0)

Counters (RC) count up and wrap at 2^32. A read leaves them unchanged, and a
write of any value clears the counter. Counters advance when a result is
formed and read the new value from the second cycle after it. A write that
clears a counter wins over an event in the same cycle. Register bits not named
in the table read 0 and ignore writes.

Refusals
~~~~~~~~

A transfer ends with ``apb_pslverr`` high, read data 0 and no effect when:

- the core is in reset or clearing the table,
- it is a write whose ``apb_pstrb`` is not ``4'b1111``,
- it writes CMD or a staging register while STATUS.BUSY is set,
- it writes CMD with a REFRESH whose PORT is above 47.

Commands
~~~~~~~~

A write to CMD starts a command. STATUS.BUSY is set from the write until the
command has finished, and for a command that reads the table the staged words
are then in place. NONE and SWEEP do not set STATUS.BUSY. A command waits for
at most one sweep step, the rest of the step in progress or the whole step that
the engine has already begun, and is never served between a step's read and
its write. Staged words are moved to and from the table by commands, a whole
word in one maintenance slot.

.. list-table::
   :header-rows: 1

   * - CMD field
     - Bits
   * - OP
     - 2:0
   * - WAY
     - 5:4
   * - INDEX
     - 15:8
   * - PORT
     - 21:16
   * - COUNT
     - 25:24
   * - WE_KEY, WE_MH, WE_AGE
     - 28, 29, 30

.. list-table::
   :header-rows: 1

   * - OP
     - Name
     - Action
     - Slots
   * - 0
     - NONE
     - Nothing
     - 0
   * - 1
     - ENTRY_READ
     - Reads KEY, MH and AGE of (WAY, INDEX) into that way's staging registers
     - 1
   * - 2
     - ENTRY_WRITE
     - Writes the staged words of WAY whose WE bit is set into (WAY, INDEX)
     - 1
   * - 3
     - REFRESH
     - Sets the AGE count of PORT in (WAY, INDEX) to COUNT, leaving the other ports
     - 2
   * - 4
     - BUCKET_READ
     - Reads SRCADDR and SRCLIST of bucket INDEX into the source staging registers
     - 1
   * - 5
     - BUCKET_WRITE
     - Writes both staged source words into bucket INDEX
     - 1
   * - 6
     - DRAIN
     - Marks every lookup that holds a walk context or reservation, and finishes when each has ended its walk
     - 0
   * - 7
     - SWEEP
     - Starts an aging sweep unless one is in progress, and finishes at once
     - 0

An ENTRY_WRITE writes all its words in one slot, so a lookup sees the old entry
or the new one whole. Its write enables let software change the mode or head of
an entry without writing back AGE counts that the sweep may have changed.

A BUCKET_WRITE writes both words of a bucket in one slot, so a walk reads the
old bucket or the new one whole. Software links a bucket only after writing it.
A bucket that has been unlinked may be rewritten only after a DRAIN that was
started after the unlink has finished. DRAIN finishes within
(WALK_LIMIT + 1) x 24 + 600 cycles of the CMD write reaching the core,
whatever traffic follows. The bound counts 24 cycles for each bucket, which
covers a walk step of 6 cycles, the wait for a slot behind the other 7
contexts and a maintenance slot.

Aging
~~~~~

With CTRL.AGE_EN set, a timer counts ``clk`` cycles and ticks every
AGE_PERIOD + 1 cycles. The timer restarts while CTRL.AGE_EN is 0 and at each
tick, so the first tick comes AGE_PERIOD + 1 cycles after CTRL.AGE_EN is set,
and a new AGE_PERIOD applies from the next tick. A tick starts a sweep, or is dropped and counted in
CNT_OVERRUNS when a sweep is in progress. SWEEP also starts one.

A sweep visits indices 0 to 255. For each index it reads the AGE words of all
four ways in one slot and writes them back in a later slot with every nonzero
count decremented by one. A count that reaches 0 removes the port from the
group. Counts of 0 stay 0. No other write to the AGE words of that index is
made between the read and the write, so a REFRESH is applied wholly before or
wholly after a sweep's step. A sweep takes 512 slots, about 131,100 cycles.

Maintenance slots
~~~~~~~~~~~~~~~~~

Commands and the sweep are served one at a time by one engine, so a
read-modify-write is never interleaved with another write. The engine takes at
most one slot in any 256 consecutive cycles. It chooses its next job when the
last one has ended, in the tenth cycle after that job's last slot, and takes a
pending command before the sweep. STATUS.BUSY of a command reads 0 at the latest
in the 768th ``clk`` cycle after the cycle in which its CMD write reaches the
core, or the 1,024th for a REFRESH. The worst case is a command that arrives as
the engine begins a sweep step: up to 246 cycles to the step's read slot, 256 to
its write slot, 256 to each of the command's slots, and 10 cycles from the
command's last slot until BUSY falls. The APB crossing adds its own cycles
before the write reaches the core and before the STATUS read sees BUSY fall.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookup and ENTRY_WRITE of the same entry
     - The lookup sees the whole old entry or the whole new one, in slot order
   * - Walk and BUCKET_WRITE of a bucket that it reads
     - The walk reads the whole old bucket or the whole new one, in slot order
   * - Sweep step and REFRESH of the same AGE word
     - Both apply, in either order
   * - Two results in flight
     - Completion order, as in Performance and ordering
   * - Configuration write and lookups in flight
     - Either value, as in Results
   * - Core reset during an APB transfer
     - The transfer ends once, refused (``apb_pslverr`` high, no effect) or,
       when the core performed it before the reset took effect, served, with
       any write then cleared by the reset
   * - APB reset during an APB transfer
     - The transfer is abandoned and gets no ``apb_pready``. Its write, if any,
       is performed whole once or not at all

Resets
------

Both resets are asynchronous inputs. Each is synchronized in its own clock
domain on assertion and on release, so every flop sees it at the same edge.
Every clock must run while its reset is asserted. At other times ``apb_clk``
may stop between transfers, lookups going on, and ``clk`` may stop while no
lookup, command, sweep or transfer is in progress; the aging timer does not
count while ``clk`` is stopped. In test mode
(``test_mode`` = 1) the synchronizers are bypassed.

Core reset
~~~~~~~~~~

``rst_n`` takes effect at the second or third rising edge of ``clk`` after it
falls. From that edge ``req_ready`` and ``res_valid`` are low, and the pipeline,
walk contexts, result buffer, registers, counters, staging registers and the
maintenance engine are cleared. Requests that were accepted and whose result
has not been transferred are lost. Registers come out of reset with the values
in Registers, WALK_LIMIT included.

After ``rst_n`` rises and the release has passed the synchronizer, the block
writes zero to every word of the table, one index per cycle, which takes 256
cycles. ``req_ready`` stays low until that clear has ended, and rises within
270 cycles of the rising edge of ``rst_n``.

The APB crossing is not touched by the core reset. An APB transfer during the
core reset or the clear ends with ``apb_pslverr`` high and no effect.

The minimum length of ``rst_n`` low is 4 ``clk`` cycles: two synchronizer
stages, the edge at which the synchronous resets are applied, and one cycle of
margin for the sampling of an asynchronous edge.

APB reset
~~~~~~~~~

``apb_rst_n`` reaches the APB half of the crossing at the second or third
rising edge of ``apb_clk`` after it falls, and from the next edge
``apb_pready`` and ``apb_pslverr`` are low and ``apb_prdata`` is 0. The reset, once
synchronized in the APB domain, is synchronized again into the core domain and
resets the core half of the crossing. The core half is therefore reset after
the APB half and released after it, so it never acts on a request that the APB
half has abandoned.

Registers, staging registers, counters and the table keep their contents. A
command in progress is finished by the engine, and STATUS.BUSY refuses staging
writes until it has, so a staged entry is never mixed with words written after
the reset.

The APB slave acts on the access phase. The first transfer whose access phase
is sampled at an ``apb_clk`` edge after the release is served, even if its
setup phase fell inside the release.

The minimum length of ``apb_rst_n`` low is 3 ``apb_clk`` cycles (24 ns): two
synchronizer stages and the edge at which the APB half is reset. The core half
sees the synchronized APB reset for at least two ``apb_clk`` cycles, which
covers its own two synchronizer stages and the reset edge with ``clk`` at
125 MHz or faster.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each reset acts as above. When both are released, the APB half serves
transfers as soon as it is out of reset, and ends them with ``apb_pslverr``
until the core clear has ended.

APB transfers
-------------

Each transfer crosses to the core domain through a four-phase handshake. The
APB half takes the address, data and direction at the access phase and holds
them while its request is high. The core half performs the access and holds
the read data and error while its acknowledge is high. ``apb_pready`` rises
for one cycle when the acknowledge has been seen, and the next transfer is
taken once the acknowledge has fallen again. With ``clk`` running at 960 MHz a
transfer ends within 8 ``apb_clk`` cycles of its access phase.

Test
----

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift
(``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 100 MHz from the tester,
every clock gate passes its clock, and each chain shifts from ``scan_in[i]``
to ``scan_out[i]``. Chain 0 holds the ``apb_clk`` flops and chains 1 to 31 the
``clk`` flops. The scan flops have inverting outputs, so a chain may invert
the shifted data, and the chain report states for each chain whether it does.
The reset synchronizers are not in any chain.
