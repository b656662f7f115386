Pincoya-AMO interface specification
====================================

Pincoya-AMO takes remote load, store and atomic requests from four router ports and
executes each on one of eight local-store banks, and translates the tile's own
load-store requests into router requests through a 256-entry segment table. This
page specifies what is seen at the ports and registers of the top level,
``pincoya_amo``. Every port is synchronous to ``clk`` unless its table says
otherwise, and every handshake transfers on a rising edge of its clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 833 ps (1.2 GHz) or 941 ps (1.0625 GHz) by speed grade. Every
       port but the register port is timed to it.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low. Inside the block it takes effect at
       the third ``clk`` edge after the pin falls and is released four ``clk``
       edges after the pin rises.
   * - ``rclk``
     - in
     - Register-port clock, 5 ns, asynchronous to ``clk``.
   * - ``rrst_n``
     - in
     - Reset of the ``rclk`` domain, active low, with the same timing in
       ``rclk`` edges.

Both clocks must run while their reset is asserted, for at least eight cycles.
``rclk`` may be stopped while ``reg_req`` and ``reg_ack`` are both low and
``rrst_n`` is high. With ``pwr_sleep_req`` low, the router ready signals rise at
the 14th ``clk`` edge after the ``rst_n`` pin rises, and ``ls_req_ready`` and
the table-ready bit at the 260th.
No port accepts a transfer while the logic behind it is in reset: every ready and
acknowledge output is low from the edge at which the reset takes effect until the
logic behind it can take a transfer. A transfer in the two cycles between the pin
falling and the reset taking effect is dropped like every other request in flight.

Router request ports
--------------------

There are four request ports, ``rtr0`` to ``rtr3``. A request transfers at a rising
edge of ``clk`` at which ``valid`` and ``ready`` are both high. Once ``valid`` is
high, the request must be held unchanged until it transfers.

.. list-table::
   :header-rows: 1

   * - Signal (``p`` = 0 to 3)
     - Dir
     - Width
     - Description
   * - ``rtr{p}_req_valid``
     - in
     - 1
     - Request present.
   * - ``rtr{p}_req_ready``
     - out
     - 1
     - Request can be accepted. Driven from a register.
   * - ``rtr{p}_req_offset``
     - in
     - 22
     - Byte offset into the 4 MiB local store. Bits 5:3 XOR bits 8:6 select the
       bank (see `Bank ports`_), bits 21:6 the 64-bit word in it, and bits 2:0
       must be zero.
   * - ``rtr{p}_req_opcode``
     - in
     - 4
     - Operation, see `Operations`_.
   * - ``rtr{p}_req_tag``
     - in
     - 11
     - Returned unchanged with the reply.
   * - ``rtr{p}_req_operand_a``
     - in
     - 64
     - First operand.
   * - ``rtr{p}_req_operand_b``
     - in
     - 64
     - Second operand (the new value of a compare-swap).

``rtr{p}_req_ready`` is low while any of the following holds:

- ``rst_n`` is asserted, or the wake-up sequence after it has not ended;
- the block is entering, in or leaving sleep (see `Power control`_);
- the port has 32 requests outstanding, counted from acceptance to the transfer of
  their replies;
- the port's input buffer is full because its head request waits for a full slice.

Router reply ports
------------------

Every accepted request gets exactly one reply on the port that accepted it, and a
port's replies leave in the order in which its requests were accepted.

.. list-table::
   :header-rows: 1

   * - Signal (``p`` = 0 to 3)
     - Dir
     - Width
     - Description
   * - ``rtr{p}_rsp_valid``
     - out
     - 1
     - Reply present; held with its fields until it transfers.
   * - ``rtr{p}_rsp_ready``
     - in
     - 1
     - The router takes the reply. It may be low for any number of cycles.
   * - ``rtr{p}_rsp_tag``
     - out
     - 11
     - The request's tag.
   * - ``rtr{p}_rsp_data``
     - out
     - 64
     - The word's value before the operation (0 for an error reply).
   * - ``rtr{p}_rsp_status``
     - out
     - 2
     - 0 done, 1 misaligned offset, 2 unsupported opcode.

