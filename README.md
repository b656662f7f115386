# Pincoya-AMO

Pincoya-AMO is the global-address translation and remote atomic unit of one
compute tile, in ASAP7, built at 1.2 GHz (833 ps) and signed off on the same
layout at 1.2 GHz and at the base grade of 1.0625 GHz (941 ps). Four router
ports bring load, store and atomic requests (add, swap, compare-swap, logic,
signed and unsigned min and max), which a crossbar steers to eight atomic
slices, one for each local-store bank. Each slice queues its requests,
forwards results between operations on one word so that they never stall, and
returns the word's old value. The replies leave on their request's port in
order. A translation pipeline looks up a 256-entry segment table in one SRAM
for the tile's own load-store requests, and a register port on its own clock
reaches the table. The slices are one hardened partition, `amo_slice`, placed
eight times on the switched supply VDD_SW. The top level, `pincoya_amo`, stays
on VDD and clamps every slice output.

<img src="runs/pincoya_amo_final.png" alt="The top level, routed" width="450">

Release 2.0 (section Release 2.0) is the 1.2 GHz speed grade of release 1.2,
built again from synthesis in the same outlines. Its figures come from the
layouts that commit 7685c53 builds, which hold the register-port repair and
the top's crosstalk stage (run record Release 2.0, sections Register-port
repair and Crosstalk stage). Release 2.0 is not signed off yet: the slice gives
SIGNOFF PASS at both grades, and the top gives SIGNOFF OPEN at both grades with
its cell area goal alone pending, while the block's functional instances miss
their target (section What is closed and what is open). Release 1.2 is commit ba41fee (run record Release 1.2), release
1.1 is commit fbd9250 (run record Release 1.1), and release 1.0 is commit
e3846bd (run record Release 1.0). Releases are named by their commit, since the
repository carries no tags. Release 1.2's layouts and figures rebuild from its
own commit, but its sign-off's `lock` check compares that commit with the
present locked sources and limits, which hold release 1.2's folded RTL and the
limits of the 1.2 GHz grade, and fails there, so that check belongs to its own
time. The figures of each release stay beside the others.

## Release 2.0

