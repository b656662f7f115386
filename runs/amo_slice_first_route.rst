Slice first route
=================

The atomic slice (8,185 synthesized cells, 3,992 scan flip-flops, 28 clock
gates) was taken from placement through its own clock tree, timing repair at
both corners, routing on M2 to M6, extraction, timing views and GDS. The last
run reached GDS and views, and the whole sign-off of the slice gave
SIGNOFF PASS with 26 checks passed and none open.

.. image:: amo_slice_first_route.png

Settings
--------

==============================  ===============================================
Setting                         Value
==============================  ===============================================
Corners of every repair         slow (SS NLDM) and fast (FF NLDM)
Hold margin of the repairs      12 ps, on top of the 8 ps hold uncertainty
Clock tree cells                BUFx6f, BUFx8 and BUFx12f, root BUFx16f, all LVT
Clock wire estimate             M5 (19 ohm/um) in place of 51 ohm/um
Tree skew bound                 20 ps
Routing layers                  M2 to M6, clock from M4
Fill                            filler and decap cells in every row
==============================  ===============================================

Results by stage
----------------

Slack is the worst over the slow and the fast corner, in the flow's SDC with
the scan enable left free, and hold is judged only once the tree is built.
Area counts every cell but fill, taps included.

===================  ========  ========  =========  ========  ===  ==========  ====
Stage                WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Util
===================  ========  ========  =========  ========  ===  ==========  ====
Placement            +54.3     0         n/a        n/a       n/a  1,980       61%
Clock tree, repair   +7.1      0         +12.0      n/a       n/a  2,179       67%
Global route         +28.1     0         +12.0      0         n/a  2,210       68%
Routed, extracted    +32.0     0         +10.4      0         0    2,210       68%
===================  ========  ========  =========  ========  ===  ==========  ====

Global routing had 192 tracks over on 139 edges after its first routes and
none at the end. The router went from 784 violations in its first pass to none
in its fifth.

Sign-off
--------

==================================  ===========  ===========  ===========
Figure                              SS           TT           FF
==================================  ===========  ===========  ===========
Setup slack, func (ps)              +37.3        +105.7       +130.5
Hold slack, func and shift (ps)     +34.5        +21.3        +10.2
Mean clock arrival (ps)             173.1        125.4        99.8
Port register skew (ps)             3.9          4.4          4.5
==================================  ===========  ===========  ===========

The clock arrival includes the BUFx4 that the SDC puts on ``clk``. The tree
alone reported 186 to 196 ps at the slow corner with 9.9 ps of skew, within
the slice's 250 ps, and sign-off read 8.8 ps of skew and 30.9 ps of clock slew
at TT (limit 60 ps). Power on the workload is 5.53 mW at TT, and the static
drop is 0.346% on VDD_SW and 0.198% on VSS against the slice's 0.4%.

Some lines of the report::

    slack | setup/func/SS | 0.037318 ns (at least 0), captured_old[0]$_DFF_P_/QN to forward_value[31]$_DFF_P_/D
    slack | hold/func/FF | 0.0102 ns (at least 0), u_reply.g_entry[20].stored[15]$_DFF_P_/QN to u_reply.g_entry[22].stored[15]$_DFF_P_/SI
    clocks | port_skew/func/SS/clk | 0.0039308 ns (at most 0.04705), ... 0 of 1000 port registers over
    ir | drop/VDD_SW | 0.34586 % (at most 0.4), 2.42 mV at input40 (54.135, 49.95)
    SIGNOFF PASS amo_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Faults found and fixed
----------------------

The first whole sign-off stopped in rtl, structure and crossings, because the
final netlist could not be read::

    ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same
    name was already created

The scan enable tree gave each buffer the name of the net it drives. The
buffers are now named ``scan_en_buffer_LEVEL_INDEX``, and the three checks
passed on the next run.

1,089 INVxp33 and INVxp67 cells were found in the placed netlist,
although the flow bars every ``*xp*`` cell. The stock floorplan step resizes
cells for setup before any step has set the barred cells, and picked them
then. A hook ahead of the floorplan now sets the list, and the netlist holds
none of them. Placed WNS fell from +72.8 to +54.3 ps and was won back by the
later repairs.

Hold met its margin after the tree and after global routing, but came out up
to 7 ps lower at the fast corner once the routed layout was extracted. The
margin was therefore raised from 6 ps to 12 ps, which is the 6 ps that flat
timing of the block inside the top is expected to take, plus the loss seen
between global routing and extraction. A margin of 14 ps met hold too, but cost 19 ps of setup slack
and 2,700 hold buffers.

Before and after
----------------

=======  ==================================  ========  =========  ==========  ======================
Run      Change                              WNS (ps)  Hold (ps)  Area (um2)  Sign-off
=======  ==================================  ========  =========  ==========  ======================
a        hold margin 6 ps                    +30.9     +2.6       2,097       not run
b        hold margin 10 ps, buffers renamed  +29.1     +8.7       2,137       FAIL (testbench build)
c        as b, barred cells set before the   +29.4     +3.2       2,159       not run
         floorplan repair
d        as c, hold margin 14 ps             +13.0     +11.3      2,244       not run
final    as c, hold margin 12 ps             +32.0     +10.4      2,210       PASS
=======  ==================================  ========  =========  ==========  ======================

Run b failed bench, coverage, mutants, gatesim, power and ir, because the
testbench did not build at the time
(``tb/pincoya_tb.sv:294:3: Reference to 'random_stream' before declaration``),
and record, because ``runs/signoff.csv`` did not exist. The final run used the
testbench as it now stands and was made with ``--record``, which wrote
``runs/signoff.csv``. Its recorded figures include those of the top-level
testbench, so a change to the testbench moves them too.

Not checked
-----------

* The DRC deck ran on 36 of the die's 42 windows, and 15,276 markers in the
  rules that stock blocks break were not judged.
* LVS traced metal and vias to the cells' pins, since the kit has no LVS deck.
* Equivalence was proved with ``scan_en`` at 0. The chains were not flushed
  in simulation in this run.
* The timing views were not compared with the layout, and flat timing of the
  slice inside the top was not run.
* The GDS carries its pins on datatype 251 of each metal layer, all of it
  over drawn metal, which ``flow/amo_slice/check_gds_pins.py`` checks. No copy
  to other datatypes was made.
* SLVT cells are 0.6% of the final netlist (74 of 11,678 cells, fill aside),
  counted from the netlist and not by sign-off.
