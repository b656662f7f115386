Pincoya-AMO design plan
=======================

Pincoya-AMO is the global-address translation and remote atomic unit of one
compute tile of a 128-tile accelerator, built in ASAP7 at 1.0625 GHz (941 ps). It
executes load, store and atomic requests from four router ports on the tile's eight
local-store banks, at four atomics a cycle across banks and one a cycle to a single
word. It also translates the tile's own load-store requests into router requests
through a 256-entry segment table held in one SRAM macro. A register port on its
own clock reaches the table and the status. The atomic slices run on a switched
supply, which the chip turns off while the tile carries no remote traffic.

What is seen at the ports and registers is specified in the Pincoya-AMO interface
specification and is not repeated here. Cycle numbers in this plan count rising
edges of ``clk`` from the edge that accepts a request at its port.

Levels and supplies
-------------------

The block has two levels. The slice is hardened once and placed eight times, and
slice ``k`` serves local-store bank ``k``.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Supply
     - Contents
   * - ``pincoya_amo``
     - top
     - VDD
     - Router port stages, dispatch, reply merge, translation pipeline with the
       segment table, register port (``rclk``), power control, reset synchronizers,
       slice clock gates and isolation clamps
   * - ``amo_slice``
     - ``u_slice0`` to ``u_slice7``
     - VDD_SW
     - Request queue, issue with same-address hazard detection and forwarding,
       64-bit ALU, reply buffer of ``REPLY_DEPTH`` entries, bank port registers

VSS is common to both levels. Every slice output passes an ``iso_clamp`` AND cell
in the top, placed at the slice pin. That is 186 clamps a slice (1 queue credit, 85
reply bits, 98 bank bits and 2 scan outputs) and 1,488 in all. Slice inputs need no
clamp because the side that loses its supply is the receiving one.

The segment table is the kit macro ``fakeram_256x128`` (256 words of 128 bits, one
port), instantiated only inside the wrapper ``segment_ram``. The kit's model of
the macro ORs each write into the stored word. The project therefore keeps its own
model of the macro, with plain writes and ``rd_out`` unknown after a cycle without
``ce_in``, and names it as the macro's model for the testbench, the simulator and
sign-off.

Request path
------------

A router request crosses the block as follows. The west strip, the spine and the
slice positions are described under `Floorplan`_.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Action
   * - 0
     - West strip
     - The request is registered at its port.
   * - 1
     - West end of the spine
     - Dispatch. For each slice, a round-robin choice among the ports whose head
       request selects it (offset bits 5:3 XOR 8:6, decoded as the request is
       registered), if the slice has a queue credit. The
       grant gives the request its port's next 5-bit sequence number.
   * - 2
     - Slice
     - The request is written into the slice's 4-entry request queue.
   * - 3
     - Slice
     - The queue head (bypassed when the queue is empty) is compared with every
       in-flight word address, a reply slot is reserved, and the read address and
       enable leave the slice.
   * - 6
     - Slice
     - Bank read data is captured at the slice input, three cycles after the
       address left.
   * - 7
     - Slice
     - Forward select and ALU. The result is registered, the bank write leaves the
       slice and the reply is written into the reply buffer.
   * - 8
     - Spine, beside the slice
     - Merge. The slice's head reply is popped onto its port's westbound bus if it
       carries the sequence number that the port expects next.
   * - 9
     - Spine
     - The reply is registered on the westbound bus.
   * - 10
     - West strip
     - The reply is registered in the port's output stage and
       ``rtr{p}_rsp_valid`` rises.

The uncontended latency is therefore 10 cycles against the specification's 13.
Misaligned and unsupported requests take the same path, skip the bank read and
write, and are answered in order with their error status.

Every slice port is synchronous to the slice clock, and ``rst_n`` is a
synchronous reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Slice clock from the top's clock gate, and the power control's slice reset.
   * - ``req_valid``
     - in
     - 1
     - The slice takes a request at every edge with ``req_valid`` high. The top
       sends one only under a queue credit, and holds four credits after each
       slice reset.
   * - ``req_port``, ``req_seq``, ``req_word``
     - in
     - 2, 5, 16
     - Port, sequence number and word address (offset bits 21:6).
   * - ``req_byte``
     - in
     - 3
     - Offset bits 2:0. The slice sets the misaligned status from them.
   * - ``req_opcode``, ``req_tag``, ``req_operand_a``, ``req_operand_b``
     - in
     - 4, 11, 64, 64
     - As at the router request port.
   * - ``req_credit``
     - out
     - 1
     - High for one cycle for each request that leaves the queue at issue.
   * - ``rsp_valid``, ``rsp_port``, ``rsp_seq``, ``rsp_tag``, ``rsp_data``,
       ``rsp_status``
     - out
     - 1, 2, 5, 11, 64, 2
     - The reply buffer's head.
   * - ``rsp_pop``
     - in
     - 1
     - The head leaves at the edge that ends a cycle with ``rsp_pop`` high. The
       top raises it in the cycle in which the merge takes the head.
   * - ``bk_rd_en``, ``bk_rd_addr``, ``bk_rd_data``, ``bk_wr_en``,
       ``bk_wr_addr``, ``bk_wr_data``
     - out, out, in, out, out, out
     - 1, 16, 64, 1, 16, 64
     - The bank port of the interface specification, section Bank ports.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan shift enable and the slice's two chains.

Forwarding
~~~~~~~~~~

The bank shows a write to every read that leaves the slice two or more cycles
after the write (see the interface specification, Bank ports). A read that leaves
in the same or the next cycle may see either value, and the testbench's bank model
picks one at random. An operation that issues at edge ``t`` therefore forwards from
every older operation whose write left less than two cycles before its read, or
has not left yet. A write leaves four cycles after its operation issues, so these
are the operations issued at ``t-1`` to ``t-5``. The word addresses are compared at
issue, the youngest match wins, and at edge ``t+4`` the ALU takes that match's
result in place of the bank data.

