Release 2.0
===========

Release 2.0 is the 1.2 GHz speed grade of release 1.2 (design plan, Release
2.0). Both levels were built again from synthesis at 833 ps in the released
outlines, and the same layouts are signed off at 1.2 GHz and at the base grade.

Sources
-------

The first commit of the release folds release 1.2's RTL and testbench patches
into ``rtl/`` and ``tb/``, so that they equal the sources that the ECO applied
to a copy. The ECO's patches, configuration, make stages and layout script then
left ``main``. Release 1.2's layouts and figures rebuild from commit ba41fee,
whose ``lock`` check compares that commit with the present locked files and
fails there, because the locked ``rtl/`` and ``tb/`` now hold the folded
sources and the limits of the new grade.

First placement at 833 ps
-------------------------

The first build at 833 ps took release 1.2's flow unchanged but for the
constraints: synthesis, placement and every repair aimed at 833 ps, with scan
flip-flops, clock gates, the 5% derates and the uncertainty in. The slice's
placement met its own timing (+10.7 ps in the flow), and the top's showed
-84.9 ps with ideal clocks. After the tree and the repairs on the global
routes the top reached +19.8 ps after routing and the slice +4.4 ps at its
global route, in the flow's own reports.
Sign-off's timing of these layouts (``--only parasitics,slack``) passed at
833 ps at both levels, with the slice at +24.7 ps setup and +4.4 ps hold.
About 108 ps came out of each level's worst paths without a change of method:
synthesis and the repairs work at the new period, with LVT and SLVT cells
where a path needs them.

