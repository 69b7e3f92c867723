# Keitele-TSA

Keitele-TSA is the tag-switch arbiter of a 64-core DPU. A core asks it to move its work
onto a 32-bit flow tag, and the arbiter grants the switch once the core may hold that flow:
at once for untagged flows, when the flow is free for atomic ones, and in entry order for
ordered ones. Each flow is kept by one of eight home slices, chosen by a seeded hash of its
tag. The design is built in ASAP7 for 850 MHz as eight copies of one hardened tile
(`home_slice`) around a top (`keitele_tsa`) that holds the eight cluster ports, the hash and
the request and grant crossbars along a horizontal spine.

![Routed top: tiles 0 to 3 mirrored above the spine, tiles 4 to 7 below](doc/images/keitele_tsa.png)

The picture is the routed top without its M7 to M9 supply straps, made by
`make readme-picture` from the final layout.

## Status

**Release 1.5.** Both levels are laid out again from the RTL with release 1.4's function, as the
next base before a full mask set, at release 1.4's outline, pins and limits. The tile's floorplan
is back in its band at 61.98% of the core (62.62% in releases 1.3 and 1.4), and the clock
distribution of both levels is designed again: the tile's `core_clk` pin sits at the middle of its
spine edge, the top draws its own trunk from the port to the eight tile pins at equal length, the
tree builder builds only below the trunk's group buffers, and the trees use super-low-threshold
buffers. The die's latest register is clocked about 332 ps after `core_clk` at SS, against 484.8
ps. REVISION still reads 0x0104, since it names the function's release (`doc/interface.rst`,
*Revision*). Run release-1.5 laid both levels out from a clean checkout of 678cfc5 with `make
signoff SIGNOFF_FLAGS=--release` and ended in SIGNOFF PASS at both levels, the lock check
included, with the project's own checks and `make ir` passing on the same layouts
(`runs/release_1_5.rst`).

![The top's clock distribution: the trunk from the port to the taps under the tile pins (outlined), and the groups' trees in the spine](doc/images/clock_keitele_tsa.png)

The plan's *Release 1.5 base* and *Clock trees* give the design, `doc/design_review.rst` rows D1
to D10 its review, `runs/recovery_1_5.rst` what was tried and the figures before and after, and
`doc/integration.rst` what changes for the chip team. The tile's picture of its clock nets above
the registers is `doc/images/clock_home_slice.png`, both made by `make clock-pictures`.

What changed since release 1.4 (figures of runs release-1.4, recovery-1.5 and release-1.5):

| Figure | Release 1.4 | Release 1.5 |
|---|---|---|
| Tile utilization: floorplan (synthesized cells and taps over the core) | 62.62% | 61.98% |
| Tile cells synthesized, laid out | 18,158, 21,023 | 17,554, 20,336 |
| Top's own cells laid out, cells placed in all | 18,871, 187,055 | 17,596, 180,284 |
| `core_clk` at the tile pins, SS | 216.0 to 226.7 ps | 143.2 to 152.6 ps |
| Tile registers from the tile pin, SS (FF) | 234.6 to 257.0 ps (119.2 to 132.7) | 150.0 to 179.3 ps (88.1 to 106.4) |
| Top registers, SS | 408.9 to 484.8 ps | 227.7 to 295.3 ps |
| Latest register of the die, SS | 484.8 ps | 331.9 ps |
| Clock buffers, tile and top | 517, 363 | 472; 115, 130 leaves below the gates and 13 trunk cells |
| Hold buffers, top: functional paths, ports, scan links | 1,658, 50, 51 | 542, 0, 22 |
| Hold buffers, tile: functional paths, scan links | 90, 182 | 128, 178 |
| Setup and hold in sign-off, tile | +27.7, +10.6 ps | +52.3, +9.4 ps |
| Setup and hold in sign-off, top | +111.1, +11.7 ps | +131.2, +6.4 ps |
| Power on `test=peak` at TT, tile and whole block | 3.16 and 31.10 mW | 3.02 and 29.78 mW |
| Static drop at 1.25 times peak (`make ir`), VDD and VSS: tile | 0.127%, 0.109% | 0.123%, 0.136% |
| Static drop at 1.25 times peak (`make ir`), VDD and VSS: top grid | 0.284%, 0.265% | 0.412%, 0.388% |
| Clock network's power on the peak window, tile and top | 1.226, 1.494 mW | 1.307, 1.382 mW |
| Spares, worst register to a spare: tile, top | 12.99, 17.74 um | 12.99, 16.39 um |

