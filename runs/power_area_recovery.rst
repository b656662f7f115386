Power and area recovery
=======================

Release 1.0 meets every target of the statement, and its layouts carry more
cells than their logic needs. This record finds where the power and the cells
go in the sign-off runs of release 1.0, traces the hold buffers, the spine's
repair buffers and the inverters behind the top's flip-flops to their causes,
and records the attempts that followed against the targets of release 1.1
(design plan, Targets of release 1.1).

The release 1.0 figures below come from a rebuild of commit fba6d50, whose
design and flow to GDS equal release 1.0 (commit e3846bd), from an empty
``build/``: ``make signoff-slice`` and ``make top-signoff``. The slice gave
SIGNOFF PASS with the record check passing. The top, built and judged in a
second build folder that held the slice's layout and views but not the
slice's own sign-off run, gave every figure of ``runs/signoff.csv`` but power:
27.291 mW without the slices, which with their 8 x 5.426 mW is the recorded
70.70 mW. For that reason alone it failed the levels and record checks. The
trials and attempts ran on copies of these builds, each in a build folder of
its own.

Power by group
--------------

Sign-off writes the power of each instance on the workload to
``power/instances.tsv``. ``make power-groups`` sorts it into the groups of the
instance count (``flow/reports/power_groups.py``), and takes the registers'
clock pins apart by computing each register's power again with its data pins
held still
(``flow/reports/register_clock_power.tcl``, on sign-off's layout, TT
parasitics and activity). The top's table holds its own cells and the SRAM at
its Liberty power. Sign-off adds the eight slices at slice 0's power (8 x
5.426 = 43.41 mW) and the locked 2.5 mW of the SRAM, which gives the 70.70 mW.

.. list-table:: Power on the workload in release 1.0 (mW)
   :header-rows: 1

   * - Group
     - Slice
     - Top, own cells
   * - Register clock pins
     - 1.543
     - 3.239
   * - Registers, data and leakage
     - 1.562
     - 2.896
   * - Clock tree and clock gates
     - 0.967
     - 3.174
   * - Combinational logic
     - 0.781
     - 1.852
   * - Repair buffers and inverters
     - 0.437
     - 9.185
   * - Hold buffers
     - 0.136
     - 1.418
   * - SRAM, Liberty power
     - 
     - 3.028
   * - All
     - 5.426
     - 24.791
   * - Of which leakage
     - 0.004
     - 0.175

The slice's power is mostly its registers and their clock. Its pipeline and
forwarding registers (720 stage and 192 history flip-flops among them) run on
the free clock, and slice 0 of the workload takes one operation each cycle, so
clock gating saves nothing there. Hold buffers draw 2.5% of it. The top's own
power is led by the repair buffers (37%), of which the 13,920 ``rebuffer``
instances draw 6.06 mW, 4.08 mW of it the switching of the nets that they
drive. Leakage is under 1% at TT.

Hold buffers
------------

``flow/reports/hold_trial.tcl`` takes a level's database after the clock tree,
removes the flow's hold buffers, lists every endpoint under the hold margin
with its worst path, and repairs hold again at a chosen margin and choice of
cells. ``flow/reports/hold_causes.py`` sorts the endpoints by the kind of
start and end. Both ran on the release 1.0 layouts, with the flow's
constraints, two corners and wire settings.

Of the slice's 1,692 hold buffers, the clock-tree step placed 1,422 and the
global-route step 270. Of the top's 7,443, the clock-tree step placed 5,025 and
the global-route step 2,418.

.. list-table:: Endpoints under the 12 ps margin after the clock tree, without hold buffers
   :header-rows: 1

   * - Level
     - Start
     - End
     - Under 12 ps
     - Under 0
     - Shortfall to 0 (ps, summed)
   * - Slice
     - request inputs
     - registers
     - 676
     - 609
     - 5,604
   * - Slice
     - registers
     - scan inputs
     - 1,104
     - 1
     - 0
   * - Slice
     - bank, reply and test inputs
     - registers
     - 19
     - 1
     - 12
   * - Top
     - router inputs
     - registers
     - 1,179
     - 935
     - 16,946
   * - Top
     - load-store inputs
     - registers
     - 239
     - 213
     - 8,321
   * - Top
     - registers
     - scan inputs
     - 1,646
     - 35
     - 74
   * - Top
     - registers
     - SRAM inputs
     - 9
     - 8
     - 126
   * - Top
     - registers
     - registers
     - 1
     - 0
     - 0
   * - Top
     - bank inputs
     - slice bank pins
     - 11
     - 0
     - 0