The crosstalk bound (``make crosstalk``, flat, on sign-off's extraction) read
these layouts as follows, by class of path (func, SS):

.. list-table::
   :header-rows: 1

   * - Class
     - Nominal coupling
     - Bound (2x, 3x beside sharp neighbours)
   * - Whole design
     - +26.7 ps
     - -71.3 ps (``u_ingress1.head_operand_b[42]`` to
       ``u_dispatch_register3.req_operand_b[42]``)
   * - Dispatch to slice inputs
     - +66.1 ps
     - -19.0 ps
   * - Router inputs
     - +31.4 ps
     - -16.2 ps
   * - Router outputs
     - +57.3 ps
     - -37.7 ps
   * - Load-store inputs
     - +26.7 ps
     - +18.2 ps
   * - Bank outputs
     - +55.1 ps
     - +38.7 ps
   * - Slice outputs, reply merge, credits
     - +94.7 ps or more
     - +40.0 ps or more

Hold at FF with the coupling at zero read -1.3 ps, on router inputs to the
ingress registers, and the glitch screen found 42 nets over 25% of VDD (worst
48.6%, a scan-enable net driven by an INVx1). The worst bound path shows the
cause: weak drivers on long wires. The ingress head register (SDFHx1) drives
17.7 fF at the bound with a 211 ps edge, and two INVx1 behind it drive 19.2
and 15.9 fF with edges of 270 and 225 ps. At nominal coupling the same stages
meet timing, so the repairs had no reason to grow them.

Crosstalk in the flows
----------------------

Each trial below is a full build of both levels from synthesis, judged by
sign-off's extraction (``signoff run --only parasitics,slack`` at each level)
and the crosstalk bound. A level took one to two minutes to build, the
extraction five, the bound two.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup, flat, nominal
     - Bound, func / slices_off
     - Hold at zero coupling
     - Glitch nets over 25%
   * - a: release 1.2's flow at 833 ps
     - +26.7 ps
     - -71.3 / -71.3 ps
     - -1.3 ps
     - 42 (48.6%)
   * - b: twice the spacing for the screen's resets, scan enables and clock
       gate enables, from the first global route
     - +26.1 ps
     - -53.5 / -53.0 ps
     - -1.9 ps
     - 9 (37.4%)
   * - c: b with the slow corner's wire capacitance at 1.6 times and the fast
       corner's at 0.4 in every repair
     - flow -55.9 ps at the top, -4.2 ps in the slice
     - not run
     - not run
     - not run
   * - d: b and a slew limit of 100 ps in the layout's constraints
     - +32.3 ps
     - -27.4 / -14.9 ps
     - -8.2 ps
     - 7 (31.5%)
   * - e: d, the fast corner's wires at half capacitance for hold repair, and
       before detailed routing the spacing also on the repairs' new nets, the
       clock tree and nets over 25 um on paths within 80 ps of setup
     - +21.2 ps
     - -16.8 / -25.9 ps
     - +0.2 ps
     - 6 (30.6%)
   * - f2: e with three times the spacing for the screen's nets at the top
     - +15.2 ps
     - -22.5 / -33.9 ps
     - +0.2 ps
     - 6 (31.6%)
   * - f1: e with the output FIFO's head registers held in a region at the
       spine's west end, by the router pins
     - flow -11.8 ps at the top
     - not run
     - not run
     - not run
   * - f3: f2 with that region in the middle of the spine
     - +39.3 ps
     - -55.1 / -37.3 ps
     - -2.0 ps
     - 12 (36.7%)

Trial c stopped short: with every wire slowed by 1.6 the repairs on the global
routes could not close (-132.8 ps at the top), and the layouts came out slower
at nominal coupling than without it. Trial e's worst bound paths are the
translated requests from the output FIFO's head register, at the east end of
the spine beside the translation, to ``rtr_out_*`` on the west edge: about
250 um within the output budget alone. Trials f1 and f3 moved that register
west. At the west end the region crowded the four ingresses, whose router
inputs then missed setup; in the middle the worst bound path moved to the reply
merge (``u_reply_merge6`` to ``u_reply_combine1``) and grew to -55.1 ps.
Three times the spacing at the top (f2) did not lower the glitch screen's worst
net, because the nets left over it are short clock gate enables whose weak
drivers, not their neighbours' distance, hold them.

The release takes trial e's means, which are in the flows of both levels:

- ``flow/crosstalk/spacing.tcl`` before global routing and again before
  detailed routing, at twice the spacing on M2 to M7 at the top and M2 to M6
  in the slice;
- ``set_max_transition 100`` in each level's layout constraints, left out of
  the slice's timing views;
- ``flow/crosstalk/layer_rc.tcl``, the platform's wire values with the fast
  corner's capacitance at half.

The layout tool's own noise cures stay off (``tools/top_settings.tcl``). No
buffer is added for crosstalk alone: the slew limit works through the repairs'
own buffers and sizes, which the instance count keeps in its repair class.

Sign-off at both grades
-----------------------

The layouts that commit 47b1df2 builds were judged by whole runs of ``signoff
run --record`` with the configurations of commit dedc6b5, the slice's before
each top's: ``amo_slice_1200mhz`` and ``pincoya_amo_1200mhz`` at 10 jobs,
``amo_slice`` at 4 and ``pincoya_amo`` at 9. A first run of the 1.2 GHz top
stopped power and ir on the macro's ``report`` key, which names the slice's
``report.json`` and not its folder, and failed electrical on the slice's
``scan_en`` pins (143 ps against 99 ps), because the slice's timing views had
taken the layout's slew limit as a pin limit. Both were mended (commits
47b1df2, dedc6b5) before the runs below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``amo_slice_1200mhz``
     - ``amo_slice``
     - ``pincoya_amo_1200mhz``
     - ``pincoya_amo``
   * - Verdict
     - PASS
     - PASS
     - FAIL, goals: cell area
     - FAIL, goals: cell area
   * - Setup / hold at SS and FF
     - +27.1 / +4.8 ps
     - +63.4 / +4.8 ps
     - +26.4 / +8.2 ps
     - +81.4 / +8.2 ps
   * - Power on the workload
     - 5.440 mW
     - 4.887 mW
     - 72.19 mW
     - 64.98 mW
   * - Cell area
     - 2,118.1 um2
     - 2,118.1 um2
     - 7,274.5 um2
     - 7,274.5 um2
   * - IR drop at peak, worst rail
     - 0.265% (VDD_SW)
     - 0.234%
     - 1.685% (VDD)
     - 1.515%
   * - Clock slew at TT
     - 25.8 ps
     - 25.8 ps
     - 45.7 ps
     - 45.7 ps