The result of the operation issued at ``t-1`` is registered at edge ``t+3``, so the
critical forward runs from the result register to the next operation's ALU input
in one cycle, and back-to-back operations on one word never stall. The four older
results are kept in a short history with their word addresses (since release
1.1 the result register and a ring of three entries, one of which each edge
writes). Issue stalls only when no reply slot is free.

The ALU covers the operations of the interface specification (Operations). Signed
and unsigned minimum and maximum share one 64-bit magnitude comparator, with both
operands' sign bits inverted for the signed forms, the scheme of the combined
two's complement and floating-point comparator of Stine and Schulte (ISCAS 2005)
that the Wally FPU's comparator uses. Same-word ordering follows the
forward-or-stall pattern of the Wally FPU's hazard unit, with forwarding alone,
since the window is covered by results held in the slice.

Reply merge
~~~~~~~~~~~

Beside every slice the top keeps a copy of each port's expected sequence number.
A pop raises a delivery pulse for its port, the pulses of the eight slices are
ORed along the spine, and every copy advances at the edge of the pop. A slice
drives a port's westbound bus only when its head reply carries the sequence number
that the port expects next. Only one slice can hold that reply, so the eight
slices' buses are combined by OR. The reply data path may take further registers
along the spine if the floorplan needs them, each adding a cycle of latency.

When ``rtr{p}_rsp_ready`` falls, the port's output stage registers a stop and
sends it east to the slices, where it blocks the port's pops. A skid buffer in the
output stage takes every reply that was popped before the stop arrived.

Loops
-----

Three loops set the throughput. Each must close in the cycles given, and no
transport register may be added inside them. A loop of ``n`` cycles keeps ``n``
credits or slots busy at one transfer a cycle.

.. list-table::
   :header-rows: 1

   * - Loop
     - Path
     - Cycles
     - Sustains
   * - Queue credit
     - Credit taken at dispatch (edge 1), entry popped at issue (edge 3), credit
       registered in the slice and counted at the dispatcher at edge 4, taken
       again by a dispatch at edge 5
     - 4
     - One request a cycle into one slice with 4 queue entries
   * - Reply slot
     - Slot reserved at issue (edge 3), freed by the pop (edge 8), counted free by
       the issue at edge 9. The buffer holds ``REPLY_DEPTH`` replies, so the
       slice issues ``REPLY_DEPTH`` operations with no reply popped.
     - 6
     - One atomic a cycle to one word with ``REPLY_DEPTH`` = 8
   * - Merge
     - Compare of the head with the port's copy, OR of the delivery pulses along
       the spine, increment of every copy
     - 1
     - One reply a cycle on each port

Ordering and deadlock
---------------------

Only the head of a port's input buffer is dispatched, so each port's requests are
dispatched in acceptance order and take its sequence numbers in that order. Each
slice receives its requests in dispatch order and issues and completes them in
order, and the merge delivers each port's replies in sequence order. A port allows
at most 32 outstanding requests, counted from acceptance to the transfer of the
reply, so the 5-bit sequence numbers of its outstanding requests are all
different.

Freedom from deadlock rests on dispatch order. Take the oldest undelivered request
in dispatch order. Every request dispatched before it has been delivered, so it
stands at the head of its slice, its slice's reply buffer holds nothing older and
has a free slot, and its sequence number is the one that its port expects. It
issues, completes in fixed time and is popped as soon as its port's reply ready
allows. Requests can therefore be held up for good only by a reply port that
stays not ready, and they resume when it rises. While one port's reply ready is
low, its replies can fill the reply buffers and stall the other ports. The
throughput figures hold with every reply port ready. A reply slot is reserved at
issue, never at dispatch, because a slot reserved at dispatch would be held by a
request that is still queued. The argument above does not need it, and the
message model passes with either.

Because the sequence numbers wrap at exactly the outstanding limit, every copy of
a port's expected sequence must have advanced before the reply that it counts can
reach the router and release an outstanding place. The delivery pulse path must
therefore never hold more registers than the reply path: the design has none on
the pulse and two on the reply (spine and west output stage). With a lagging
pulse the message model finds a request that takes the sequence number of a
delivered one and overtakes an older reply.

Sleep entry depends on a similar ordering. The router ready registers take the
synchronized sleep request at the same edge that moves the power controller out
of normal operation, and the controller judges the outstanding count no earlier
than the next edge, so a request accepted at that edge is counted before the
acknowledge can rise.

The ordering rules are model-checked before the slice and merge RTL is written.
A message model of two ports and two slices (dispatch order, reply slots reserved
at issue, the merge with per-slice copies of the expected sequence, reply
backpressure and sleep entry) checks order, that every request is answered, and
that nothing deadlocks. A cycle model of one slice (queue, issue, the three-cycle
bank with either answer inside its window, forwarding and write) checks that the
returned and final values equal a serial execution.

Translation
-----------

A load-store request crosses the block from east to west as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Action
   * - 0
     - East column
     - The request is registered at the port. One entry of the output FIFO and
       one of the fault buffer are reserved for it.
   * - 1
     - East end of the spine
     - The segment table is read at ``ls_req_segment``.
   * - 2
     - Beside the SRAM pins
     - The entry is registered. This register loads only in the cycle after an
       enabled read, because the macro's read data is valid only then.
   * - 3
     - East end of the spine
     - Valid, permission and bounds checks in the order of the interface
       specification (Translation), and the 56-bit sum of base and offset. The
       result is registered, and the request gives back the reservation that it
       does not need.
   * - 4
     - Spine, or east column
     - A passing request is carried west across the spine into a transport
       register. A fault is written into the fault buffer and ``ls_rsp_valid``
       rises.
   * - 5
     - West end of the spine
     - The passing request is written into the output FIFO, whose head register
       in the west strip drives ``rtr_out``, and ``rtr_out_valid`` rises.

Because every accepted request already owns a place in both buffers, the pipeline
never stalls, and the SRAM is read for every accepted request.

