Pincoya-AMO integration
=======================

``pincoya_amo`` is a hard block of 361.8 x 180.9 um. Its top level runs on VDD
and holds the router ports, dispatch, the reply merge, the translation pipeline
with the segment-table SRAM ``fakeram_256x128`` and the register port. Eight
copies of the hardened partition ``amo_slice`` (``u_slice0`` to ``u_slice7``) run
on VDD_SW, which the chip switches off while the tile carries no remote traffic.
VSS is common. Signals connect at pins on the four edges on M4 to M6, and the
supplies at a bump array on M9. The chip routes no signal over the block.

These notes describe the layout of release 2.0 that commit 7685c53 builds.
Figures marked sign-off come from whole runs of the ``signoff`` command on that
layout, in the configurations ``pincoya_amo_1200mhz`` (833 ps) and
``pincoya_amo`` (941 ps), recorded in ``runs/signoff.csv`` (run record Release
2.0, section Register-port repair). Figures marked flat come from the project's
flat timing and target scripts (``make checks``) on the same routed top with the
routed slices. The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C).

Pins
----

The 2,837 signal pins stand as follows on the signed-off layout. Positions are
in um along the edge from the die's lower left corner. Each bank's pins start
76.128 um (one slice and one channel) east of those of the bank before it in its
row.

=====  ======  ==================================================  =====  ===============
Edge   Layer   Pins                                                Count  Position (um)
=====  ======  ==================================================  =====  ===============
West   M4, M6  ``rtr0`` to ``rtr3`` requests and replies and       1,192  54.5 to 126.3
               ``rtr_out``, 738 on M4 and 454 on M6, each port's
               pins together in bit order
West   M4      ``clk``, ``rst_n``                                  2      6.0, 8.0
North  M5      ``bk0`` to ``bk3``, each straight above its         648    36.78 to 101.53
               slice's own bank pins                                      for ``bk0``
South  M5      ``bk4`` to ``bk7``, at the x of ``bk0`` to ``bk3``  648    as the north
East   M4      ``ls_*``                                            224    133.7 to 155.1
East   M4      ``reg_*``, ``rclk``, ``rrst_n``                     81     39.9 to 47.6
East   M6      ``pwr_sleep_req``, ``pwr_sleep_ack``, ``scan_en``,  42     42.3 to 47.6
               ``test_mode``, ``scan_in[18:0]``,
               ``scan_out[18:0]``
=====  ======  ==================================================  =====  ===============

The east pins keep clear of the SRAM, which blocks M1 to M4 between them. The
ports' widths and protocols are given in the interface specification.

Port timing
-----------

A synchronous port is timed against a register outside the block whose clock
arrives with the mean arrival at the block's own port registers (see `Clocks`_).
The budget is the time that the chip may spend outside the pin within the
period, at SS with the 5% derates, and the block keeps the rest less the 28 ps
setup uncertainty. The budgets are those of the design plan, section Budgets, and
of the constraints of each mode.

==============================  ====================================  =========  ==============  ==============
Interface                       Ports                                 Clock      1.2 GHz (ps)    Base (ps)
==============================  ====================================  =========  ==============  ==============
Router                          ``rtr*``, ``rtr_out_*``               ``clk``    333 / 472       376 / 537
Load-store                      ``ls_*``, and ``pwr_sleep_ack``       ``clk``    417 / 388       470 / 443
Banks                           ``bk*``                               ``clk``    293 / 512       330 / 583
Register port                   ``reg_*``                             ``rclk``   2,500 / 2,472   2,500 / 2,472
Scan in func and slices_off     ``scan_in``, ``scan_out``, bit 18 on  ``clk``    100             100
                                ``rclk``
All ports in shift              all                                   both       3,000           3,000
==============================  ====================================  =========  ==============  ==============

Each entry gives the budget outside the pin and the time left inside, the
period less the budget and the setup uncertainty. The block is built at the
1.2 GHz grade (``clk`` at 833 ps) and signed off at both grades on the same
layout, so one block serves both bins. The base grade runs ``clk`` at 941 ps.
The hand-off carries the constraints of each grade under its own name.