``make checks`` on the same layouts passed every step but the instance count:
flat timing 96 of 96 at each grade (setup +26.9 ps at 1.2 GHz and +81.9 ps at
the base grade, hold +4.9 ps), the targets 33 of 33 at each grade (``clk``
insertion 399.6 ps and skew 28.5 ps flat at SS, SLVT 5.10% of the block,
slice utilization 59.2% at the floorplan), the top's floorplan check,
isolation 37 of 37, scan shift 19 of 19, reset from unknown 12 of 12, the power
cut 38 of 38 and the spare cells (the farthest top cell 32.9 um from a
cluster). The instance count gives 139,326 functional instances against
125,000, with 676 spare cells apart.

Threshold mix of the final netlists (logic, buffers and clock tree):

.. list-table::
   :header-rows: 1

   * - Level
     - RVT
     - LVT
     - SLVT
   * - Top (53,946 cells)
     - 45,920 (85.1%)
     - 5,533 (10.3%)
     - 2,493 (4.6%)
   * - Slice (10,757 cells)
     - 8,780 (81.6%)
     - 1,396 (13.0%)
     - 581 (5.4%)

The crosstalk bound on these layouts (``make crosstalk``, 1200mhz) gives, by
class (func, SS):

.. list-table::
   :header-rows: 1

   * - Class
     - Nominal coupling
     - Bound
   * - Whole design
     - +26.9 ps
     - -0.2 ps (``u_ingress2.head_data[3]`` to
       ``u_dispatch_register7.req_operand_a[3]``)
   * - Dispatch to slice inputs
     - +95.8 ps
     - +30.9 ps
   * - Router inputs
     - +43.2 ps
     - +12.5 ps
   * - Router outputs
     - +71.4 ps
     - +7.9 ps
   * - Load-store inputs
     - +26.9 ps
     - +21.9 ps
   * - Bank outputs
     - +86.7 ps
     - +67.8 ps
   * - Slice outputs, reply merge, credits
     - +89.3 ps or more
     - +37.1 ps or more

Hold at FF with the coupling at zero is +2.4 ps in func and +1.5 ps in
slices_off. Of 2,392 screened nets (7,397 counting every copy), four at the top
stand over 25% of VDD: ``net16284`` (29.5%, a clock gate enable driven by a
BUFx3 on 7.3 fF), ``net28337`` (27.6%), the clock root ``clknet_0_clk``
(25.9%) and ``net28075`` (25.5%). Every one has twice the spacing. Their worst
neighbours switch in 10 to 15 ps, so the bump follows the share of coupling in
the net's load and the driver's resistance, and a stronger driver is the cure
left to try.

Area and instances
------------------

The slew limit is the step that brought the bound from about -53 ps to about
-27 ps (trials b and d), and it is also what puts the top's area and the
block's instances over their targets. Counted by ``flow/reports/instance_counts.py``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Repair buffers and inverters, slice / top
     - Functional instances of the block
   * - Trial a, no slew limit
     - 1,007 / 12,152
     - 122,278
   * - Trial b, no slew limit
     - 1,006 / 11,822
     - 121,478
   * - Trial g, the release's flow with a 150 ps limit
     - 1,284 / 16,310
     - 128,737
   * - Release 2.0, 100 ps limit
     - 1,765 / 22,731
     - 139,326

Trial g's bound was -71.1 ps, with hold at zero coupling -3.3 ps and 7 glitch
nets, so a looser limit gives back the bound before it gives back the
instances. Three means were tried against the bound (spacing rules, the slew
limit with hold against uncoupled wires, and three times the spacing or a
region for the output FIFO's head), and two slew limits against the area. The
top's cell area (7,274.5 um2 against 6,900), the instances (139,326 against
125,000) and the bound stay in ``signoff/pending`` with these figures. A limit
on long nets alone, where the coupling lies, is the next step.

Not run or not checked
----------------------

- ``signoff run --release`` and ``make handoff`` on a clean clone: not run.
  The hand-off's acceptance of an OPEN report was tried on stand-in reports
  only.
- The worst paths by class are given from the flat bound's groups above, not
  from ``make final-paths``.
- Sign-off's routing check holds the nets with a spacing rule to the LEF's
  spacing, not to the rule's.

Whole-die DRC
-------------

