Top-level floorplan
===================

The top level, ``pincoya_amo``, is a 2:1 rectangle. A spine runs east to west
through its middle and holds the top's logic: the router-port registers at the
west end, dispatch, the reply merge and the translation pipeline, which ends at
the segment-table SRAM in the east column. The eight slices stand in two rows
of four on either side of the spine, slices 0 to 3 in the north row and 4 to 7
in the south row, each row in column order from the west. The south row is
mirrored (MX), so every slice has its request and reply pins on the spine and
its bank pins on its own die edge. A strip along the north and south edges
holds the bank-port clamps and buffers, and a strip along the west edge holds
the router-port registers and the wiring from the west pins to the spine.

.. image:: ../runs/pincoya_amo_placed.png
   :alt: Placed top level with the supply wiring hidden

Outline
-------

The spine's height is set by the long east-west nets that it carries: about
1,250 (684 request wires east, 312 reply and 208 translated-request wires west,
with credits and delivery pulses). They run on M4 and M6 only, because M2 holds
the rails and is too resistive for long nets. M4 has 20.8 tracks a micron and
M6 15.6, which leaves 27.3 after the router's 25% adjustment. With the long
nets on at most 70% of them, the spine needs 65.4 um. The 70 um of the design
plan (Floorplan, Sizes), which also allows for the grid's via stacks and pin
access, stays the least, and rounding up to whole rows makes it 70.2 um.

The height is then twice the slice height, twice the edge strip and the spine.
The width is twice the height. The columns need the west strip, four slices,
three 8 um channels and an east column of one channel, the SRAM and a 2 um gap
to the core edge. Should they need more than twice the height, the spine grows
until they fit. At the present slice size they need 358.3 um of the 361.8 um,
and the rest widens the east column. The flow computes these figures from the
slice and SRAM abstracts at synthesis, so the outline follows a new slice size
without edits.

.. list-table:: Floorplan figures (um)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 361.800 x 180.900
   * - Core inset from the die edge
     - 1.080
   * - Slice, from its abstract
     - 68.148 x 51.300
   * - Slice columns, west edges (snapped to the M5 tracks)
     - 35.088, 111.216, 187.344, 263.472
   * - South row, north row (bottom edges)
     - 4.050, 125.550
   * - Spine
     - 55.350 to 125.550 (70.200)
   * - Channels between slices
     - 8.0 (at most 12)
   * - West strip
     - 35.046
   * - Edge strips (north and south, core inset included)
     - 4.050
   * - East column
     - 30.186
   * - SRAM ``fakeram_256x128``, R0, lower left (snapped to the M4 tracks)
     - 342.036, 48.624 (16.720 x 84.000)
   * - Router pin band, west edge
     - 54.5 to 126.4
   * - Load-store pins, east edge
     - 133.6 to 176.9
   * - Register, power control, test pins and ``rclk``, east edge
     - 4.0 to 47.6
   * - ``clk``, ``rst_n``, west edge
     - 6.0, 8.0

The standard cells of the top take 6,256 um2 when placed with scan and 7,550
um2 once routed, 18% and 22% of the 34,900 um2 of core that the macros
leave free. The rest of that area serves the spine's wiring.

Macros and pins
---------------

The slices and the SRAM are placed by instance name and fixed before the pins.
The SRAM stands unrotated at the east end of the spine, centred on it, so that
its pin edge (west, M4) faces the translation logic. Each macro is moved from
its computed origin to the nearest place where its pins lie on the routing
tracks of their layers (M5 for the slices, M4 for the SRAM), because the
router cannot reach a pin between two tracks. This moves the slices by at
most 0.042 um and the SRAM by 0.024 um.

The 1,192 router pins go on M4 and M6 along the west edge, two tracks apart,
which gives about 18 pins a micron. Their band is centred on the spine and made
10% taller than the pin count needs, and each router port's pins stay together
in bit order. Each bank's 162 pins go on M5 straight above or below the
matching pins of its slice, so each wire runs through its clamp in the edge
strip without a turn. The SRAM blocks M1 to M4, so the east pins keep out of
its height: load-store above it, and the register port, power control, test
ports, ``rclk`` and ``rrst_n`` below it. ``clk`` and ``rst_n`` enter at the
southwest corner.

