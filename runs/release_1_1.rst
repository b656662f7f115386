Release 1.1
===========

Release 1.1 is commit fbd9250. The repository carries no tag for it, so the
release is named by its commit. Its design and flow equal those of commit
edf97a3, on which the record run of the run record Power and area recovery
(section Sign-off of release 1.1) was made; fbd9250 adds the figures of that
run to ``runs/signoff.csv``.

The release runs were made on a fresh clone of fbd9250 with an empty
``build/`` (a link to a folder outside the checkout), one command after the
other::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
    make handoff

Both exited with status 0. ``make signoff`` took 1,992 s (33 min) and ``make
handoff`` 35 s, on a 15-core machine; in the first 727 s of ``make signoff``,
``.ci/run`` ran beside it at the lowest priority on its own clone (section
Not run). ``make signoff`` builds both levels from RTL, runs ``signoff run
--release`` of the slice and then of the top, and then the project's own
scripts on the final netlists.

Verdicts
--------

From the log of ``make signoff``::

    signoff run -j 12 --release signoff/amo_slice.toml --out build/signoff/amo_slice
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        30 of 30 items passed, 48 s
    PASS  lvs          7 of 7 items passed, 63 s
    PASS  equiv        5 of 5 items passed, 73 s
    PASS  power        3 of 3 items passed, 259 s
    PASS  ir           2 of 2 items passed, 272 s
    PASS  drc          3 of 3 items passed, 273 s
    PASS  mutants      2 of 2 items passed, 292 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run -j 12 --release signoff/pincoya_amo.toml --out build/signoff/pincoya_amo
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        63 of 63 items passed, 200 s
    PASS  lvs          7 of 7 items passed, 436 s
    PASS  power        4 of 4 items passed, 459 s
    PASS  ir           3 of 3 items passed, 676 s
    PASS  clocks       24 of 24 items passed, 1091 s
    PASS  drc          3 of 3 items passed, 1207 s
    PASS  mutants      2 of 2 items passed, 1242 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pincoya_amo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check of both runs passed too; the lines above are a selection.
