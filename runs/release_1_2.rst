Release 1.2
===========

Release 1.2 changes the block's bank map and ID as an ECO on the routed top of
release 1.1 (design plan, Release 1.2 as an ECO). Bank ``k`` now serves the
offsets whose bits 5:3 XOR bits 8:6 equal ``k``, and the ``ID`` register reads
0x414D4F02. The slices keep release 1.1's layout, views and sign-off. The base
RTL and testbench are release 1.1's, and the changes to them are the patches in
``eco/``, which ``make eco-source`` applies to a copy under ``build/eco/source``.

Release run
-----------

On a clean clone of the release commit ba41fee, with ``build`` a link to an
empty folder, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` rebuilt
release 1.1's slice and top, ran the slice's ``signoff run --release``
(SIGNOFF PASS, record 23 of 23 equal to ``runs/signoff.csv``), applied the ECO
with its crosstalk stage, ran the ECO configuration's ``signoff run --release``
(SIGNOFF PASS, record 26 of 26) and the project's scripts on the ECO's
netlists, and exited 0 in 1,943 s. ``make handoff`` then exited 0 in 37 s.
CI (``.ci/run``, the test command ``make ci``) passed 5 of 5 steps on a clean
clone of commit 756cfb6, which differs from ba41fee in records and documents
only, with an empty ``HOME``, in 693 s.

An earlier state, release 1.2 without the crosstalk stage: on a clean clone of commit d5905fe,
with ``build`` a link to an empty folder, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=10`` rebuilt release 1.1's slice and top, ran the slice's
``signoff run --release`` (SIGNOFF PASS, record 23 of 23 equal to
``runs/signoff.csv``), applied the ECO, ran the ECO configuration's ``signoff
run --release`` (SIGNOFF PASS, record 26 of 26) and the project's scripts on the
ECO's netlists, and exited 0 in 1,773 s. ``make handoff`` then exited 0 in 40
s. CI (``.ci/run``, the test command ``make ci``) passed 5 of 5 steps on a clean
clone of commit d90db2b, with an empty ``HOME``, in 679 s against the 727 s
recorded before the change.

With the crosstalk stage (section Crosstalk), at commit 062268d on a build
rebuilt from empty: ``make signoff-slice SIGNOFF_JOBS=8`` gave SIGNOFF PASS
(setup +52.0 ps, hold +5.4 ps, 2,034.1 um2, 4.551 mW, as release 1.1), and
``make eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` gave SIGNOFF PASS for
``pincoya_amo_eco`` with every goal met, in 22 minutes. Its figures: 17 cells
added, 69 resized (the clock leaf and the crosstalk stage's 68), no cell moved
or removed, 396 nets rerouted, setup +61.2 ps and hold +8.9 ps at the top,
60.06 mW, 6,080.9 um2 of cells, 4.000 record-field atomics a cycle, mutants 30
of 30 and 20 of 20, clock slew at TT 49.883 ps. ``make eco-checks`` there
passed: flat timing 96 of 96 (setup +47.7 ps, hold +5.8 ps), targets 33 of 33
(slice utilization at the floorplan 58.5%, channels 7.98 and 10.416 um, SLVT
2.25% of the block, clock insertion 421.0 ps and skew 44.4 ps at SS), the top's
floorplan check, isolation 37 of 37, scan 19 of 19, reset 12 of 12, power cut
38 of 38 and 118,464 functional instances. An earlier whole run, of a trial
with a wider spacing on every layer, failed the goal ``nets_rerouted`` (575
against at most 500) and ``levels`` (no slice sign-off in that build); section
Crosstalk gives the trial.

The ECO
-------

``make eco-layout`` runs ``flow/eco/eco.tcl`` in the stock flow's environment
on a copy of release 1.1's routed top, at 8 threads. It takes under 30 s, and
its list of changes (``build/eco/layout/changes.txt``) came out the same in
every run. The edit, as the list gives it:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Nets
   * - XOR2 of offset bit 5:3 and 8:6 ahead of the select multiplexer and the
       spare bank register, four ports, three bits
     - 12 ``XOR2x2_ASAP7_75t_SL``
     - 12 new, 24 with a changed load
   * - Port buffer for offset bit 8:6 where the port drove a hold buffer
       (``rtr1_req_offset[6]``, ``rtr3_req_offset[7]``)
     - 2 ``BUFx2_ASAP7_75t_R``
     - 2 new
   * - ID bit 0 gated off, ID bit 1 set, on the read data register's access
       and ``ID`` terms (``net19151``, ``_18463_`` and its complement)
     - ``OA21x2``, ``NOR2x1``, ``OR2x2``
     - 3 new, 4 with a changed load
   * - Leaf buffer of the SRAM's clock, ``clkbuf_leaf_78_clk``
     - resized from ``BUFx6f_ASAP7_75t_L`` to ``BUFx8_ASAP7_75t_L``
     - 2 rerouted
   * - Cures of the crosstalk bound (section Crosstalk): drivers and hold
       cells resized in place, glitch nets at twice the spacing
     - 68 resized (``flow/eco/crosstalk_cells.tsv``)
     - 42 spaced (``flow/eco/crosstalk_nets.tsv``), the resized cells' nets
       rerouted

The first version took offset bit 8:6 straight from the port. Sign-off's
electrical check then failed on 12 ports that meet logic with no buffer
(``port_buffers``), so the XOR now takes it after the port's own buffer, or from
a new one. With an LVT XOR the worst path through the new cells had +25.5 ps of
setup at SS at the ECO's global route. The SLVT XOR gives +36.6 ps there, and
sign-off's extraction gives the top +61.1 ps, the same worst path as release
1.1. No spare bank register fell under the 10 ps hold margin at FF (worst 13.6
ps at the global route), so no delay cell was needed.

Sign-off's ``equiv`` proved the edited netlist equal to the patched RTL's new
synthesis (6 of 6), and ``rtl`` matched it to the patched RTL (6 of 6).
``frozen`` found the pins, pin order, outline, clock tree and placement of
release 1.1 unchanged but for the one excepted clock buffer.

The testbench
-------------

The test patch changes the reference package's map and ``ID_VALUE``, and keeps
every run's requests on the banks that they used, since ``offset_of`` builds
the offsets and the directed case's offsets are read by release 1.1's map. It
adds two measured phases to the ``same_address`` run, after that run's own
window. ``make eco-record-field-before`` runs the same run with release 1.1's
RTL and map (``BANK_MAP_RELEASE_1_1``).

.. list-table::
   :header-rows: 1

   * - Figure of ``test=same_address,seed=2``
     - Release 1.1 RTL and map
     - Release 1.2 (ECO)
   * - ``same_address_per_cycle``
     - 1.000
     - 1.000
   * - ``record_field_atomics_per_cycle`` (target at least 4.0)
     - 1.000
     - 4.000
   * - ``unit_stride_atomics_per_cycle`` (recorded)
     - 4.000
     - 3.415

The other eleven runs give the figures of release 1.1. With the test patch and
without the RTL patch, all twelve runs failed (``regport`` on the ID, the others
on bank reads with no operation in flight).

Crosstalk
---------

``make crosstalk`` (flow/crosstalk.mk) times the flat design on sign-off's
extraction with the coupling grounded at twice its value for setup at SS (three
times beside neighbours whose edges are under half as slow as the net's own) and
at zero for hold at FF, in every mode, at the same uncertainty and OCV as the
flat timing, and screens the clock, reset, scan-enable and clock-gate-enable
nets by their coupling bump against 25% of VDD. ``make eco-crosstalk`` runs the
same on the ECO's netlist and sign-off extraction. Both runs below are from
commit 7f8d500 on the layouts that ``make signoff`` rebuilds; the release 1.1
run took the top's extraction from ``signoff run signoff/pincoya_amo.toml
--only parasitics``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (ECO)
   * - Setup at SS, func, nominal coupling / bound
     - +47.7 / -72.7 ps
     - +47.7 / -52.0 ps
   * - Setup at SS, slices_off, nominal / bound
     - +47.7 / -70.0 ps
     - +47.7 / -54.5 ps
   * - Setup at SS, shift, nominal / bound
     - +269.7 / +243.5 ps
     - +272.6 / +245.7 ps
   * - Hold at FF, nominal / coupling at zero, worst mode
     - +5.8 / -0.4 ps (func, shift)
     - +5.8 / -0.3 ps (slices_off)
   * - Nets over 25% of VDD in the glitch screen
     - 52 (29 clock-gate enables, 15 resets, 7 scan enables, 1 both)
     - 53 (the same and ``_12687_``, a clock-gate enable at 27.5%)

The bound fails on both layouts, so the check decides; it passes in shift. The
worst setup path of the bound is the same in both: ``rtr3_req_tag[6]`` to
``u_ingress3.head_data[70]``. Its port buffer feeds two hold cells in series,
``input1440`` and ``rebuffer2920`` (both ``HB1xp67_ASAP7_75t_R``, about 9 kOhm of
drive). On the ECO's extraction the first drives 7.0 fF at nominal coupling and
17.2 fF at the bound, its delay goes from 94 to 194 ps and its slew from 163 to
394 ps, and the second goes from 109 to 179 ps: the path falls from +142.8 to
-52.0 ps. The next paths are the outputs ``rtr_out_operand_a[63]`` and
``rtr_out_addr[5]`` (-27.5 and -22.2 ps on the ECO), from the translation's
output FIFO across the die, where an ``INVx2`` drives 22.8 and 10.0 fF that
become 40.7 and 16.0 fF. The hold miss at zero coupling is
``u_ingress2.spare_data[54]`` from ``rtr2_req_operand_a[54]``, a port path whose
hold margin of 5.8 ps comes partly from the coupling's load. The worst glitch
nets are scan enable ``net19012`` (49.1%, an ``HB1xp67`` driving 6.1 fF of which
65% is coupling) and the slice reset nets ``net21534`` and ``net21533`` (48.2%
and 46.4%, inverters driving 18 to 21 fF of which 56 to 65% is coupling).

The ECO's numbers above are from its layout without the crosstalk stage, at
commit 7f8d500; the layout of commit 4fd24ba, rebuilt from a clean build
folder, gave the same figures. Its bound on the worst path is 20.7 ps
better than release 1.1's although the ECO reroutes none of that path's nets;
the cause of that difference (the two extractions, or the edges that choose
the threefold coupling) was not traced.

Cures in the ECO
~~~~~~~~~~~~~~~~

The ECO now has a crosstalk stage (``flow/eco/crosstalk.tcl``, sourced by
``flow/eco/eco.tcl`` after the clock leaf), driven by two tables. Each trial
was judged by ``make eco-gds``, sign-off's extraction (``signoff run
signoff/pincoya_amo_eco.toml --only parasitics``), ``make eco-crosstalk`` and,
from the fourth, sign-off's ``frozen`` check for ``nets_rerouted``; a layout
took 30 s, the extraction 3 minutes, the bound 1 minute and ``frozen`` 1
minute.

- Drive strength (``flow/eco/crosstalk_cells.tsv``, 68 cells). On the bound's
  scaled extraction, the driver with the slowest edge on the worst path went
  one size up, kept only where the endpoint gained, until every endpoint of
  func and slices_off had +10 ps (``flow/crosstalk/sizing/size_paths.tcl``).
  The worst path's first hold cell, ``input1440``, became a
  ``BUFx2_ASAP7_75t_R`` (its hold at FF has 90 ps to spare); the output paths'
  inverters went up one to four sizes. The hold miss got its last hold cell,
  ``hold27814``, one size up (``HB2xp67_ASAP7_75t_R``). The glitch nets' drivers
  went to the smallest size that brings the screen's bump under 24%
  (``flow/crosstalk/sizing/glitch_sizes.py``, which screens again with the new
  cell's drive resistance). Every cell grows to the right into fill only, so no
  cell of the start moves; three that had no room took a smaller size or none.
  Driver size alone left 26 of the 53 nets over the limit even six sizes up,
  because their own wire's resistance (1.3 to 5.2 kOhm summed over the net)
  holds them.
- Spacing (``flow/eco/crosstalk_nets.tsv``, 42 nets at twice each layer's
  spacing, by a non-default rule).
- Layers: ten nets routed on M4 to M7, whose resistance per micron is a half to
  a quarter of M2's and M3's. Dropped, see below.

The trials, in order:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS, bound, func / slices_off
     - Hold at FF, zero coupling, worst
     - Nets over 25%
     - ``nets_rerouted``
   * - ECO without the stage
     - -52.0 / -54.5 ps
     - -0.3 ps
     - 53
     - 47
   * - 55 sizes, twice the spacing on all layers for 33 nets
     - +5.0 / +2.3 ps
     - +3.4 ps
     - 10
     - not run
   * - 13 more sizes, three times the spacing on six nets
     - +11.1 / +8.3 ps
     - +3.4 ps
     - 8
     - not run
   * - and ten nets on M4 to M7
     - +10.3 / +12.8 ps
     - +3.3 ps
     - 4
     - 575 (sign-off)
   * - and two drivers larger
     - +12.9 / +12.8 ps
     - +3.3 ps
     - 2
     - 577
   * - sizes alone
     - -0.4 / -0.4 ps
     - +3.5 ps
     - 35
     - 183
   * - sizes, and M4 to M7 for 39 nets without spacing
     - -0.0 / -0.6 ps
     - +3.5 ps
     - 36
     - 249
   * - sizes, twice the spacing on all layers for 39 nets
     - not run
     - not run
     - not run
     - 535
   * - sizes, twice the spacing on M1 to M3 for 30 nets
     - +1.4 / +1.4 ps
     - +3.7 ps
     - 31
     - 298
   * - sizes, twice the spacing on M4 to M7 for 30 nets
     - +6.4 / +6.4 ps
     - +3.7 ps
     - 13
     - 267
   * - final: twice the spacing on M4 to M7 for 29 nets and on all layers for 13
     - +10.1 / +13.2 ps
     - +3.5 ps
     - 3
     - 396

The first full sign-off of the fourth trial (``make eco-signoff``) failed its
goal ``nets_rerouted``, 575 against at most 500: the router moved over 350
neighbours to make room for the wider spacing on every layer, and the sizes
alone account for 183. Spacing kept on M4 to M7 only, where the nets' long runs
lie, cost a quarter of that and kept most of the gain, and routing on M4 to M7
without spacing gained little, so the final stage spaces every net on M4 to M7
and, for the 13 nets that stayed over the limit so, on all layers. The stage
resizes 68 cells and spaces 42 nets; it adds no cell. Sign-off's ``routing`` check holds the
spaced nets to the LEF's spacing and not to their rule's (its note says so), so
the wider spacing is seen only in the extraction and the screen. It stops on a table row
that it cannot apply as written: on copies of the tables, a spacing of 1 stopped
it with FLW-0988, and a start master that the layout does not hold with
FLW-0983. Shift passes in every
trial (+243.2 ps at the bound and +4.0 ps of hold at zero coupling, final).
Nominal coupling gives +47.7 ps of setup at SS and +5.8 ps of hold at FF before
and after.

What remains over the limit in the final run:

.. list-table::
   :header-rows: 1

   * - Net
     - Class
     - Bump
     - Driver
     - Cause
   * - ``net22280``
     - clock-gate enable
     - 26.1%
     - ``rebuffer22283``, ``BUFx5_ASAP7_75t_R``
     - 35.7% at first; under the limit or near it in the trials, and over
       again as its neighbours moved
   * - ``_12953_``
     - clock-gate enable
     - 25.4%
     - ``_27802_``, ``AND2x2_ASAP7_75t_SL`` (no room to grow)
     - 40.9% at first, 14.8 fF and 2.3 kOhm of wire
   * - ``u_slice*/_04654_``
     - clock-gate enable, inside every slice
     - 25.5%
     - ``_08777_``, ``NOR2x1_ASAP7_75t_R``
     - the slices keep release 1.1's layout, so the ECO does not touch it

These three stay open as weaknesses of release 1.2. A bump on a clock gate's
enable reaches the gated clock only if it lasts through the gate's latch while
the clock is low, which the screen does not judge. Three different cures
(driver size, spacing, layers) were tried on the top's nets, and the nets near
the limit move with every trial, since each moves their neighbours.

Surviving mutants
-----------------

Two testbenches of the project's own, ``tests/slice_extra_tb.sv`` (top
``amo_slice``) and ``tests/block_extra_tb.sv`` (top ``pincoya_amo``), drive
operand pairs that are equal above one bit, at every bit position and in both
operands, through the signed and unsigned minimum and maximum, and fill a reply
buffer while it pops. They are ``[[extra_bench]]`` entries of the slice's and
the ECO's configurations, which sign-off does not count at a release, so the
catches below come from whole runs without ``--release``.

.. list-table::
   :header-rows: 1

   * - Run
     - All mutants
     - Control mutants
   * - Slice, release 1.1 (locked testbench alone)
     - 27 of 30
     - 19 of 20
   * - Slice, with ``slice_extra_tb``, ``make signoff-slice`` at commit
       7f8d500
     - 29 of 30
     - 20 of 20
   * - ECO, with ``block_extra_tb``, ``make eco-signoff`` at commit 7f8d500
     - 30 of 30
     - 20 of 20

``slice_extra_tb`` caught ``mag_compare`` bit ``a[16]`` stuck at 0, the node
``less_node[105]`` stuck at 1 (both by a wrong bank write) and the reply
buffer's full flag with its pop term stuck at 1 (a request credit withheld at
cycle 1072). Each testbench was seen to fail on hand copies of the RTL with one
of these mutants in it. At the block's top the full-flag mutant only delays an
issue by a cycle or two while the buffer drains, which no ordering or reply
rule of the interface specification sees, so ``block_extra_tb`` does not catch
it.

