Sign-off with the final limits
==============================

The locked limits gained the outline fixed at RTL freeze as a goal on die area:
the slice at most 3,500 um2 and the top at most 65,500 um2. Both levels were run
whole again at commit e1ea377, which copies those limits in, on the layouts that
the run record Rebuild from a clean checkout rebuilt at commit d54a0b6 (slice
layout of commit 4931c62, top layout of commit 43f28f4). Nothing of the layouts
changed, and every figure equals the one in ``runs/signoff.csv``.

The slice's run took 867 s and the top's 3,882 s, one after the other, at four
jobs each. Beside them ran the first whole-die DRC attempt on the top (run record
Whole-die DRC of the top) and the project's report scripts.

Verdicts
--------

From the runs' logs::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  slack        63 of 63 items passed, 935 s
    PASS  ir           3 of 3 items passed, 1658 s
    PASS  mutants      2 of 2 items passed, 3648 s
    PASS  drc          3 of 3 items passed, 3882 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pincoya_amo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed at both levels with the new limits, and the top's levels
check found the slice's run passed on the same GDS and RTL.

Figures
-------

From the runs' reports:

.. list-table::
   :header-rows: 1

   * - Item
     - Slice
     - Top
   * - Goal ``die_area_um2``
     - 3496 (at most 3500)
     - 65450 (at most 65500)
   * - Setup, func at SS
     - +39.6 ps, ``rsp_pop`` to ``u_reply.head_data[64]``
     - +30.9 ps, ``ls_req_valid`` to ``u_translation.fault_credits[3]``
   * - Hold, worst corner
     - +8.7 ps at FF
     - +9.4 ps at FF
   * - Static drop on VDD
     -
     - 1.6156% (at most 2), at ``clkbuf_leaf_14__10483_`` (340.4, 129.9)
   * - Static drop on VDD_SW
     - 0.31343% (at most 0.4), at ``output287`` (48.1, 50.0)
     - 1.2126% (at most 2), at ``u_slice2`` (221.4, 149.1)
   * - Static drop on VSS
     - 0.20414% (at most 0.4)
     - 1.2097% (at most 2)
   * - Power on the workload, TT
     - 5.426 mW
     - 70.7 mW
   * - DRC
     - 0 violations
     - 0 violations on 141 of 703 windows, 54,093 stock markers
   * - LVS
     - 0 opens of 11,467 nets, 0 shorts
     - 0 opens of 55,997 nets, 0 shorts

With the slice's and the top's drops added and scaled to 1.25 times peak, VDD
reaches 2.02% and VDD_SW 1.91% against the specification's 3%.

Not checked
-----------

The top's DRC deck ran on 141 of its 703 windows, as in every whole run.