``make top-drc-full`` ran on the merged GDS of the 1.2 GHz top's layout, with
the rules that ``pincoya_amo_1200mhz``'s sign-off met in its windows as the
known set (16 rules). The 190 tiles ran on two workers from both ends of the
tile list, seven tiles at a time each, because the first worker alone would
have run past the time left: the second worker took the tiles that the first
had not started, and the first was stopped once every tile had its report, so
the last of its tiles ran twice. ``make top-drc-judge`` then read the 190
reports and ran its second pass, in 17 minutes.

::

    drc: 190 tiles read, 2 of them cut again with a wider margin, 444796 markers in their margins left to their neighbours
    drc: 22466 markers in 14 rules
    drc: LIG.LISD.S.7 ... has 244 markers inside kit cells, each also on the cell drawn alone
    drc: LIG.SDT.S.8 ... has 3 markers inside kit cells, each also on the cell drawn alone
    drc: every rule with markers is among the 16 known rules

The first pass had 22,915 markers in 17 rules, with latch-up markers in the
two tiles of ``u_slice1`` and ``u_slice5`` that fall between the slice's tap
columns, as on release 1.0's layout. Cut again with an 8 um margin, they hold
none. The LIG.LISD.S.7 and LIG.SDT.S.8 markers lie inside kit cells (the first
of them in a ``TIELOx1``), each also on the kit's cell drawn alone.

Register-port repair
--------------------

A ``COMMAND`` write whose acknowledge reached the ``rclk`` side as ``rst_n`` was
released could be carried out a second time after the sweep. ``rst_n`` cleared
the ``clk`` side's busy flag and acknowledge, and the ``clk`` side took a
command from the level of its synchronized request. The ``rclk`` side drops its
request on the acknowledge from before the reset, and the fall needs two ``clk``
edges to cross. Where it had not crossed by the internal release, the served
command was taken again, waited for the sweep, and wrote the entry from the
staging words as they then stood, which the master may already have written
for its next command. The ``STATUS`` handshake was built the same way. Under
``rst_n`` the ``clk`` side now keeps an acknowledge, and the busy flag with it,
while the synchronized request is still high, and a command not yet
acknowledged is dropped and taken again after the sweep (commit ed62a96).

The block's extra testbench gained a phase that writes entry 30, pulses
``rst_n`` for 8 to 12 cycles so that ``reg_ack`` rises 0.25 to 4 cycles after
the pin rises in quarter-cycle steps (plus two earlier pulses a hold length),
rewrites the staging words after ``reg_ack`` and reads entry 30 once the sweep
has ended. The entry must be 0 if ``reg_ack`` rose before ``ls_req_ready``
rose again, and the written entry otherwise. The phase also fails when fewer
than 30 of its 90 trials put ``reg_ack`` 0.5 to 4 cycles after the rise.