The ring's reset pointer started at 1 survives, and no output can tell it
apart after a reset. The pointer's reset value only chooses which of the three
history entries takes each result. Every use of the ring (the entries' clock
gate enables, ``history_previous``, ``history_following`` and the capture
select) is relative to the same pointer, so after any reset the slice is in the
original's state with the entries rotated by one place, and the one reader of
the entries ORs the selected ones. An entry is read only for a live operation
matched against the last three results, which were written after the reset.
This is a written argument: no simulation of the mutant against the original
is part of the repository.

Clock slew at TT
----------------

Sign-off's worst clock slew of release 1.1 at TT was 58.667 ps against the
kit's 60 ps, at ``u_translation.sweep_index[3]/CLK``. That pin hangs on the
leaf net ``clknet_leaf_78_clk``, driven by ``clkbuf_leaf_78_clk``, a
``BUFx6f_ASAP7_75t_L`` (the smallest buffer of the tree) at (335.934, 126.900)
um. The leaf holds 14 flip-flop clock pins (0.35 to 0.48 fF each) and the SRAM's
clock pin (25.0 fF), with 4.8 fF of wire over 38 um. The flow's step after the
tree joins the SRAM's clock pin to the leaf of the nearest ungated register, and
nothing resized the leaf after that, so one small buffer drives 35 fF. The
SRAM's branch leaves just before the register, which is why that register reads
worst. The median leaf of the tree drives 10.7 fF with 18.8 ps of slew.