Each clamp of a slice output is placed just outside the slice, at the pin
that it clamps, after the first global placement and held there. The wire from
the pin to the clamp and the clamp itself are kept out of every repair, so no
cell of the top on VDD stands between a slice output and its clamp. A port
buffer follows each clamp that drives a bank port.

Routing layers
--------------

The top routes signals on M2 to M7. The slices use M1 to M6, and the top
crosses them on M7 only. M8 and M9 carry the top's grid. Clock nets start on
M4.

Placement
---------

Placement is timing driven at a target density of 0.25. The placer also
swells cells where its own routing estimate passes 80% of the tracks, because
the spine's east-west nets fill M4 and M6 to between 90% and 100% in the
middle of its west half, where the four router ports meet the crossbar. The
global route of the placed top is the check of the spine's wiring: its map of
M4 and M6 use in 10 x 5 um bins is ``build/top/groute_spine.txt``, drawn in
``runs/pincoya_amo_spine_congestion.png``.

Spare cells
-----------

Clusters of spare gates stand in every free region of the top and in each
slice. They are added after global placement, so that detailed placement
legalizes them with the rest. The rows outside the macros are sampled every
4 um along their length, once in each 4 um band of rows, so that the edge
strips keep their samples. The samples are grouped by k-means, and each group's
centre moves to the nearest sample on a row with room for a cluster on two
rows. Another group is started at the sample farthest from every cluster until
each sample lies within 33 um of one and the level has at least two. The
margin to the 40 um of the integration notes (section Spare cells) allows for
the samples' spacing and for legalization.

At the top this gives 36 clusters: 13 in the spine on two lines, a quarter of
its height from each edge, 8 in the edge strips, 6 in the channels, 5 in the
east column and 4 in the west strip. The slice gets two, at mid-height in the
west and east halves of its core.

Scan chains
-----------

After the floorplan every flip-flop of the top becomes the scan flip-flop of
the same drive and threshold. The four flip-flops with an asynchronous clear,
the first two stages of each reset synchronizer, have no scan twin and stay
out of the chains. After a first global placement the chains are stitched by
location.

.. list-table:: Top-level scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Order
   * - ``scan_in[16]`` to ``scan_out[16]``
     - ``clk``
     - 4,333
     - west half of the clk flip-flops (cut at the median x)
   * - ``scan_in[17]`` to ``scan_out[17]``
     - ``clk``
     - 4,334
     - east half
   * - ``scan_in[18]`` to ``scan_out[18]``
     - ``rclk``
     - 185
     - all rclk flip-flops
   * - ``scan_in[15:0]`` to ``scan_out[15:0]``
     - ``clk``
     - in the slices
     - wired in the RTL, two a slice, through the clamps

Each chain walks columns eight rows wide, north and south in turn, so that
its wires use the vertical layers, which the spine leaves nearly empty. A
synchronizer's first stage (one whose data comes from an asynchronous input
or from the other clock) is stitched directly ahead of its second stage, so it
feeds no other flip-flop and never ends a chain. The spare scan outputs keep
the port buffers that synthesis gave them. ``scan_en`` reaches the scan
flip-flops, the clock gates and the slices through a buffer tree of 24 loads a
buffer, built by location. The layout is timed with ``scan_en`` and
``test_mode`` free (``constraints/pincoya_amo/flow.sdc``), so that the repairs
see the tree's slew and the shift paths' hold.

Clock tree
----------

``clk`` enters at the southwest corner. The tree is built from that pin over
the whole die and reaches the top's registers and the eight slice clock gates.
Each slice's clock gate is placed in the spine at the middle of the slice's
spine edge, next to the slice clock pin, and fixed there before the tree is
built, so the gated net to the slice is a stub. The tree is balanced with the
slices' internal tree delay from their timing views, so the slice clock pins
are reached early by that delay and the slices' registers land among the
top's. The SRAM's clock pin is taken off before the tree and then joins the
leaf net of the nearest register that no clock gate serves, because the tree
builder would otherwise clock it with the macros, early against the registers
that it talks to. ``rclk`` gets its own small tree at the east end. Timing is
repaired after the tree with the constraints read again, at both corners.
Before that repair, every repair buffer with over 235 ps of setup slack is
taken out, except behind a port, and the nets are buffered again for slew,
load and length and then for setup. Hold is repaired once, on the global
routes, with a margin of 5 ps and the kit's delay cells (run record Power and
area recovery).