``ls_req_ready`` is a register at the east edge, driven by two credit counts.
Neither ready input can reach it within a cycle. Gating it with ``rtr_out_ready``
would take about 636 ps against the 443 ps left after the load-store budget, and
with ``ls_rsp_ready`` about 968 ps against the 941 ps period. The register is set
for the next edge only while both counts, less any acceptance at this edge, are at
least one. Pops are registered where they happen before they are counted.

.. list-table::
   :header-rows: 1

   * - Credit
     - Entries
     - Taken
     - Given back
     - Loop
   * - Output FIFO
     - 8
     - At acceptance (edge 0)
     - At edge 3 by a fault. Otherwise when the request leaves ``rtr_out`` (edge 6
       at the earliest), registered at the west edge and counted at the east at
       edge 7.
     - 4 or 8 cycles
   * - Fault buffer
     - 8
     - At acceptance (edge 0)
     - At edge 3 by a passing request. Otherwise when the fault leaves ``ls_rsp``
       (edge 5 at the earliest), registered and counted at edge 6.
     - 4 or 7 cycles

A credit counted back at edge 7 is taken again at edge 8 at the earliest, so eight
FIFO entries sustain one translation a cycle when every request passes. The fault
buffer's 7-cycle loop sustains a fault every cycle in the same way.
``ls_req_ready`` is also low for one acceptance edge whenever a table command
claims the SRAM, and throughout the invalidation sweep after ``rst_n``, which
writes one entry a cycle for 256 cycles.

Register port
-------------

The register port runs on ``rclk`` at the east end. The staging words, the last
command and the ID are answered on ``rclk`` alone. A ``COMMAND`` write and a
``STATUS`` read cross to ``clk`` by a four-phase handshake:

1. The ``rclk`` side raises its request. For a command it first lets the
   command fields settle for two cycles.
2. The ``clk`` side sees the request through a two-flop synchronizer
   (``sync_bit``) and raises a busy flag. It then claims the SRAM for one cycle
   between lookups, or takes the status snapshot, and raises its acknowledge. A
   command that the ``clk`` side has taken is always finished.
3. The ``rclk`` side sees the acknowledge through its own synchronizer, copies
   the entry read back into the staging words or the snapshot into
   ``reg_rdata``, raises ``reg_ack`` and drops its request.
4. The ``clk`` side drops its acknowledge and busy flag.

Every multi-bit value crosses while the handshake holds it stable and is never
sampled while it changes. The ``clk`` side reads the staging words while its busy
flag is high, when the ``rclk`` side cannot change them, and it holds the entry
read back and the status snapshot until the request falls. The ``clk`` side
answers the level of the synchronized request, so an access that waits through
``rst_n`` or the sweep is carried out once they have ended. ``rst_n`` keeps the
``clk`` side's acknowledge and busy flag while the synchronized request is still
high, because the request's fall may cross only after the release, and a served
access must not be taken again. An access not yet acknowledged is dropped by the
reset and taken again from the request's level.

The staging words, the entry number and the command type have no reset. After
``rrst_n`` the port takes no access until every flag from the ``clk`` side
(acknowledge and busy) has fallen, so a command taken before the reset finishes
with the data that it was given. Outside its own reset, the ``clk`` side takes a
request within three ``clk`` cycles of its rising, and ``rrst_n`` lasts at least
eight ``rclk`` cycles (see the interface specification, Clocks and resets), so
the busy flag has crossed back before the port leaves reset.

Power control
-------------

The top's power control runs on ``clk`` and takes ``pwr_sleep_req`` through a
``sync_bit``.

.. list-table::
   :header-rows: 1

   * - Step
     - Begins when
     - Action
   * - Drain
     - The synchronized ``pwr_sleep_req`` rises
     - Every ``rtr{p}_req_ready`` falls at the same edge. Dispatch and replies go
       on.
   * - Sleep
     - No request is outstanding on any port
     - The clamp register is set, the slice clocks stop and ``pwr_sleep_ack``
       rises. The chip may then switch VDD_SW off. Translation and the register
       port keep working.
   * - Wake, clocks
     - The chip has restored VDD_SW and the synchronized ``pwr_sleep_req`` falls
     - The slice clocks run with the clamps still set.
   * - Wake, reset
     - One cycle later
     - The slice reset is held for 8 cycles.
   * - Wake, release
     - One cycle after the slice reset ends
     - The clamps open and ``pwr_sleep_ack`` falls at one edge, and the router
       ready signals rise at the next.

``rst_n`` sets the clamp register and starts the sequence at the slice reset, with
the slice clocks running. If ``pwr_sleep_req`` is then high, the clocks stop
after the reset and ``pwr_sleep_ack`` rises. The slice clocks never stop while a
slice is in reset, because the slices' flip-flops reset synchronously. No router
request is accepted while the clamps are set or any slice is in reset. The top's
queue credits return to four a slice with every slice reset. The expected-sequence
copies are on VDD and keep their values through sleep, and those values stay
correct because nothing is outstanding.

The clamp enable is the clamp register ANDed with the inverse of ``test_mode``, so
scan shifts through open clamps. In the ``slices_off`` mode the clamp register's
output is held at 1 by case analysis.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``clk`` enters at the southwest corner and runs on a balanced trunk north through
the west strip to the spine and east along it. The trunk feeds the top's
registers and, through each slice's clock gate in the top, the slice clock pin at
the middle of the slice's spine-facing edge. Each slice's own tree is built inside
the partition, with its buffers on VDD_SW. The trunk and the slice clock gates are
on VDD. The top's registers are balanced to the slices' registers, not to the
slice pins. The insertion delay and skew limits and their split between the
levels are given under `Budgets`_.

``rclk`` reaches only the register port, at the east end. In scan shift both clock
ports run at 100 MHz. The top has three modes (``func``, ``slices_off`` and
``shift``) and the slice two (``func`` and ``shift``).

Resets
~~~~~~

