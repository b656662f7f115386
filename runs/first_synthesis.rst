First synthesis
===============

Both levels were synthesized at full size at the slow corner (SS, 0.63 V,
100 C) with RVT, LVT and SLVT cells, every register kept with its name and
polarity, before the scan swap. The slice was synthesized at three depths of the
reply buffer to set ``REPLY_DEPTH`` against the statement's estimate of 22,000
cells a slice.

Slice
-----

===========  ======  ==========  ===========  ==========================
REPLY_DEPTH  Cells   Area (um2)  Flip-flops   RVT / LVT / SLVT (% cells)
===========  ======  ==========  ===========  ==========================
8            6,240   1,093.6     2,605        90.7 / 5.9 / 3.4
16           7,292   1,344.8     3,299        93.1 / 2.9 / 3.9
24           8,185   1,588.9     3,992        93.4 / 4.9 / 1.7
===========  ======  ==========  ===========  ==========================

Depth 24, the top of the accepted range, comes nearest the estimate and is the
design's value. The slice still holds 8,185 cells against 22,000, a shortfall of
13,815 cells (63%). The plan's itemized count (about 3,300 flip-flops and 10,000
to 13,000 cells) anticipated most of it. The flip-flop count matches the plan,
and the rest of the difference is combinational logic that came out smaller
than itemized. No logic was added to reach the estimate.

Top level
---------

The top synthesized to 24,258 cells, 8,856 of them flip-flops, with the slices
and the SRAM as macros. That is 43% over the estimate of 17,000 cells, and well
within the sign-off's bar of 1.5 times the locked 34,000. Two causes stand out.
The west strip holds more registers than planned (two request entries a port,
a reply output register with a four-entry skid buffer a port, and the
translation's 206-bit transport register and 8-entry output FIFO), and about
4,100 inverters follow flip-flops whose only output is inverted, because
synthesis keeps each register's polarity for the scan swap and the
register-by-register comparison.

Whole block
-----------

Top and eight slices come to 89,738 synthesized cells, against the statement's
estimate of about 193,000 placed instances. Placement, the clock trees, repair
buffers, taps and fill add to that count.

These figures come from the synthesis runs of ``make counts-slice`` and
``make top-synth`` at commit c5fdd7b.