.. list-table:: Clock arrival after routing and extraction (ps)
   :header-rows: 1

   * - Corner
     - Earliest slice clock pin
     - Every ``clk`` register, slices included
     - Spread, no derates
     - Spread, 5% derates
   * - slow
     - 220
     - 364 to 423
     - 59
     - 94
   * - fast
     - 135
     - 220 to 259
     - 39
     - 60

Insertion delay is at most 444 ps with derates, against 595 ps, and the
spread across both levels stays under 100 ps at each corner. ``rclk`` arrives
at 81 to 90 ps (slow).

Power grid
----------

The top's logic is on VDD, and the slices on VDD_SW, which the chip switches.
VSS is shared.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Where
     - Straps
   * - M1, M2
     - cell rows of the top
     - rails on VDD and VSS
   * - M5
     - spine, strips, channels, east column
     - 0.12 um, VDD and VSS alternating every 2.7 um, each net at a 5.4 um pitch
   * - M7
     - over each slice
     - 0.544 um, VDD_SW and VSS at an 8.64 um pitch, on the slice's M6 supply straps
   * - M5
     - over the SRAM
     - 0.216 um, VDD and VSS alternating every 0.54 um, on its M4 supply pins
   * - M8
     - slice rows
     - 1.8 um, VDD_SW, VSS and VDD repeating every 12 um, VDD_SW nearest the die edge
   * - M8
     - spine
     - 1.8 um, VDD and VSS repeating every 7.8 um
   * - M8
     - edge strips
     - one 0.7 um VDD and one 0.7 um VSS strap
   * - M9
     - under each bump column
     - three 1.6 um straps 4 um apart
   * - M9
     - between the bump columns
     - 1.6 um, VDD and VSS in turn, 4.3 to 5 um apart

VDD reaches the edge strips and channels over M9 and the VDD straps on M8 that
cross the slice rows. M5 joins M8 through stacked vias. The vias from M5 to M8
and from M6 to M7 use a cut pitch of 0.08 um and those from M8 to M9 0.114 um,
because the default via arrays break the kit's spacing rules there. The
floorplan step stops unless each of VDD, VDD_SW and VSS is in one piece, and
unless every M8 and M9 strap of the grid script stands where it was asked for
along at least half the core. The grid builder has dropped whole straps
without an error: the second and third nets of each band, with straps wider
than 1.8 um (the width from which the rules ask two cuts for each connection)
or slice-row bands closer than 4 um.

The grid is drawn to leave the spine's east-west tracks free. Every M5 strap
takes an M4 pad at each rail that it meets, so the VDD and VSS straps stand
half a pitch apart and no routing cell holds the pads of both. The stack from
M5 to M8 keeps two rows of cuts, which gives M6 pads 0.13 um tall in place
of the 1.57 um that a stack as wide as the M8 strap takes. The spine's outer
M8 straps stand about 1 um inside its edges, because stacks nearer the slices
shorted the router's wires to the slices' spine-side pins. Over the SRAM no
signal needs M5 to M7, so its own M5 straps are dense and their stacks to M8
have no row limit.

Bumps
-----

The bump map is ``flow/pincoya_amo/bumps.csv``: a 40 um array on M9, centred
on the die in x and on the spine in y, with five rows and nine columns over
the block. The row over the spine carries VDD and VSS, the other rows VDD_SW
and VSS, alternating along each row. A VSS bump covers three VSS straps. A
power bump covers a VDD strap between two VDD_SW straps, so every row's bump
lands on its own net. The floorplan step checks that each bump, taken as a
16 um pad, covers a strap of its net, and writes the feed points that sign-off
uses as power sources: five points 3 um apart along each strap under the pad,
since the pad meets the strap along its whole height.

The five VDD bumps of the spine row feed the whole of VDD, that is the spine,
the edge strips, the channels and the east column. M9 is the thinnest of the
top metals in the kit's extraction rules (0.4 ohm a square), so with one VDD
strap under each bump the drop was 3.10% at the workload's power, against the
top's 2.0%, most of it on M9 between the bumps and the spine's north and
south ends. With the M9 straps between the bump columns, the wider M8 bands
and the SRAM's own M5 straps the drop is within the limit on every net (see
the run record of the top, Power grid).
