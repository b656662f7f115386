Top level power grid
====================

The second sign-off run of the top (see the top level's first route, Second
sign-off run) failed only its static drop on VDD::

    FAIL ir | drop/VDD: 3.1003 % (at most 2), 21.7 mV at clkbuf_leaf_20_clk (339.93, 132.03)

VDD_SW read 1.33% and VSS 1.83%, both within the top's 2.0%.

Cause
-----

The drop analysis of that run (OpenROAD's analyze_power_grid with sign-off's
currents, feed points and layer resistances) was repeated by hand on the same
layout with the resistance of one group of layers cut to a hundredth. M9,
which the kit's rules give 0.4 ohm a square, held two thirds of the drop: all
of VDD came from the five spine bumps down one 1.6 um strap each, and reached
the spine's north and south halves along it and along the thin M5 straps.

=====================================  ===========
Resistance cut to 1%                   Drop on VDD
=====================================  ===========
none                                   3.10%
M9 and V8                              0.99%
M5                                     1.58%
V5 to V7 (the stacks from M5 to M8)    2.24%
M8                                     2.50%
M1 and M2                              2.74%
V1 to V4                               2.88%
=====================================  ===========

Full-height VDD straps added between the bump columns of that layout, with
vias to every VDD strap on M8, took the drop to 2.34% with one strap a gap,
2.07% with two and 1.93% with three. The worst point then stayed at the
SRAM's northwest corner, among the clock buffers and the hold buffers on the
SRAM's input pins, and with the SRAM's power set to zero the drop was 1.36%.
Sign-off counts the SRAM at 5.53 mW: 3.03 mW that its Liberty gives on the
workload, plus the 2.5 mW of the specification, which the command adds to
each instance. Its current came up through the three core M5 straps that
cross it.

Fix
---

- M9 straps between the bump columns and beside the outer ones, VDD and VSS
  in turn, six in each 30 um gap.
- The middle M8 bands at 1.8 um in place of 1.6 um, and the spine's step at
  3.9 um.
- The SRAM's own M5 straps, 0.54 um apart, with stacks to M8. They were first
  0.216 um wide with stacks of no row limit, and are 0.12 um wide with four
  rows of cuts in the final layout (see Result).

Two faults came up on the way. With the spine's straps at 2.0 um and a 4 um
step, its outer straps stood 0.1 um inside the spine's edge, and the router
left 56 violations, shorts of its wires to the slices' spine-side pins beside
the stacks. With straps wider than 1.8 um, or slice-row bands closer than
4 um, the grid builder dropped the second and third nets of each band without
an error (6 of 21 VSS straps on M8 were left), which raised VSS to a drop of
69% in the analysis. The floorplan step now compares every M8 and M9 strap of
the grid script with the database and stops on a missing one. On the grid with
2.0 um straps and a 3.2 um step it stopped with::

    power grid: 19 of 131 straps missing or cut short: M8 VSS at 10.500, M8 VSS at 20.100, ...

Result
------

The routed top of commit 19dce43, with the slices of the last signed-off slice
layout, went through sign-off's ir check alone. The whole sign-off run of the
final layout then failed only drc, on rule M6.W.2: the SRAM's stacks without
a row limit left M6 pads 1.73 um tall, against the 0.64 um that the rules
allow across M6. The stacks keep four rows of cuts since commit 43f28f4, and
the SRAM's straps take the core's 0.12 um width, because 0.216 um straps gave
M7 pads of a width that rule M7.W.3 bars. They also start 1.35 um in from the
SRAM's west edge, clear of its signal pins. The whole sign-off of that layout
(commit cc03efa, with the rebuilt slices) gave SIGNOFF PASS.

=========  ======  ===============  =================  =====
Net        Before  ir alone         Whole run          Limit
                   (19dce43)        (cc03efa)
=========  ======  ===============  =================  =====
VDD        3.10%   1.37%            1.62%              2.0%
VDD_SW     1.33%   1.24%            1.21%              2.0%
VSS        1.83%   1.20%            1.21%              2.0%
=========  ======  ===============  =================  =====

The worst point on VDD is still a clock buffer at the SRAM's northwest corner
(340.4, 129.9 um, 11.3 mV). The narrower SRAM straps cost 0.25 points there.
The flow's slack after routing was +30.9 ps setup and +9.8 ps hold, the
router left no violation, and the global route of the placed top had no
overflow in the spine (worst spine bin 95%), which closes review item R3.

DRC markers of the earlier partial run
--------------------------------------

The run of the deck alone on the earlier layout (see the top level's first
route, Not checked) had listed GCUT.AUX.1, M4.W.5, M2.A.1, V1.M2.EN.2 and
M5.W.5 markers from the windows' report files. Each of them lies within
40 nm of the edge of the 0.6 um margin around its window, at a shape whose
neighbour beyond the margin was left out of the cut (the gate that a DECAP's
gate cut belongs to, the wire beyond a via pad). None touches its 10 um
window, and sign-off counts only markers that do. The slice's passing run has
the same kind in its margins. Cut again with a 2.0 um margin, the same
windows had none of them at the old margin's edge. On the layout of commit
43f28f4, the deck on the 141 windows of sign-off's draw, 13 more over the
west spine end, the east column, three channels and the edge strips, and 30
over the SRAM found no marker beyond the stock rules inside any window.

Not checked
-----------

* The hand runs of the analysis used the per-instance power of the earlier
  layout, so their figures are estimates. Only the figures in the result
  table come from sign-off.
* The SRAM's power is counted twice over in every run (Liberty and the
  specification's 2.5 mW), so the drop near it is overstated.
* The DRC deck ran on 141 of the die's 703 windows of 10 um, the part that
  sign-off draws with its default seed. The other windows were not checked.