Release 2.0 keeps release 1.2's function, ports, outline, pin plan, bump map,
power grid and floorplan (design plan, Release 2.0). One set of constraints
serves both grades, selected by `SPEED_GRADE` (`1200mhz`, the default and the
built grade, or `base`), and four sign-off configurations judge the same
layouts: `amo_slice_1200mhz` and `pincoya_amo_1200mhz` at 833 ps, `amo_slice`
and `pincoya_amo` at 941 ps. Crosstalk is designed into both flows (spacing
rules on the glitch screen's nets, the clock tree and long late nets, a 100 ps
slew limit, hold repair against the fast corner's wires without coupling), a
stage on the routed top cures what the bound still finds there, and both
levels carry spare gates for metal-only changes.

| Target | Limit | 1.2 GHz grade (833 ps) | Base grade (941 ps) | State |
|---|---|---|---|---|
| Setup at SS, every mode | not negative; at least +25 ps flat at the base grade | top +27.4, slice +27.1, flat +31.5 ps | top +82.4, slice +63.4, flat +86.5 ps | met |
| Hold, 8 ps uncertainty, every corner and mode | not negative | top +8.5, slice +4.8, flat +4.9 ps | the same | met |
| Block power on the workload | at most 73.4 mW, at most 65.0 mW | 71.82 mW | 64.64 mW | met |
| Slice power on the workload | at most 5.65 mW, at most 5.00 mW | 5.440 mW | 4.887 mW | met |
| Slice cell area | at most 2,150 um2 | 2,118.1 um2 | the same layout | met |
| Top cell area | at most 6,900 um2 | 7,222.0 um2 | the same layout | open |
| Functional placed instances, spare cells apart | at most 125,000 | 138,800 (676 spare cells apart) | the same layout | open |
| Static IR drop at 1.25 times peak at 1.2 GHz, levels added | at most 3% on VDD and VDD_SW | VDD 2.26% (top 1.807%), VDD_SW 1.85% (top 1.216%, slice 0.265%) | lower (top 1.623% and 1.092%) | met |
| Crosstalk bound at 833 ps: setup at 2x coupling, hold at 0x, glitch nets over 25% of VDD | not negative, not negative, none | +7.1 ps func, +4.3 ps slices_off; +4.1 ps; none (worst 24.5%) | not judged | met |
| Clock insertion and skew, flat at SS | at most 595 ps and 100 ps | 426.1 ps, 36.4 ps | the same tree | met |
| Clock slew at TT | the kit's 60 ps | 51.7 ps top, 25.8 ps slice | the same | met |
| SLVT share | at most 25% of cells | 5.45% of the block (top 5.54%, slice 5.40%) | the same layout | met |
| Slice utilization at the floorplan, spare cells included | 58% +- 2 | 59.2% | the same | met |
| Channels | at most 12 um | 7.98 um, 10.416 um to the SRAM | the same | met |
| Spare cells | a cluster within about 40 um of every top cell, two in each slice | 36 at the top (farthest cell 33.1 um), 2 in each slice | the same | met |
| Testbench figures of release 1.2 | atomics 4.0, same address 1.0, translations 1.0, latency at most 13, record-field 4.0 | 4.0, 1.0, 1.0, 10 cycles, 4.0 (unit-stride 3.415 recorded) | the same | met |
| Whole-die DRC of the top (`make top-drc-full`) | every marker in the stock rules or inside kit cells | 190 tiles: 24,270 markers in 13 of the 14 stock rules that sign-off's windows met in two draws, and 276 inside kit cells; no rule beyond a stock block's | the same GDS | met |
| Project's scripts on the final netlists | pass | flat timing 96 of 96 and targets 33 of 33 at each grade, floorplan, isolation 37 of 37, scan 19 of 19, reset 12 of 12, power cut 38 of 38, spare cells; the instance count fails (above) | | met but the instance count |
| Sign-off | SIGNOFF PASS at every level and grade | `amo_slice_1200mhz` PASS, `pincoya_amo_1200mhz` OPEN with cell area pending | `amo_slice` PASS, `pincoya_amo` OPEN with cell area pending | open |

The sign-off figures are from whole runs of `signoff run --record` on the
layouts that commit 7685c53 builds, recorded in `runs/signoff.csv`; the flat,
target and crosstalk figures are from `make checks` and `make crosstalk` on the
same layouts, on sign-off's extraction. The earlier layouts of release 2.0 and
their figures are in the run record.

What limits it (run record Release 2.0): the 100 ps slew limit, which the
crosstalk bound needs (without it the bound read -71.3 ps), adds about 14,000
repair buffers, which put the top's cell area and the block's instances over
their targets. A 150 ps limit gave 128,737 instances and left the bound at
-71.1 ps.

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

Release 1.1 takes power and area out of the block at the same speed, outline
and function, with targets of its own on top of all of release 1.0's (design
plan, Targets of release 1.1). The run record Power and area recovery traces
where release 1.0's power and cells went and records four attempts. What
release 1.1 changes against release 1.0:

- Hold repair with the kit's delay cells at a 5 ps margin, hold repaired once
  on the global routes, and a 25 ps hold budget on the slice's request inputs,
  which the top delivers with room (commits 91bc0c3, 3f928cd).
- The top's placement buffers with over 235 ps of setup slack rebuilt after
  the clock tree (commit 3f928cd), and the layout tool's crosstalk buffers on
  nets into and over the slices turned off, which no limit asks for and
  sign-off does not time (commit ad8bc63).
- In the RTL, the slice's forwarding history as a ring of three gated entries,
  and the compare-swap's swap value clocked only with a compare-swap, from the
  router ingress over the spine to the ALU (commits 816744e, 8d14f24).
- The slice held at its outline of RTL freeze (commit b613e9e), with its
  repairs keeping 15 ps of setup in hand (commit edf97a3).

