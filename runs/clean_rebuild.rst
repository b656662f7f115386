Rebuild from a clean checkout
=============================

``make signoff`` was run on a fresh clone of commit d54a0b6, with ``build/``
linked to an empty folder. It rebuilt both levels from the RTL to GDS, ran the
``signoff`` command whole on each, then the project's flat timing, target
scripts and acceptance tests on the final netlists, and ended with exit status
0 after 5,122 s (85 minutes) on a 15-core machine.

Other work ran beside it: CI on another clean clone (8 threads) for its first
12 minutes, and the extra DRC draws below (8 threads) from its 26th minute on.
The slice's flow and sign-off use 4 threads, the top's flow 8 and the top's
sign-off 4, as the Makefiles pin them.

The layouts are those of the recorded sign-off runs (slice flow of commit
4931c62, top flow of commit 43f28f4): no flow input has changed since, and the
sign-off figures below equal the recorded ones in ``runs/signoff.csv``.

Parts and their times
---------------------

Times come from the output files' dates in the build folder.

=================================================================  =========
Part                                                               Minutes
=================================================================  =========
Slice: synthesis, floorplan, placement, tree, route, views, GDS    1.2
Slice: ``signoff run`` whole                                        13.1
Top: synthesis to GDS with the slices merged                        2.0
Top: ``signoff run`` whole                                          62.3
Flat timing, targets, isolation, scan shift, reset, power cut      6.8
=================================================================  =========

The top's sign-off is mostly its DRC deck (3,735 s into the run when it
ended) and the mutants (3,499 s), which run side by side with the other
checks.

Verdicts
--------

From the run's log::

    SIGNOFF PASS amo_slice: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  slack        63 of 63 items passed, 550 s
    PASS  ir           3 of 3 items passed, 1824 s
    PASS  gatesim      24 of 24 items passed, 2222 s
    PASS  drc          3 of 3 items passed, 3735 s
    SIGNOFF PASS pincoya_amo: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    96 passed, 0 failed        (flat timing)
    33 passed, 0 failed        (targets)
    37 passed, 0 failed        (isolation)
    19 passed, 0 failed        (scan shift)
    12 passed, 0 failed        (reset from unknown)
    36 passed, 0 failed        (power cut, RTL and routed netlists)

The lock check reads not applicable here because the clone has no locked
limits beside it to compare with; the recorded runs compared them.

Top figures of this run: setup slack +30.9 ps (func, SS), hold slack +9.4 ps
(FF), shift setup +241.2 ps, static drop 1.62% on VDD (11.3 mV), power
70.7 mW on the workload, clock latency 397 ps, skew 27 ps.

Further DRC draws of the top
----------------------------

Sign-off runs the DRC deck on 141 of the top's 703 windows, drawn by its
seed. The deck alone was run on the same GDS with seeds 2 to 5
(``signoff run -j 8 signoff/pincoya_amo.toml --only drc --seed N``), each a
draw of 141 windows that may overlap the others:

=======  ==========  ========================================  ======
Seed     Violations  Markers in rules that stock blocks break  Time
=======  ==========  ========================================  ======
default  0           54,093                                    3,735 s (in the whole run, at 4 threads)
2        0           53,904                                    1,194 s
3        0           55,266                                    1,241 s
4        0           52,397                                    1,300 s
5        0           54,364                                    1,242 s
=======  ==========  ========================================  ======

Each of these runs is no sign-off, by the command's own verdict (PARTIAL),
since it runs one check alone. How many distinct windows the five draws cover
together was not counted.