``pwr_sleep_req``, ``rst_n`` and ``rrst_n`` are asynchronous. Each enters a
two-flop synchronizer, and the wire from the pin to its first stage is bounded to
one ``clk`` period inside the block (833 ps at 1.2 GHz, 941 ps at the base
grade). ``scan_en`` and ``test_mode`` are held by case analysis
in every mode and must be static while the block runs.

The chip must guarantee the following outside the block.

- Each synchronous input path, from the clock edge at the neighbour's register
  to the pin, and each output path, from the pin to the neighbour's register
  with its setup, fits the budget at SS.
- The minimum outside delay of each port is 0 ps or more at FF, since the
  block's hold checks take 0 ps outside.
- The neighbours' clock arrives with the block's mean arrival at its port
  registers. Any difference is taken from the budget.
- Each input is driven no more weakly than by a ``BUFx4_ASAP7_75t_R``, and each
  output is loaded with at most 5 fF, as sign-off assumes.
- The banks answer as the interface specification, section Bank ports, requires,
  with read data two edges after the read is sampled and a write seen by all
  reads sampled two or more edges after it.
- ``scan_en`` and ``test_mode`` are 0 in functional operation.

Sign-off met all budgets in the three modes at both grades. Its worst setup
slack at SS, +27.4 ps at 1.2 GHz and +82.4 ps at the base grade, is on the
path from ``ls_rsp_ready`` to the fault buffer's stored entries. The worst router
input has +50.1 ps at 1.2 GHz and +115.1 ps at the base grade in flat timing,
and the worst router output +41.6 ps and +106.6 ps.

Bank map
--------

From release 1.2, bank ``k`` holds the offsets whose bits 5:3 XOR bits 8:6 equal
``k``, at word address offset bits 21:6 (interface specification, section Bank
ports). Every other master of the local-store banks, the tile's own load and store
path among them, must use the same map, or it will find another word than the one
that this block updated. Release 1.1 used offset bits 5:3 alone. The ``ID``
register tells the two apart (0x414D4F02 from release 1.2, 0x414D4F01 before).

Clocks
------

``clk`` enters on M4 at the west edge, 6.0 um above the southwest corner. A
balanced trunk runs north through the west strip and east along the spine to the
top's registers and to the eight slice clock gates, which stand at the slice
clock pins. Each slice's own tree is inside the partition on VDD_SW. The trunk is
balanced to the slices' registers, and the SRAM's clock pin is the latest sink at
every corner. ``rclk`` enters on M4 at the east edge, 39.9 um above the southeast
corner, and has its own small tree at the register port. The two clocks are
asynchronous, and their crossings pass synchronizers inside the block, so the
chip needs no phase relation between them.

======  ======  =================  ===========  =============================
Clock   Corner  Latest sink (ps)   Skew (ps)    Mean at port registers (ps)
                flat               flat         sign-off
======  ======  =================  ===========  =============================
clk     SS      426.1              36.4         407.6
clk     TT      320.7              29.2         307.5
clk     FF      261.2              24.9         251.5
rclk    SS      93.3               2.4          92.1
rclk    TT      67.9               2.6          66.4
rclk    FF      54.4               3.0          52.7
======  ======  =================  ===========  =============================

The insertion delay is limited to 595 ps at every corner, to match the
neighbouring tiles, and the skew across both levels to 100 ps (design plan,
section Budgets, Clock tree). The flat skew of ``clk`` is taken over all 40,622
sinks of the block. The mean arrival is the same at both grades, since one
layout serves both. Sign-off measured a spread of 16.4 ps across the top's 2,284
``clk`` port registers at SS and 51.7 ps of clock slew at TT against 60 ps.

Resets
------

Both resets are active low and may be asserted at any time, with no timing
relation to their clock. The chip must hold a reset for at least eight cycles of
its clock, with that clock running. Both must be asserted at power-up, because
the register port's request flags are reset only by ``rrst_n`` and the ``clk``
side's acknowledges are cleared through them. Inside the block a reset takes
effect at the third edge of its clock after the pin falls and is released four
edges after the pin rises.

