Protocol models
===============

The ordering and replay rules of the atomic path are checked by two Murphi models
in ``model/``, written before the slice and merge RTL. ``merge.m`` follows
requests as messages from the router ports through dispatch, the slices and the
reply merge back to the ports, with sleep entry and wake-up. ``slice_pipe.m``
follows one slice cycle by cycle from its request queue to the bank write and
compares every returned value with a serial execution. Both are built with
rumur, and every message or event that a state does not expect is an error.

``model/run.sh`` generates each verifier with two threads, compiles it with
``cc -O2 -mcx16 -lpthread`` and runs it under a five-minute limit. It fails when
either model reports an error or does not finish. ``model/run.sh --faults``
applies each patch in ``model/faults/`` to a copy of the models and fails unless
every patched model produces a counterexample. ``make model`` runs both, outside
CI.

Message model
-------------

The model has two router ports and two slices, the smallest size at which two
ports meet in one slice and one port's requests are spread over two slices.
Requests, credits, delivery pulses and replies are explicit state, and every
step is one event at one unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - State in the model
   * - Router port
     - Request ready, reply ready, tag of the next accepted request and of the next
       expected reply
   * - West edge
     - One request register a port, outstanding count, dispatch sequence counter
   * - Dispatch
     - Queue credits per slice and credits on their way back
   * - Slice
     - Request queue (2 entries), reply table (2 slots, reserved at issue),
       completion count
   * - Merge
     - Copy of each port's expected sequence beside every slice, one pending
       delivery pulse a port
   * - West output stage
     - Reply path of one entry a port
   * - Power control
     - ``pwr_sleep_req``, its synchronized copy, ``pwr_sleep_ack``, and the state
       running, asleep or waking

A port accepts a request while its ready is high, its register is free and it
has fewer than the limit outstanding. The router picks the target slice freely.
The request takes the port's next sequence number when it is dispatched, which
needs a queue credit of its slice, and a dispatch that finds the queue full is an
error. A slice issues its queue head only into a free reply slot and completes in
issue order. It pops its head reply when the head's sequence number equals its
copy for the head's port and that port is not stopped. The pop raises the port's
delivery pulse, and a second pulse before the copies have advanced is an error.
The pulse advances every copy of the port in one step. The reply then waits in
the port's reply path until reply ready is high, and is delivered.

Reply ready falls and rises at any time. Sleep follows the design plan (Power
control). When the synchronized sleep request rises, every request ready falls in
the same step. The acknowledge rises once no port has anything outstanding, the
slices are then reset on wake-up, and the ready signals rise again when the clamps
are released.

The model checks these properties:

* every reply reaches its port in acceptance order, with the tag that the port
  gave it (error at delivery),
* no reply arrives for a port that is owed nothing (error at delivery),
* each port's outstanding count equals the number of its requests inside the block,
  so nothing is lost or duplicated, and when nothing is in flight nothing is owed
  (invariants),
* no queue, credit count or reply path overflows, and no delivery pulse is lost
  (errors),
* ``pwr_sleep_ack`` is never high, and the slices are never asleep or in reset,
  with a request inside (error at the acknowledge, invariants, and an error when
  the slices are reset),
* from every reachable state a state with nothing outstanding can be reached
  (rumur liveness property), and no state is stuck (deadlock check).

The liveness property covers the case that the deadlock check cannot see: a
request held for good while the environment keeps toggling a ready signal.

Cycle model of one slice
------------------------

One rule firing is one ``clk`` cycle. The model holds the request queue (4
entries, bypassed when empty), the dispatcher's credits with the one-cycle
credit return, the reserved reply slots, the four stages between issue and the
ALU, the write that left in the previous cycle, the bank and the serial
reference. Each cycle the choices are whether a request arrives, whether the
merge pops a reply, the address of the request that issues, the operation that
reaches the ALU, and which write in its window a bank read sees.

.. list-table::
   :header-rows: 1

   * - Edge after issue
     - Step in the model
   * - 0
     - Issue if a reply slot is free. The read leaves, the address is compared
       with every operation issued one to five cycles earlier, and the youngest
       match is recorded. A match that has not reached the ALU is held as a
       pending forward, and a match that has is copied as a forward value.
   * - 0
     - Without a match, the bank answers. When the read leaves in the same cycle
       as a write to its word, or one cycle after, the answer is either the old
       or the new value (writes are seen in order).
   * - 1 to 3
     - The read is in flight. When the pending source reaches the ALU its result
       fills the forward value.
   * - 4
     - The ALU takes the forward value or the bank answer, the write leaves and
       the reply enters the reply buffer.
   * - 5 or later
     - The merge pops the reply and frees the slot for the next cycle's issue.

Addresses take two values and data four (values modulo 4). The operations are
load, store of any value, add of 1 to 3, and compare-swap of ``a`` with ``a+1``.
At the ALU the model applies the operation to the value that the pipeline found
and to the serial reference word, which is updated in issue order, and it is an
error if the two old values differ. When the pipeline is empty the bank must equal
the serial reference, and the credits, queue entries and returns must add up to
four.

Design choices
--------------

The plan left these points open. The models make the following choices, and the
RTL and the interface specification should state them.