Operations
----------

Each operation reads the addressed word, returns its old value and writes the bank
as the table gives. ``a`` and ``b`` are the operands and ``old`` the word's value
before the operation. All arithmetic is on 64 bits and wraps.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - New value written to the bank
   * - 0
     - load
     - none
   * - 1
     - store
     - ``a``
   * - 2
     - fetch-and-add
     - ``old + a``
   * - 3
     - swap
     - ``a``
   * - 4
     - compare-swap
     - ``b`` if ``old == a``; otherwise none
   * - 5, 6, 7
     - and, or, xor
     - ``old & a``, ``old | a``, ``old ^ a``
   * - 8, 9
     - signed min, max
     - the smaller or larger of ``old`` and ``a`` as two's complement numbers
   * - 10, 11
     - unsigned min, max
     - the smaller or larger of ``old`` and ``a`` as unsigned numbers

A request whose offset bits 2:0 are not zero gets status 1. Otherwise a request
with opcode 12 to 15 gets status 2. Such a request still travels to its bank's
slice, does not read or write the bank, and is answered in order with data 0.

Ordering and atomicity
----------------------

Every operation is atomic on its word. The replies and the final bank contents
equal those of one serial execution of all accepted operations in which:

- each port's requests to one bank execute in the order in which the port accepted
  them;
- a request accepted after the reply of another request has transferred executes
  after that request.

Where requests can meet, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more ports present requests for one bank in the same cycle
     - Both are accepted if the ports are ready. The slice serves them one a cycle,
       in an order that is free (round-robin in the design), and neither is lost.
   * - Two or more ports send requests for one word
     - As above; the order between the ports is free, and each operation sees the
       result of the one before it in that order.
   * - One port sends back-to-back operations to one word
     - They execute in order, one a cycle, without a stall; each sees the previous
       one's result.
   * - A port's reply ready stays low
     - That port's replies wait in the slices' reply buffers (24 replies each)
       and the port's skid buffer. Once a slice's reply buffer holds only replies for that port, the
       slice stops issuing, and requests of other ports to that slice wait too
       (see `Throughput and latency`_).
   * - A translation and a table write for the same segment
     - See `Translation`_.
   * - A table command during the invalidation sweep after ``rst_n``
     - The command waits until the sweep has ended and is then carried out.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Latency from acceptance to ``rtr{p}_rsp_valid``, no contention
     - 10 cycles (limit 13)
   * - Atomics per cycle, four ports on four different banks, every reply port ready
     - 4
   * - Atomics per cycle to one word from one port, reply port ready
     - 1
   * - Translations per cycle, ``rtr_out_ready`` and ``ls_rsp_ready`` high, no table command
     - 1

The throughput figures hold while every reply port is ready. While one port's
reply ready is low, its replies can fill the reply buffers and stall the other
ports, and they resume when it rises again.

Where two ports present requests for one bank, one waits, so the rate of a
traffic pattern follows from the bank map (`Bank ports`_). The testbench
measures two patterns, each with four ports at full rate and every reply port
ready:

.. list-table::
   :header-rows: 1

   * - Pattern
     - Release 1.1 map
     - Release 1.2 map
   * - Record field: each port adds to one 8-byte field of consecutive 64-byte
       records, the ports starting on records two apart
     - 1.0 atomics a cycle
     - 4.0 atomics a cycle
   * - Unit stride: each port adds to consecutive 8-byte words, port ``p``
       starting at offset ``p`` x 0x80008, each in its own 512 KiB region
     - 4.0 atomics a cycle
     - 3.415 atomics a cycle

Each rate counts the replies transferred in the 1,500 cycles that follow the
first 100 of the pattern. Under the release 1.2 map two unit-stride streams
meet on one bank whenever one has crossed a 64-byte boundary and the other has
not (offsets 0x0000F8 and 0x080100 both select bank 4). The streams drift apart as they
stall, so the unit-stride rate depends on the window over which it is taken.

Bank ports
----------