``rst_n`` alone resets the ``clk`` domain. Requests in flight are dropped with no
reply, the translation pipeline and its output FIFO are emptied, the segment
table is swept invalid in 256 cycles, and the slices are reset and woken as
under `Sleep and wake-up`_. Bank writes that left before the reset stand. The
register port is not reset, and a ``COMMAND`` access that waits on the ``clk``
domain is carried out once the reset and the sweep have ended, a ``STATUS``
access once the reset has ended.

``rrst_n`` alone resets only the register port's control state and clears
``reg_ack``. The staging words, the last command and the segment table keep their
values. A table command already passed to the ``clk`` domain completes there, and
the port takes no new access until its acknowledge has returned and fallen.

A transfer in the two cycles between the pin falling and the reset taking effect
is dropped like the other requests in flight (interface specification, sections
Clocks and resets and Resets alone). With ``test_mode`` high the pins drive the
resets directly, and the tester holds both steady in scan shift.

Sleep and wake-up
-----------------

The chip switches VDD_SW through the handshake of ``pwr_sleep_req`` and
``pwr_sleep_ack``. ``pwr_sleep_req`` is asynchronous and passes a two-stage
synchronizer on ``clk``, and ``pwr_sleep_ack`` is driven from a register.

=======  =========================================  ==========================================
Step     Chip                                       Block
=======  =========================================  ==========================================
Drain    Raises ``pwr_sleep_req`` with VDD_SW on    Drops all ``rtr{p}_req_ready`` at most
         and keeps taking replies                   five ``clk`` edges after the pin rises
                                                    and answers the requests already accepted
Sleep    Waits for ``pwr_sleep_ack``, then may      Once no request is outstanding, sets the
         switch VDD_SW off                          clamps, stops the slice clocks and raises
                                                    ``pwr_sleep_ack``
Asleep   Keeps ``pwr_sleep_req`` high               Translation and the register port keep
                                                    working, the bank outputs are 0 and no
                                                    router request is accepted
Wake-up  Restores VDD_SW, lets it settle, then      Runs the slice clocks with the clamps set,
         drops ``pwr_sleep_req``                    holds the slices in reset for 8 cycles,
                                                    opens the clamps one cycle later, drops
                                                    ``pwr_sleep_ack`` and raises the router
                                                    ready signals
=======  =========================================  ==========================================

VDD_SW may be off only while ``pwr_sleep_req`` is high and after
``pwr_sleep_ack`` has risen for it. It must be on and settled before
``pwr_sleep_req`` falls, because the block starts the slice clocks as soon as the
synchronized request falls. The wake-up takes the synchronizer's two ``clk``
edges (three if the first stage misses the change), one edge to start the slice
clocks, one to assert the slice reset, the 8 cycles of reset and one edge to open
the clamps, so ``pwr_sleep_ack`` falls 13 or 14 ``clk`` edges after the pin.

The drain ends only when all accepted requests have been answered, so a reply
port held not ready keeps ``pwr_sleep_ack`` low. If ``pwr_sleep_req`` falls before
``pwr_sleep_ack`` has risen, the block returns to normal operation, and VDD_SW must
not have been switched. The block decides at the edge at which ``pwr_sleep_ack``
would fall, from the request through its synchronizer. A request raised again
before the tenth ``clk`` edge after the fall is taken at the end of the wake-up,
and the block returns to sleep without opening the clamps, with
``pwr_sleep_ack`` still high. One raised later may instead end the wake-up, open
the clamps and go to sleep again through a normal drain. For such a request the
chip may take ``pwr_sleep_ack`` as leave to switch VDD_SW off only while it is
still high three ``clk`` cycles after the request rose. The clamps open and
``pwr_sleep_ack`` falls at one edge, and the router ready signals rise at the
next.

``rst_n`` sets the clamps and resets the slices with their clocks running. After
the reset the block wakes the slices, or, while ``pwr_sleep_req`` is high, stays
asleep and raises ``pwr_sleep_ack``, which is low during the reset. It decides at
the 13th ``clk`` edge after the ``rst_n`` pin rises: a request raised before the
tenth edge keeps it asleep, and a later one may open the clamps for a cycle or
two before it goes to sleep, while ``pwr_sleep_ack`` is still low. VDD_SW can
therefore stay off through ``rst_n`` as long as ``pwr_sleep_req`` stays high.
Whenever ``rst_n`` is asserted with ``pwr_sleep_req`` low, power-up included,
VDD_SW must be on before ``rst_n`` rises. The segment table and the reply merge's
expected-sequence copies are on VDD and keep their values through sleep. The
slices lose their state and are reset at each wake-up.

