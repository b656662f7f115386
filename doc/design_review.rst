Pincoya-AMO design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it
and were given only the statement of work and the plan. Each reviewer took one
kind of failure through the whole design: ordinary operation, limits and errors
and mode changes, or the budgets. They worked concrete cases through it step by
step, recomputed its budgets, and reported only the faults that they could show
with a failing case. The request path in ordinary traffic held up cycle by cycle
(back-to-back fetch-and-add to one word, compare-swap after fetch-and-add, two
ports on one bank, four ports on four banks, out-of-order completion in two
slices), and so did the deadlock argument, the SRAM read cycle, the dispatch loop,
the bank port budgets, the IR split and the same-address forward. Findings R1 to
R14 came from that review. The plan was fixed for each of them, and a second
review of the fixed plan, done the same way, found S1 to S3. A review of the
landed design before hand-off found H1 to H5, which concern its checks and
records rather than the architecture.

In the last column, names in code font are runs of the testbench, and the others
are stages of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The router holds ``rtr_out_ready`` low for 6 cycles while
       ``ls_req_valid`` stays high. Ten requests meet five pipeline registers
       and five are lost. Gating ``ls_req_ready`` with ``rtr_out_ready`` in the
       same cycle needs about 636 ps against 443 ps, and with ``ls_rsp_ready``
       about 968 ps against 941 ps.
     - serious
     - ``ls_req_ready`` from a register at the east edge, driven by credits for
       an 8-entry output FIFO at the west edge and for the fault buffer (sized
       by S3). The SRAM is read only when the entry stage will take the result.
     - ``contention`` (``rtr_out_ready`` and ``ls_rsp_ready`` held low for long
       random stretches, no request lost or duplicated)
   * - R2
     - With each port's expected sequence number kept at the west edge, the
       merge loop runs 335 um east to the slices, through compare, gating,
       clamp and an 8-way OR, and 340 um back west to the skid multiplexer,
       about 943 ps with derate and uncertainty. A register on either leg gives
       one reply every 2 to 3 cycles, short of one a cycle to one address.
     - serious
     - A copy of each port's expected sequence number beside every slice,
       advanced by delivery pulses ORed along the spine. The reply data path may
       be registered freely.
     - ``same_address`` and ``workload`` (``same_address_per_cycle`` and
       ``atomics_per_cycle``), and placement of the top (the merge loop's
       timing named in the run record)
   * - R3
     - At 380 x 190 um the spine was 50 um high, with 1,366 usable M4 and M6
       tracks for about 1,250 long nets, and the west strip 6 um wide, with 384
       vertical tracks and 1,140 um2 for about 1,500 router-port flip-flops.
     - serious
     - A spine of 70 um from the track count, a west strip of about 35 um, and
       an outline of about 360 x 180 um derived from them.
     - Global route of the top (congestion map of the first placed floorplan,
       no overflow in the spine)
   * - R4
     - The slice flip-flops reset synchronously, but the slice clock stayed
       gated while the clamps were set. The wake-up reset saw no edge, and
       opening the clamps put power-up values on bank writes and replies.
     - serious
     - The top runs the slice clocks with the clamps set, holds the slice reset
       for 8 cycles and opens the clamps one cycle after it ends. ``rst_n`` sets
       the clamps and follows the same sequence.
     - Four-state power-cut simulation (every slice flip-flop unknown, not
       only the outputs, ending with correct replies and no unknown block
       output), and ``sleep``
   * - R5
     - Sleep stopped dispatch but not acceptance. A request accepted after it
       could never be dispatched, so either ``pwr_sleep_ack`` never rose or
       VDD_SW went off with the request inside.
     - serious
     - The synchronized sleep request drops every router ready at once,
       dispatch goes on, the outstanding count runs from acceptance to delivery,
       and the clamps are set when it reaches zero.
     - ``sleep`` (sleep requested while all four ports present a request every
       cycle, every accepted request answered before ``pwr_sleep_ack``)
   * - R6
     - A separate slice-reset port, pulsed in mid-traffic, lost the queued
       requests while the top kept their sequence numbers and credits, and
       every port stopped for good.
     - serious
     - The port is removed. The slices are reset only by ``rst_n`` and by the
       top's wake-up sequence.
     - ``resets`` (``rst_n`` and ``rrst_n`` each alone in mid-traffic, with an
       access in the first cycle after each ends), and ``sleep`` (a sleep and
       wake-up in mid-workload)
   * - R7
     - The clamp register sat on a top scan chain. Whenever it held 1 during
       shift, all sixteen slice ``scan_out`` bits read 0 and a flush failed on
       every slice chain.
     - serious
     - The clamp enable is the clamp register ANDed with the inverse of
       ``test_mode``.
     - Scan shift simulation (every chain flushed on the final netlist, the
       slice chains through the clamps)
   * - R8
     - The kit's model of ``fakeram_256x128`` writes ``wd_in`` ORed with the
       stored word, so the invalidation sweep leaves every entry unknown and a
       rewritten base reads back ORed. It also drives ``rd_out`` unknown after
       any edge without ``ce_in``.
     - moderate
     - The project's own model of the macro with plain writes, named as the
       macro's model for sign-off, the testbench and the simulator. The entry
       register loads only in the cycle after an enabled read.
     - ``regport`` (an entry rewritten with fewer bits set, then a translation
       through it)
   * - R9
     - A write that left in cycle N was taken as seen by a read leaving in
       N+1. A bank whose write path is one stage longer loses an increment.
     - moderate
     - The bank must show a write to reads that leave two or more cycles later.
       Forwarding covers the window, and the testbench's bank model answers old
       or new data at random inside it.
     - ``same_address`` (random same-address streams on the random-window bank
       model), and protocol models (the cycle model with both answers)
   * - R10
     - The outstanding count changes about five times per ``rclk`` period and
       was readable as a raw value, so a read across 0x7F to 0x80 can return
       0xFF.
     - moderate
     - ``clk``-side status is read as a snapshot through the synchronized
       handshake.
     - ``regport`` (status reads under traffic, checked against the reference
       model)
   * - R11
     - Port 0 spreads over all banks and holds ``rtr0_rsp_ready`` low. Within
       about 8 cycles every slice's head reply is for port 0, and ports 1 to 3
       stop.
     - moderate
     - None. Accepted as the design's behaviour and stated in the interface
       specification. The throughput figures are measured with every reply port
       ready.
     - ``contention`` (one port held not ready for a long stretch and then
       released, with no loss, order kept and every port resuming)
   * - R12
     - ``rst_n`` alone. Software writes entry 200 about 100 ns after the
       release, the write lands during the 256-cycle invalidation sweep, and the
       sweep then overwrites it invalid although it was acknowledged.
     - moderate
     - Table commands wait for the sweep to end, and a table-ready status bit
       shows when it has.
     - ``resets`` (a table write in the first ``rclk`` cycle after ``rst_n``
       ends, then a translation through that entry)
   * - R13
     - An itemized count of the planned slice gives about 3,300 flip-flops and
       10,000 to 13,000 cells (2,000 to 2,400 um2), about half the 22,000-cell
       estimate. ``REPLY_DEPTH`` moves it by only about 1,400 cells over its
       range, and the 81 x 66 um slice would sit near 38% utilization.
     - moderate
     - The first floorplan uses the itemized size, about 70 x 52 um. The first
       synthesis settles it, ``REPLY_DEPTH`` is set to come nearest the
       estimate, and the shortfall is recorded without added logic.
     - First synthesis (cell count of each level in the run table)
   * - R14
     - Four ports rotating over eight banks run each slice at half rate. Four
       ports fixed on the four north banks is legal, and it runs slices 0 to 3
       at one operation a cycle under two bump rows.
     - moderate
     - The power workload uses the fixed north-row pattern, with slice 0 as the
       slice level's named instance.
     - Signoff power and IR (both levels, with that workload and the bump
       positions as sources)
   * - S1
     - ``rrst_n`` during a table write. The staging words and the command are
       cleared on ``rclk`` while the ``clk`` side still waits to write, so it
       writes zeros, a mix of old and new words, or another entry.
     - serious
     - The staging words, the entry number and the command type have no reset.
       After ``rrst_n`` the port changes nothing and takes no command until the
       ``clk`` side has finished and its synchronized acknowledge is low.
     - ``resets`` (``rrst_n`` during a table write)
   * - S2
     - Resets asserted asynchronously reach synchronous-reset flip-flops, so
       part of the logic can be in reset a cycle before the rest. The
       translated-request FIFO's pointer is reset before its count and presents
       a stale entry, and assertion can also be metastable, while static timing
       covers only the release.
     - serious
     - Each reset synchronizer's output passes two further flip-flops without
       reset, and every synchronous reset is driven from the last of them.
     - ``resets`` (``rst_n`` in mid-traffic, ``rtr_out`` checked for stale or
       duplicated requests), and placement of the top (the reset tree timed as
       ordinary paths)
   * - S3
     - A 2-entry fault buffer either halves translation throughput (a credit
       taken at acceptance and given back at edge 3 is out for 4 cycles, and 2
       entries allow 2 requests in 4 cycles) or loses fault replies (ready
       following occupancy, with a fault every cycle and ``ls_rsp_ready``
       low).
     - serious
     - An 8-entry fault buffer, an entry reserved at acceptance and released
       when the check passes or the fault reply has left.
     - ``workload`` (``translations_per_cycle``), and ``contention`` (a fault
       every cycle with ``ls_rsp_ready`` low)
   * - H1
     - The placed top is held to none of its floorplan targets in CI. A change
       that flips a south-row slice, moves a bank port off the span of its
       slice, moves ``clk`` from the southwest corner, rotates or moves the
       SRAM, widens a channel past 12 um or puts a signal on M8 lands green.
     - serious
     - A floorplan check of the placed top runs in CI after the top's
       placement, and in ``make signoff`` on the routed top. It checks slice
       order, rows and orientation, the SRAM's place and orientation, pin edges
       and spans by interface, the ``clk`` corner, channels, the spine, halos,
       signal layers M2 to M7 and the grid on M8 and M9, and the top's scan
       chains by clock and domain, against the plan and the flow's outline
       settings.
     - Top placement in CI (floorplan check), and six faulty copies of the
       placed top, each caught on its own line
   * - H2
     - DRC of the top is sampled. Sign-off checks 141 of the top's 703 windows,
       and the other windows of the layout that goes to hand-off have never
       been checked.
     - serious
     - The flow's own DRC step runs the platform's KLayout deck over the whole
       merged GDS of the top (``make top-drc-full``, outside CI), and each rule
       with markers is held to those that sign-off's windows met on the same
       GDS. The die is cut into tiles of 20 um with margins, because one run
       over the whole die did not get past the deck's 30 um latch-up rule in
       82 minutes. A second pass cuts again, with a wider margin, the tiles
       whose latch-up markers come from the cut, and checks alone the kit cells
       that hold markers of other rules.
     - Whole-die DRC of the top of release 1.0 (run record Whole-die DRC of
       the top): every marker in the 13 known rules or the kit cells' own; the
       summary seen failing on a tile's first report and on a wrong lone-cell
       report
   * - H3
     - The four-state power cut builds its check of the slices' state from the
       same cell list as the forces that cut them, so a storage element missed
       by the list is missed by both.
     - minor
     - Each slice's storage count is held to the synthesized register count
       (3,992), and the test fails on any difference between that count and
       what it forces and checks.
     - Power cut on the RTL and the routed netlists (38 of 38), and three bad
       inputs that each fail it
   * - H4
     - The README gives each level's IR drop at peak, while the limit is 3% at
       1.25 times peak on VDD and on VDD_SW and the drops of the two levels
       add.
     - minor
     - The README states per rail the sum of both levels' drops scaled to 1.25
       times peak against 3%: VDD 2.02%, VDD_SW 1.91%.
     - Sign-off IR of both levels
   * - H5
     - The statement estimates about 193,000 placed instances, and the README
       gives synthesized cells only.
     - minor
     - The placed instances of the routed block are counted by class, and the
       plan's size is corrected: 142,316 functional instances, 386,427 with
       taps, fill and decap.
     - Run record Placed instances of the final route