Bank ``k`` (``k`` = 0 to 7) serves the offsets whose bits 5:3 XOR bits 8:6 equal
``k``, and the word address on its ports is offset bits 21:6. Each offset
therefore maps to exactly one bank and word, and one field of consecutive 64-byte
records (offsets ``64 * r + f``) is spread over the eight banks. A misaligned or
unsupported request goes to the slice of the bank that this map gives. Its ports are
driven by slice ``k`` through isolation clamps, so every output below is 0 while
the clamps are set.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``bk{k}_rd_en``
     - out
     - 1
     - Read of the word at ``bk{k}_rd_addr``.
   * - ``bk{k}_rd_addr``
     - out
     - 16
     - Word address (offset bits 21:6).
   * - ``bk{k}_rd_data``
     - in
     - 64
     - Read data.
   * - ``bk{k}_wr_en``
     - out
     - 1
     - Write of ``bk{k}_wr_data`` to the word at ``bk{k}_wr_addr``.
   * - ``bk{k}_wr_addr``
     - out
     - 16
     - Word address.
   * - ``bk{k}_wr_data``
     - out
     - 64
     - Write data.

The bank takes one read and one write a cycle and must meet this timing, in terms
of the ``clk`` edges at which it samples the block's outputs:

- For a read sampled at edge ``s``, ``bk{k}_rd_data`` holds the word at edge
  ``s + 2``, so it reaches the slice three cycles after the address left it.
- A write sampled at edge ``s`` is seen by every read sampled at edge ``s + 2`` or
  later. A read of the same word sampled at edge ``s`` or ``s + 1`` may return the
  old or the new value.

The slice forwards results across that window itself, so operations stay atomic
whichever value the bank returns. Loads, failed compare-swaps and error requests do
not write, and error requests do not read.

Translation
-----------

The load-store port takes one request a cycle. The request's segment selects an
entry of the segment table, and the entry is checked in this order:

1. the valid bit must be set, or the fault is 1 (invalid);
2. the entry's permission bit for the opcode must be set, or the fault is 2
   (permission); opcodes 12 to 15 have no permission bit and always fault here;
3. ``offset < limit`` (unsigned, 56 bits), or the fault is 3 (bounds).

A request that passes leaves on ``rtr_out`` with ``tile`` from the entry,
``addr = base + offset`` (56 bits, wrapping) and opcode, tag and operands
unchanged. A request that faults leaves only on ``ls_rsp``, with its tag and fault.
Successful requests leave ``rtr_out`` in acceptance order, and faults leave
``ls_rsp`` in acceptance order. The order between the two outputs is free.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``ls_req_valid``, ``ls_req_ready``
     - in, out
     - 1, 1
     - Request handshake; ``ready`` is driven from a register.
   * - ``ls_req_segment``
     - in
     - 8
     - Segment-table index.
   * - ``ls_req_offset``
     - in
     - 56
     - Offset within the segment.
   * - ``ls_req_opcode``, ``ls_req_tag``
     - in
     - 4, 11
     - As for router requests.
   * - ``ls_req_operand_a``, ``ls_req_operand_b``
     - in
     - 64, 64
     - Operands.
   * - ``ls_rsp_valid``, ``ls_rsp_ready``
     - out, in
     - 1, 1
     - Fault reply handshake; ``valid`` is held with its fields until the reply
       transfers.
   * - ``ls_rsp_tag``, ``ls_rsp_fault``
     - out
     - 11, 2
     - Tag of the faulting request; 1 invalid, 2 permission, 3 bounds.
   * - ``rtr_out_valid``, ``rtr_out_ready``
     - out, in
     - 1, 1
     - Translated request handshake; ``valid`` is held with its fields until the
       request transfers.
   * - ``rtr_out_tile``
     - out
     - 7
     - Home tile from the entry.
   * - ``rtr_out_addr``
     - out
     - 56
     - ``base + offset``.
   * - ``rtr_out_opcode``, ``rtr_out_tag``, ``rtr_out_operand_a``, ``rtr_out_operand_b``
     - out
     - 4, 11, 64, 64
     - Copied from the request.