- The tile's area came back by moving 264 register bits with hold multiplexers behind five clock
  gates (`replay_search`'s records and replay register, `slice_input`'s request register). Each
  register keeps its name and loads in the same cycles, the locked bench passes, and `make
  check-equiv-1.4` proves the tile's netlist equal to release 1.4's RTL. Synthesis settings alone
  did not move the area.
- The tree stage's hold buffers are now repaired again on the global-route estimate, and the
  cluster ports' input gates climb their branch until they lead the mean by 20 ps at FF, within
  sign-off's 58.8 ps window at SS.

`signoff/pending` lists the first three items below under keys of the project's own; no sign-off
check is on it. These are known and stay open:

- The top keeps 542 hold buffers on functional paths, against an aim of a few tens. Most stand on
  the cluster ports' input bits, which would need about 30 ps of lead at FF to take none, some 55
  to 60 ps at SS with their regular-threshold gate, and the window allows 58.8 ps.
- The tile keeps 178 hold buffers on scan links, against under 100.
- The tile's clock network draws 1.307 mW on the peak window, against at most release 1.3's 1.226
  mW (the super-low-threshold buffers' internal power and leakage), while the tile as a whole draws
  less than in release 1.4.
- In the tile's mutants drawn with seed 12, one of 30 survives (B7); the control mutant that drops
  `~snapshot_in_flight` survives at the top (I3). In run release-1.5 the top's draw also takes
  one bit of a slice's input register inverted, a flow-tag bit that the slice only stores and
  compares, and it survives (29 of 30, D10). The rows in `doc/design_review.rst` give the reasons;
  no formal proof of D10's equivalence was run, and the locked bench is unchanged.
- The bench accepts either value of LANDED in a short window after two or more SNAPSHOT writes
  (C4), and row B8's case reaches four to six entries at a pop, not seven (C5).
- The bench's credit count sees only gross credit faults from the ports; subtler ones are caught
  by `test=handover`. The case that makes a replay record wait in the last slot depends on the
  number of records written before it in the same run.
- The four-state check's cell models treat an unknown asynchronous reset as inactive, so such a
  fault is not seen (`checks/README.rst`).
- The sign-off command does not record figures in a release run, so `runs/signoff.csv` is written
  beforehand by runs of the recorded checks with `--record` on the same layouts.

How the releases are built:

- `make` and `make signoff` build release 1.5 from the RTL into `build/home_slice` and
  `build/keitele_tsa`, with the whole sign-off of the tile and then of the top, the project's own
  checks and the static drop reports.
- `make release-1.4` checks out release 1.4's commit 3241fcd beside this checkout, in
  `../keitele-release-1.4`, and runs its own `make signoff` with the release bars: release 1.3's
  layouts rebuilt from their commit and release 1.4's change order on them. `make views-1.4` and
  `make signoff-1.4` do the same in this checkout.
- `make release-1.3`, `make release-1.2` and `make release-1.1` do the same for release 1.3
  (8d15e8c), 1.2 (e2cd355) and 1.1 (b14284a). Those releases were signed off with their own
  benches, which differ from the locked one in two to four files of `tb/` (by `git diff`), and
  the lock check of a rebuild beside this checkout compares with the project's present lock, so it
  would fail on those files and the rebuild would end in SIGNOFF FAIL for that reason alone; the
  rest of its sign-off judges the release as it was. Release 1.4's `tb/` equals the lock.
- `make release-1.4` was run once in this release (run release-1.4-rebuild, 115 minutes beside run
  release-1.5). It rebuilt release 1.3's layouts equal to run release-1.3's, applied the change
  order and ended in SIGNOFF PASS for `home_slice-eco` (30 checks) and `keitele_tsa-eco` (33),
  the lock check included, with its own checks and `make ir` passing and release 1.4's sign-off
  figures (`runs/release_1_5.rst`). Releases 1.1 to 1.3 were not run again.

`runs/README.rst` lists every run and `runs/release_1_5.rst` quotes the sign-off reports of the
release. The interface is specified in `doc/interface.rst` and the plan, with its floorplan,
clocking, spare plan and change orders, in `doc/plan.rst`. `doc/integration.rst` is written for
the chip team.

## Targets and results

Figures come from run release-1.5 at commit 678cfc5 (folders `build/signoff/home_slice` and
`build/signoff/keitele_tsa` of that run, and `build/checks/` and `build/ir/` of its own checks).
Slack is the worst over the functional and shift modes. Setup is taken at the slow corner (SS,
0.63 V, 100 C) and hold at the fast one, with 5% derates and the specification's uncertainty.

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| Core clock | 850 MHz (1.176 ns), setup at SS, hold at FF | setup +52.3 ps, hold +9.4 ps | setup +131.2 ps, hold +6.4 ps | sign-off `slack` |
| Flat timing across both levels | no negative slack | | setup +83.9 ps, hold +12.3 ps | `make check-flat-timing` |
| Ring clock, scan shift | 100 MHz each | shift setup +5.19 ns | shift setup +1.01 ns (`ring_rst_n` to `ring_out_data`), +5.03 ns into registers and tile pins | sign-off `slack` |
| Grants a cycle, uniform flows | at least 4 | | 4.92 (Python model 4.97) | `test=uniform` |
| Round trip, uncontended | at most 10 cycles | | 6 cycles | `test=round_trip` |
| Static drop at 1.25 times peak | tile 2%, top grid 1%, 3% bump to cell | VDD 0.123%, VSS 0.136% | top grid VDD 0.412%, VSS 0.388%; bump to cell 0.535%, 0.523% | `make ir` (`runs/ir_drop.rst`) |
| Static drop at peak, sign-off | tile 1.6%, top 0.8% | VDD 0.098%, VSS 0.108% | VDD 0.342%, VSS 0.326% | sign-off `ir` |
| Tile utilization | 62% | 61.98% at the floorplan; placed 67.44% with the spare clusters, 66.71% without | | `make check-targets`, sign-off `placement` |
| Channels between tiles and to the edge | at most 10 um | | 5.346 um between tiles, 5.184 and 4.320 um to the edges | `make check-targets` |
| SLVT cells | at most 32% | 7.2% | 12.6% | `make check-targets` |
| Scan chains | at most 1,000 flops | 2 of 989, 6 of 990, 1 of 98 | 16 of 989, 48 of 990, 4 of 700, 1 of 904 | `make check-targets`, `make check-scan` |
| Cells placed | about 24,000 a tile, 17,000 top, 209,000 in all | 20,336 (17,554 synthesized) | 17,596 own (11,652 synthesized), 180,284 in all | sign-off `placement` and `size`, `reports/final_cells.txt` |
| Outline, frozen with the RTL | tile at most 6,934 um2, top at most 78,759 um2 | 105.246 x 65.880 um (6,933.6 um2) | 447.390 x 176.040 um (78,758.5 um2) | sign-off `goals` |
| Power on `test=peak` | | 3.02 mW (TT) | 29.78 mW with eight tiles (TT) | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 100% | 96.7%, 95% | sign-off `mutants` |
| Coverage | 90% of lines and of branches | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Spare cells | at least 1% of each level's placed cells, every register within 20 um | 1.77%, 12.99 um to the 360 spares | 3.84%, 16.39 um to the 675 spares; REVISION 0x0104 | `make check-spares` |

## Building and checking

The project needs the installed sign-off command `signoff`, which judges every level, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their
versions and the steps they run. OpenROAD draws the pictures, KLayout merges the GDS and
Verilator runs the bench for sign-off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make`, `make views` | release 1.5: both levels laid out from the RTL into `build/home_slice` and `build/keitele_tsa`, and each level's hand-off views in `build/LEVEL/views/`: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF, and SDC of the func and shift modes; every view is read back before the step ends, the GDS against the LEF's outline, the level's metal layers and its cells |
| `make signoff` | release 1.5's views, the whole sign-off of the tile and then of the top (`signoff/home_slice.toml`, `signoff/keitele_tsa.toml`), the project's own checks and the static drop reports on the same layouts; a release runs `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, and figures are recorded by separate runs with `--record` |
| `make views-1.4`, `make signoff-1.4` | release 1.4 in this checkout: release 1.3's layouts rebuilt from commit 8d15e8c in `build/release-1.3`, release 1.4's change order into `build/eco_1_4`, its views, and its sign-off with `[frozen]` against release 1.3 |
| `make views-home_slice`, `make views-keitele_tsa` | one level's full layout and views |
| `make ir` | static drop of both levels at 1.25 times peak power, with a report and a drop map of each rail, checked against the 2%, 1% and 3% shares |
| `make release-1.1` to `make release-1.4` | a checkout of release 1.1's commit (b14284a), release 1.2's (e2cd355), release 1.3's (8d15e8c) or release 1.4's (3241fcd) beside this one, in `../keitele-release-1.N`, and that release's whole build and sign-off with the release bars from its own files |
| `make clock-report` | on both levels' final layouts, the latency and skew of each clock, of each gate's registers and of each stage (port to trunk tap, tap to gate, gate, gate to register, tap to tile pin) at the slow and fast corners, the trees' cells, levels and wire, and the clock network's power on the peak window |
| `make check-equiv-1.4` | the tile's synthesized netlist proved equal to release 1.4's RTL, taken from its commit |
| `make clock-pictures` | the pictures of both levels' clock distribution |
| `make sim` | the twelve bench runs in Verilator |
| `make model` | the two protocol models; `make model-python` the hash and throughput model |
| `make check-scan check-xprop check-flat-timing check-targets check-spares` | the project's own checks (`checks/README.rst`); `make check-spares` finds every planned spare and tie cell in both levels' final layouts and reads REVISION off the top's tie-cell pairs |
| `make check-targets-cases check-spares-cases` | the own checks' cases that must fail |
| `make readme-picture` | the pictures of the top, of its spine and west end with the spare clusters and revision cells marked, and of the tile with its clusters marked, from the full layouts in `build/LEVEL/` (the committed ones are drawn from release 1.5's layouts) |
| `make eco-pictures` | the pictures of the change order's regions from the release's layouts |
| `make check-eco-cases` | the spare check on release 1.3's tile with the patch table, and the base comparison on the changed layouts, both of which must fail |
| `bash .ci/run` | the test command of continuous integration (`make ci`) |

A stage is redone when the content of its inputs changes. `build/` may be a link to a folder
elsewhere, and every result is rebuilt from the committed files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module a file |
| `tb/` | self-checking testbench and its reference model |
| `model/` | protocol and pipeline models, and the Python reference model |
| `constraints/` | SDC of each level, one file a mode |
| `flow/` | layout scripts, one a stage, for each level; the spare-cell plan (`flow/common/spare_cells.csv`, `flow/*/spare_clusters.csv`); the stages of a change order on a routed level (`flow/eco/`); hand-off views and static drop |
| `tools/` | tool command lines, synthesis script and hooks |
| `signoff/` | sign-off configuration and the specification's limits |
| `designs/` | design descriptions read by the sign-off command |
| `checks/` | the project's own checks |
| `doc/` | specification (`interface.rst`), plan, review findings, integration notes |
| `runs/` | run table and records |
| `tests/cases/` | planted faults and the models' counterexamples |
