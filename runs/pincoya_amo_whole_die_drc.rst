Whole-die DRC of the top
========================

Sign-off runs the flow's KLayout deck on 141 of the top's 703 windows of 10 um,
so most of the layout that goes to hand-off had never been checked. This run
takes the platform's deck over the whole merged GDS of the top: the layout of
the release run of commit e3846bd (run record Release 1.0), whose sign-off
figures equal those in ``runs/signoff.csv``. The rules with markers are held to
those that the same run's sign-off met in its windows (13 rules, 54,093
markers).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - The deck once over the whole GDS
     - Stopped after 82 minutes in the latch-up rule ACTIVE.LUP.1, with 43 of
       its 272 rule outputs written, about two cores busy and 12.6 GB resident.
       The report is written only at the end, so nothing was kept.
   * - Six strips of 60.3 um, side by side
     - Stopped after 37 minutes, all six in ACTIVE.LUP.1 with 43 outputs
       written, 2.7 to 6.5 GB each.
   * - 190 tiles of 20 um, twelve at a time, on the layout of the clean
       rebuild of commit d54a0b6
     - Stopped after 77 of 190 tiles, when the build folder was lost with the
       machine. The first 22 tiles held 3,364 markers, all in the 13 known
       rules.
   * - 190 tiles of 20 um, eleven at a time, on the layout of release 1.0,
       beside its sign-off (the steps of the release commit's ``make
       top-drc-full`` run by hand, since ``make signoff`` was running in the
       same checkout)
     - Finished in 10,458 s (2 h 54 min), every tile's deck with exit status
       0. The summary found 24,784 markers in 17 rules, four of them beyond
       the known 13; the second pass below judged those.

ACTIVE.LUP.1 grows every active area that forms a device by 30 um and keeps
what touches no substrate contact. Its cost grows much faster than the area
checked: on clips of the same GDS it took 88 s at 24 um square (the whole deck
394 s, 1.3 GB) and more than five minutes at 34 um square. Tiles keep it cheap,
and the total over the die stays near that of 10 um windows (107 s for a 14 um
clip, 703 of them).

Method
------

``make top-drc-full`` cuts the die into 19 x 10 tiles of 20 um, each clipped
with a 2 um margin on every side (``flow/pincoya_amo/drc_tiles.py``), and runs
the deck unchanged on each. The deck works on the hierarchy and reports a
marker in the cell that holds it, so ``flow/pincoya_amo/drc_summary.py`` places
each marker through every placement of its cell and counts it in the one tile
whose own span holds its centre. Markers in a margin are left to the tile
beside it, which checks that place with its own margin around it, and the cut
edges in the margins break rules that the uncut layout keeps. The rules with
markers are then held to those that sign-off's windows met on the same GDS
and judged as broken by stock blocks too. A 2 um margin is wider than every
spacing and enclosure rule of the deck, but not than the latch-up rule's
30 um, so a tile could report a latch-up marker that the whole die would not.
Any such marker fails the summary as a rule beyond the known set.

The first summary found markers of four rules that sign-off's windows had not
met. Each was traced to its cause:

- ACTIVE.LUP.1, four markers, one for each kind of device in each of
  tile_7_1 and tile_7_7. Each covers the whole clip of ``u_slice5`` or
  ``u_slice1`` in its tile, slice x 26.784 to 50.784 um. The slice's tap cells
  stand in columns at x 1.080, 26.028, 50.976 and 66.960 um
  (``TAPCELL_ASAP7_75t_R`` in the slice's final DEF), so these two clips fall
  between two columns and hold no substrate contact, while the uncut layout
  has one 0.5 um to the west and 0.2 um to the east. It is the tiling, not the
  layout.
- LIG.LISD.S.7 (8 markers), in ``TIEHIx1_ASAP7_75t_L``, and LIG.SDT.S.8 (3)
  and V1.S.4 (6), in ``DFFASRHQNx1_ASAP7_75t_R``. The deck reports them inside
  the kit's cells, in the cells' own coordinates; the cells are placed as the
  kit draws them.

``make top-drc-judge``, the second pass that ``make top-drc-full`` now ends
with, turns both findings into checks rather than waivers. Each tile with a
latch-up marker is cut again with a margin of 8 um, so that its 36 um clip
holds a tap column of any slice in it, and the deck runs on it unchanged; its
report stands in for the tile's first one, and a latch-up marker that stays
still fails. Adding layout only adds contacts, so a device that the wider clip
clears is clear in the whole die. Each kit cell that holds markers of a rule
beyond the known set is written alone from the kit's GDS
(``flow/pincoya_amo/drc_cells.py``) and the deck runs on it; a marker counts
apart as the kit cell's own only where the deck reports the same rule at the
same place on the lone cell, and any other marker of the rule still fails.

Result
------

``make top-drc-judge`` at commit 3cc29bd, on the 190 tiles' reports, took 2,318 s (39 min), nearly
all of it the deck on the two tiles cut again, and exited with status 0. Its
summary, ``build/top/drc_tiles/summary.txt``, with the two rule names that the deck
writes with their descriptions shortened::

    drc: 190 tiles read, 2 of them cut again with a wider margin, 456103 markers in their margins left to their neighbours
    drc: 24692 markers in 13 rules
      V7.M8.AUX.2         13036   first at (14.880, 11.660) polygon in VIA_via7_8_120_1800_2_1_80_80
      M4.S.5               6292   first at (37.529, 19.998) edge in amo_slice$1
      V6.M7.AUX.2          1528   first at (55.368, 15.877) polygon in VIA_via6_7_544_288_3_7_80_80
      M1.S.2                889   first at (39.025, 13.045) polygon in SDFHx1_ASAP7_75t_R:r180
      LIG.S.4-5             769   first at (38.860, 13.120) polygon in SDFHx1_ASAP7_75t_R:r180
      M5.S.5                766   first at (51.048, 19.678) edge in amo_slice$2
      V5.M6.AUX.2           635   first at (12.180, 15.740) polygon in VIA_VIA56_2_1_80_80
      M4.S.3                275   first at (58.333, 11.283) edge in amo_slice$2
      GATE.S.1              165   first at (286.767, 2.754) polygon in pincoya_amo$15
      V4.M5.AUX.2           109   first at (58.039, 6.210) polygon in VIA_VIA45_1_2_58_58:m0
      M4.S.4                 99   first at (69.008, 20.529) edge in amo_slice$21
      V0.S.1                 83   first at (56.620, 29.758) polygon in ICGx1_ASAP7_75t_R:m0
      V2.M3.AUX.2            46   first at (58.068, 5.670) polygon in VIA_VIA23_1_3_36_36:m0
    drc: LIG.LISD.S.7... has 8 markers inside kit cells, each also on the cell drawn alone
    drc: V1.S.4 has 6 markers inside kit cells, each also on the cell drawn alone
    drc: LIG.SDT.S.8... has 3 markers inside kit cells, each also on the cell drawn alone
    drc: every rule with markers is among the 13 known rules

Every marker lies in the 13 rules that sign-off's windows met on the same GDS
and that sign-off itself counts as broken by stock blocks too (V2.M3.AUX.2,
V4.M5.AUX.2 to V7.M8.AUX.2, M4.S.3 to M4.S.5, M5.S.5, M1.S.2, LIG.S.4-5,
GATE.S.1 and V0.S.1), or is one of the 17 markers of three rules that the kit
cells ``TIEHIx1_ASAP7_75t_L`` and ``DFFASRHQNx1_ASAP7_75t_R`` break by
themselves. No class of error beyond a
stock block's remains, so nothing was changed in the layout.

The two tiles cut again report 71 fewer markers of the known rules in their
spans than their first reports did (24,763 before, 24,692 after, over the die):
a cut 2 um from a span also makes markers of those rules inside it, so the
counts of the known rules are an upper bound.

Seen failing
------------

On the reports of the first 90 tiles, before the second pass, the summary with
the known rules alone exited with status 1 (the deck names two of these rules
with their descriptions, shortened here)::

    drc: ACTIVE.LUP.1 has 2 markers and is not among the 13 known rules
    drc: LIG.LISD.S.7... has 8 markers and is not among the 13 known rules
    drc: LIG.SDT.S.8... has 3 markers and is not among the 13 known rules
    drc: V1.S.4 has 6 markers and is not among the 13 known rules

With the lone-cell report of ``TIEHIx1_ASAP7_75t_L`` swapped for that of
``DFFASRHQNx1_ASAP7_75t_R``, so that the shapes no longer match, the same
summary with ``--cells`` kept the 8 LIG.LISD.S.7 markers and exited with
status 1, while the markers of the other two rules, whose cell report was
right, counted apart.

Not checked
-----------

- The latch-up rule is judged on clips of 24 um, and of 36 um for the two tiles
  cut again, not on the die as one piece. A marker in a clip would stand; a
  device that a clip clears is clear in the whole die.
- The SRAM is drawn as its LEF's outline and pins, as in sign-off, so its
  inside is not checked.
- The slice's own GDS was not run through the deck whole; its eight copies
  were checked as placed in the top, in the tiles over them.


Release 1.1
-----------

The same ``make top-drc-full``, unchanged, ran on the layout of the release
run of commit fbd9250 (run record Release 1.1), in that run's clean clone
after ``make signoff`` and ``make handoff``, at ten tiles at a time
(``TOP_DRC_JOBS=10``; for its first 50 minutes release 1.0's rebuild ran beside
it). It exited with status 0 in 5,404 s (1 h 30 min). The rules with markers
are held to the 16 rules that the release run's sign-off met in its windows
(51,734 markers).

The first pass found 25,077 markers in 17 rules: four latch-up markers
(ACTIVE.LUP.1) in tile_7_1 and tile_7_7 again, over the slices' clips
between two tap columns, and markers of rules beyond the known set inside
three kit cells, ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L`` and
``DFFASRHQNx1_ASAP7_75t_R``. The second pass cut the two tiles again with the
wider margin and ran the deck on the three cells drawn alone. Its summary,
``build/top/drc_tiles/summary.txt``, with the two rule names that the deck
writes with their descriptions shortened::

    drc: 190 tiles read, 2 of them cut again with a wider margin, 444463 markers in their margins left to their neighbours
    drc: 24807 markers in 14 rules
      V7.M8.AUX.2         13519   first at (14.880, 11.660) polygon in VIA_via7_8_120_1800_2_1_80_80
      M4.S.5               5906   first at (38.897, 13.902) edge in amo_slice$1
      V6.M7.AUX.2          1598   first at (70.488, 15.493) polygon in VIA_via6_7_544_288_3_7_80_80
      M5.S.5                918   first at (46.728, 19.102) edge in amo_slice$2
      M1.S.2                857   first at (39.521, 13.045) polygon in SDFHx1_ASAP7_75t_R:m0
      LIG.S.4-5             749   first at (39.686, 13.120) polygon in SDFHx1_ASAP7_75t_R:m0
      V5.M6.AUX.2           635   first at (12.180, 15.740) polygon in VIA_VIA56_2_1_80_80
      M4.S.3                166   first at (68.993, 6.963) edge in amo_slice$3
      V0.S.1                134   first at (56.000, 6.537) polygon in TIELOx1_ASAP7_75t_L
      GATE.S.1              121   first at (73.845, 56.565) polygon in pincoya_amo$42
      V4.M5.AUX.2           100   first at (58.039, 6.210) polygon in VIA_VIA45_1_2_58_58:m0
      M4.S.4                 56   first at (63.593, 37.203) edge in amo_slice$21
      V2.M3.AUX.2            42   first at (58.068, 5.130) polygon in VIA_VIA23_1_3_36_36:m0
      V1.S.4                  6   first at (336.158, 30.879) edge-pair in DFFASRHQNx1_ASAP7_75t_R:r0
    drc: LIG.LISD.S.7... has 44 markers inside kit cells, each also on the cell drawn alone
    drc: LIG.SDT.S.8... has 3 markers inside kit cells, each also on the cell drawn alone
    drc: every rule with markers is among the 16 known rules

Against release 1.0 the die has 115 more markers of the known rules (24,807
against 24,692), and the tie cells' own LIG.LISD.S.7 markers rose from 8 to
44, as the layout of release 1.1 places more tie cells; V1.S.4, which release
1.0's windows had not met, is among the 16 rules that release 1.1's windows
met. No class of error beyond a stock block's remains in the layout of
release 1.1, so nothing was changed in it. What the section Not checked says
holds for this run too.