Power domains and isolation
---------------------------

The UPF (``upf/pincoya_amo.upf``) defines two domains with VSS as their common
ground. It has no power switch, since the chip switches VDD_SW outside the block,
no level shifter, since both supplies are at the same voltage, and no retention.

=======  ===============  ===========  ==================================  =====================
Domain   Supply set       Nets         Elements                            States
=======  ===============  ===========  ==================================  =====================
TOP      ``always_on``    VDD, VSS     the top level, slices aside         ON at 0.70 V
SLICES   ``switched``     VDD_SW, VSS  ``u_slice0`` to ``u_slice7``        ON at 0.70 V or OFF,
                                                                           each with TOP on
=======  ===============  ===========  ==================================  =====================

Each slice output passes an AND clamp (``AND2x2_ASAP7_75t_R``) on VDD in the
top, 186 a slice and 1,488 in all. The UPF describes these cells with one
strategy a slice (``slice0_outputs`` to ``slice7_outputs``), on the outputs of
``u_slice{k}``, located in the parent, supplied by ``always_on`` and clamping to 0
while ``clamp_pass[k]`` is low. ``clamp_pass[k]`` is low while the power
controller's clamp register for slice ``k`` is set and ``test_mode`` is low. The
strategies add no cell. Slice inputs are not isolated, because the side that
loses its supply is the receiving one. The clamps are placed at the slice pins
and kept out of the timing repairs, so no other cell on VDD stands between a slice
output and its clamp.

The hand-off reads the UPF back with the layout tool's own reader on the final
top, which keeps the two domains, their elements and the eight isolation
strategies, and finds every element an instance and the clamp cell in the
libraries. No tool checked the rest: the supply ports, nets and sets and which
supply each domain uses, the power states and their voltage, the isolation
supply, the isolation signals ``clamp_pass[k]`` (RTL nets that the flat final
netlist no longer has), and whether the netlist's clamps are the cells that
the strategies describe. Sign-off does not read the UPF.

On the layout of commit 7685c53 the isolation check passed 37 of 37 items on
the routed top. The four-state power cut, which drives all slice flip-flops
unknown and checks the block's outputs and its replies after the wake-up, passed
38 of 38 on the RTL and the routed netlists, with each slice's 3,994
flip-flops cut and checked against the synthesized register count. The chip times its own logic with
the slices off in the mode slices_off, where the clamp registers are held set and
no path from a slice is timed.

Bumps and supply current
------------------------

The bump map (``flow/pincoya_amo/bumps.csv``) is a 40 um array on M9 of five rows
and nine columns, at x = 20.9 to 340.9 um. The row over the spine carries VDD and
VSS, and the other rows carry VDD_SW and VSS, alternating along each row from the
west edge, power bumps in the even columns.

=====  ======  ============  ===  ======  ===
Row    y (um)  Over          VDD  VDD_SW  VSS
=====  ======  ============  ===  ======  ===
r0     10.45   south slices  0    5       4
r1     50.45   south slices  0    5       4
r2     90.45   spine         5    0       4
r3     130.45  north slices  0    5       4
r4     170.45  north slices  0    5       4
Total                        5    20      20
=====  ======  ============  ===  ======  ===

Under each column run three 1.6 um M9 straps 4 um apart. Under a VSS column all
three are VSS. Under a power column the middle strap is VDD and the outer two are
VDD_SW, so the chip's connection of a power bump must land only on the straps of
its own net, the middle one for VDD and the outer two for VDD_SW. The floorplan
step takes a bump as a 16 um pad and gives sign-off five feed points 3 um apart
along each strap of the bump's net under it, which makes 25 feed points on VDD,
200 on VDD_SW and 300 on VSS.