.. list-table:: Hold repair after the clock tree tried again (buffers)
   :header-rows: 1

   * - Margin and cells
     - Slice
     - Top
   * - 12 ps, buffers (as release 1.0)
     - 1,427 (107.4 um2)
     - 5,142 (416.8 um2)
   * - 0 ps, buffers
     - 451 (34.6 um2)
     - 4,127 (344.1 um2)
   * - 12 ps, delay cells freed
     - 1,226 (73.7 um2)
     - 3,581 (249.0 um2)
   * - 5 ps, delay cells freed
     - 248 (15.7 um2)
     - 2,711 (198.1 um2)

Each buffer of a repair tried again is charged to the kind of the worst path
through it (``make hold-trial``, ``buffers.tsv``):

.. list-table:: Buffers of the clock-tree step's repair at 12 ps, by path
   :header-rows: 1

   * - Level
     - Path
     - Buffers
     - Median hold slack through them (ps)
   * - Slice
     - flip-flop to next scan input
     - 1,104
     - 22.8
   * - Slice
     - request input to register
     - 308
     - 15.0
   * - Slice
     - bank, test and reply inputs
     - 15
     - 
   * - Top
     - router input to register
     - 2,689
     - 22.9
   * - Top
     - flip-flop to next scan input
     - 1,698
     - 21.6
   * - Top
     - load-store input to register
     - 720
     - 13.9
   * - Top
     - register to SRAM, bank input to slice
     - 35
     - 