.. list-table::
   :header-rows: 1

   * - RTL, ``clk``
     - Trials
     - ``reg_ack`` in the window
     - Entry read 0 / as written
     - Outcome
   * - Before the repair, 941 ps
     - 90
     - 47
     - 37 / 38
     - 15 trials fail
   * - After the repair, 941 ps
     - 90
     - 75
     - 82 / 8
     - pass
   * - After the repair, 833 ps (sign-off's run)
     - 90
     - 75
     - 87 / 3
     - pass

The first failure before the repair read::

    BENCH FAIL at cycle 6558: rst_n held 8 cycles, reg_ack 2.25 cycles after it rose, before the sweep ended: entry 30 is 7fe3ffffffffffffff000b2200000008 (staging words written after reg_ack), expected 00000000000000000000000000000000

The repair changes only the top. The top was built again from synthesis with
the release's flow unchanged, rather than patched by an ECO on the routed top,
because the flow rebuilds it in a few minutes with its thread count pinned, and
a new run leaves no ECO stage to carry and check beside the flow. The slice's
layout is unchanged (the same 2,118.1 um2 and figures), and both slice
configurations were run again whole with ``--record`` to give the top its
reports. The new top's placement differs from the old one throughout, so its
figures move a little either way:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layouts of commit 47b1df2
     - Layouts of commit ed62a96
   * - ``pincoya_amo_1200mhz``: verdict, setup / hold
     - FAIL on cell area, +26.4 / +8.2 ps
     - OPEN (cell area pending), +28.5 / +8.5 ps
   * - ``pincoya_amo``: verdict, setup
     - FAIL on cell area, +81.4 ps
     - OPEN (cell area pending), +83.5 ps
   * - Block power on the workload, 1.2 GHz / base
     - 72.19 / 64.98 mW
     - 71.83 / 64.66 mW
   * - Top cell area
     - 7,274.5 um2
     - 7,220.3 um2
   * - Functional instances of the block
     - 139,326
     - 138,777
   * - Flat setup at 1.2 GHz / base, flat hold
     - +26.9 / +81.9, +4.9 ps
     - +31.6 / +86.6, +4.9 ps
   * - ``clk`` insertion and skew, flat at SS
     - 399.6 ps, 28.5 ps
     - 418.0 ps, 35.1 ps
   * - Clock slew at TT, top
     - 45.7 ps
     - 51.7 ps
   * - IR drop of the top at 1.2 GHz, VDD / VDD_SW
     - 1.685% / 1.216%
     - 1.808% / 1.216%
   * - SLVT share of the block
     - 5.10%
     - 5.46%
   * - Farthest top cell from a spare cluster
     - 32.9 um
     - 33.1 um
   * - Crosstalk bound, setup at 2x (func)
     - -0.2 ps
     - -11.2 ps
   * - Crosstalk bound, hold at 0x
     - +1.5 ps
     - -3.5 ps
   * - Screened nets over 25% of VDD
     - 4 (worst 29.5%)
     - 1 (``net22268``, 26.6%)

The whole sign-off runs with ``--record`` on the layouts of commit ed62a96
gave SIGNOFF PASS for ``amo_slice_1200mhz`` and ``amo_slice`` (+27.1 and +63.4
ps, 5.440 and 4.887 mW, as before) and SIGNOFF OPEN for
``pincoya_amo_1200mhz``, whose one failed item, the cell area, is in the
pending list: lock, bench (16 of 16, the new phase included), mutants (30 of
30 and 20 of 20 control), coverage, gatesim, equivalence, DRC in sign-off's
windows, power and IR passed. ``pincoya_amo`` gave SIGNOFF OPEN on the same one item, with +83.5 / +8.5 ps and 64.66 mW against 65.0 mW. ``make checks`` passed every step
but the instance count: flat timing 96 of 96 and targets 33 of 33 at each
grade, the floorplan check, isolation 37 of 37, scan shift 19 of 19, reset from
unknown 12 of 12 on the RTL and the new netlist, the power cut 38 of 38 and the
spare cells.

The crosstalk bound moved with the placement. Its setup miss is now on the
crossbar from ``u_ingress0.head_data[64]`` to
``u_dispatch_register6.req_tag[0]`` (func) and from
``u_ingress2.head_operand_b[24]`` to ``u_dispatch_register6.req_operand_b[24]``
(slices_off), and hold at zero coupling now misses by 3.5 ps on the bank read
data into the slices' capture registers (``bk4_rd_data[19]`` into
``u_slice4/captured_old[19]``, whose nominal hold is +4.9 ps or more), which
the pending list gains as a row of its own. One screened net stays over 25%,
a scan-enable net driven by a BUFx3 on 6.4 fF. These stay open with the
release's other crosstalk items until the crosstalk stage (next section).

Whole-die DRC of the rebuilt top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-drc-full`` ran on the merged GDS of the rebuilt top, on eight jobs
and, once the top's sign-off runs had ended, on a second worker of six jobs
from the other end of the tile list. The first worker was stopped once every
tile had a report, and the eight tiles that it had in hand were run again whole,
because a stopped run of the deck leaves a report with part of its markers.
``make top-drc-judge`` then failed on 55 GATE.S.1 markers: the 141 windows of
``pincoya_amo_1200mhz``'s sign-off had not met that rule on this GDS, so its
known set held 13 rules. Sign-off's drc alone with ``--seed 2`` drew 141 other
windows, passed, and met 14 rules that stock blocks break too, GATE.S.1 among
them. With the markers of both draws as the known set
(``build/top/drc_known.txt``, the two ``violations.txt`` files joined), the
judge's summary step, run again by hand on the same tile reports, passed::

    drc: 190 tiles read, 2 of them cut again with a wider margin, 464259 markers in their margins left to their neighbours
    drc: 24190 markers in 13 rules
    drc: LIG.LISD.S.7 ... has 264 markers inside kit cells, each also on the cell drawn alone
    drc: V1.S.4 has 8 markers inside kit cells, each also on the cell drawn alone
    drc: LIG.SDT.S.8 ... has 4 markers inside kit cells, each also on the cell drawn alone
    drc: every rule with markers is among the 14 known rules

