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
   * - Slice columns, west edges
     - 35.046, 111.186, 187.326, 263.466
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
   * - SRAM ``fakeram_256x128``, R0, lower left
     - 342.036, 48.600 (16.720 x 84.000)
   * - Router pin band, west edge
     - 54.5 to 126.4
   * - Load-store pins, east edge
     - 133.6 to 176.9
   * - Register, power control, test pins and ``rclk``, east edge
     - 4.0 to 47.6
   * - ``clk``, ``rst_n``, west edge
     - 6.0, 8.0

The standard cells of the top take about 5,600 um2, 16% of the core that the
macros leave free. The rest of that area serves the spine's wiring.

Macros and pins
---------------

The slices and the SRAM are placed by instance name and fixed before the pins.
The SRAM stands unrotated at the east end of the spine, centred on it, so that
its pin edge (west, M4) faces the translation logic.

The 1,192 router pins go on M4 and M6 along the west edge, two tracks apart,
which gives about 18 pins a micron. Their band is centred on the spine and made
10% taller than the pin count needs, and each router port's pins stay together
in bit order. Each bank's 162 pins go on M5 straight above or below the
matching pins of its slice, so each wire runs through its clamp in the edge
strip without a turn. The SRAM blocks M1 to M4, so the east pins keep out of
its height: load-store above it, and the register port, power control, test
ports, ``rclk`` and ``rrst_n`` below it. ``clk`` and ``rst_n`` enter at the
southwest corner.

Routing layers
--------------

The top routes signals on M2 to M7. The slices use M1 to M6, and the top
crosses them on M7 only. M8 and M9 carry the top's grid.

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
     - 0.12 um, VDD and VSS pairs at a 5.4 um pitch
   * - M7
     - over each slice
     - 0.544 um, VDD_SW and VSS at an 8.64 um pitch, on the slice's M6 supply straps
   * - M8
     - slice rows
     - 1.6 um, VDD_SW, VSS and VDD repeating every 12 um, VDD_SW nearest the die edge
   * - M8
     - spine
     - 1.6 um, VDD and VSS repeating every 8 um
   * - M8
     - edge strips
     - one 0.7 um VDD and one 0.7 um VSS strap
   * - M9
     - under each bump column
     - three 1.6 um straps 4 um apart

VDD reaches the edge strips and channels over M9 and the VDD straps on M8 that
cross the slice rows. M5 joins M8 through stacked vias. The vias from M5 to M8
and from M6 to M7 use a cut pitch of 0.08 um and those from M8 to M9 0.114 um,
because the default via arrays break the kit's spacing rules there. The
floorplan step stops unless each of VDD, VDD_SW and VSS is in one piece.

Bumps
-----

The bump map is ``flow/pincoya_amo/bumps.csv``: a 40 um array on M9, centred
on the die in x and on the spine in y, with five rows and nine columns over
the block. The row over the spine carries VDD and VSS, the other rows VDD_SW
and VSS, alternating along each row. A VSS bump covers three VSS straps. A
power bump covers a VDD strap between two VDD_SW straps, so every row's bump
lands on its own net. The floorplan step checks that each bump, taken as a
16 um pad, covers a strap of its net, and writes the feed points that sign-off
uses as power sources.