Scaled to the whole release 1.0 layout (1,692 a slice and 7,443 at the top,
the global-route step's buffers sorted alike), the scan hops account for about
1,300 a slice and 2,500 at the top, 12,900 of the block's 20,979; the ports'
0 ps hold budgets against late capture clocks for about 370 a slice (requests)
and 4,900 at the top (router and load-store), 7,900 in all; and the SRAM and
bank inputs for the rest.

The causes, with the buffers that each accounts for:

- The repair's 12 ps margin on the placement's wire estimate. Ends that meet
  hold but not the margin are the scan hops, flip-flop to next scan input with
  no logic between, on separate entry clock gates: 1,104 in the slice and 1,646
  at the top, almost none under zero. At a margin of 0 ps the slice's
  clock-tree step needs 451 buffers in place of 1,427, and the top's 4,127 in
  place of 5,142, so the margin accounts for about 980 a slice (7,800 in the
  eight) and 1,000 at the top, and for most of the global-route step's
  buffers, which pad again the ends that the routes' estimate moves under the
  margin.
- The slice's request hold budget. The request inputs have 0 ps of hold budget
  from the slice's mean clock arrival, and their capture registers see the
  clock up to 17 ps later: 609 ends under zero, the slice's 336 buffers within
  5 um of a request pin and most of the 239 nearest one (run record Worst
  paths of the final route). What the top really delivers was measured in the
  flat view at FF (``flow/reports/slice_inputs.tcl``, flow extraction of both
  levels): every request bit reaches its slice at least 49.8 ps after that
  slice's mean register clock, through the dispatch register and the
  crossbar's multiplexer, without a hold buffer of the top on the way. The top
  pads no request pin of a slice (no such end in its table).
- The clock arrival of the top's port registers. The router and load-store
  inputs have the locked hold budget of 0 ps from the mean clock arrival, and
  their capture registers in the west strip see the clock up to 37 ps after
  that mean at FF (``u_ingress0.spare_data[16]``: 276.6 ps against 240.0). That
  leaves 1,148 ends under zero, and 3,409 of the 5,142 buffers of the
  clock-tree step's repair tried again (2,689 router, 720 load-store). The top's registers spread over 70 ps at FF (run
  record Worst paths of the final route, clock figures of the final route).
- The choice of buffer. Release 1.0 bars the kit's delay cells HB1xp67 to
  HB4xp67 with the other small cells of the platform's list, so hold repair
  stacks BUFx2 (12.8 ps at FF, 0.073 um2) where one HB4xp67 gives 33.8 ps in
  0.102 um2: 32% of the hold area at 12 ps and 43% at 5 ps.
- Scan hops between flip-flops under different clock gates need no buffer at
  a margin of 0 ps but 35 at the top and one in the slice.
- The SRAM's inputs: 9 ends from the top's registers, 8 under zero, with 24
  buffers.
- The repair pads past its margin. After a repair at 5 ps, the worst path
  through each new buffer has a median hold slack of 20.9 ps at the top
  (``u_ingress0.spare_data[16]`` took two HB3xp67, 63 ps, for a need of 51).
  The same holds at 12 ps with buffers alone (median 21.1 ps at the top, 22.0
  ps in the slice). A pass that removed each buffer whose path kept the margin
  without it and 3 ps more took out 313 of 2,711, because most are delay
  cells longer than their excess; with buffers alone at 0 ps it took out
  1,381 of 4,127.

Spine rebuffering
-----------------

The top's 13,920 ``rebuffer`` instances are placed by the timing-driven global
placement, which buffers and sizes for timing and for slew, load and fanout
under ideal clocks (``GPL-1013``: 1,268 um2, +26% of the cell area). Of them,
12,330 stand in the spine, 985 in the west strip and 605 elsewhere. By size
they are BUFx2 (6,131 in the three threshold flavors), BUFx3 (4,936), BUFx4 and
BUFx4f (1,629) and larger (1,224). They form 7,366 trees, two buffers to a
tree on average, and the trees are short: 9,864 of the buffers stand in trees
whose cells span under 50 um east to west, 2,720 in trees of 50 to 100 um, and
only 1,336 in longer ones. The trees hang from the outputs of registers (6,324
buffers, led by the translation pipeline with 898 and the ingress ports with
398 to 467 each), from the repair's own slew buffers (3,477), from the
inverters behind the flip-flops (1,917) and from other logic (1,470). So the
spine's long request and reply wires hold a small part of them, and most
buffer the fanout of registers within a few cell rows. In the routed layout at
SS, only 427 of them stand on a path with less than 100 ps of setup slack,
and their median slack is 322 ps.

Estimating signal wires with M4 and M5 in place of the platform's mean (32
ohm/um) left their number unchanged (14,276 against 14,655 at placement), and
so did a lower price of period against area and spending slack for area in the
placement. Taking out, after the clock tree, every repair buffer with over 250
ps of setup slack and buffering the nets again for slew, load and length and
then for setup (``make repair-trial TRIAL_THRESHOLD=250`` on the release 1.0
database) left 9,170 repair buffers in place of 14,365, and 324 um2 less cell
area, with setup at +21.4 ps against +24.4 ps on the placement's estimate. Since most of the
trees are short, moving the crossbar's dispatch registers or the reply
registers along the spine would shorten few of them, and no such move was
tried.

Inverters behind the top's flip-flops
-------------------------------------

The kit's scan flip-flops have an inverted output only, and synthesis keeps
each register's polarity for the scan swap and the register-by-register
comparison with the RTL, so an inverter follows each register whose loads
need the true value. The synthesized top has about 4,600; after the repair
rebuilds cones, 2,128 stand right behind a flip-flop's output in the routed
top (``u_translation`` 632, ``u_reg_port`` 277, the four ingress ports 160 to
172 each, the dispatch registers 1 to 106, the egress ports 17 to 83). Of
those, 1,608 drive logic, 305 the data input of another flip-flop and 211 a
port. Absorbing them takes either inverting gates that take the inversion in
(the kit's smaller inverting gates are among the platform's barred cells), or
registers that hold the complement, which the comparison pairs by name and
polarity and the scan swap keeps as it finds them. Neither was tried.

Attempts
--------

Each attempt put every fix that the reports above justified into one run.
The experiments ran on copies of the release 1.0 build, one build folder each.
Until the slice's outline was held at its size of RTL freeze (commit b613e9e),
the freed delay cells had made the synthesized slice 0.9 um2 larger and its
outline one site wider (68.202 x 51.3 um), so the experiments' slices stand in
that outline. The sign-off figures come from each level's whole sign-off run in
the experiment's build.