Sign-off's power check ran the workload test (``test=workload``, seed 1) in the
mode func at TT, where the supplies are 0.70 V, and reported 71.82 mW at 1.2
GHz. It counts each slice at 5.440 mW, the power of the slice's own sign-off run
at that grade (recorded in ``runs/signoff.csv``), and the SRAM at 6.23 mW, which
is its Liberty power on the workload (3.40 mW) plus the specification's 2.5 mW
scaled to 1.2 GHz (2.83 mW). The eight slices are the whole load of VDD_SW. VDD
carries the top's cells (22.06 mW) and the SRAM, and VSS returns all of it. Each
current below is that power divided by 0.70 V. At the base grade the block
draws 64.64 mW.

======  ==========  ============  =====  ================  ===============
Rail    Power (mW)  Current (mA)  Bumps  Mean a bump (mA)  Static drop
======  ==========  ============  =====  ================  ===============
VDD     28.29       40.4          5      8.08              1.81% (12.65 mV)
VDD_SW  43.52       62.2          20     3.11              1.22% (8.51 mV)
VSS     71.82       102.6         20     5.13              1.27% (8.88 mV)
======  ==========  ============  =====  ================  ===============

The drops are sign-off's at 1.2 GHz, against the top's share of 2.0% at this
power, which the design plan (section Budgets, Power and IR drop) derives from
3% at 1.25 times peak power. The workload is the plan's peak. Each router port sends
atomics to one bank of the north row, so slices 0 to 3 run one operation a cycle
and slices 4 to 7 receive no requests. Because each slice is counted at slice
0's power, the VDD_SW current is overstated. The activity comes from a simulation
without cell delays, so glitch power is left out on all rails.

Scan and test
-------------

=====================  =======  =====  =======================================================
Signal                 Dir      Width  Description
=====================  =======  =====  =======================================================
``scan_en``            in       1      Scan shift enable, also the test enable of the clock
                                       gates
``test_mode``          in       1      Bypasses the reset synchronizers and opens the clamps
``scan_in``            in       19     One bit a chain
``scan_out``           out      19     One bit a chain
=====================  =======  =====  =======================================================

=====================  ========  ===============  ==========  ====================================
Chain                  Clock     Domain           Flip-flops  Contents
=====================  ========  ===============  ==========  ====================================
``2k``, ``2k+1``       ``clk``   SLICES (VDD_SW)  3,994       slice ``k`` (chains 0 to 15), out
                                                  a slice     through its clamps
16                     ``clk``   TOP (VDD)        4,333       west half of the top's ``clk``
                                                              flip-flops
17                     ``clk``   TOP (VDD)        4,334       east half
18                     ``rclk``  TOP (VDD)        185         all ``rclk`` flip-flops
=====================  ========  ===============  ==========  ====================================

No chain crosses a clock or power domain. The counts come from the scan checks
of ``make checks`` on the layout of commit 7685c53 (1,997 flip-flops in each
slice chain; 8,852 in three chains, split as the top-level floorplan, section
Scan chains, gives). The
four flip-flops with an asynchronous clear, the first two stages of each reset
synchronizer, stay out of the chains.

Both clocks shift at 100 MHz with ``scan_en`` and ``test_mode`` high. All ports
have the tester's 3.0 ns in that mode, and the sign-off shift setup slack at SS is
+170.6 ps with the 1.2 GHz constraints and +278.6 ps with the base grade's, on the
path from ``rst_n`` into its synchronizer. Because
``test_mode`` opens the clamps whatever their register holds, VDD_SW must be on
for scan. The scan check flushed all 19 chains in simulation on the routed
netlists of commit 7685c53. Capture with ``test_mode`` high has
no timing mode of its own.

Spare cells
-----------

Both levels carry clusters of unused gates for metal-only changes in later
releases. Every cluster holds the same cells, all RVT. Each input of its gates
is on the cluster's own tie-low cell, and each output is left open.

