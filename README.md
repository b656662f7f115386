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

<img src="runs/pincoya_amo_final.png" alt="The top level, routed" width="450">

Release 1.0 is commit e3846bd (run record Release 1.0), and it is the release
that is signed off. Releases are named by their commit, since the repository
carries no tags. The commits after it work towards release 1.1, which takes
power and area out of the block at the same speed, outline and function
(section Release 1.1). Release 1.1 is not signed off.

## Targets and results of release 1.0

Both levels give SIGNOFF PASS in whole runs of the `signoff` command with the
final limits, the outline goals included, at commit e1ea377: the slice on its
layout from commit 4931c62 and the top on its layout from commit 43f28f4, both
rebuilt unchanged from a clean clone of commit d54a0b6 (run record Rebuild from
a clean checkout). Their figures are in `runs/signoff.csv` as of the release
commit e3846bd; the file now holds the figures of the run in section Release
1.1. "Flat" is the project's own flat timing and target scripts (`make
flat-timing check-targets`) on the routed top with the routed slices, in that
rebuild. The
release runs, `signoff run --release` of both levels through `make signoff` on
a clean clone of the release commit e3846bd, gave every figure again (run
record Release 1.0).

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
| Channels | at most 12 um | 7.98 um between slices, 10.42 um to the SRAM | flat, top floorplan check |
| Outline (goal) | slice 3,500 um2, top 65,500 um2 | 3,496 um2 (68.148 x 51.3 um), 65,450 um2 (361.8 x 180.9 um) | sign-off (goals) |
| Routing layers | slices M6, top M7, M8 and M9 for power | met | flat, sign-off (routing), top floorplan check |
| Static IR drop | 3% at 1.25 times peak, on VDD and VDD_SW | VDD 2.02%, VDD_SW 1.91% (both levels added, see below) | sign-off of each level |
| DRC | no class of error beyond a stock block's | none at either level in sign-off (the top on 141 of its 703 windows); the whole top in 190 tiles: every marker in the 13 rules that stock blocks break, or the kit cells' own | sign-off (drc), run record Whole-die DRC of the top |
| Request to reply | at most 13 cycles | 10 cycles | bench `latency` |
| Atomics per cycle | 4 across banks, 1 to one word | 4.0 and 1.0 | bench `workload`, `same_address` |
| Translations per cycle | 1 | 1.0 | bench `workload` |
| Cells (estimates) | 22,000 a slice, 17,000 top, about 193,000 placed | synthesized 8,185 a slice at `REPLY_DEPTH` = 24 and 24,216 top; placed 142,316 functional, 386,427 in all | sign-off (size), run record Placed instances of the final route |
| Isolation and scan domains | every VDD_SW net clamped, no chain across domains | 37 of 37 on the routed top | `make check-isolation` |
| Scan | full scan, every chain flushed | 19 chains (16 in the slices, 3 in the top) shift on the routed netlists | `make scan-shift` |
| Control outputs after reset | none unknown | 12 of 12 on the RTL and the routed netlists | `make reset-x` |
| Four-state power cut | outputs known, table intact, correct replies after wake-up | 38 of 38 on the RTL and the routed netlists, each slice's 3,992 flip-flops cut | `make power-cut` |

### IR drop at 1.25 times peak

The drops of the two levels add, and static drop scales with the current. Each
rail's sum of the slice's and the top's worst drop at peak, from the sign-off
runs above, is scaled by 1.25 and held to the specification's 3%. The slice has
no VDD. The SRAM counts at its Liberty power on the workload (3.03 mW) plus the
specification's 2.5 mW, 5.53 mW in all, and every slice copy counts at slice 0's
power (5.426 mW), so the top's VDD and VDD_SW figures are overstated.

| Rail | Slice at peak | Top at peak | Sum | At 1.25 times peak | Limit |
|---|---|---|---|---|---|
| VDD | none | 1.616% | 1.616% | 2.02% | 3% |
| VDD_SW | 0.313% | 1.213% | 1.526% | 1.91% | 3% |
| VSS | 0.204% | 1.210% | 1.414% | 1.77% | none stated |

### Size

The routed block holds 386,427 placed instances: 142,316 functional ones
(89,238 logic, 28,596 repair buffers and inverters, 20,979 hold buffers, 3,503
in the clock tree), the SRAM, 11,655 taps and 232,455 fill and decap cells (run
record Placed instances of the final route). Without fill and decap that is about
154,000, 20% under the statement's estimate of 193,000: the slices hold the
itemized logic, half their estimate, while the top's repair and hold buffers
put it at three times its own. The design plan, section Cells, gives the cause.
No logic was added to reach a size.

Power and IR drop are estimates, since the SRAM has no power model of its own.
Paths through the SRAM are timed with its typical view and a derate.

## Release 1.1

Release 1.1 has targets of its own, on top of all of release 1.0's (design
plan, Targets of release 1.1). The run record Power and area recovery traces
where release 1.0's power and cells go and records the attempts. Commit
b613e9e holds hold repair at a 5 ps margin with the kit's delay cells, a 25 ps
hold budget on the slice's request inputs from what the top delivers, the
top's placement buffers with over 235 ps of setup slack rebuilt after the
clock tree, hold repaired once on the global routes, and the slice held at its
released outline. Its figures come from whole runs with `--record` on a clean
clone: the layouts of commit b613e9e, judged at commit 98baf10, which only
drops the pending row of the slice's met area (run record Power and area
recovery, section Sign-off of the recovery). Both levels give SIGNOFF OPEN,
open only on the goals below.

| Figure | Release 1.1 target | Release 1.0 (commit e3846bd) | Commit 98baf10 | State |
|---|---|---|---|---|
| Block power on the workload | at most 65.0 mW | 70.70 mW | 68.37 mW | open |
| Slice power on the workload | at most 5.00 mW | 5.426 mW | 5.227 mW | open |
| Functional placed instances of the block | at most 125,000 | 142,316 | 129,233 | open |
| Slice cell area | at most 2,040 um2 | 2,149.8 um2 | 2,034.1 um2 | met |
| Top cell area | at most 6,900 um2 | 7,263.6 um2 | 7,000.4 um2 | open |
| Setup at SS | at least +25 ps at each level | +30.9 top, +39.6 slice, +30.8 flat | +47.8 top, +38.9 slice, +38.8 flat | held |
| Hold at FF, 8 ps uncertainty | not negative | +9.4 top, +8.7 slice, +8.7 flat | +5.5 top, +5.5 slice, +0.6 flat | held |
| Static IR drop at 1.25 times peak | at most 3% | VDD 2.02%, VDD_SW 1.91% | VDD 1.89%, VDD_SW 1.83% | held |
| SLVT share | under 25% | 2.3% of the block | 3.1% of the block | held |
| Outline | as released | slice 68.148 x 51.3 um, top 361.8 x 180.9 um | the same | held |
| Project's scripts on the final netlists | pass | all | flat timing 96 of 96, targets 33 of 33, floorplan, isolation 37 of 37, scan 19 of 19, reset 12 of 12, power cut 38 of 38 | held |

The SRAM counts at its Liberty power plus the locked 2.5 mW in every run, so
its part of the block's power (5.53 mW) does not move. What limits the open
targets:

- Block power. The top's own cells and the SRAM's Liberty power come to 24.05
  mW, 38% of it in repair buffers, mostly the switching of the wires that they
  drive, and the eight slices to 41.82 mW. Freeing the platform's small logic cells (attempt
  3) brought the slice to 4.971 mW and the block to 65.9 mW, but cost 6,472
  instances and moved the slice's outline.
- Slice power. Registers and their clock take 3.1 mW of it in a pipeline that
  the workload fills every cycle. Only the small logic cells met the target.
- Instances and top area. The placement's timing-driven buffering and the
  repairs on the global routes put back most of the rebuilt buffer trees, and
  the port registers' late clock leaves about 1,300 ends of the router and
  load-store inputs to pad.

## What is closed and what is open

Closed:

- Release 1.0: both levels give SIGNOFF PASS in whole sign-off runs with the
  final limits (every check, DRC and LVS included), and the project's own
  scripts pass on the routed netlists: flat timing (96 of 96), the targets (33
  of 33), the top's floorplan check, isolation, scan shift, reset from unknown
  and the four-state power cut.
- The causes of release 1.0's power and cells: power by group at each level,
  the hold buffers traced to their causes, the repair buffers of the top and
  the inverters behind its flip-flops (run record Power and area recovery).
- The findings of the review before hand-off, H1 to H5 in the design review
  record: the placed top is held to its floorplan targets in CI, the whole die
  of the top has been through the DRC deck, the power cut's storage count is
  held to synthesis, the IR drop is stated against the limit as above, and the
  placed size is counted.
- The whole-die DRC of the top (`make top-drc-full`, outside CI, on the layout
  of release 1.0; run record Whole-die DRC of the top): 190 tiles of 20 um in
  2 h 54 min, then a second pass. Every marker lies in the 13 rules that
  sign-off's windows met and that stock blocks break too, except 17 markers of
  three rules inside the kit cells `TIEHIx1_ASAP7_75t_L` and
  `DFFASRHQNx1_ASAP7_75t_R`, which the deck also reports on each cell alone.
  Two tiles' latch-up markers, made by cutting between a slice's tap columns,
  cleared on a wider clip. The latch-up rule is judged on clips of 24 to 36 um,
  not on the die as one piece.
- CI (`make ci`) passes on a clean checkout: 5 of 5 in 997 s at the release
  commit e3846bd, beside the release runs.
- Release 1.0: both levels give SIGNOFF PASS with `--release`, and `make
  signoff` then `make handoff` pass on a clean clone (run record Release 1.0).
- The worst paths of each level by class after the final route, the hold
  buffers and where they sit (run record Worst paths of the final route).
- The hand-off views, built and read back by `make handoff`.
- The specification, the design-review record, the protocol models and their
  findings, the RTL at full size, the testbench (twelve runs, all passing, with
  line and branch coverage of 98.8% and 97.4% and every drawn mutant caught), the
  constraints of every mode, and both levels' flows from RTL to GDS.

Open:

- Nothing of the statement's targets, and the bench has no miss to list.
- Release 1.1: the block power, the slice power, the functional instances and
  the top cell area stand in `signoff/pending` with their best figures (section
  Release 1.1), after the attempts of the run record Power and area recovery.
  The release runs of 1.1 have not been made, and the hand-off views and
  integration notes describe release 1.0.
- The recovery run's flat hold at FF is +0.6 ps, on the bank read data into
  the slices, against +8.7 ps in release 1.0. It meets the limit with little
  to spare.

## Hand-off views

`make handoff`, after `make signoff`, writes the views into `build/handoff/` from
the final databases and reads each back; the integration notes describe them.

| Level | Views |
|---|---|
| `pincoya_amo` | GDS with the slices merged; abstract LEF (pins on their edges and layers, M1 to M8 obstructed, VDD, VDD_SW and VSS pins on M9 at the bumps); Liberty at SS, TT and FF for the mode func; netlist, and one with supply pins; SPEF at SS, TT and FF; SDC of func, slices_off and shift; UPF; bump map |
| `amo_slice` | LEF, Liberty at SS, TT and FF, netlist, SPEF and GDS, as the top used them |

## Use

The design sign-off is the installed `signoff` command, which the project
needs beside the synthesis, place-and-route, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its
ASAP7 platform, Verilator, Yosys, KLayout and, for `make model`, Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `.ci/run`, which runs `signoff run signoff/pincoya_amo.toml --only lock,design,bench,mutants,coverage`, the same function checks of the slice, the slice's flow to placement with equivalence, its floorplan and scan check and `signoff run --early`, the slice's views, and the top's flow to placement with `signoff run --early` and the top's floorplan check |
| `tb/run.sh` | Builds the testbench and runs its twelve runs |
| `make model` | Runs the two protocol models (outside CI) |
| `make signoff-slice` | The slice from RTL to GDS and views, then its whole sign-off |
| `make top-signoff` | The top from RTL to GDS, then its whole sign-off |
| `make signoff` | Both levels from RTL to GDS with their whole sign-off, then flat timing, the targets, the top's floorplan check, isolation, scan shift, reset from unknown, the power cut and the instance count on the final netlists; `SIGNOFF_FLAGS=--release` runs the release bars |
| `make handoff` | The hand-off views into `build/handoff/`, each read back |
| `make top-drc-full` | The platform's KLayout deck over the whole GDS of the top (outside CI), in tiles, then `make top-drc-judge` |
| `make top-drc-judge` | The whole-die DRC's second pass and summary, on the tiles' reports as they stand |
| `make final-paths` | The worst paths of each level by class, after `make signoff` |
| `make power-groups` | Each level's power on the workload by group, after its whole sign-off |
| `make check-instances` | The block's functional placed instances against the release 1.1 target (last step of `make signoff`) |
| `make hold-trial`, `make repair-trial` | Hold repair, or the rebuild of the repair buffers, tried again on a build's database after the clock tree (`TRIAL_LEVEL`, `TRIAL_MARGIN`, `TRIAL_DELAY_CELLS`, `TRIAL_THRESHOLD`, `TRIAL_BUILD`) |
| `make slice-inputs` | The earliest data at each slice input against that slice's mean clock, in the flat view at FF |

Build outputs go to `build/`, which should be a link to a folder outside the
checkout.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, operations, ordering, registers and power control
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [doc/design_review.rst](doc/design_review.rst): the reviews' failing cases and what covers each
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models and their findings
- [doc/floorplan.rst](doc/floorplan.rst) and [doc/slice_budgets.rst](doc/slice_budgets.rst): the top's floorplan and the slice's port budgets
- [runs/](runs/): the run table (`runs.csv`) and a record of each run that decided something
