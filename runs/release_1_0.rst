Release 1.0
===========

Release 1.0 is commit e3846bd. The repository carries no tag for it, so the
release is named by its commit. Its runs were made on a fresh clone of that
commit with an empty ``build/`` (a link to a folder outside the
checkout), one command after the other::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

Both exited with status 0. ``make signoff`` took 8,063 s (2 h 14 min) and
``make handoff`` 145 s. From 09:44, 34 minutes into ``make signoff``, the tiles
of the whole-die DRC (run record Whole-die DRC of the top) ran beside it at
eleven jobs, so the top's sign-off took 5,947 s against 3,882 s alone in the
run record Sign-off with the final limits.

Verdicts
--------

From the log of ``make signoff``::

    signoff run -j 4 --release signoff/amo_slice.toml --out build/signoff/amo_slice
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 66 s
    PASS  drc          3 of 3 items passed, 1075 s
    PASS  mutants      2 of 2 items passed, 1110 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run -j 4 --release signoff/pincoya_amo.toml --out build/signoff/pincoya_amo
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 644 s
    PASS  slack        63 of 63 items passed, 1142 s
    PASS  ir           3 of 3 items passed, 1918 s
    PASS  mutants      2 of 2 items passed, 5766 s
    PASS  drc          3 of 3 items passed, 5947 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pincoya_amo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give ``"verdict": "PASS"`` and ``"release": true``; with
``--release`` nothing may stand open, and ``signoff/pending`` is empty. The
record checks compared every figure of the runs with ``runs/signoff.csv`` and
found them equal, so the layouts signed off are those of the README's figures.

The project's own scripts on the final netlists, in the same command::

    96 passed, 0 failed        flat timing, every mode, SS and FF, by path class
    33 passed, 0 failed        targets (insertion, skew, SLVT, utilization, channels, layers)
    check_floorplan_top: passed
    37 passed, 0 failed        isolation
    19 passed, 0 failed        scan shift, 19 chains
    12 passed, 0 failed        reset from unknown, RTL and netlist
    38 passed, 0 failed        four-state power cut, RTL and netlist, 3,992 of 3,992 registers a slice

From the log of ``make handoff``::

    sign-off: pincoya_amo PASS, its 40 inputs unchanged
    [INFO FLW-0951] lef: amo_slice has 426 signal pins as in the RTL and the final database, 2 supply pins and 12 layers obstructed
    [INFO FLW-0951] lef: pincoya_amo has 2837 signal pins as in the RTL and the final database, 3 supply pins and 14 layers obstructed
    liberty: build/handoff/pincoya_amo/pincoya_amo_slow.lib has 2837 pins and 83 buses as in the RTL
    liberty: build/handoff/amo_slice/amo_slice_fast.lib has 426 pins and 19 buses as in the RTL
    [INFO FLW-0954] upf: 2 domains (TOP, SLICES) and 8 isolation strategies, every element an instance and every interface cell in the libraries
    gds: pincoya_amo places amo_slice 8 times, and amo_slice with its 144 cells draws as in build/handoff/amo_slice/amo_slice.gds

Each of the six Liberty models (three corners a level) was read back with its
pins as in the RTL; two of the six lines are shown.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Setup at SS, slice and top
     - +39.6 ps, +30.9 ps
     - +39.6 ps (0.039552 ns), +30.9 ps (0.030915 ns)
   * - Hold, slice and top
     - +8.7 ps, +9.4 ps
     - +8.7 ps (0.008741 ns), +9.4 ps (0.009354 ns)
   * - Flat setup and hold
     - +30.8 ps, +8.7 ps
     - +30.8 ps (slices_off at SS), +8.7 ps (FF)
   * - Flat clock insertion and skew at SS
     - 417 ps, 31.4 ps
     - 417.4 ps, 31.4 ps over 40,606 sinks
   * - Outline, slice and top
     - 3,496 and 65,450 um2
     - 3,496 and 65,450 um2
   * - Static drop, top
     - VDD 1.616%, VDD_SW 1.213%, VSS 1.210%
     - 1.6156%, 1.2126%, 1.2097%
   * - Static drop, slice
     - VDD_SW 0.313%, VSS 0.204%
     - 0.31343%, 0.20414%
   * - Power on the workload
     - 70.7 mW, 5.426 mW a slice
     - 70.703 mW, 5.4265 mW
   * - DRC
     - none; the top on 141 of 703 windows
     - 0 violations at both levels; the top on 141 of 703 windows, 54,093 stock markers
   * - SLVT share
     - 5.0%, 0.7%, 2.3%
     - 5.00%, 0.69%, 2.29% of 142,316 cells
   * - Bench
     - 4.0 and 1.0 atomics, 1.0 translations a cycle, 10 cycles
     - 4, 1, 1 and 10 cycles at both levels

Every figure equals the README's.

Not run
-------

- CI was not part of the release runs; ``.ci/run`` passed on its own clean
  clone of the release commit, 5 of 5 in 997 s, while ``make signoff`` ran.
- ``make final-paths`` and ``make top-drc-full`` are outside ``make signoff``
  and were not part of these runs; the whole-die DRC has its own record.
