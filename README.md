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

Figures come from the runs named in the last column, on the layouts built from
commit 684df65 (top flow) and c5fdd7b (slice flow), with the RTL frozen at
abff1c1. Sign-off is the `signoff` command's run of each level (the slice's whole
run, recorded in `runs/signoff.csv`; the top's run without its DRC deck); "flat"
is the project's own flat timing and target scripts (`make flat-timing
check-targets`) on the routed top with the routed slices. The run records in
`runs/` give the details.

| Target | Specification | Measured | Run |
|---|---|---|---|
| CLK at SS (0.63 V, 100 C) | 941 ps | setup +34.5 ps top, +37.3 ps slice, +32.0 ps flat | sign-off of each level, flat |
| Hold at every corner | 8 ps uncertainty | +10.3 ps top, +10.2 ps slice, +10.2 ps flat (FF) | sign-off, flat |
| RCLK, scan shift | 200 MHz async, 100 MHz | met in every mode (shift setup +122.9 ps) | sign-off of the top |
| Port budgets | router 376, load-store 470, banks 330 ps, register port 2.5 ns | met; worst router input +46.4 ps | sign-off (sdc, slack), flat |
| Modes | func, slices_off, shift | all three timed at SS, TT and FF | sign-off of the top |
| SLVT share | at most 25% of cells | top 5.7%, slice 0.6%, block 2.5% | flat |
| Clock skew | 100 ps | 36.3 ps flat at SS over 40,606 sinks; top 29 ps | flat, sign-off |
| Clock insertion delay | at most 595 ps | 414 ps flat at SS (the SRAM clock pin latest) | flat |
| Slice utilization | 58% | 58.5% at the floorplan, 68.1% routed | flat |
| Channels | at most 12 um | 7.98 um between slices, 10.42 um to the SRAM | flat |
| Routing layers | slices M6, top M7, M8 and M9 for power | met | flat, sign-off (routing) |
| Static IR drop | 3% at 1.25 times peak: 0.4% slice, 2.0% top at peak | slice 0.346% (VDD_SW); top **3.10% on VDD (open)** | sign-off of each level |
| Request to reply | at most 13 cycles | 10 cycles | bench `latency` |
| Atomics per cycle | 4 across banks, 1 to one word | 4.0 and 1.0 | bench `workload`, `same_address` |
| Translations per cycle | 1 | 1.0 | bench `workload` |
| Cells (estimates) | 22,000 a slice, 17,000 top | 8,185 a slice at `REPLY_DEPTH` = 24, 24,258 top (synthesized) | First synthesis |
| Isolation and scan domains | every VDD_SW net clamped, no chain across domains | 37 of 37 on the routed top | `make check-isolation` |
| Scan | full scan, every chain flushed | 19 chains (16 in the slices, 3 in the top) shift on the routed netlists | `make scan-shift` |
| Control outputs after reset | none unknown | 12 of 12 on the RTL and the routed netlists | `make reset-x` |
| Four-state power cut | outputs known, table intact, correct replies after wake-up | passes on the RTL and on the synthesized top with the placed slices; not finished on the routed netlists (open) | `make power-cut` |


## What is closed and what is open

Closed:

- The slice, `amo_slice`, gives SIGNOFF PASS in its whole sign-off run (every check,
  DRC and LVS included), recorded in `runs/signoff.csv`.
- RTL freeze is declared in the plan (doc/plan.rst, RTL freeze) at commit abff1c1
  with the measured outline: slice 68.148 x 51.3 um at 58.5% utilization,
  channels of 7.98 um, a 70.2 um spine and a 361.8 x 180.9 um die.
- CI (`make ci`) passes on a clean checkout in about 18 minutes.
- The specification, the design-review record, the protocol models and their
  findings, the RTL at full size, the testbench (twelve runs, all passing, with
  line and branch coverage of 98.8% and 97.4% and every drawn mutant caught), the
  constraints of every mode, and both levels' flows from RTL to GDS.
- At the top, the last sign-off run (every check but the DRC deck, recorded in
  `runs/signoff.csv`) passes every check but the IR drop: slack and hold in
  every mode and corner, clocks, electrical, equivalence, the RTL comparison,
  gate-level simulation, coverage, mutants, structure, crossings, routing, grid,
  LVS, power and levels. Its only other failures were pending rows that no
  longer had anything under them, and those rows are gone.

Open, each with its row in `signoff/pending`:

- **Static IR drop on VDD at the top**: 3.10% against the top's 2.0%, worst at a
  clock buffer at the east column's north end (339.9, 132.0 um). The five VDD
  bumps of the spine row feed the whole VDD net. Halving the resistance of M8,
  M9 and the vias from M5 up takes off only a third of the drop, so the fix lies
  in the grid below M5 around the east column or in the feed points.
- **Top DRC**: the deck has not run whole at the top. A run of the deck alone
  checked 36 of 141 windows and found markers in GCUT.AUX.1, M4.W.5, M2.A.1,
  V1.M2.EN.2 and M5.W.5 beyond the rules that stock blocks break, not yet traced
  to their cause.

Also open, outside the sign-off command:

- **Global route of the placed top**: one M6 track of overflow remains in the
  spine at placement (review item R3 asks for none); after the clock tree and
  in the routed top there is none.
- The four-state power cut passes on the RTL and on the synthesized top with
  the placed slices. On the routed netlists the simulation stalled at 582 ns of
  simulated time (the simulator reported one time step standing for over
  120 s) and was stopped after 55 minutes, so the acceptance run on the final
  netlist is still to do.
- The slice's scan swap and stitch scripts (flow/amo_slice/) and the shared,
  generalised copy that the top uses (flow/scan/) repeat each other. The slice
  moves to the shared copy at its next rebuild, which needs its sign-off again.
- `make signoff` (every level from a clean checkout) has not been timed end to
  end. Its parts took about 3 minutes for the slice's flow, 20 for the slice's
  sign-off, 5 for the top's flow and 45 for the top's sign-off without DRC,
  with 10 cores.

The design is therefore not signed off.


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

Build outputs go to `build/`, which should be a link to a folder outside the
checkout.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, operations, ordering, registers and power control
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases and what covers each
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models and their findings
- [doc/floorplan.rst](doc/floorplan.rst) and [doc/slice_budgets.rst](doc/slice_budgets.rst): the top's floorplan and the slice's port budgets
- [runs/](runs/): the run table (`runs.csv`) and a record of each run that decided something