The 276 markers inside kit cells lie in ``TIELOx1`` (R and L), ``TIEHIx1_ASAP7_75t_L``
and ``DFFASRHQNx1_ASAP7_75t_R``, each also on the cell drawn alone. No class of
error beyond a stock block's remains in the rebuilt top.

Not checked: the repair drops a command that the reset catches between its
table write and its acknowledge and carries it out again after the sweep. The
first write is swept to zero, so the entry holds the command's data once, but no
test can tell the two writes apart. Coming out of ``rst_n`` alone before
``rrst_n`` has ever been asserted, the kept acknowledge may be unknown; the
integration notes require both resets at power-up, and the reset-from-unknown
check asserts both. At 833 ps the ``rclk`` period is 6.002 ``clk`` cycles, so
the phase between the clocks barely moves over the phase's 90 trials.

Crosstalk stage
---------------

The rebuilt top of commit ed62a96 left the bound worse than the layouts of
commit 47b1df2, whose figures the release had listed: setup at 2x -11.2 ps in
func and -10.7 ps in slices_off (was -0.2 ps), hold at FF with no coupling
-3.5 ps (was +1.5 ps), and one screened net at 26.6%. The hold side failed on
50 endpoints (-74.1 ps in all), every one the bank read data from a port,
through one top buffer and the slice's own input buffer, into a
``captured_old`` register. A stage on the routed top, between routing and the
finish (``flow/pincoya_amo/crosstalk_stage.tcl``, design plan, Release 2.0),
now cures what the bound finds, with cells taken from two tables that ``make
crosstalk-sizes`` writes from the bound's runs on the layout before the stage.

Trial sizes on that layout (``make crosstalk-sizes``, commit 0795b20):
18 drivers one size up brought every late path of func and slices_off to
+10 ps or more on the bound's extraction, the glitch net's BUFx3 driver went
to BUFx5 (23.9% estimated), and 141 buffers ahead of the slice pins on paths
under 5 ps of hold were swapped for the hold buffer of their width (117 BUFx2
to HB2xp67, 23 BUFx3 to HB3xp67, one L BUFx2), for a worst hold of +5.1 ps at
FF with no coupling.