Release 1.2
-----------

The change of the bank map in release 1.2 (design plan, Release 1.2 as an ECO)
was reviewed twice. A review of the change's request found E1 to E5 before any
work. The plan for the ECO was then reviewed by a reviewer with no part in it,
given the statement, the plan and the interface specification, who worked
concrete cases through it and found the rows from V1 on.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A thirteenth testbench run for the record-field stimulus fails the
       command's ``design`` check, which allows twelve runs.
     - serious
     - The stimulus is a second measured phase of the ``same_address`` run,
       after that run's own window, with its own figure line.
     - The ECO configuration's ``design`` check in CI, and the goal on
       ``bench_record_field_atomics_per_cycle``
   * - E2
     - A test patch that changes only the map leaves the expected ID at
       0x414D4F01, so ``resets`` and ``regport`` fail on the ECO. The four-state
       power cut compiles the base reference package and checks bank ``k``
       where the ECO sends ``offset_of(k, w)`` to slice ``k`` XOR ``w[2:0]``.
     - serious
     - The test patch also sets ``ID_VALUE``, and every script that judges the
       ECO takes the bench files from the patched copy.
     - ``resets``, ``regport`` and the power cut on the ECO's netlist
   * - E3
     - Copying the changed registers' fan-in cones from a new synthesis copies
       the dispatch arbiters (about 350 cells), leaves the old ones live, and
       leaves 12 ``spare_bank`` inputs to repair for hold again.
     - serious
     - The smallest edit at the offset nets, proved by ``equiv`` and ``rtl``.
     - The ECO's ``frozen`` figures and its ``equiv`` and ``rtl`` checks
   * - E4
     - CI judged only the ECO's ``lock``, ``design`` and ``bench``, so mutants
       over the changed select and its coverage would first be seen outside CI.
     - minor
     - CI runs the ECO configuration's ``mutants`` and ``coverage`` in place of
       the base top's.
     - CI
   * - E5
     - An extra testbench does not count at a release, so a release run shows
       the same surviving mutants.
     - minor
     - The catches of the extra testbenches come from whole runs without
       ``--release`` at the release commit, and the records say so.
     - Those runs, in the run record Release 1.2
   * - V1
     - Four ports walk consecutive 8-byte words, starting one word apart
       (port ``p`` at offsets ``8 * (65536 p + p + n)``). Under release 1.1's
       map the four requests of a cycle always hit four banks. Under release
       1.2's, port 0 at 0x0000F8 and port 1 at 0x080100 both select bank 4, and
       the stream runs at about 3.4 atomics a cycle. The plan claimed the
       record-field gain alone.
     - serious
     - The trade is stated in the plan and in the interface specification's
       throughput table, and a unit-stride phase records its figure for both
       maps. The map stays the one that the tile's integration asked for: a
       sum modulo 8 needs an adder on the select path that the ECO's setup
       margin does not hold.
     - ``same_address`` (its unit-stride phase, 3.415 with the ECO and 4.000
       with release 1.1's RTL and map)
   * - V2
     - The plan said only that bit 1 of the read data register gets the ID
       terms added. If the OR2 stood below the register's reset and write
       gating, a synchronous ``rrst_n`` in the access state with a read of
       ``ID`` pending, or a write to ``ID``, would load 0x00000002 instead of 0.
     - minor
     - The plan names the added term as the one that loads ``read_value`` for
       the ``ID`` address (the access state, a read, out of reset).
     - The ECO's ``equiv`` and ``rtl`` checks, and ``regport`` and ``resets``
       on the ECO's netlist
   * - V3
     - The interface specification's revisions said that nothing else changes,
       while the ordering rule is stated per bank. A store to 0x048 then a flag
       at 0x008 from one port executed in order under release 1.1 (both bank 1)
       and in either order under release 1.2 (banks 0 and 1).
     - minor
     - The revisions give the example and say that a master that needs the
       order waits for the first reply.
     - Interface specification, section Revisions
   * - V4
     - The directed case's comment says that bank 2 word 5 is offset 0x150,
       which under release 1.2 is bank 7.
     - minor
     - The case file is part of the released testbench and stays as it is. The
       test patch reads a case's offsets by release 1.1's map, so the case
       keeps its bank and word.
     - ``case=two_ports_one_word`` on the ECO

Release 2.0
-----------

The request for the 1.2 GHz speed grade (design plan, Release 2.0) was reviewed
before any work, by working its build, sign-off and release steps through with
one target left pending. It found G1 to G5.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A configuration with a pending row fails ``signoff run --release``, so
       ``make signoff`` would stop at the first one (most likely the fast
       slice), before the tops, the scripts and the crosstalk bound, and
       ``make handoff``, which took only PASS, would write nothing, though a
       missed target may stay pending while the release goes on.
     - serious
     - ``--release`` only for a configuration whose pending rows are empty,
       a whole run to SIGNOFF OPEN for the others, and every configuration and
       script run either way. The hand-off takes a layout whose failed items
       are all pending, and says which grade is open.
     - The release run (run record Release 2.0)
   * - G2
     - Once the sources hold release 1.2's folded RTL and testbench and the
       limits of the new grade, a clean clone of ba41fee fails the ``lock``
       check, so "release 1.2 rebuilds from its commit" is false as a sign-off
       claim.
     - serious
     - The README says that release 1.2's layouts and figures rebuild at its
       commit and that its ``lock`` check belongs to its own time.
     - The README
   * - G3
     - ``[[mode]] vars`` reach sign-off only. Synthesis, the layout flow, the
       project's scripts and the hand-off read the SDC directly, so an unset
       period would leave synthesis without a clock (the synthesis tool only
       warns) and the hand-off would write SDC with undefined variables, one
       grade over the other.
     - serious
     - The built grade's values by default, synthesis stopped on an SDC line
       that it cannot run, and one hand-off SDC set for each grade.
     - Synthesis logs, the targets check at both grades and the hand-off's
       read-back
   * - G4
     - The slice's release 1.1 goal of 2,040 um2 (measured 2,034.1) stays in
       its base configuration while about 108 ps must come out of its paths
       and spare cells go in, so the base slice run would fail ``goals`` or
       the goal would vanish unexplained. The goal left 6 um2, and one point
       of utilization is about 32 um2 of the slice's 3,243 um2 core.
     - serious
     - A slice cell area target of at most 2,150 um2 in both slice
       configurations with its reason, and the 58 +- 2% band.
     - Both slice sign-off runs
   * - G5
     - The layout tool's noise cures put 4,105 buffers on the top at its
       global route alone on the recovery layouts, against 6,536 instances of
       headroom under 125,000, and that switch is the tool's own command,
       which belongs in tools/.
     - serious
     - Cures in the flows by OpenROAD's means (spacing rules, a slew limit,
       hold repair against the fast corner's wires without coupling), and the
       tool's switch off. No buffer is added for crosstalk alone, and the
       repairs' buffers under the slew limit stay in the instance count's
       repair class.
     - The instance count and the crosstalk bound