=========  =======================  =====
Kind       Cell                     Count
=========  =======================  =====
``inv``    ``INVx2_ASAP7_75t_R``    2
``buf``    ``BUFx2_ASAP7_75t_R``    2
``nand2``  ``NAND2x1_ASAP7_75t_R``  2
``nor2``   ``NOR2x1_ASAP7_75t_R``   2
``and2``   ``AND2x2_ASAP7_75t_R``   1
``or2``    ``OR2x2_ASAP7_75t_R``    1
``xor2``   ``XOR2x1_ASAP7_75t_R``   1
``aoi21``  ``AOI21x1_ASAP7_75t_R``  1
``tielo``  ``TIELOx1_ASAP7_75t_R``  1
=========  =======================  =====

A cluster is 13 instances in 1.12 um2. Its gates are named
``spare_NN_KIND_I`` (``spare_07_nand2_1``), its tie cell ``spare_NN_tielo`` and
the tie net ``spare_NN_low``. Clusters are numbered from the west and, at the
same x, from the south. The instance count keeps spares in a class of their
own, outside the functional instances, while sign-off's area and power
figures include them.

=====================  ======  ========  =========  ==========
Level                  Supply  Clusters  Instances  Area (um2)
=====================  ======  ========  =========  ==========
``pincoya_amo`` top    VDD     36        468        40.4
``amo_slice``          VDD_SW  2         26         2.2
Block (top, 8 slices)          52        676        58.4
=====================  ======  ========  =========  ==========

Every standard cell of the top's logic (taps, fill and decap aside) lies within
40 um of the centre of a cluster, and every slice holds at least two clusters.
``make check-spares`` checks both rules on the final layouts, and that each
cluster is complete and each unused gate has all its inputs on its own
cluster's tie net. On release 2.0 the farthest cell of the top lies 33.1 um
from a cluster. The top's clusters stand in every free region of the
floorplan (see the top-level floorplan, section Spare cells):

===========  ===============================================  =====================
Region       Clusters                                         Centres (um)
===========  ===============================================  =====================
West strip   00 to 03                                         x 15 to 23
Spine        05, 07, 08, 11, 14, 15, 18, 20, 22, 23, 26, 28,  y 71 and 107, 36 to
             30                                               52 um apart in x
Channels     09, 10, 16, 17, 24, 25                           y 11 and 167
Edge strips  04, 06, 12, 13, 19, 21, 27, 29                   y 2 to 3 and 179
East column  31 to 35                                         x 335 to 347
===========  ===============================================  =====================

The slice's two clusters stand at mid-height in the west and east halves of
its core, at 15.3, 27.3 um and 48.4, 27.2 um in the slice's own coordinates.
``make spare-lists`` writes every spare of each level with its kind, cluster,
centre and state, and every cluster with its centre, as CSV files in
``build/targets/spares/``. A gate is free while its output is open and its
inputs are tied, used once its output drives a net, and loose (a failure of
the check) with its output open and an input off its tie net.

A change uses a spare by taking the inputs it needs off the tie net, joining
them and the output to the new nets, and routing on metal and via layers
only. An input that the new function leaves unused stays on the tie net, which
holds it low: an ``aoi21`` with B low is a two-input NAND of A1 and A2, and
with A1 low an inverter of B. A spare in a slice is on VDD_SW and loses its
power with the slice, and its change reaches all eight copies, since they share
one layout. A spare at the top is on VDD and must never stand between a slice
output and its clamp (see `Power domains and isolation`_). Every spare and its
tie net are marked dont_touch, so the repairs neither resize nor remove them.

There are no spare flip-flops. A spare register would need a clock from the
tree and a place in a scan chain, which a metal-only change cannot give it
without a new timing and test closure, and at the top also isolation from any
slice signal that it takes.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``. For ``pincoya_amo``
they are:

============  ========================  ==================================================
View          Corners and modes         Contents
============  ========================  ==================================================
GDS                                     The top with the eight slices' GDS merged in. The
                                        kit has no layout for ``fakeram_256x128``, so the
                                        SRAM's cell is left empty.
LEF                                     Abstract with the outline, the signal pins on
                                        their edges and layers as under `Pins`_, M1 to M8
                                        obstructed over the whole block, and VDD, VDD_SW
                                        and VSS pins on M9 at the bumps
Liberty       SS, TT, FF, mode func     Timing of the ports against ``clk`` and ``rclk``
Verilog                                 The final netlist, and a copy with supply pins for
                                        use with the UPF