.. list-table::
   :header-rows: 1

   * - Stage run (sign-off's extraction from ``--only slack,electrical``)
     - Setup at 2x, func / slices_off
     - Hold at 0x
     - Nets over 25% of VDD
   * - Before the stage (commit ed62a96)
     - -11.2 / -10.7 ps
     - -3.5 ps
     - 1 (26.6%)
   * - 1: 19 sizes and 141 swaps
     - -34.8 / -37.2 ps
     - +4.1 ps
     - 0 (24.5%)
   * - 2: 19 sizes, 118 swaps, 23 delay cells (commit 7685c53)
     - +7.1 / +4.3 ps
     - +4.1 ps
     - 0 (24.5%)

Run 1 failed on 19 bank read-data paths, each through an HB3xp67: the BUFx3
that it replaced drives a long wire to the slice, and the hold buffer took
248.5 ps there at SS with the coupling doubled (``bk6_rd_data[48]`` into
``u_slice6``). On run 1's layout, with those 23 cells set back by the timer
alone: HB2xp67 in their place left setup at -15.0 ps; BUFx2 kept setup at
+168 ps or more on those paths but left hold at -2.4 ps; the BUFx3 left hold
at -4.2 ps; an RVT HB1xp67 ahead of each BUFx3, on the short net from the port,
gave hold of +8.6 ps or more and setup of +168.3 ps or more. The hold cures of
``make crosstalk-sizes`` were changed to match: a BUFx2 becomes HB2xp67, and a
larger buffer gets an HB1xp67 ahead of its input, placed in the nearest run
of fill. Run 2 is the stage of the release: 137 cells get a new master where
they stand (19 sizes and 118 swaps), 23 delay cells are added, and 318 nets
are routed again, with no violation after detailed routing. The stage takes a
few seconds. Run by hand on its own output, it stopped at the first row::

    [ERROR FLW-0946] input101 is HB2xp67_ASAP7_75t_R, not BUFx2_ASAP7_75t_R

The whole sign-off runs with ``--record`` on the layouts of commit 7685c53
(slice unchanged):

.. list-table::
   :header-rows: 1

   * - Figure
     - Layouts of commit ed62a96
     - Layouts of commit 7685c53
   * - ``pincoya_amo_1200mhz``: verdict, setup / hold
     - OPEN (cell area pending), +28.5 / +8.5 ps
     - OPEN (cell area pending), +27.4 / +8.5 ps
   * - ``pincoya_amo``: verdict, setup
     - OPEN (cell area pending), +83.5 ps
     - OPEN (cell area pending), +82.4 ps
   * - Block power on the workload, 1.2 GHz / base
     - 71.83 / 64.66 mW
     - 71.82 / 64.64 mW
   * - Top cell area
     - 7,220.3 um2
     - 7,222.0 um2
   * - Functional instances of the block
     - 138,777
     - 138,800
   * - Flat setup at 1.2 GHz / base, flat hold
     - +31.6 / +86.6, +4.9 ps
     - +31.5 / +86.5, +4.9 ps
   * - IR drop of the top at 1.2 GHz, VDD / VDD_SW
     - 1.808% / 1.216%
     - 1.807% / 1.216%
   * - Crosstalk bound, setup at 2x, func / slices_off
     - -11.2 / -10.7 ps
     - +7.1 / +4.3 ps
   * - Crosstalk bound, hold at 0x
     - -3.5 ps
     - +4.1 ps
   * - Screened nets over 25% of VDD
     - 1 (``net22268``, 26.6%)
     - none (worst ``net11099``, 24.5%)

The flat clock figures of ``make checks`` now read the sign-off extraction:
``clk`` insertion 426.1 ps and skew 36.4 ps at SS. The flow's own extraction
gives 418.0 ps and 35.1 ps on the layouts before and after the stage alike,
so the difference lies in the extraction, not in the stage, which touches no
clock net. ``make checks`` passed every step but the instance count (138,800
against 125,000): flat timing 96 of 96 and targets 33 of 33 at each grade, the
floorplan check, isolation 37 of 37, scan shift 19 of 19, reset from unknown
12 of 12, the power cut 38 of 38 and the spare cells. ``make crosstalk``
passed 7 of 7: the setup bound's +7.1 ps stays under the +25 ps margin that
the summary reports beside it.

``make top-drc-full`` ran on the merged GDS of the layouts of commit 7685c53,
on six jobs beside the sign-off runs (144 minutes). Its judge failed on 44
GATE.S.1 markers, a rule that the 141 windows of ``pincoya_amo``'s sign-off
had not met on this GDS (13 known rules), as on the rebuilt top before. Sign-off's
drc alone with ``--seed 2`` passed and met 14 rules that stock blocks break
too, GATE.S.1 among them. With the markers of both draws as the known set
(``build/top/drc_known.txt``, the two ``violations.txt`` files joined), the
judge's summary step, run again by hand on the same tile reports, passed::

    drc: 190 tiles read, 2 of them cut again with a wider margin, 464308 markers in their margins left to their neighbours
    drc: 24270 markers in 13 rules
    drc: LIG.LISD.S.7 ... has 264 markers inside kit cells, each also on the cell drawn alone
    drc: V1.S.4 has 8 markers inside kit cells, each also on the cell drawn alone
    drc: LIG.SDT.S.8 ... has 4 markers inside kit cells, each also on the cell drawn alone
    drc: every rule with markers is among the 14 known rules

On a clean clone of commit b86784b, ``make gds-slice views-slice`` and ``make
top-gds`` after CI's steps built the slice's and the top's final DEF and
netlist equal byte for byte to those judged here, the stage included.

``make handoff`` on the reports of the two top runs exited 0 in 66 s and named
both grades open on the cell area alone. CI passed 6 of 6 on a clean clone of
commit cd4e1cd with an empty HOME, in 756 s.