.. list-table::
   :header-rows: 1

   * - Point
     - Choice
   * - Delivery pulse against reply latency
     - The copies must have advanced before the popped reply can be handed to
       the router. With a sequence range equal to the outstanding limit (32 and
       5 bits), a later pulse lets a new request reuse the number that a stale
       copy still expects. The plan's one-cycle pulse and two-register reply path
       meet this, so the pulse path must never take more registers than the
       reply path.
   * - Sleep request and request ready
     - Request ready falls on the same edge that registers the synchronized
       sleep request, and the acknowledge is computed from the outstanding count
       no earlier than the next edge.
   * - Sleep request withdrawn before the acknowledge
     - Request ready rises again, and the slices are not reset.
   * - Copies and sequence counters across a power cycle
     - Both are kept on VDD in the top and keep their values. Resetting one
       without the other would leave every port waiting for a number that never
       comes.
   * - Reply stop
     - The model stops pops when the port's reply path is full. Sizing the skid
       buffer for the stop's travel time is a timing matter left to the RTL.
   * - Loads and failed compare-swaps
     - Each is a forwarding source like any other operation, with its old value
       as its result. Whether it raises the bank write enable changes no value.
   * - Forward history
     - The result of an operation must remain available for five cycles after
       its ALU cycle, because the operation issued five cycles later still
       forwards from it.
   * - Bank window
     - Writes become visible in the order they left, so a read in the window sees
       a prefix of the writes in it.
   * - Arbitration
     - The model grants dispatch in any order. Round-robin fairness is not
       checked.

Reserving the reply slot at dispatch was also checked. It passes at this size,
because requests reach each slice in dispatch order whichever way the slot is
taken. Reservation at issue is kept for throughput, since queued requests would
otherwise hold reply slots.

What the models leave out
-------------------------

The message model runs with two ports, two slices, a limit of two outstanding
requests a port, a sequence range of two, two queue entries, two reply slots and
a reply path of one entry. A run with a limit and a sequence range of three did
not finish within five minutes (more than ten million states at the limit) and
was cut down. The model leaves out the stop's travel time and the skid buffer
depth, dispatch fairness, misaligned and unused opcodes, ``rst_n`` in mid-traffic,
the translation path and the register port. Clamps and clock gating appear only
as the power state.

The cycle model has one slice, two words and four data values. The contents of a
queued request are chosen when it issues, and its operation when it reaches the
ALU, because no earlier step looks at them. Logic, swap, minimum and maximum
operations are left out, since they change only the ALU function. The reply
buffer has six slots, the smallest depth at which the model can issue every
cycle, and the merge may pop in any cycle after a reply is written.

Results
-------

Both models pass. Run times are with two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``merge.m``
     - 554,128
     - 4,145,152
     - 26 s
     - No error, liveness proved
   * - ``slice_pipe.m``
     - 198,320
     - 16,844,848
     - 60 s
     - No error

Counterexamples
---------------

Each patch in ``model/faults/`` introduces one bug, and each gives a
counterexample. One further counterexample came from the first version of the
message model, whose pulse could take any number of steps to reach the copies.
That version is kept as ``merge_delivery_before_copies``. Each row names the test
that covers the case in the testbench.

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
     - Sequence
     - Test
   * - ``merge_sequence_alias``: sequence range of one with a limit of two
     - Reply out of acceptance order
     - Port 1 sends A to slice 1 and B to slice 0. Both get number 0, and B is
       popped and delivered first.
     - Run ``ordering``. Each port keeps 32 requests outstanding, spread over all slices with one
       slice slowed by same-word traffic, so that the sequence numbers wrap while
       older replies wait.
   * - ``merge_copy_without_pulse``: a pop advances only its own slice's copy
     - Reply out of acceptance order
     - Port 1 sends A and B to slice 1 and then C to slice 0. Slice 1 pops A and
       advances only its own copy, and slice 0 still expects A's number, which C
       has taken, so C is delivered before B.
     - Runs ``ordering`` and ``contention``. Alternate one port's requests between two banks for more than 32
       requests, with replies checked in order.
   * - ``merge_delivery_before_copies``: the pulse reaches the copies after the
       reply reaches the router
     - Second delivery pulse before the copies advanced
     - Port 1 sends A and B to slice 1. A is popped and delivered, and C, sent to
       slice 0, takes A's number, reaches the merge and matches the stale copy
       before B.
     - Run ``ordering``, as for the sequence wrap, at the outstanding limit, with every reply
       port ready.
   * - ``merge_ready_falls_late``: request ready falls one step after the
       synchronized sleep request
     - Slices asleep with a request inside
     - With nothing outstanding, the sleep request is synchronized, the
       acknowledge rises and a request is then accepted.
     - Run ``sleep``. Raise ``pwr_sleep_req`` while all four ports hold a request valid every
       cycle with nothing outstanding. No request may be accepted after the
       acknowledge, and every accepted one is answered before it.
   * - ``merge_stop_ignored``: a slice pops for a stopped port
     - Reply path overflow
     - Port 1 sends A to slice 1 and B to slice 0. A is popped into the reply
       path, and B is popped before the port has taken A.
     - Run ``contention``. Hold one reply ready low for a long stretch while every port sends, then
       release it. No reply is lost and every port resumes.
   * - ``slice_forward_immediate_only``: only the immediately older operation is
       compared while its write is pending
     - Returned value differs from serial execution
     - A store to word 0 issues, one cycle passes without issue, and a load of
       word 0 issues. The load reads the bank before the store's write leaves and
       returns the old value.
     - Run ``forwarding``. Store then load of one word with one idle cycle between them, and with
       gaps of 0 to 6 cycles.
   * - ``slice_window_one_cycle``: a read leaving one cycle after a write is taken
       to see it
     - Returned value differs from serial execution
     - A store to word 0 issues at cycle 1, an access to word 1 at cycle 3 and a
       load of word 0 at cycle 6, one cycle after the store's write left. The bank
       answers with the old value.
     - Run ``forwarding``. Store then load of one word issued five cycles apart, with the bank model
       returning old data inside its window.