.. list-table:: Slice, whole sign-off runs
   :header-rows: 1

   * - Run
     - Change against release 1.0
     - Setup SS (ps)
     - Hold FF (ps)
     - Power (mW)
     - Cell area (um2)
     - Functional instances
   * - Release 1.0
     - 
     - +39.6
     - +8.7
     - 5.426
     - 2,149.8
     - 11,188
   * - Attempt 1a
     - delay cells freed, hold margin 5 ps
     - +48.9
     - +6.5
     - 5.232
     - 2,048.9
     - 10,004
   * - Attempt 1b
     - and the request inputs' hold budget of 25 ps
     - +49.5
     - +5.7
     - 5.214
     - 2,031.5
     - 9,719
   * - Variant
     - 1b, slack beyond 30 ps spent for area and power
     - +48.6
     - +6.7
     - 5.226
     - 2,030.6
     - 9,776
   * - Variant
     - 1b, clock tree of BUFx8, x6f and x4f under a BUFx12f root
     - +46.1
     - +5.7
     - 5.283
     - 2,027.0
     - 9,792
   * - Attempt 3
     - 1b, the platform's small logic cells freed (INVxp, NAND2xp, AOI and the rest)
     - +50.4
     - +5.5
     - 4.971
     - 1,983.1
     - 10,528
   * - Variant
     - 1b, only the small inverters and two-input NAND and NOR freed
     - +35.2
     - +3.4
     - 5.254
     - 2,058.6
     - 10,417

Attempt 1b met the slice's area target and left power 4% over. The slice's
power is its registers' clock and data (3.1 mW of 5.2) and its clock tree
(0.94 mW) in a pipeline that the workload fills every cycle. Spending slack,
and smaller clock buffers, saved nothing. Freeing the small logic cells
(attempt 3) met the power target with 4.971 mW and cut the cell area to
1,983.1 um2, but synthesis then needed 8,693 cells in place of 8,201, and the
functional instances rose by 809 a slice, 6,472 in the block. Its outline also
shrank to 3,378 um2 with the synthesized area. Freeing only the simplest of
them cost setup (+35.2 ps) and power alike.

.. list-table:: Top, routed layouts with the slice of attempt 1b
   :header-rows: 1

   * - Run
     - Change against release 1.0
     - Repair buffers
     - Hold buffers
     - Cell area (um2)
     - Block functional instances
   * - Release 1.0
     - 
     - 20,540
     - 7,443
     - 7,263.6
     - 142,316
   * - Variant
     - delay cells freed, hold margin 5 ps
     - 23,418
     - 6,332
     - 7,247.1
     - 132,410
   * - Attempt 1
     - and the repair buffers with over 235 ps of setup slack rebuilt after the tree
     - 19,546
     - 5,937
     - 6,984.4
     - 128,162
   * - Attempt 2
     - and hold repaired once, on the global routes, with the buffers behind ports kept
     - 19,897
     - 5,739
     - 6,995.0
     - 128,305
   * - Attempt 3
     - 2, with the small logic cells freed at both levels
     - 23,590
     - 5,590
     - 6,967.4
     - 138,691

Freeing the delay cells also let the repairs take HB1xp67, the smallest
buffer of the kit, on slow nets, so without the rebuild the top held more
repair buffers than in release 1.0. The rebuild took out 10,911 buffers after
the tree, and the repairs added back 4,580 for slew and load and 6,475 for
setup, the latter after the reset tree behind ``rst_n`` had lost its buffers
(-409 ps at its synchronizer). Attempt 2 kept the buffers behind ports, and
the setup repair then added 340. The global-route step's repair then found
slew to mend on 6,668 nets and added 7,661, so the rebuilt trees came out no
smaller. Repairing hold once, on the global routes, took 5,610 buffers there in
place of 2,467 after the tree and 3,479 on the routes.

The top's power in attempt 2 is 23.663 mW for its own cells and the SRAM's
Liberty power, against 24.791 mW in release 1.0 (``make power-groups``):

.. list-table:: Top, power on the workload (mW)
   :header-rows: 1

   * - Group
     - Release 1.0
     - Attempt 2
   * - Register clock pins
     - 3.239
     - 3.239
   * - Registers, data and leakage
     - 2.896
     - 3.014
   * - Clock tree and clock gates
     - 3.174
     - 3.116
   * - Combinational logic
     - 1.852
     - 1.906
   * - Repair buffers and inverters
     - 9.185
     - 8.933
   * - Hold buffers
     - 1.418
     - 0.427
   * - SRAM, Liberty power
     - 3.028
     - 3.029
   * - All
     - 24.791
     - 23.663