Each reset pin enters a ``reset_sync``. The pin clears its first two flip-flops
asynchronously, and they release two edges after the pin rises. Two further
flip-flops without reset follow them, so assertion as well as release is timed
from a clock edge and every flip-flop of the domain takes the reset in the same
cycle. The synchronizer's output falls at the second edge after the pin falls and
rises at the fourth edge after the pin rises. Every synchronous reset of the
domain is driven from the last flip-flop, and the reset tree is timed as an
ordinary synchronous path. ``test_mode`` bypasses the first two flip-flops, so
that scan controls the reset from the pin.

All other flip-flops reset synchronously, because the kit's scan flip-flops have
no asynchronous reset. The slices' reset is a registered output of the top's power
control, not a synchronizer output.

Test
~~~~

Scan is full, with muxed scan flip-flops swapped in after the floorplan and the
chains stitched by location after a first global placement. There are 19 chains.
Chains ``2k`` and ``2k+1`` run in slice ``k`` (16 chains), chains 16 and 17 through
the top's ``clk`` flip-flops, and chain 18 through its ``rclk`` flip-flops. No
chain crosses a clock or power domain. The slice chains leave through clamps,
which ``test_mode`` opens. A slice chain holds about 1,650 flip-flops, half of the
slice's itemized count.

Clock gates
~~~~~~~~~~~

The clock gates are the kit's ICG behind the wrapper ``clock_gate``, with the test
enable driven by ``scan_en``. They gate every reply-buffer, request-queue and
output FIFO entry, each translation stage, and each slice's clock. The slice clock
gates sit in the top at the slice clock pins.

Floorplan
---------

The outline is a 2:1 rectangle. A spine runs east-west through its middle and
holds the top's logic. Four slices sit above it and four below it, with a channel
between neighbours. The north slices 0 to 3 are placed unmirrored from west to
east, and the south slices 4 to 7 are mirrored about the x axis (MX) in the same
order, so that every slice has its inner edge against the spine and its bank
pins toward its own die edge. A west strip holds the router port stages, and an east
column holds the SRAM and the load-store and register ports. Thin strips along
the north and south edges hold the bank-port clamps.

Sizes
~~~~~

The first estimates below were made before any synthesis. The measured column
comes from the first synthesis and the floorplan built on it (the run records
First synthesis and Slice first route, at commit c5fdd7b).

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
     - Measured
     - Basis
   * - Spine height
     - 70 um
     - 70.2 um
     - About 1,250 long nets run along the spine (684 request wires east, 312
       reply and 208 translated-request wires west, with credits, delivery
       pulses and stops). They use M4 and M6 only, since M2 is too resistive and
       carries the rails. M4 at 48 nm and M6 at 64 nm pitch give 20.8 + 15.6 =
       36.5 tracks per um, of which about 26 remain after the two rails' via
       stacks and pin access. With the long nets on at most 70% of them, the
       rest left to the spine's own logic and its connections to the slice pins,
       1,250 / (26 x 0.7) = 69 um, rounded to 70 um.
   * - Slice cell area
     - 2,000 to 2,400 um2
     - 1,589 um2 synthesized, 2,166 um2 routed (layout of commit 4931c62)
     - Itemized below.
   * - Slice outline
     - 70 x 52 um (3,640 um2)
     - 68.148 x 51.300 um (core 65.99 x 49.14 um)
     - At 58% utilization the itemized area needs 2,000 / 0.58 = 3,450 to
       2,400 / 0.58 = 4,140 um2. The outline holds 3,640 x 0.58 = 2,110 um2 of
       cells, the lower part of the range. Its aspect follows from the 2:1
       die. With the other widths fixed, the die is 2:1 when the slice's width
       is its height plus about 18 um.
   * - West strip
     - 35 um
     - 35.05 um
     - About 1,500 router-port flip-flops (the ports' input and output
       registers), at 1,500 x 0.365 = 547 um2 of scan flip-flops and as much
       again for multiplexers and buffers, need 1,094 / 0.58 = 1,890 um2. Kept
       within the 70 um of the spine band beside their pins, they take 27 um. A
       further 8 um carries the vertical wiring (the clock trunk from the
       southwest corner and any router pins beyond the band) and is the channel
       to slices 0 and 4.
   * - East column
     - 26 um
     - 30.19 um
     - The SRAM, 16.72 x 84 um, is unrotated with its pin edge facing the
       translation logic in the spine. 16.72 um, a 2 um halo on each side and
       5 um beside the pin edge for the entry register make 25.7 um. The
       load-store port sits in the column north of the SRAM, and the register
       port, power control and test logic south of it.
   * - Edge strips
     - 4 um
     - 4.05 um
     - A slice's 98 bank output clamps and 64 read-data buffers take about
       98 x 0.087 + 64 x 0.058 = 12 um2 of the 280 um2 of strip beside it. The
       height is set by placing each clamp under its pin with rows to spare, not
       by area, and 14 rows of 0.27 um are rounded up to 4 um.
   * - Channels
     - 8 um (12 at most)
     - 8.0 um
     - A 2 um keep-out on each slice side and 4 um of top rows for the clamp
       enable and scan buffers and the VDD via stacks down to the edge strips.
   * - Die
     - 365 x 182 um (2.0:1)
     - 361.8 x 180.9 um (2.0:1)
     - Width 35 + 4 x 70 + 3 x 8 + 26 = 365 um, height 4 + 52 + 70 + 52 + 4 =
       182 um, about 360 x 180 um.

North slice ``k`` starts ``k`` slice widths and ``k`` channels east of the west
strip, above the spine, and south slice ``k + 4`` lies below it in the same
column.