The ECO takes the buffer one size up in the tree's own list, in its place. Its
slew at TT fell to 49.874 ps in the ECO's sign-off (49.883 ps with the crosstalk stage), and the worst port register
skew at TT (``tag[3][5]``, on the same leaf) rose from 10.0 to 13.1 ps against
47 ps.

Power of release 1.1
--------------------

Between release 1.0 and release 1.1 the top's register data and combinational
power rose by 1.06 mW, while its repair buffers fell by 3.37 mW (run record
Power and area recovery). ``flow/reports/power_trace.py`` matches registers by
name across the two sign-off runs, and logic by kind, and splits each change
into the output wire's switching (sign-off's TT extraction at 0.7 V), the pins
it drives, its toggle rate, internal and leakage power:

.. list-table::
   :header-rows: 1

   * - Cells (count in release 1.1)
     - Wires
     - Pins
     - Toggle rate
     - Internal
     - All (mW)
   * - Registers that drove a repair buffer and now drive their loads (2,336)
     - +0.224
     - +0.102
     - -0.009
     - -0.064
     - +0.254
   * - Registers that drive a repair buffer in both (1,550)
     - +0.221
     - +0.031
     - -0.003
     - -0.022
     - +0.226
   * - Registers that drive their loads in both (4,371)
     - +0.055
     - +0.006
     - -0.002
     - -0.016
     - +0.043
   * - Registers that now drive a repair buffer (87), and registers renamed
       by the RTL change of the swap value (512)
     - +0.023
     - +0.017
     - -0.006
     - -0.025
     - +0.010
   * - Inverters (5,510)
     - +0.423
     - +0.015
     - -0.002
     - +0.024
     - +0.461
   * - Gates (10,088)
     - +0.154
     - -0.019
     - -0.025
     - -0.040
     - +0.069
   * - Sum
     - +1.101
     - +0.153
     - -0.047
     - -0.142
     - +1.064