With the slices of attempt 1b (8 x 5.214 mW) and the SRAM's locked 2.5 mW the
block comes to 67.9 mW, and with those of attempt 3 (8 x 4.971 mW, the top's
own 23.671 mW) to 65.9 mW. The SRAM's part, 3.03 + 2.5 mW, is the same in
every run. The repair buffers' 8.9 mW is mostly the switching of the wires
that they drive (4.08 mW of the 6.06 mW of the ``rebuffer`` instances in
release 1.0), which fewer buffers do not remove.

Sign-off of the recovery
------------------------

Commit b613e9e holds attempt 2 with the slice's outline held at its size of
RTL freeze. It was run from a clean clone with an empty ``build/``: ``make
signoff SIGNOFF_FLAGS=--record``, whose slice run stopped at its pending row
for the slice's cell area, which the slice now meets. That row was removed
(commit 98baf10), and the slice's whole run and then the rest of ``make
signoff`` ran again on the same build: ``signoff run --record`` of the slice,
``make top-signoff SIGNOFF_FLAGS=--record``, flat timing and the targets, the
top's floorplan check, isolation, scan shift, reset from unknown, the power
cut and ``make check-instances``. The recorded figures are in
``runs/signoff.csv``.

From the runs' logs::

    OPEN  goals        2 of 3 items passed, 0 s
            fail power_mw: 5.2271 (at most 5) [open: ...]
    SIGNOFF OPEN amo_slice (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    PASS  slack        63 of 63 items passed, 1068 s
    PASS  ir           3 of 3 items passed, 2116 s
    PASS  mutants      2 of 2 items passed, 5308 s
    PASS  drc          3 of 3 items passed, 5664 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail amo_slice: build/signoff/amo_slice/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        5 of 7 items passed, 0 s
            fail power_mw: 68.365 (at most 65) [open: ...]
            fail cell_area_um2: 7000.4 (at most 6900) [open: ...]
    SIGNOFF OPEN pincoya_amo (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

From the project's scripts on the final netlists: flat timing 96 of 96, the
targets 33 of 33, the top's floorplan check, isolation 37 of 37, scan shift 19
of 19, reset from unknown 12 of 12, the power cut 38 of 38, and::

    FAIL functional instances 129,233 (at most 125,000)

.. list-table:: Release 1.0 against the recovery run
   :header-rows: 1

   * - Figure
     - Release 1.1 target
     - Release 1.0
     - Recovery run
   * - Block power on the workload
     - at most 65.0 mW
     - 70.70 mW
     - 68.37 mW
   * - Slice power on the workload
     - at most 5.00 mW
     - 5.426 mW
     - 5.227 mW
   * - Top's own cells and the SRAM's Liberty power
     - 
     - 24.791 mW
     - 24.048 mW
   * - Functional placed instances of the block
     - at most 125,000
     - 142,316
     - 129,233
   * - Hold buffers, top and eight slices
     - 
     - 7,443 and 8 x 1,692
     - 5,345 and 8 x 316
   * - Repair buffers and inverters, top and eight slices
     - 
     - 20,540 and 8 x 1,007
     - 20,549 and 8 x 970
   * - Slice cell area
     - at most 2,040 um2
     - 2,149.8 um2
     - 2,034.1 um2
   * - Top cell area
     - at most 6,900 um2
     - 7,263.6 um2
     - 7,000.4 um2
   * - Setup at SS: top, slice, flat
     - at least +25 ps
     - +30.9, +39.6, +30.8 ps
     - +47.8, +38.9, +38.8 ps
   * - Hold at FF: top, slice, flat
     - not negative
     - +9.4, +8.7, +8.7 ps
     - +5.5, +5.5, +0.6 ps
   * - Static IR drop at 1.25 times peak, both levels added
     - at most 3%
     - VDD 2.02%, VDD_SW 1.91%
     - VDD 1.89%, VDD_SW 1.83%
   * - SLVT share of the block
     - under 25%
     - 2.3%
     - 3.1%
   * - Clock insertion and skew, flat at SS
     - 595 ps, 100 ps
     - 417 ps, 31.4 ps
     - 394 ps, 23.3 ps

The slice meets its cell area target and the top keeps every target of
release 1.0. The flat hold at FF fell from +8.7 to +0.6 ps, on the bank read
data into the slices: the slice keeps +5.5 ps alone, and the flat view adds
the spread of clock arrival between the top and the slices. The other four targets stay open with these
figures. Against attempt 2 (67.9 mW with a slice one site wider), holding the
outline left the slice at 5.227 mW and the top's own power 0.39 mW higher,
most of it in its clock tree (3.339 against 3.116 mW) and repair buffers.

A fourth attempt
----------------

The recovery run left the slice's power in its free-running registers and the
top's cells in repair buffers that the global-route step put back. Its own
reports show the cause of each.

Switching of the free-running registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's sign-off run writes each instance's power on the workload
(``power/instances.tsv`` of the recovery run). Summed by register:

.. list-table:: Slice flip-flops on the workload, recovery run
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Power (mW)
     - Each (uW)
   * - Pipeline stages 1 to 4, free clock
     - 720
     - 1.286
     - 1.79
   * - Forwarding history, free clock
     - 192
     - 0.407
     - 2.12
   * - Result, capture and forward registers, free clock
     - 192
     - 0.364
     - 1.90
   * - Request queue, an entry's clock gate each
     - 683
     - 0.332
     - 0.49
   * - Reply buffer, a slot's clock gate each
     - 2,160
     - 0.651
     - 0.30

The stages' control bits, whose data seldom change, draw 1.58 uW a flip-flop,
so about 1.5 uW of every free-running flip-flop is its clock pin. Two groups
are clocked without need:

- The history of the three results before the latest is a shift register, so
  each edge clocks all 192 flip-flops to move two values that are already
  held.
- The swap value. The workload's ports send adds and compare-swaps half and
  half, each with a random second operand (``operand_b``), which only a
  compare-swap reads (the ALU's ``select_b``). Its copies in the four stages
  (256 flip-flops at 1.8 uW) load it at every edge, and the top carries it
  from the router ingress's entries over the eastbound buses, the spine's
  longest wires, to the eight dispatch registers.

Commit 816744e writes the history as a ring of three entries behind a clock
gate each, one written at each edge, and turns the capture's select by age
into a select by entry one edge ahead, so the AND-OR in front of the capture
register keeps its form. It clocks each copy of the swap value only with a
compare-swap: the ingress's head and spare entries, the dispatch registers
and the slice's four stages. Commit 8d14f24 declares the ring and the stage
copies as packed arrays, after sign-off's comparison of the RTL with the
netlist had read the unpacked ones, written from generate blocks on clocks of
their own, as memories that it could not map (the slice's whole run at commit
ad3565b failed its check rtl for that alone). The bench's runs, coverage,
mutants and the slice's equivalence proof passed on the change (see Not
checked for the mutants that survive). On the slice's layout the workload
power fell from 5.227 to 4.531 mW, and the top's own cells with the SRAM's
Liberty power from 24.048 to 21.349 mW.

Crosstalk buffers of the top's repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recovery run's global-route step (``5_1_grt.log`` of the top) found 4,085
nets into or over the slices that its repair took to need sharper edges, and
put 4,105 buffers on 3,992 of them; the clock-tree step found 172 more. These
are the layout tool's cures against crosstalk from switching neighbours on
the M7 wires over the slices. No limit of the specification asks for them,
and sign-off times the layout on its extraction without coupling. They are
the buffers that put the rebuilt trees back in attempt 2. Commit ad8bc63 turns
these cures off at the top from the clock tree on (``tools/top_settings.tcl``).
On the recovery layouts alone that took the top's repair buffers and inverters
from 20,549 to 10,609 and the block's functional instances from 129,233 to
118,497, with setup at +49.9 ps in the flow; one router input then missed hold
by 4.8 ps on the final extraction. Crosstalk itself is not analysed by
sign-off or by the project (see Not checked).

The slice's setup margin
~~~~~~~~~~~~~~~~~~~~~~~~

With the new RTL the slice's flow closed at +19.9 ps, its own sign-off at
+30.3 ps, and the flat timing, which reads the slice on the flow's
extraction, at +20.0 ps, under the +25 ps that release 1.1 keeps. The worst
path runs from the forward register through the adder. With the repairs
keeping 30 ps in hand (commit ad3565b) the slice's flow closed at +45.4 ps for
1 um2 more, and the flat timing at +45.4 ps setup and +5.5 ps hold. On the
packed arrays of commit 8d14f24 the same margin cost 159 buffers and 210
upsized cells at the clock-tree step, and the slice's whole sign-off run
failed its cell area goal with 2,044 um2 (setup +50.0 ps, power 4.687 mW).
Three layouts of that netlist then measured, by sign-off's placement check:

.. list-table:: Slice margins on the netlist of 8d14f24
   :header-rows: 1

   * - Setup margin, hold margin
     - Flow setup, hold (ps)
     - Cell area (um2)
   * - 30 ps, 5 ps
     - +43.3, +4.4
     - 2,044 (whole run)
   * - 30 ps, 3 ps
     - +45.8, +5.6
     - 2,038.7
   * - 15 ps, 5 ps
     - +32.3, +6.1
     - 2,034.1
   * - 15 ps, 3 ps
     - +31.6, +3.4
     - 2,023.8

Commit edf97a3 keeps 15 ps, which leaves the hold margin as it was.

.. list-table:: Attempt 4 against the recovery run
   :header-rows: 1

   * - Run
     - Slice power
     - Slice cell area
     - Top's own power and the SRAM's Liberty power
     - Top cell area
     - Functional instances
     - Flat setup and hold
   * - Recovery run (98baf10)
     - 5.227 mW
     - 2,034.1 um2
     - 24.048 mW
     - 7,000.4 um2
     - 129,233
     - +38.8, +0.6 ps
   * - Cures off, recovery layouts
     - 
     - 
     - 
     - 
     - 118,497
     - 
   * - RTL of 816744e, cures off
     - 4.531 mW
     - 2,032 um2
     - 21.349 mW
     - 6,156.9 um2
     - 118,321
     - +20.0, +4.8 ps
   * - Release 1.1 (edf97a3), whole runs
     - 4.551 mW
     - 2,034.1 um2
     - 21.14 mW
     - 6,076.8 um2
     - 118,447
     - +47.7, +5.8 ps

The rows between come from partial sign-off runs (``--only`` placement,
power, slack) and the project's count and flat timing on each build.

Sign-off of release 1.1
-----------------------

Commit edf97a3 was run from a clean clone with an empty ``build/``: ``make
signoff SIGNOFF_FLAGS=--record`` (7,516 s, exit 0), which builds
both levels from RTL, runs each level's whole sign-off, then the project's
scripts on the final netlists. Both levels give SIGNOFF PASS with the release
1.1 goals and an empty pending list; the figures are in ``runs/signoff.csv``.

From the runs' logs::

    PASS  slack        30 of 30 items passed, 203 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS amo_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    PASS  slack        63 of 63 items passed, 1204 s
    PASS  ir           3 of 3 items passed, 2106 s
    PASS  mutants      2 of 2 items passed, 5502 s
    PASS  drc          3 of 3 items passed, 5514 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS pincoya_amo: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the project's scripts on the final netlists: flat timing 96 of 96, the targets 33 of 33, the
top's floorplan check, isolation 37 of 37, scan shift 19 of 19, reset from
unknown 12 of 12, the power cut 38 of 38, and::

    PASS functional instances 118,447 (at most 125,000)

.. list-table:: Power on the workload by group, release 1.0 and release 1.1 (mW, ``make power-groups``)
   :header-rows: 1

   * - Group
     - Slice, 1.0
     - Slice, 1.1
     - Top's own, 1.0
     - Top's own, 1.1
   * - Register clock pins
     - 1.543
     - 1.235
     - 3.239
     - 3.056
   * - Registers, data and leakage
     - 1.562
     - 1.341
     - 2.896
     - 3.430
   * - Clock tree and clock gates
     - 0.967
     - 0.838
     - 3.174
     - 3.131
   * - Combinational logic
     - 0.781
     - 0.756
     - 1.852
     - 2.382
   * - Repair buffers and inverters
     - 0.437
     - 0.374
     - 9.185
     - 5.817
   * - Hold buffers
     - 0.136
     - 0.008
     - 1.418
     - 0.297
   * - SRAM, Liberty power
     - 
     - 
     - 3.028
     - 3.027
   * - All
     - 5.426
     - 4.551
     - 24.791
     - 21.139

The slice's registers and their clock fell by 0.53 mW and its clock tree by
0.13 mW. At the top, the repair buffers fell by 3.37 mW with half their
number and the hold buffers by 1.12 mW against release 1.0, while the
registers' data and the combinational logic rose by 1.06 mW, which this record
has not traced to its cells.

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 target
     - Release 1.0
     - Recovery run
     - Release 1.1
   * - Block power on the workload
     - at most 65.0 mW
     - 70.70 mW
     - 68.37 mW
     - 60.05 mW
   * - Slice power on the workload
     - at most 5.00 mW
     - 5.426 mW
     - 5.227 mW
     - 4.551 mW
   * - Top's own cells and the SRAM's Liberty power
     - 
     - 24.791 mW
     - 24.048 mW
     - 21.14 mW
   * - Functional placed instances of the block
     - at most 125,000
     - 142,316
     - 129,233
     - 118,447
   * - Hold buffers, top and eight slices
     - 
     - 7,443 and 8 x 1,692
     - 5,345 and 8 x 316
     - 4,447 and 8 x 433
   * - Repair buffers and inverters, top and eight slices
     - 
     - 20,540 and 8 x 1,007
     - 20,549 and 8 x 970
     - 10,769 and 8 x 991
   * - Slice cell area
     - at most 2,040 um2
     - 2,149.8 um2
     - 2,034.1 um2
     - 2,034.1 um2
   * - Top cell area
     - at most 6,900 um2
     - 7,263.6 um2
     - 7,000.4 um2
     - 6,076.8 um2
   * - Setup at SS: top, slice, flat
     - at least +25 ps
     - +30.9, +39.6, +30.8 ps
     - +47.8, +38.9, +38.8 ps
     - +61.2, +52.0, +47.7 ps
   * - Hold at FF: top, slice, flat
     - not negative
     - +9.4, +8.7, +8.7 ps
     - +5.5, +5.5, +0.6 ps
     - +8.8, +5.4, +5.8 ps
   * - Static IR drop at 1.25 times peak, both levels added
     - at most 3%
     - VDD 2.02%, VDD_SW 1.91%
     - VDD 1.89%, VDD_SW 1.83%
     - VDD 1.73%, VDD_SW 1.58%
   * - SLVT share of the block
     - under 25%
     - 2.3%
     - 3.1%
     - 2.2%
   * - Clock insertion and skew, flat at SS
     - 595 ps, 100 ps
     - 417 ps, 31.4 ps
     - 394 ps, 23.3 ps
     - 418 ps, 41.9 ps
   * - Top's clock slew at TT
     - 60 ps
     - 51.1 ps
     - 40.2 ps
     - 58.7 ps

Every target of release 1.1 is met, and the top keeps every target of
release 1.0. The flat hold at FF came back from +0.6 to +5.8 ps. The top's
clock slew at TT rose from 40.2 to 58.7 ps, within the kit's 60 ps, at
``u_translation.sweep_index[3]``. Against the recovery run the top's own
power fell by 2.91 mW and each slice's by 0.676 mW; the SRAM's part (3.03 +
2.5 mW) is the same in every run.

Not checked
-----------

The release runs of 1.1 are in the run record Release 1.1, and the whole-die
DRC of its layout in the run record Whole-die DRC of the top. The slices of attempts 1 to 3 stood one site wider than the
released outline. The register-by-register comparison with complemented
registers, which absorbing the inverters would take, was not tried.

Crosstalk is analysed by nothing: sign-off times without coupling, and the
layout tool's cures of nets into and over the slices are off at the top from
attempt 4 on. The mutants that survive the whole runs' draws, within the bars,
are the slice's two comparator bits (``mag_compare``, bit 16 and a node of the
less tree), which the bench's random operands almost never make decide a
minimum or maximum, the reply buffer's full flag with its pop term stuck,
and the ring's reset pointer started at 1, which changes no output; no bench
of the project's own was added for them, and the bench itself is locked. In
the top's draw, the test pin of the dispatch register's new clock gate
inverted survived the function runs of the unpacked RTL and was set aside by
sign-off's rule on scan-mode changes in the whole run.