The slice's cell area is itemized from its planned registers. The scan flip-flop
(SDFH) takes 1.35 x 0.27 = 0.365 um2. The rest of the logic (load-enable
multiplexers, the reply buffer's read multiplexer, the ALU with its comparator,
the address compares and the forwarding multiplexers) is estimated at 7,000 to
10,000 cells of about 0.12 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Bits
     - Flip-flops
   * - Request queue
     - 4 x 169
     - 676
   * - Stages from issue to ALU (edges 3 to 6)
     - 4 x 169
     - 676
   * - Bank read data
     - 64
     - 64
   * - Bank outputs, result register included
     - 17 + 81
     - 98
   * - Forwarding history
     - 4 x (64 + 16)
     - 320
   * - Reply buffer, ``REPLY_DEPTH`` = 16
     - 16 x 84
     - 1,344
   * - Pointers, counts and valid bits
     -
     - about 100
   * - Total
     -
     - about 3,300

The flip-flops take 3,300 x 0.365 = 1,200 um2 and the other cells 840 to
1,200 um2, so the slice has 10,000 to 13,000 cells in 2,000 to 2,400 um2.
``REPLY_DEPTH`` moves the reply buffer by 84 flip-flops an entry, 1,344 over its
range of 8 to 24.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layers
   * - West
     - ``rtr{p}_req_*``, ``rtr{p}_rsp_*`` and ``rtr_out_*`` on the spine band,
       ``clk`` and ``rst_n`` at the south end
     - 1,192 + 2
     - M4, M6
   * - North
     - ``bk0`` to ``bk3``, each over its slice
     - 4 x 162
     - M5, M7
   * - South
     - ``bk4`` to ``bk7``, each under its slice
     - 4 x 162
     - M5, M7
   * - East
     - ``ls_*`` (224) north of the SRAM, then ``reg_*`` (79), ``pwr_*`` (2),
       ``rclk``, ``rrst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and
       ``scan_out`` (42) south of it
     - 347
     - M4, M6

On every second track of M4 and M6 the west edge takes 18.2 pins per um, so the
1,192 router pins need 1,192 / 18.2 = 65 um and fit beside the spine band. The
slice has its 162 bank pins on its outer edge and its other 264 pins, the clock
at the middle, on its spine-facing edge, all on M5.

Routing and supplies
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply
   * - ``amo_slice``
     - M1 to M6
     - VDD_SW and VSS pins on M6 straps
   * - ``pincoya_amo``
     - M1 to M7, and M7 only over the slices
     - Grid on M8 and M9, bumps on M9

A 40 um bump array sits on M9. The row over the spine carries VDD and VSS, and
the other rows carry VDD_SW and VSS, alternating along each row. VDD reaches the
edge strips and channels by M8 and M9 straps that cross the slices. Sign-off takes
the bump positions as the power sources, never whole straps.

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
     - Basis
   * - Bump columns
     - 9, at x = 22.5 to 342.5 um
     - 365 / 40 = 9.1, centred on the die
   * - Bump rows
     - 5, at y = 11, 51, 91, 131 and 171 um
     - Middle row on the spine's centre line (182 / 2 = 91), others 40 and 80 um
       from it. Each row of slices lies under two bump rows.
   * - Spine row
     - 9 bumps, 5 VDD and 4 VSS
     - Alternating
   * - Slice rows
     - 36 bumps, 18 VDD_SW and 18 VSS
     - Four rows of 9, alternating

RTL freeze
----------

The RTL is frozen at commit abff1c1. The floorplan built on it measures as
follows, and the outline joins the limits from here on. The slice's floorplan
step holds the slice at this outline whatever its synthesized area, and
reports the utilization that it gives.

.. list-table::
   :header-rows: 1

   * - Item
     - Measured
   * - Slice cell area
     - 1,589 um2 synthesized (8,185 cells, ``REPLY_DEPTH`` = 24), 2,166 um2 routed (66.8% of the core) on the layout of commit 4931c62
   * - Slice outline
     - 68.148 x 51.300 um, 58.5% utilization at the floorplan
   * - Channels
     - 7.98 um between slices, 10.42 um from the east slices to the SRAM
   * - Spine height
     - 70.2 um
   * - Die
     - 361.8 x 180.9 um

A later change to the RTL needs its reason from a report, a review or a failing
test, and the same review as the plan.

Changes after the freeze, for release 1.1 (run record Power and area recovery,
Switching of the free-running registers):

- The slice's forwarding history is a ring of three entries behind one clock
  gate each, written in turn, in place of a shift register of three that
  clocked all 192 flip-flops at every edge. The capture's select by age is
  turned into a select by entry one edge ahead, so the capture's AND-OR stays
  as it was.
- Only a compare-swap reads its swap value (``operand_b``), so each copy of it
  on the way to the ALU is clocked only with a compare-swap: in the router
  ingress's head and spare entries, in the dispatch registers, and in the
  slice's four pipeline stages. For other operations these registers, the
  eastbound buses and the slices' request inputs hold still.

The bench, equivalence and mutants ran on the changed RTL as on the rest.

Budgets
-------

Timing
~~~~~~

Setup is closed at SS (0.63 V, 100 C) and hold at the slow and fast corners,
with the uncertainty and derates below.
Long paths are fixed in the RTL until placed timing, with scan, clock gates,
derates and uncertainty, is within 5% of the period.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Basis
   * - ``clk`` period
     - 941 ps
     - 1 / 1.0625 GHz
   * - Uncertainty
     - 28 ps setup, 8 ps hold
     - Specification
   * - Derate
     - 5%
     - Specification
   * - Register-to-register path
     - about 870 ps
     - (941 - 28) / 1.05, less the clock derate on the unshared part of the
       clock path
   * - RTL closure margin
     - 47 ps
     - 5% of 941 ps
   * - ``rclk`` period
     - 5 ns
     - Asynchronous to ``clk``
   * - Scan shift period
     - 10 ns
     - Both clocks

The same-address forward, the tightest loop in the slice, is about 830 ps at SS
with regular-threshold cells, and low-threshold cells are budgeted for it.

The port budgets count from the edge at the neighbour's register, whose clock has
the same insertion delay. The block keeps the period less the budget and the
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside
     - Left inside
   * - Router (``rtr*``)
     - 376 ps
     - 941 - 376 - 28 = 537 ps
   * - Load-store (``ls_*``)
     - 470 ps
     - 941 - 470 - 28 = 443 ps
   * - Banks (``bk*``)
     - 330 ps
     - 941 - 330 - 28 = 583 ps
   * - Register port (``reg_*``, ``rclk``)
     - 2,500 ps
     - 5,000 - 2,500 - 28 = 2,472 ps