With an empty output FIFO, ``rtr_out_valid`` rises five cycles after the request
was accepted and ``ls_rsp_valid`` four cycles after. ``ls_req_ready`` falls when
the block could not place every accepted request's outcome: the output FIFO has 8
entries and the fault buffer 8, and an entry of each is reserved at acceptance and
released when the request leaves or is known to go the other way. No request is
lost or duplicated however long ``rtr_out_ready`` or ``ls_rsp_ready`` stays low.
``ls_req_ready`` is also low for one cycle whenever a table command takes the
table, and during the invalidation sweep.

Segment-table entry
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 55:0
     - base
   * - 111:56
     - limit
   * - 118:112
     - home tile
   * - 119
     - valid
   * - 120 to 126
     - permissions: load, store, fetch-and-add, swap, compare-swap, logic (and, or,
       xor), min and max (all four)
   * - 127
     - stored and read back only

After ``rst_n`` the block writes every entry to zero (invalid), which takes 256
cycles. ``ls_req_ready`` stays low and table commands wait until the sweep has
ended; the status register's table-ready bit then rises. The table then keeps its
contents through sleep and wake-up and through ``rrst_n``.

A translation uses the entry as it was when its lookup read the table. A
translation accepted after a table write's ``reg_ack`` has risen uses the new
entry; one accepted earlier may use either.

Register port
-------------

The register port runs on ``rclk`` with a four-phase handshake. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block
raises ``reg_ack`` when the access is done (with ``reg_rdata`` valid while
``reg_ack`` is high), the master drops ``reg_req``, and the block drops
``reg_ack``. The fields must stay stable while ``reg_req`` is high.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Access request.
   * - ``reg_ack``
     - out
     - 1
     - Access done; driven from a register.
   * - ``reg_write``
     - in
     - 1
     - 1 write, 0 read.
   * - ``reg_addr``
     - in
     - 12
     - Byte address of a 32-bit register.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - Read data; driven from a register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000, 0x004, 0x008, 0x00C
     - ``STAGE0`` to ``STAGE3``
     - read, write
     - Entry staging words; ``STAGE0`` holds entry bits 31:0 and ``STAGE3`` bits
       127:96. Not reset.
   * - 0x010
     - ``COMMAND``
     - read, write
     - A write starts a table command: bits 7:0 entry index, bit 8 set writes the
       entry from the staging words, bit 8 clear reads the entry into them. A read
       returns the last command's bits 8:0.
   * - 0x014
     - ``STATUS``
     - read
     - Bit 0 table ready, bit 1 asleep (as ``pwr_sleep_ack``), bit 2 clamps set,
       bits 15:8 requests outstanding over all four router ports (0 to 128).
   * - 0x018
     - ``ID``
     - read
     - 0x414D4F02.

Bits that the table does not name read 0. Every bit of ``reg_addr`` is decoded,
so an address that is not a multiple of 4 is one of the other addresses. Reads
of other addresses return 0, and writes to them or to ``STATUS`` and ``ID`` are
acknowledged and ignored. ``reg_ack`` rises two ``rclk`` edges after
``reg_req`` is seen for the staging words, ``COMMAND`` reads and ``ID``. A
``COMMAND`` write is acknowledged only when the table access is done in the
``clk`` domain, and a ``STATUS`` read only when a snapshot taken in the ``clk``
domain has returned. Both cross by a synchronized request and acknowledge, and
the staging words and the command cannot change meanwhile.

Resets alone
~~~~~~~~~~~~

``rrst_n`` alone resets only the register port's control state. It clears
``reg_ack`` and leaves the staging words, the last command and the segment table
as they are. A table command already passed to the ``clk`` domain completes
there, and the port takes no new access until that command's acknowledge has
returned and fallen. With no command in flight, the port first sees ``reg_req``
at the sixth ``rclk`` edge after the ``rrst_n`` pin rises, so a read of a local
register held through the release is acknowledged at the eighth.