Almost all of the rise is wire that the removed repair buffers used to drive
and that registers, inverters and gates now drive themselves. The switching
power of the output wires is about the same in both releases (repair buffers
4.00 to 2.67 mW, registers 0.08 to 0.60 mW, logic 0.48 to 1.04 mW). The
inverters right behind a flip-flop went from 2,128 to 4,216, and logic cells of
drive x3 and up from 72 cells at 0.013 mW to 342 at 0.242 mW. Register sizes
and the threshold mix did not cause it: every register is still ``SDFHx1`` or
``SDFHx3``, and the logic holds fewer LVT and SLVT cells than before. The
activity is the same bench: 2,835 of 2,837 port toggle rates are equal (the
other two are scan outputs), and the 576 registers whose rate moved by more
than 1% are the swap value's, which account for -0.047 mW of toggle rate. The
command was::

    python3 flow/reports/power_trace.py --runs RELEASE_1_0/signoff/pincoya_amo build/signoff/pincoya_amo \
      --clock-pins CLOCK_PINS_1_0 CLOCK_PINS_1_1 --lef LEFS

with the clock-pin power of each run written by ``flow/reports/register_clock_power.tcl``
as ``make power-groups`` does.

Not run
-------

- The crosstalk bound's glitch screen still finds three nets over 25% of VDD
  after three kinds of cure (section Crosstalk).
- The whole-die DRC (``make top-drc-full``) was not run on the ECO's layout;
  sign-off's ``drc`` passed on its windows.
- No simulation of the ring's reset-pointer mutant against the original is in
  the repository; its survival rests on the written argument.