Clock tree
~~~~~~~~~~

Insertion delay from ``clk`` to every ``clk`` register and to the SRAM clock pin
is at most 595 ps at every corner, to match the neighbouring tiles, and the skew
across both levels is at most 100 ps.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - Slice tree, slice clock pin to slice registers
     - 250 ps
   * - Trunk, ``clk`` pin to slice clock pins, slice clock gates included
     - 300 ps
   * - Margin
     - 45 ps
   * - Total, the insertion delay limit
     - 250 + 300 + 45 = 595 ps

Power and IR drop
~~~~~~~~~~~~~~~~~

Static IR drop is limited to 3% on VDD and on VDD_SW at 1.25 times peak power.
The drop scales with the current, so that is 3% / 1.25 = 2.4% at peak. The drops
of the two levels add, and the limit is split 0.4% for the slice and 2.0% for the
top. The SRAM counts 2.5 mW. Sign-off adds that figure to the power that the
SRAM's Liberty gives on the workload (3.0 mW), so the top's power and drop
overstate the SRAM's share.

The sign-off workload is the peak load at its worst legal placement. Each router
port sends random-operand fetch-and-add and compare-swap to one fixed bank of the
north row, so slices 0 to 3 each run one operation a cycle, and the load-store
port adds one translation a cycle. Slice 0 is the slice level's named instance.
Sign-off counts every slice copy at that instance's power, which overstates the
top's VDD_SW current.

Cells
~~~~~

SLVT cells are at most 25% of the cells at each level and in all.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Placed, functional
     - Placed, in all
   * - ``amo_slice``
     - 22,000 cells
     - 8,185
     - 11,188
     - 23,581
   * - ``pincoya_amo``
     - 17,000 cells
     - 24,216
     - 52,812
     - 197,787
   * - Block
     - 8 x 22,000 + 17,000 = 193,000 cells
     - 89,696
     - 142,316
     - 386,427

The first synthesis counts both levels, and ``REPLY_DEPTH`` is then set within 8
to 24 to come nearest the slice estimate. The itemized slice is expected to fall
short even at 24, where it gains 8 x 84 = 672 flip-flops over the planned 16. The
shortfall is recorded, and no logic is added to reach a size.

The placed counts come from the final layouts (run record Placed instances of
the final route). Functional instances are the logic, the repair's buffers and
inverters, the hold buffers and the clock tree. The block's figures expand the
eight slices, and the SRAM is counted in its total only. The rest are taps (11,655) and fill and decap
cells (232,455). The planned size of the block is therefore about 154,000 placed
instances without fill and decap, 20% under the statement's 193,000. Each slice
places half its estimate, because the itemized logic is that size (review item
R13). The top places three times its estimate, because the timing-driven
placement buffers the fanout of its registers (13,920 buffers, mostly in short
trees, run record Power and area recovery), hold repair adds 7,443 buffers,
and the 8,856 flip-flops of the port registers and the 1,488 clamps alone come
to more than half of the 17,000. With fill and decap cells, the block holds 386,427
instances, twice the statement's figure.

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 meets every target of the statement, and its layouts carry more
cells than the logic needs: 20,979 hold buffers, 28,596 repair buffers and
inverters and about 4,100 inverters behind the top's flip-flops, which have only
an inverted output, against 89,238 logic cells (run records Placed instances of
the final route and First synthesis). Release 1.1 takes power and area out of
the block at the same speed, outline and function. Its own targets are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 target
   * - Block power on the workload (``power_mw`` of ``pincoya_amo``)
     - 70.70 mW
     - at most 65.0 mW
   * - Slice power on the workload (``power_mw`` of ``amo_slice``)
     - 5.426 mW
     - at most 5.00 mW
   * - Functional placed instances of the block (logic, repair buffers and
       inverters, hold buffers, clock tree), by the project's instance count
     - 142,316
     - at most 125,000
   * - Standard-cell area of the slice (``cell_area_um2``)
     - 2,149.8 um2
     - at most 2,040 um2
   * - Standard-cell area of the top (``cell_area_um2``)
     - 7,263.6 um2
     - at most 6,900 um2

Every other target holds as in release 1.0: the statement's targets and limits,
the outline, ``REPLY_DEPTH`` = 24 and the whole function, the SLVT share, and
the IR drop. No margin is given away, so setup at SS keeps at least +25 ps at
each level and in the flat timing, and hold stays at or above zero with the 8
ps uncertainty at every corner. The testbench, its runs, seeds and plusargs
stay as in release 1.0, so every power figure rests on the same activity. The
SRAM keeps its count of 2.5 mW on top of its Liberty power, so its part of the
block's power does not move.

The power and area targets stand as goals in each level's sign-off
configuration, and the instance count is checked by the project's own count.
Each target that is not met stands in the pending list with its best figure.
All five are met by the layouts of commit edf97a3 in whole sign-off runs (run
record Power and area recovery, section Sign-off of release 1.1): 60.05 mW,
4.551 mW, 118,447 instances, 2,034.1 um2 and 6,076.8 um2.

Release 1.2 as an ECO
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 was built as an ECO on the routed top of release 1.1, and release
2.0 folds its RTL and testbench changes into the sources (section Release 2.0).
This section keeps the ECO as it was signed off at commit ba41fee, which
rebuilds it. Its patches (``eco/``), stage scripts (``flow/eco/``) and sign-off
configuration (``signoff/pincoya_amo_eco.toml``) stay in the tree outside the
build and CI, and run at that commit.