``rst_n`` alone resets the ``clk`` domain. Requests in flight are dropped with no
reply, translations in flight and the output FIFO are emptied, the segment table
is swept invalid again, and the slices are reset and woken as described below.
Bank writes that left before the reset stand. The register port is not reset.
A ``COMMAND`` access waiting on the ``clk`` domain is carried out once the reset
and the sweep have ended, and a ``STATUS`` access once the reset has ended, so
software can poll the table-ready bit during the sweep. Every access is carried
out exactly once. A ``COMMAND`` access acknowledged before the sweep has ended
was carried out before the reset, so a table write is swept to zero, and one
acknowledged later was carried out after the sweep.

Power control
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``pwr_sleep_req``
     - in
     - Asynchronous. High asks the block to let the slices' supply be switched off.
   * - ``pwr_sleep_ack``
     - out
     - Rises when the slices are clamped with their clocks stopped, so their supply
       may be switched off, and falls when the wake-up sequence releases the
       clamps. Driven from a register.

Sleep entry. ``pwr_sleep_req`` passes a two-stage synchronizer, and every
``rtr{p}_req_ready`` falls at the same edge, at most five ``clk`` edges after the
pin rises. Requests already accepted are
dispatched and answered as usual. When no request is outstanding, the block sets
the clamps, stops the slice clocks and raises ``pwr_sleep_ack``. The chip may then
switch VDD_SW off. Translation and the register port keep working throughout. If
``pwr_sleep_req`` falls again before ``pwr_sleep_ack`` has risen, the block
returns to normal operation and the ready signals rise again.

Wake-up. The chip restores VDD_SW and then drops ``pwr_sleep_req``. The block runs
the slice clocks with the clamps still set and holds the slices in reset for 8
cycles. One cycle after the reset ends it opens the clamps and drops
``pwr_sleep_ack`` at one edge, and raises the router ready signals at the next.
``pwr_sleep_ack`` falls at the 13th or 14th ``clk`` edge after the pin falls,
and the block decides at that edge, from the request through its synchronizer,
whether to stay asleep. A request raised again before the tenth ``clk`` edge
after the fall is taken at the end of the wake-up, and the block stays asleep
without opening the clamps, with ``pwr_sleep_ack`` still high. One raised later
may instead end the wake-up: the clamps open, and the block drains and goes to
sleep again as for a new request. For a request raised again during a wake-up,
the chip may take ``pwr_sleep_ack`` as leave to switch VDD_SW off only while it
is still high three ``clk`` cycles after the request rose.

After ``rst_n`` the block sets the clamps, resets the slices with their clocks
running and follows the same wake-up sequence, or stays asleep with
``pwr_sleep_ack`` high if ``pwr_sleep_req`` is high. It decides at the 13th
``clk`` edge after the ``rst_n`` pin rises. A request raised before the tenth
edge keeps the block asleep, and a later one may open the clamps for a cycle or
two before the block goes to sleep. ``pwr_sleep_ack`` is low until then, so the
chip waits for it in either case.

No router request is accepted while the clamps are set or any slice is in reset,
and every bank output is 0 while the clamps are set.

Test
----

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers and opens the clamps.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     - Chains 0 to 15 are the slices' (slice ``k`` has chains ``2k`` and ``2k+1``),
       16 and 17 the top's ``clk`` registers and 18 its ``rclk`` registers.

Both are 0 in functional operation. Scan shift runs both clocks at 100 MHz.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Release
     - Bank of an offset
     - ``ID``
   * - 1.0 and 1.1
     - offset bits 5:3
     - 0x414D4F01
   * - 1.2 and 2.0
     - offset bits 5:3 XOR bits 8:6
     - 0x414D4F02

Everything else at the ports and registers is the same in all four releases.
Release 2.0 adds the 1.2 GHz speed grade, with the function, ports, registers
and cycle counts of release 1.2.
The ordering rule of `Ordering and atomicity`_ is stated per bank, so the pairs
of offsets that it orders follow the map. A store to 0x048 and a store to 0x008
from one port are both in bank 1 under the release 1.1 map and execute in order,
while under the release 1.2 map they are in banks 0 and 1 and their order is
free. A master that needs the order waits for the first reply.
