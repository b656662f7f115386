# Pincoya-AMO

Pincoya-AMO is the global-address translation and remote atomic unit of one
compute tile, in ASAP7 at 1.0625 GHz (941 ps). Four router ports bring load,
store and atomic requests (add, swap, compare-swap, logic, signed and unsigned
min and max), which a crossbar steers to eight atomic slices, one for each
local-store bank. Each slice queues its requests, forwards results between
operations on one word so that they never stall, and returns the word's old
value; the replies leave on their request's port in order. A translation
pipeline looks up a 256-entry segment table in one SRAM for the tile's own
load-store requests, and a register port on its own clock reaches the table.
The slices are one hardened partition, `amo_slice`, placed eight times on the
switched supply VDD_SW; the top level, `pincoya_amo`, stays on VDD and clamps
every slice output.

![The top level, routed](runs/pincoya_amo_final.png)

## Targets and results

Both levels give SIGNOFF PASS in a whole run of the `signoff` command, recorded
in `runs/signoff.csv`: the slice on the layout built from commit 4931c62, and the
top on the layout built from commit 43f28f4 with those slices (run at commit
cc03efa). The RTL is frozen at abff1c1. "Flat" is the project's own flat timing
and target scripts (`make flat-timing check-targets`) on the routed top with the
routed slices. The run records in `runs/` give the details.

| Target | Specification | Measured | Run |
|---|---|---|---|
| CLK at SS (0.63 V, 100 C) | 941 ps | setup +30.9 ps top, +39.6 ps slice, +30.8 ps flat | sign-off of each level, flat |
| Hold at every corner | 8 ps uncertainty | +9.4 ps top, +8.7 ps slice, +8.7 ps flat (FF) | sign-off, flat |
| RCLK, scan shift | 200 MHz async, 100 MHz | met in every mode (shift setup +241.2 ps) | sign-off of the top |
| Port budgets | router 376, load-store 470, banks 330 ps, register port 2.5 ns | met; worst router input +58.9 ps flat | sign-off (sdc, slack), flat |
| Modes | func, slices_off, shift | all three timed at SS, TT and FF | sign-off of the top |
| SLVT share | at most 25% of cells | top 5.0%, slice 0.7%, block 2.3% | flat |
| Clock skew | 100 ps | 31.4 ps flat at SS over 40,606 sinks; top 27 ps | flat, sign-off |
| Clock insertion delay | at most 595 ps | 417 ps flat at SS (the SRAM clock pin latest) | flat |
| Slice utilization | 58% | 58.5% at the floorplan, 66.8% routed | flat |
| Channels | at most 12 um | 7.98 um between slices, 10.42 um to the SRAM | flat |
| Routing layers | slices M6, top M7, M8 and M9 for power | met | flat, sign-off (routing) |
| Static IR drop | 3% at 1.25 times peak: 0.4% slice, 2.0% top at peak | slice 0.31% (VDD_SW); top 1.62% on VDD, 1.21% on VDD_SW and VSS | sign-off of each level |
| DRC | no class of error beyond a stock block's | none at either level | sign-off (drc) |
| Request to reply | at most 13 cycles | 10 cycles | bench `latency` |
| Atomics per cycle | 4 across banks, 1 to one word | 4.0 and 1.0 | bench `workload`, `same_address` |
| Translations per cycle | 1 | 1.0 | bench `workload` |
| Cells (estimates) | 22,000 a slice, 17,000 top | 8,185 a slice at `REPLY_DEPTH` = 24, 24,216 top (synthesized) | First synthesis, sign-off (size) |
| Isolation and scan domains | every VDD_SW net clamped, no chain across domains | 37 of 37 on the routed top | `make check-isolation` |
| Scan | full scan, every chain flushed | 19 chains (16 in the slices, 3 in the top) shift on the routed netlists | `make scan-shift` |
| Control outputs after reset | none unknown | 12 of 12 on the RTL and the routed netlists | `make reset-x` |
| Four-state power cut | outputs known, table intact, correct replies after wake-up | 18 of 18 on the RTL and on the routed netlists | `make power-cut` |