Both reports give ``"verdict": "PASS"`` and ``"release": true``; with
``--release`` nothing may stand open, and ``signoff/pending`` is empty. The
goals checks are the release 1.1 targets of the design plan (the slice's
power and cell area, and the top's power, cell area and outline among them).
The record checks compared every figure of the runs with ``runs/signoff.csv``
and found them equal, so the layouts signed off are those of the README's
figures.

The project's own scripts on the final netlists, in the same command::

    96 passed, 0 failed        flat timing, every mode, SS and FF, by path class
    33 passed, 0 failed        targets (insertion, skew, SLVT, utilization, channels, layers)
    check_floorplan_top: passed
    37 passed, 0 failed        isolation
    19 passed, 0 failed        scan shift, 19 chains
    12 passed, 0 failed        reset from unknown, RTL and netlist
    38 passed, 0 failed        four-state power cut, RTL and netlist, 3,994 of 3,994 registers a slice
    PASS functional instances 118,447 (at most 125,000)

From the log of ``make handoff``::

    sign-off: pincoya_amo PASS, its 40 inputs unchanged
    [INFO FLW-0950] bumps: 45 bumps, each on an M9 strap of its net (VDD_SW 20, VSS 20, VDD 5)
    [INFO FLW-0951] lef: amo_slice has 426 signal pins as in the RTL and the final database, 2 supply pins and 12 layers obstructed
    [INFO FLW-0951] lef: pincoya_amo has 2837 signal pins as in the RTL and the final database, 3 supply pins and 14 layers obstructed
    liberty: build/handoff/pincoya_amo/pincoya_amo_slow.lib has 2837 pins and 83 buses as in the RTL
    liberty: build/handoff/amo_slice/amo_slice_fast.lib has 426 pins and 19 buses as in the RTL
    [INFO FLW-0954] upf: 2 domains (TOP, SLICES) and 8 isolation strategies, every element an instance and every interface cell in the libraries
    gds: pincoya_amo places amo_slice 8 times, and amo_slice with its 159 cells draws as in build/handoff/amo_slice/amo_slice.gds

Each of the six Liberty models (three corners a level) was read back with its
pins as in the RTL; two of the six lines are shown. The three SPEF files of
the top are one extraction, since one set of RC rules serves every corner.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README (record run, commit edf97a3)
     - Release run (commit fbd9250)
   * - Block power on the workload
     - 60.05 mW
     - 60.05 mW
   * - Slice power on the workload
     - 4.551 mW
     - 4.5514 mW
   * - Functional placed instances of the block
     - 118,447
     - 118,447
   * - Cell area, slice and top
     - 2,034.1 and 6,076.8 um2
     - 2,034.1 and 6,076.8 um2
   * - Setup at SS, top, slice and flat
     - +61.2, +52.0, +47.7 ps
     - +61.2 ps (0.061152 ns), +52.0 ps (0.052049 ns), +47.7 ps (func and
       slices_off at SS)
   * - Hold, top, slice and flat
     - +8.8, +5.4, +5.8 ps
     - +8.8 ps (0.008841 ns), +5.4 ps (0.005355 ns), +5.8 ps (FF)
   * - Static drop at peak, top
     - VDD 1.382%, VDD_SW 1.017%, VSS 1.136%
     - 1.3819%, 1.017%, 1.1356%
   * - Static drop at peak, slice
     - VDD_SW 0.245%, VSS 0.203%
     - 0.24471%, 0.20271%
   * - Static drop at 1.25 times peak, both levels added
     - VDD 1.73%, VDD_SW 1.58%
     - 1.73%, 1.58%
   * - SLVT share of the block
     - 2.2%
     - 2.24% of 118,447 cells (top 3.48%, slice 1.60%)
   * - Flat clock insertion and skew at SS
     - 418 ps, 41.9 ps
     - 417.8 ps, 41.9 ps over 40,622 sinks
   * - Outline, slice and top
     - 68.148 x 51.3 um, 361.8 x 180.9 um
     - 3,496 and 65,450 um2 (``die_area_um2``)
   * - Bench
     - 4.0 and 1.0 atomics, 1.0 translations a cycle, 10 cycles
     - 4, 1, 1 and 10 cycles at both levels
   * - Mutants caught, slice and top
     - 27 of 30 and 19 of 20; 30 of 30 and 20 of 20
     - the same, with the same four survivors in the slice
   * - DRC
     - none judged; 51,734 markers in 16 stock rules at the top
     - 0 violations at both levels; the top on 141 of 703 windows with
       51,734 stock markers in 16 rules, the slice on 36 of 42 with 15,302
       in 11

Every figure equals the README's.

Release 1.0 rebuilt
-------------------

Release 1.0 stays buildable from its commit: on a fresh clone of e3846bd with
an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--release`` (which at that
commit runs each level's sign-off at four jobs) exited with status 0 in
3,872 s, beside the whole-die DRC of release 1.1 (run record Whole-die DRC of
the top), with::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pincoya_amo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the project's scripts on its final netlists passing as in the run record
Release 1.0 (flat timing 96 of 96, targets 33 of 33, the top's floorplan
check, isolation 37 of 37, scan shift 19 of 19, reset 12 of 12, power cut 38
of 38). Its record checks compared every figure with that commit's
``runs/signoff.csv`` and found them equal.

Not run
-------

- CI was not part of the release runs. ``.ci/run`` passed on its own clean
  clone of commit b64f70d, 5 of 5 in 727 s, beside ``make signoff``. The
  commits after b64f70d change only the README and this record.
- ``make final-paths``, ``make power-groups`` and ``make top-drc-full`` are
  outside ``make signoff`` and were not part of these runs. ``make
  top-drc-full`` ran afterwards in the same clone, on the layout of this run
  (run record Whole-die DRC of the top, section Release 1.1).