The figures of release 1.1 come from the whole runs of `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit edf97a3 (run record Power
and area recovery, section Sign-off of release 1.1), recorded in
`runs/signoff.csv`; the release runs on a clean clone of commit fbd9250 gave
every figure again (run record Release 1.1).

| Figure | Release 1.1 target | Release 1.0 (commit e3846bd) | Release 1.1 (commit edf97a3) | State |
|---|---|---|---|---|
| Block power on the workload | at most 65.0 mW | 70.70 mW | 60.05 mW | met |
| Slice power on the workload | at most 5.00 mW | 5.426 mW | 4.551 mW | met |
| Functional placed instances of the block | at most 125,000 | 142,316 | 118,447 | met |
| Slice cell area | at most 2,040 um2 | 2,149.8 um2 | 2,034.1 um2 | met |
| Top cell area | at most 6,900 um2 | 7,263.6 um2 | 6,076.8 um2 | met |
| Setup at SS | at least +25 ps at each level | +30.9 top, +39.6 slice, +30.8 flat | +61.2 top, +52.0 slice, +47.7 flat | held |
| Hold, 8 ps uncertainty | not negative | +9.4 top, +8.7 slice, +8.7 flat | +8.8 top, +5.4 slice, +5.8 flat | held |
| Static IR drop at 1.25 times peak | at most 3% | VDD 2.02%, VDD_SW 1.91% | VDD 1.73%, VDD_SW 1.58% | held |
| SLVT share | under 25% | 2.3% of the block | 2.2% of the block | held |
| Clock insertion and skew, flat at SS | 595 ps, 100 ps | 417 ps, 31.4 ps | 418 ps, 41.9 ps | held |
| DRC | no class of error beyond a stock block's | none in sign-off; whole top: every marker in the 13 stock rules or the kit cells' own | none in sign-off; whole top (fbd9250): every marker in the 16 stock rules that its windows met, or the kit cells' own | held |
| Outline | as released | slice 68.148 x 51.3 um, top 361.8 x 180.9 um | the same | held |
| Project's scripts on the final netlists | pass | all | flat timing 96 of 96, targets 33 of 33, floorplan, isolation 37 of 37, scan 19 of 19, reset 12 of 12, power cut 38 of 38, instance count | held |

The SRAM counts at its Liberty power plus the locked 2.5 mW in every run, so
its part of the block's power (5.53 mW) does not move. The block's power is
the top's run: its own cells and the SRAM (23.64 mW with the 2.5 mW), with
each slice counted at slice 0's power from the slice's run (8 x 4.551 mW).

Static IR drop of release 1.1, added over the two levels as for release 1.0:

| Rail | Slice at peak | Top at peak | Sum | At 1.25 times peak | Limit |
|---|---|---|---|---|---|
| VDD | none | 1.382% | 1.382% | 1.73% | 3% |
| VDD_SW | 0.245% | 1.017% | 1.262% | 1.58% | 3% |
| VSS | 0.203% | 1.136% | 1.338% | 1.67% | none stated |

The routed block of release 1.1 holds 353,126 placed instances (`make
check-instances` in the record run): 118,447 functional ones (88,950 logic,
18,697 repair buffers and inverters, 7,911 hold buffers, 2,889 in the clock
tree), the SRAM, 11,655 taps and 223,023 fill and decap cells. Without fill
and decap that is about 130,000, against the statement's estimate of about
193,000; no logic was added to reach a size.

Weaknesses of release 1.1, each in the run record:

- Crosstalk is analysed by nothing: the statement's sign-off times the
  layout without coupling, and the layout tool's own cures of nets into and
  over the slices are off at the top. The spine's wires over the slices run
  on M7 beside each other for up to a slice's width.
- The top's clock slew at TT is 58.7 ps against the kit's 60 ps in sign-off
  (51.1 ps in release 1.0).
- Mutants that survive the whole runs' draws, within the bars (slice 27 of
  30 and 19 of 20, top 30 of 30 and 20 of 20): in the slice, two bits of the
  magnitude comparator's tree (`mag_compare`, bit 16 and a node of its less
  tree), which the bench's random 64-bit operands almost never make decide a
  minimum or maximum; the reply buffer's full flag with its pop term stuck;
  and the ring's reset pointer started at 1 in place of 0, which changes no
  output, since the capture's select follows the pointer. The bench is
  locked, and no bench of the project's own was added for them.

## Release 1.2

Release 1.2 is one functional change, made as an ECO on the routed top of
release 1.1 (design plan, Release 1.2 as an ECO; run record Release 1.2). Bank
`k` now serves the offsets whose bits 5:3 XOR bits 8:6 equal `k`, so that four
ports updating one field of consecutive 64-byte records reach four banks, and
the `ID` register reads 0x414D4F02. This section describes release 1.2 at its
commit ba41fee. Release 2.0 folds the patches into `rtl/` and `tb/`; the ECO's
patches (`eco/`), stage scripts (`flow/eco/`) and sign-off configuration
(`signoff/pincoya_amo_eco.toml`) stay in the tree outside the build and CI,
and run at commit ba41fee. There the base `rtl/` and `tb/` stay as released
and `make` rebuilds the release 1.1 databases from them; the RTL and test
changes are the patches in `eco/`, which `make eco-source` applies to a copy.
`flow/eco/eco.tcl` edits the routed top (12 SLVT XOR2, 2 port buffers, 3 gates
for the ID, the SRAM's clock leaf buffer one size up, and the crosstalk
stage's 68 cells resized in place and 42 nets at twice the spacing), with
every cell of the start locked and only the changed nets rerouted; the slices keep release
1.1's layout, views and sign-off. `signoff/pincoya_amo_eco.toml` signs the ECO
off with the top's locked limits, a `[frozen]` table and the targets of release
1.2.

The figures of release 1.2 come from `make eco-signoff SIGNOFF_FLAGS=--record`,
`make eco-checks` and `make eco-crosstalk` at commit 062268d, whose design and
flow equal the release commit ba41fee that records them in `runs/signoff.csv`;
the release run on a clean clone of ba41fee gave them again (run record
Release 1.2). The slice's figures are release 1.1's, from `make
signoff-slice` at commit 7f8d500, and again at 062268d.

| Figure | Target | Release 1.1 (commit edf97a3) | Release 1.2 (commit ba41fee) | State |
|---|---|---|---|---|
| Cells added by the ECO | at most 100 | - | 17 | met |
| Nets rerouted by the ECO | at most 500 | - | 396 (47 for the change, the rest for the crosstalk stage) | met |
| Cells resized by the ECO | recorded | - | 69 (1 clock leaf, 68 for crosstalk) | recorded |
| Record-field atomics a cycle (`same_address`, second phase) | at least 4.0 | 1.000 (release 1.1's RTL and map) | 4.000 | met |
| Unit-stride atomics a cycle (third phase) | recorded | 4.000 | 3.415 | recorded |
| Atomics a cycle across banks, translations a cycle, same-address a cycle, uncontended latency | 4.0, 1.0, 1.0, 10 cycles | 4, 1, 1, 10 | 4, 1, 1, 10 | held |
| Block power on the workload | at most 65.0 mW | 60.05 mW | 60.06 mW | held |
| Slice power on the workload | at most 5.00 mW | 4.551 mW | 4.551 mW (the slice is unchanged) | held |
| Functional placed instances of the block | at most 125,000 | 118,447 | 118,464 | held |
| Slice cell area | at most 2,040 um2 | 2,034.1 um2 | 2,034.1 um2 | held |
| Top cell area | at most 6,900 um2 | 6,076.8 um2 | 6,080.9 um2 | held |
| Setup at SS | at least +25 ps at each level | +61.2 top, +52.0 slice, +47.7 flat | +61.2 top, +52.0 slice, +47.7 flat | held |
| Hold, 8 ps uncertainty | not negative | +8.8 top, +5.4 slice, +5.8 flat | +8.9 top, +5.4 slice, +5.8 flat | held |
| Clock insertion and skew, flat at SS | 595 ps, 100 ps | 418 ps, 41.9 ps | 421.0 ps, 44.4 ps | held |
| Top clock slew at TT | the kit's 60 ps | 58.667 ps | 49.883 ps | held |
| SLVT share of the block | under 25% | 2.2% | 2.25% | held |
| Slice utilization at the floorplan | 58% +- 2 | 58.5% | 58.5% | held |
| Channels between slices, and to the SRAM | at most 12 um | 7.98 um, 10.416 um | 7.98 um, 10.416 um | held |
| Static IR drop at 1.25 times peak | at most 3% | VDD 1.73%, VDD_SW 1.58% | VDD 1.73%, VDD_SW 1.58% (top 1.382% and 1.017%, as release 1.1) | held |
| DRC, LVS, antenna, outline, pins | as release 1.1 | sign-off PASS | sign-off PASS; `frozen` keeps pins, pin order, outline, clock tree and placement but the one listed clock buffer | held |
| Crosstalk bound (project's own): setup at SS with 2x coupling, hold at FF with none, glitch nets over 25% of VDD | not negative, not negative, none | -72.7 ps, -0.4 ps, 52 | +10.1 ps, +3.5 ps, 3 | timing met; 3 nets open |
| Project's scripts on the final netlists | pass | all | flat timing 96 of 96, targets 33 of 33, floorplan, isolation 37 of 37, scan 19 of 19, reset 12 of 12, power cut 38 of 38, instance count | held |
| Mutants, slice (whole run without `--release`, with the project's extra bench) | the statement's bars | 27 of 30, 19 of 20 | 29 of 30, 20 of 20 | held |
| Mutants, top (ECO configuration, with the extra bench) | the statement's bars | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | held |

The release 1.1 column's utilization, channels, clock slew and clock figures
are from the same scripts on release 1.1's netlists (run records Release 1.1
and Release 1.2). Sign-off's equivalence proves the edited netlist equal to the
patched RTL's new synthesis, and its RTL check matches it with the patched RTL.

Review findings of release 1.1 in this release (run record Release 1.2):

- Crosstalk (F2): `make crosstalk` and `make eco-crosstalk` bound it on sign-off's
  extraction, with coupling at 2x (3x beside much sharper neighbours) for setup
  at SS and 0x for hold at FF, and a glitch screen at 25% of VDD. Release 1.1
  fails it (setup -72.7 ps, hold -0.4 ps, 52 nets over 25% of VDD). The ECO's
  crosstalk stage resizes 68 drivers and hold cells in place and routes 42
  glitch nets at twice the spacing, and release 1.2 passes the timing bound
  (setup +10.1 ps in func and +13.2 ps in slices_off, hold +3.5 ps), with three
  clock-gate-enable nets still over 25% of VDD (26.1%, 25.4% at the top and
  25.5% inside every slice). Timing closed; the three nets open.
- Surviving mutants (F3): closed by the extra testbenches, with the ring's
  reset pointer argued in writing.
- Clock slew (F4): the SRAM's clock leaf buffer, one size up; closed.
- Untraced power (F5): traced to its cells; closed.

## What is closed and what is open

The figures below name their runs and commits. Release 2.0's come from the
whole sign-off runs and the project's scripts on the layouts of commit 7685c53
(run record Release 2.0, section Crosstalk stage).

Closed:

- Release 2.0's sources and method: release 1.2 folded into `rtl/` and `tb/`,
  the ECO out of `main`, one constraint set for both grades, four sign-off
  configurations, `make signoff` over both grades that goes on past a pending
  configuration (design review G1), the hand-off's SDC for each grade, and the
  design review rows G1 to G5.
- The register port carries out every access exactly once across `rst_n`: an
  acknowledge is kept through the reset while its request is still high, and
  the block's extra testbench moves `reg_ack` across the release of `rst_n` in
  quarter cycles and passes at both grades.
- At 833 ps and at 941 ps on the same layouts: setup and hold at every corner
  and mode at both levels and flat (flat +31.5 and +86.5 ps setup,
  +4.9 ps hold), the slice's power (5.440 and 4.887 mW), the block's power at
  both grades (71.82 and 64.64 mW),
  the slice's cell area (2,118.1 um2), IR drop, clock insertion and skew (426.1
  ps and 36.4 ps flat at SS), the clock slew at TT, SLVT (5.45% of the block),
  the slice's utilization (59.2%), channels, the spare cell rules, isolation,
  scan, reset from unknown, the four-state power cut, and the testbench's
  figures of release 1.2 with the record-field phase's 4.0 atomics a cycle.
- The slice gives SIGNOFF PASS at both grades (`amo_slice_1200mhz`,
  `amo_slice`).
- The crosstalk bound at 833 ps (`make crosstalk`): setup at SS with the
  coupling at two times +7.1 ps in func and +4.3 ps in slices_off, hold at FF
  with no coupling +4.1 ps, and no screened net over 25% of VDD (worst 24.5%),
  with the top's crosstalk stage.
- The whole-die DRC of the top (`make top-drc-full`, run record Release 2.0,
  section Crosstalk stage): every marker in the stock rules that sign-off's
  windows met in two draws, or inside kit cells.
- Release 1.2: every target of the design plan's Targets of release 1.2 is
  met, the ECO's configuration gives SIGNOFF PASS with its goals and `[frozen]`
  table, and the project's scripts pass on the ECO's netlists (section Release
  1.2). `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10` on a clean clone of
  ba41fee ran the slice's and the ECO configuration's `signoff run --release`
  (both SIGNOFF PASS, record 23 of 23 and 26 of 26) and the scripts, exit 0 in
  1,943 s, and `make handoff` exited 0 in 37 s (run record Release 1.2).
- The review findings of release 1.1: the crosstalk bound (F2: built, seen to
  fail on release 1.1, and its timing cured in the ECO, with three glitch nets
  left over the limit at release 1.2), the surviving mutants (F3, extra testbenches and a written
  argument), the clock slew at TT (F4, fixed in the ECO) and the untraced power
  (F5, traced); and the review rows E1 to E5 and V1 to V4 of the change (design
  review record, Release 1.2).
- Release 1.1: every target of the design plan's Targets of release 1.1 is
  met in whole sign-off runs with the goals and an empty pending list, both
  levels SIGNOFF PASS, and the project's own scripts pass on the final
  netlists (section Release 1.1). `signoff run --release` of both levels
  through `make signoff`, then `make handoff`, passed on a clean clone of the
  release commit fbd9250, with exit status 0 in 1,992 s and 35 s (run record
  Release 1.1).
- Release 1.0: both levels give SIGNOFF PASS in whole sign-off runs with the
  final limits (every check, DRC and LVS included), and `signoff run
  --release`, `make signoff` and `make handoff` passed on a clean clone of its
  commit e3846bd (run record Release 1.0); `make signoff
  SIGNOFF_FLAGS=--release` passed again on a clean clone of e3846bd with every
  figure equal to its record (run record Release 1.1, section Release 1.0
  rebuilt).
- The causes of release 1.0's power and cells: power by group at each level,
  the hold buffers traced to their causes, the repair buffers of the top and
  the inverters behind its flip-flops, and the four attempts that followed
  (run record Power and area recovery).
- The findings of the review before hand-off, H1 to H5 in the design review
  record, and the review finding F1 of release 1.0 (releases named by commit).
- The whole-die DRC of the top on the layouts of release 1.0 and of release
  1.1 (`make top-drc-full`; run record Whole-die DRC of the top): every marker
  in the rules that sign-off's windows met and that stock blocks break too, or
  the kit cells' own.
- CI (`make ci`) passes on a clean checkout: 6 of 6 steps on a clean clone of
  commit cd4e1cd with an empty HOME, in 756 s.
- The specification, the design-review record, the protocol models and their
  findings, the RTL at full size, the testbench (twelve runs, all passing), the
  constraints of every mode, and both levels' flows from RTL to GDS.

Open:

- The top's cell area: 7,222.0 um2 against 6,900 um2 at both grades, the only
  open item of both top sign-off runs (`signoff/pending`).
- The block's functional placed instances: 138,800 against 125,000
  (`make check-instances`).
- Release 2.0 has not had its `signoff run --release` on a clean clone, which
  fails while the cell area is open. `make handoff` on the reports of the
  sign-off runs above exited 0 in 66 s, and names both top grades open on the
  cell area alone.
- The register-port repair's weaknesses (run record Release 2.0, section
  Register-port repair): a command that `rst_n` catches between its table
  write and its acknowledge is written again after the sweep, with the same
  data and invisibly to any test; the kept acknowledge may come out of `rst_n`
  unknown if `rrst_n` has never been asserted, which the integration notes
  rule out; and at 833 ps the phase between the clocks barely moves over the
  test's trials.
- Release 1.2's ECO (`eco/`, `flow/eco/`, `signoff/pincoya_amo_eco.toml`)
  stays in the tree outside the build and CI, and runs at its commit ba41fee;
  release 2.0's top uses only its `flow/eco/resize.tcl`, in the crosstalk
  stage.
- The unit-stride pattern drops from 4.0 to 3.415 atomics a cycle with
  release 1.2's map (design review V1), recorded and not held to a target.
- At the block's top the reply buffer's full flag with its pop term stuck is
  caught only by the slice's extra testbench, and the ring's reset pointer
  started at 1 survives every run, argued in writing to change no output.
- The inverters behind the top's flip-flops were not absorbed (run record
  Power and area recovery).

## Hand-off views

`make handoff`, after `make signoff`, writes the views into `build/handoff/` from
the final databases and reads each back; the integration notes describe them.

| Level | Views |
|---|---|
| `pincoya_amo` | GDS with the slices merged; abstract LEF (pins on their edges and layers, M1 to M8 obstructed, VDD, VDD_SW and VSS pins on M9 at the bumps); Liberty at SS, TT and FF for the mode func; netlist, and one with supply pins; SPEF at SS, TT and FF; SDC of func, slices_off and shift for each grade (`_1200mhz`, `_base`); UPF; bump map |
| `amo_slice` | LEF, Liberty at SS, TT and FF, netlist, SPEF and GDS, as the top used them |

## Use

The design sign-off is the installed `signoff` command, which the project
needs beside the synthesis, place-and-route, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its
ASAP7 platform, Verilator, Yosys, KLayout and, for `make model`, Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `.ci/run`, which runs the `lock` and `design` checks of all four configurations with the bench, mutants and coverage of `signoff/pincoya_amo_1200mhz.toml`, the slice's flow to placement with equivalence, its floorplan and scan check and `signoff run --early`, the slice's views, the top's flow to placement with `signoff run --early` and the top's floorplan check, and the spare cell check on the placed layouts |
| `tb/run.sh` | Builds the testbench and runs its twelve runs |
| `make model` | Runs the two protocol models (outside CI) |
| `make signoff-slice` | The slice from RTL to GDS and views, then its whole sign-off at both grades |
| `make top-signoff` | The top from RTL to GDS, then its whole sign-off |
| `make signoff` | Both levels from RTL to GDS at 833 ps, the whole sign-off of the four configurations (`amo_slice_1200mhz`, `amo_slice`, `pincoya_amo_1200mhz`, `pincoya_amo`), flat timing and the targets at both grades, the top's floorplan check, isolation, scan shift, reset from unknown, the power cut, the instance count and the spare cells on the final netlists, and the crosstalk bound at 833 ps; every step runs even after a failure, and the target fails at the end if any did. `SIGNOFF_FLAGS=--release` runs the release bars on the configurations without pending rows and the others whole, and `SIGNOFF_JOBS` sets the sign-off jobs (4) |
| `make checks` | The project's scripts on the final netlists, as `make signoff` runs them |
| `make handoff` | The hand-off views into `build/handoff/`, with one SDC set for each grade, each read back; it takes a layout whose failed sign-off items are all pending, and says which grade is open |
| `make crosstalk` | The crosstalk bound of the flat design on sign-off's extraction at `SPEED_GRADE` (1200mhz), which fails while the bound fails |
| `make crosstalk-sizes` | Trial cures of a failed bound, on that bound's runs: sizes on the late paths and of the glitch nets' drivers, within each cell's room to grow, and hold cures under 5 ps at FF with no coupling; it writes the two tables of the top's crosstalk stage, from a build of the layout before the stage (`TOP_CROSSTALK_STAGE=0`) |
| `make check-spares`, `make spare-lists` | The spare cell rules on the final layouts (every top cell within 40 um of a cluster, two complete clusters in the slice), and a list of every spare with its place; `make check-spares-faults` sees the check fail on broken copies |
| `make top-drc-full` | The platform's KLayout deck over the whole GDS of the top (outside CI), in tiles, then `make top-drc-judge` |
| `make top-drc-judge` | The whole-die DRC's second pass and summary, on the tiles' reports as they stand |
| `make final-paths` | The worst paths of each level by class at `SPEED_GRADE`, after `make signoff` |
| `make power-groups` | Each level's power on the workload by group, after its whole sign-off |
| `make check-instances` | The block's functional placed instances, spare cells apart, against the target of 125,000 |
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