The DRC deck runs on 141 of the top's 703 windows of 10 um, as sign-off draws
them with its default seed; four more draws (seeds 2 to 5, deck alone, on the
same GDS) found no violation either. The slice is checked whole. Power and IR drop are
estimates, since the SRAM has no power model of its own: sign-off counts it at
its Liberty power on the workload plus the specification's 2.5 mW (5.5 mW in
all). Paths through the SRAM are timed with its typical view and a derate.


## What is closed and what is open

Closed:

- Both levels give SIGNOFF PASS in their whole sign-off runs (every check, DRC
  and LVS included), recorded in `runs/signoff.csv`, and the project's own
  scripts pass on the routed netlists: flat timing (96 of 96), the targets
  (33 of 33), isolation, scan shift, reset from unknown and the four-state
  power cut.
- The top's static IR drop, 3.10% on VDD before, is 1.62% after M9 straps
  were added between the bump columns and the SRAM got its own M5 grid
  (`runs/pincoya_amo_power_grid.rst`).
- The global route of the placed top has no overflow in the spine (review
  item R3).
- The slice takes the shared scan scripts in `flow/scan/`.
- RTL freeze is declared in the design plan (section RTL freeze) at commit abff1c1
  with the measured outline: slice 68.148 x 51.3 um at 58.5% utilization,
  channels of 7.98 um, a 70.2 um spine and a 361.8 x 180.9 um die.
- CI (`make ci`) passes on a clean checkout, in 12 minutes at commit d54a0b6.
- The specification, the design-review record, the protocol models and their
  findings, the RTL at full size, the testbench (twelve runs, all passing, with
  line and branch coverage of 98.8% and 97.4% and every drawn mutant caught), the
  constraints of every mode, and both levels' flows from RTL to GDS.

Open:

- `signoff/pending` is empty.
- The DRC deck has not been run on every window of the top: five draws of 141
  of its 703 windows each, which may overlap, found no violation, and the
  windows that none of them drew are unchecked.
- The power-cut test builds its check of the slices' state from the same list
  of storage cells as the forces that cut them. That list is checked against
  the kit's names of its storage cells and must cover every instance, but a
  flip-flop that both the timing libraries and the names missed would go
  unseen.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
`signoff` command whole on each and then the project's own scripts; on a clean
clone of commit d54a0b6 it passed in 85 minutes on 15 cores
(`runs/clean_rebuild.rst`), most of it the top's sign-off (62 minutes).

## Use

The design sign-off is the installed `signoff` command, which the project
needs beside the synthesis, place-and-route, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its
ASAP7 platform, Verilator, KLayout and, for `make model`, Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `.ci/run`, which runs `signoff run signoff/pincoya_amo.toml --only lock,design,bench,mutants,coverage`, the same function checks of the slice, the slice's flow to placement with equivalence, its floorplan and scan check and `signoff run --early`, the slice's views, and the top's flow to placement with `signoff run --early` |
| `tb/run.sh` | Builds the testbench and runs its twelve runs |
| `make model` | Runs the two protocol models (outside CI) |
| `make signoff-slice` | The slice from RTL to GDS and views, then its whole sign-off |
| `make top-signoff` | The top from RTL to GDS, then its whole sign-off |
| `make signoff` | Both levels from RTL to GDS with their whole sign-off, then flat timing, the targets, isolation, scan shift, reset from unknown and the power cut on the final netlists |

Build outputs go to `build/`, which should be a link to a folder outside the
checkout.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, operations, ordering, registers and power control
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases and what covers each
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models and their findings
- [doc/floorplan.rst](doc/floorplan.rst) and [doc/slice_budgets.rst](doc/slice_budgets.rst): the top's floorplan and the slice's port budgets
- [runs/](runs/): the run table (`runs.csv`) and a record of each run that decided something