With bank ``k`` serving offset bits 5:3 = ``k``, four ports that update one
8-byte field of consecutive 64-byte records all select one slice, and the block
completes about one atomic a cycle where the statement promises four across
banks. Release 1.2 selects the bank by offset bits 5:3 XOR bits 8:6 and keeps
the word address at offset bits 21:6, so the map stays one to one and a field of
eight consecutive records covers all eight banks. The ``ID`` register reads
0x414D4F02. Nothing else at the ports changes (interface specification, section
Revisions).

The change is made as an ECO on the routed top of release 1.1. The slices keep
their layout, views and sign-off, the base RTL and testbench stay as released,
and make rebuilds the release 1.1 database from them. The RTL change (the
ingress's select and ``BLOCK_ID``) and the testbench change (the reference
package's map and expected ID, and a record-field phase) are patches that make
applies to a copy of the sources. The ECO has its own sign-off configuration,
with the top's limits, the patched copy as its design and bench, and the
release 1.1 database as its frozen start.

The edit is the smallest one that gives the patched RTL's function:

- In each of the four ingresses, offset bits 5:3 reach the slice select's
  multiplexer and the spare entry's bank register (through the spare entry's
  hold buffers) from one net, where the port's input buffers end. An XOR2 with
  offset bit 8:6 is put on that net ahead of both loads, and the hold buffers
  stay. Twelve XOR2 cells. Offset bit 8:6 is taken after the port's own buffer,
  or from a new port buffer where the port drives a hold buffer of the request
  register instead (two of the twelve), so that the XOR does not wait for it.
- The read data register of the register port takes ``BLOCK_ID`` when its
  access enable is up and the term that loads ``read_value`` for the ``ID``
  address is true (the access state, a read, out of reset). The netlist already
  holds both terms, so bit 0 is gated off by them (an OA21) and bit 1 gets them
  added (a NOR2 and an OR2). Three cells.
- A spare bank register whose hold slack at FF falls under 10 ps with the new
  path gets one delay cell ahead of its hold buffers.

- The leaf buffer that drives the SRAM's clock pin goes from BUFx6f to BUFx8.
  The SRAM's 25 fF pin joins the leaf of the nearest register after the tree is
  built, and the leaf was sized for its 14 registers alone, so its slew at TT
  reached 58.7 ps against the kit's 60 ps (run record Release 1.2). The buffer
  keeps its place and the rest of the tree is unchanged.

- The cures of the crosstalk bound (run record Release 1.2, section
  Crosstalk), as a stage of their own with two tables. Drivers on the late paths of the bound, one hold cell of the hold
  miss and the drivers of the glitch nets are resized where they stand, each
  growing to the right into fill only, so that no cell of the start moves
  (68 cells). The glitch nets that no driver
  size brings under the limit are routed again at twice the spacing, kept on M4
  to M7, where their long runs lie, and on all layers for the 13 that need it
  there too (42 nets). Twice the spacing on
  every layer for all of them made the router move over 350 neighbours and
  broke the 500 nets of ``nets_rerouted``. The cures add no cell; they are
  counted in ``cells_resized`` and ``nets_rerouted``.

Copying the changed registers' fan-in cones from a new synthesis would bring a
second copy of the dispatch arbiters, because every grant feeds ``head_select``
through ``head_pop``, so it is not used. Sign-off's equivalence of the edited
netlist with the resynthesized patched RTL, and its comparison with the patched
RTL, prove the edit.