SPEF          SS, TT, FF                Parasitics of the top's routing
SDC           func, slices_off, shift   The sign-off constraints of each mode
UPF                                     The power intent under `Power domains and
                                        isolation`_
Bump map                                CSV of bump name, net and position
============  ========================  ==================================================

For ``amo_slice`` they are:

============  ========================  ==================================================
View          Corners                   Contents
============  ========================  ==================================================
LEF                                     68.148 x 51.300 um, 426 signal pins on M5 (the 162
                                        bank pins on the outer edge, the others and the
                                        clock on the spine-facing edge), VDD_SW and VSS
                                        on M6 straps
Liberty       SS, TT, FF                Timing of the slice, with VDD_SW at 0.63, 0.70 and
                                        0.77 V
Verilog                                 The final netlist
SPEF                                    Parasitics of the slice's routing
GDS                                     The slice's layout
============  ========================  ==================================================

The top's Liberty covers only the mode func, so the modes slices_off and shift
must be timed from the netlist, the SPEF and their SDC. The models leave out
the path exceptions given with ``-through`` or ``-to`` (the bounds on the
crossings between ``clk`` and ``rclk``), so a port path across the two clocks
may be modelled tighter than sign-off timed it. The mode SDC files call
``at_mean_arrival`` from the sign-off tool's SDC procedures to set the port
delays against the mean clock arrival at the block's registers, so the
integrator needs those procedures or the same computation. One set of RC rules
serves every corner, and the three SPEF files of the top carry the same wire
capacitance (103.6 pF in sign-off).

Estimates and open checks
-------------------------

The SRAM has a typical timing view only (0.70 V, 25 C). The constraints time its
own arcs at all corners with that view and a 10% derate, so each path through
the SRAM, and its clock pin as the latest sink, rests on an estimate. The SRAM
also has no power model of its own, and the power counted for it (see `Bumps and
supply current`_) overstates its share of the VDD current and of the drop near
it.

Sign-off times the layout on its extraction without coupling. Both flows design
against crosstalk (twice the spacing on reset, scan-enable and clock-gate-enable
nets, the clock tree and long nets on late paths, a 100 ps slew limit, and hold
repair against the fast corner's wires at half capacitance), and a stage on the
routed top cures what the project's own bound still finds there (design plan,
Release 2.0, section Crosstalk stage). The bound (``make crosstalk``; run record
Release 2.0) passes on this layout at 833 ps. With the coupling at twice its
value (three times beside much sharper neighbours) the flat setup slack at SS
is +7.1 ps in func and +4.3 ps in slices_off. With no coupling the hold slack
at FF is +4.1 ps, on the bank read data into the slices' capture registers. No
screened net has a coupling bump over 25% of VDD; the worst, ``net11099``, a
reset net, reaches 24.5%. The bound's setup margin is thin, so a chip-level
noise analysis should include the router ports at the west edge, the bank read
data and the spine's wires, which cross the slices on M7 only, side by side.

Sign-off runs the DRC deck on 141 of the die's 703 windows of 10 um, drawn with
its default seed. On this layout it found no violation, and 55,912 markers in 13
rules that stock blocks break too were not judged. A second draw (seed 2) found
none either and met 14 such rules. The flow's KLayout deck ran over the whole
die in 190 tiles of 20 um (``make top-drc-full``, run record Release 2.0):
every marker lay in the 14 rules that the two draws met, but for 276 markers of
three rules inside the kit cells ``TIELOx1``, ``TIEHIx1_ASAP7_75t_L`` and
``DFFASRHQNx1_ASAP7_75t_R``, which the deck reports on each cell drawn alone.
The latch-up rule reaches 30 um and was judged on
clips of 24 um, and of 36 um where a clip fell between a slice's tap columns;
a device that a clip clears is clear in the whole die, since more layout only
adds contacts.
DRC and LVS take
the SRAM as its LEF pins.
The kit has no LVS deck, so sign-off traces the metal and vias to the cells'
pins and extracts no device, and it traces the slices to their pins and leaves
their insides to the slice's own sign-off.