The XOR lengthens the path from each router offset input to the head entry's
slice select by one gate. It is taken in SLVT, which brings the worst setup slack
of these paths at SS to +37 ps at the ECO's global route against the +25 ps kept
as margin (+26 ps with an LVT XOR). The kit's fast RVT library lacks one of the
XOR's arc groups, which the timer then passes by, so RVT is not used. The twelve
cells move the block's SLVT share by less than 0.01%. The new cells are placed next to their
pins with every cell of the start locked, the fillers and decaps under them are
taken out and filled again around them, and the changed nets alone are routed
again with the other wires held. The layout is then filled and extracted by the
stock flow's last stage. The whole stage runs at a pinned thread count and
repeats exactly.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Cells added by the ECO (``cells_added``)
     - at most 100 (the edit is about 15)
   * - Nets rerouted by the ECO (``nets_rerouted``)
     - at most 500
   * - Atomics a cycle on the record-field phase
       (``bench_record_field_atomics_per_cycle``)
     - at least 4.0
   * - Setup slack at SS of the top in each mode, and of the flat timing
     - at least +25 ps
   * - Hold slack in every mode and corner
     - 0 ps or more
   * - Block power on the workload
     - at most 65.0 mW (release 1.1's target)
   * - Standard-cell area of the top
     - at most 6,900 um2 (release 1.1's target)

The first four stand as goals in the ECO's sign-off configuration, with the two
targets of release 1.1, and the flat timing is judged by the project's own
script on the ECO's netlists.

The map trades one traffic pattern for another. Four ports that walk
consecutive 8-byte words one word apart never meet under release 1.1's map, and
meet on one bank under release 1.2's whenever one port has crossed a 64-byte
boundary and another has not. The testbench's unit-stride phase measures 3.4
atomics a cycle for that pattern with the ECO, against 4.0 with release 1.1's
RTL and map, and the record-field phase 4.0 against 1.0. The unit-stride figure
is recorded and not held to a target, because the statement's four atomics a
cycle are across banks. A sum of the two fields modulo 8 would keep both
patterns near four, but it needs a 3-bit adder on the select path, which the
setup margin of the ECO does not leave room for.

Release 2.0
~~~~~~~~~~~

Release 2.0 is a 1.2 GHz speed grade of release 1.2. It has release 1.2's
function and ports, with its RTL and testbench changes folded into the
sources, and both levels are built again from synthesis at 833 ps in the same
outlines (slice 68.148 x 51.3 um, top 361.8 x 180.9 um), with the same pin
plan, bump map, power grid and floorplan. The same layouts are signed off at
both grades, so one layout serves both bins.

.. list-table::
   :header-rows: 1

   * - Item
     - Base grade
     - 1.2 GHz grade
   * - ``clk`` period in func and slices_off
     - 941 ps
     - 833 ps
   * - Router ports
     - 376 ps
     - 333 ps
   * - Load-store ports and ``pwr_sleep_ack``
     - 470 ps
     - 417 ps
   * - Bank ports
     - 330 ps
     - 293 ps
   * - SRAM power
     - 2.5 mW
     - 2.83 mW

Uncertainty, the register port, ``rclk``, scan shift and the IR drop limits
are the same at both grades. One set of constraints serves both. The
environment variable ``SPEED_GRADE`` selects ``1200mhz`` or ``base``, and a
file read without it gives the built grade, 1200mhz. Sign-off passes the grade
through each mode's variables, and every other reader (synthesis, the layout
flow, flat timing, the targets check, the crosstalk bound, the hand-off) names
it explicitly. Synthesis stops on an SDC line that it cannot run. The slice's
own budgets at 833 ps are derived in the slice budget document.

The speed comes from the implementation. The RTL stays release 1.2's: the
same-address forward stays one cycle, ``REPLY_DEPTH`` is 24, and the SRAM,
ports and slices are unchanged. Synthesis and every repair aim at 833 ps, with
LVT and SLVT cells where a path needs them. The kit's LVT and SLVT cells have
the footprints of its RVT cells, so a swap keeps the utilization.

Crosstalk is designed into the flows of both levels, by four means:

- Twice the spacing, by a non-default rule on the signal layers (M2 to M7 at
  the top, M2 to M6 in the slice), for the nets of the glitch screen: resets,
  scan enables and clock-gate enables with the buffers and inverters of their
  trees, from the first global route. Before detailed routing the rule also
  goes to the nets that the repairs have added to those trees, to the clock
  tree's leaves, and to every net longer than 25 um on a path within 80 ps of
  the clock.
- A slew limit of 100 ps in the layout's constraints, so that no driver is left
  with a long, slow edge that a neighbour can push further.
- Hold repair against the fast corner's wires with half their capacitance, the
  part that a neighbour switching the same way takes away.
- The layout tool's own noise cures stay off (tools/): on the recovery layouts
  they put 4,105 buffers on the top at its global route alone.

Spare gates for metal-only changes of later releases stand in clusters at both
levels (integration notes, section Spare cells). Every cluster holds two each
of INVx2, BUFx2, NAND2x1 and NOR2x1, one each of AND2x2, OR2x2, XOR2x1 and
AOI21x1, and a TIELOx1 that ties every input low. Outputs are left open, and
the cells are held out of every repair. The flow places the clusters after
global placement, so that every standard cell of the top's logic lies within
40 um of a cluster, and each slice holds two. The top has 36 clusters on VDD
and each slice two on VDD_SW. There are no spare flip-flops, because a spare
register would need a clock leaf, a place in a scan chain and isolation, which
a metal-only change cannot give it. A change that needs new state is therefore
not metal-only. The instance count classes the spares apart, and sign-off
counts them in area and power.

Crosstalk stage
^^^^^^^^^^^^^^^

What the crosstalk bound still finds on the routed top is cured by a stage
between routing and the finish (``flow/pincoya_amo/crosstalk_stage.tcl``):

- Drivers on the bound's late paths one size up, and the glitch nets' drivers
  up to the size that brings the bump under the limit, each growing to the
  right into fill only.
- Where hold at FF with no coupling is under 5 ps, the top's buffer ahead of
  the slice pin: a BUFx2 becomes the HB2xp67 of its width, and a larger buffer,
  which drives a long wire to the slice, gets an RVT HB1xp67 ahead of its input
  in the nearest run of fill. The hold buffer of a larger buffer's width cost
  over 200 ps at SS on those wires with the coupling doubled.

No other cell moves, and only the nets on the changed pins are routed again.
The cells stand in two tables that ``make crosstalk-sizes`` writes from the
bound's runs on the layout before the stage (``TOP_CROSSTALK_STAGE = 0``). A
row that names a cell the routed top lacks, or a cell to resize that has
another master there, stops the stage, so the tables are made again whenever
the routed top changes.

Targets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Setup at SS in every mode at 833 ps
     - not negative at the top, in the slice and flat
   * - Every statement target at 941 ps on the same layouts
     - met, with setup at least +25 ps flat
   * - Block power on the workload (``power_mw`` of ``pincoya_amo``)
     - at most 73.4 mW at 1.2 GHz (release 1.1's 65.0 mW scaled with the
       clock), at most 65.0 mW at the base grade
   * - Slice power on the workload (``power_mw`` of ``amo_slice``)
     - at most 5.65 mW at 1.2 GHz, at most 5.00 mW at the base grade
   * - Standard-cell area of the slice (``cell_area_um2``)
     - at most 2,150 um2
   * - Standard-cell area of the top (``cell_area_um2``)
     - at most 6,900 um2
   * - Functional placed instances of the block, spare cells counted apart
     - at most 125,000
   * - Static IR drop at 1.25 times peak power at 1.2 GHz, the levels added
     - at most 3% on VDD and on VDD_SW
   * - Crosstalk bound at 833 ps (section Crosstalk of the run record
       Release 2.0)
     - setup at SS not negative with the coupling at two times (three beside
       sharp neighbours), hold at FF not negative with it at zero, in every
       mode, and every screened net of both levels under 25% of VDD
   * - Whole-die DRC of the top (``make top-drc-full``)
     - every marker in the stock rules or inside kit cells
   * - Testbench
     - every figure of release 1.2, the record-field phase's 4.0 atomics a
       cycle among them

The slice's cell area target of release 1.1, 2,040 um2, gives way to 2,150
um2, because about 108 ps must come out of the slice's worst paths and spare
cells go in, and one point of the utilization band of 58 +- 2% is about 32 um2
of the slice's 3,243 um2 core.
The power, area and testbench targets stand as goals in the four sign-off
configurations. The flat timing, the instance count, the clock tree's
insertion delay and skew (at most 595 and 100 ps) and the crosstalk bound are
judged by the project's own scripts, at both grades where the grade matters.
