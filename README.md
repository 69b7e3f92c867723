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

**Release 1.3.** Both levels are laid out again in full from the RTL, as the base for later fixes
in metal and vias alone, at release 1.1's outline, pins, clocks, constraints and limits. The
RTL carries release 1.2's function (PEAK_ENTRIES at address 0x07 of each tile's ring node), and
the top node has a new read-only register, REVISION at address 0x06, which reads the layout's
release, 0x0103, from sixteen pairs of tie cells beside the top's ring node
(`doc/interface.rst`, *Revision*). Both levels hold clusters of spare cells: 24 in the tile and
45 along the top's spine and at its ends, each of 15 spares and two tie cells, with every
register within 20 um of a spare. From a clean checkout of commit 8d15e8c with `build/` empty,
`make signoff SIGNOFF_FLAGS=--release` built both levels and their views and ran the whole
sign-off of the tile and then of the top with the command's release bars. Both ended in SIGNOFF
PASS (run release-1.3, `runs/release_1_3.rst`), and the project's own checks, the spare check
among them, and the static drop reports passed on the same layouts, with one own target open
(the tile's floorplan utilization, below). The test command of continuous integration passed
on a fresh clone of 93262d1, whose changes since 8d15e8c are in documents, pictures and make
rules and change no layout.

![Tile with its 24 spare clusters marked on M4](doc/images/home_slice.png)

The tile with its spare clusters (`doc/images/home_slice.png`) and the top's spine with its
clusters and the revision cells (`doc/images/keitele_tsa_spine.png`, `doc/images/keitele_tsa_west.png`)
are made by `make readme-picture` from the release 1.3 layouts. `doc/integration.rst` gives the
chip team the clusters' places and names and the steps that set a revision bit, and
`runs/base_1_3.rst` the spare plan, the figures and what was tried and failed.

Releases 1.1 and 1.2 are still built and signed off from their own commits: `make release-1.1`
checks out b14284a into `../keitele-release-1.1` and runs its `make signoff` with the release
bars, and `make release-1.2` checks out e2cd355 into `../keitele-release-1.2` and runs its own
`make release-1.2`, which builds release 1.1's layouts and applies the change order on the
routed tile. `make release-1.2 SIGNOFF_JOBS=4` was run again from commit 42fac90, beside the
release 1.3 runs: both of release 1.2's configurations ended in SIGNOFF PASS with the release
bars (30 and 32 checks), and its own checks and drop reports passed with release 1.2's figures
(`runs/release_1_2.rst`). `make release-1.1` was not run in this release. The mainline no longer
carries release 1.2's change as copies beside the RTL;
`flow/eco/` keeps the stages of release 1.2's change order for the next one. No make rule of
the mainline runs them, and they have not been run on release 1.3's layouts.

What changed since release 1.2 (figures of runs release-1.2 and release-1.3):

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Setup and hold in sign-off, tile | +26.5, +11.1 ps | +25.7, +10.6 ps |
| Setup and hold in sign-off, top | +121.0, +12.5 ps | +111.1, +11.7 ps |
| Flat timing, setup and hold | +92.7, +11.6 ps | +101.7, +11.1 ps |
| Power on `test=peak` at TT, tile and whole block | 2.94 and 29.29 mW | 3.16 and 31.10 mW |
| Static drop at 1.25 times peak (`make ir`), VSS: tile, top grid, bump to cell | 0.107%, 0.321%, 0.428% | 0.109%, 0.265%, 0.374% |
| The same, VDD | 0.117%, 0.289%, 0.406% | 0.127%, 0.284%, 0.412% |
| Tile cells laid out (synthesized) | 20,611 (18,158) | 21,023 (18,158), with 360 spares and 48 tie cells in 24 clusters |
| Top's own cells laid out (synthesized) | 17,847 (11,588) | 18,871 (11,593), with 675 spares and 90 tie cells in 45 clusters, and 32 revision cells |
| Cells placed in all | 182,735 | 187,055 |
| Utilization laid out, with and without the clusters | tile 66.62%, top 74.46% | tile 67.25% and 66.51%, top 74.54% and 74.42% |
| SLVT share, tile and top | 7.0%, 11.1% | 6.9%, 15.1% |
| Tile scan chains | 6 of 988, 1 of 993, 1 of 997, 1 of 97 | 2 of 989, 6 of 990, 1 of 97 |
| Hold buffers, tile: functional, scan links | 96, 258 | 90, 182 |
| Hold buffers, top: functional, ports, scan links | 1,521, 39, 80 | 1,658, 50, 51 |
| Latest register after `core_clk` at SS | 462 ps | 484.8 ps |
| Clock network's power on the window, tile and top (`make clock-report`) | 1.021 and 1.455 mW (release 1.1) | 1.226 and 1.494 mW |
| Spares' leakage at TT | none | 52.0 nW a tile, 97.5 nW at the top, 513 nW in all |
| Mutants caught at the top, all and control | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 |

- The spares and tie cells are fixed before global placement, so that the placer spreads the
  logic around them; fixed after it, as a change order adds spares, they deepened the tile's
  tree to 297 ps and its scan-link hold buffers to 281 (`runs/base_1_3.rst`).
- REVISION's sixteen nets come from the pairs' tie cells, kept through synthesis and every layout
  stage; `make check-spares` reads 0x0103 off the pairs in the final top and fails on a folded
  bit, a pair that drives two nets or a split pair.
- The bench reads REVISION in every status check at the top and adds cases for the mutants that
  survived release 1.2's runs: waiters chained behind each other in every tile, the last free
  flow-table entry, a long retirement, snapshots under alternating grants and errors, a pop beside
  a hand-over, and a ring reset after an odd and after an even number of snapshots.

`signoff/pending` lists the first four items below under keys of the project's own; no sign-off
check is on it. These are known and stay open:

- The tile's floorplan holds 62.62% of its core against the 62% (61.5% to 62.5%) that `make
  check-targets` holds it to; it prints the item as open. The outline is release 1.1's, sized at
  62.41%, and release 1.2's registers and logic, now laid out from the RTL, fill it further. The
  spares come later and are not counted in this figure.
- The latest register of the die is clocked 484.8 ps after `core_clk` at SS (a top register;
  a tile pin at up to 226.7 ps plus the tile's own 257.0 ps come to 483.7 ps), above the 400 ps
  aimed at; it was 462 ps in releases 1.1 and 1.2.
- The top keeps 1,658 hold buffers on functional paths (1,521 in releases 1.1 and 1.2, 1,034 of
  them then into the cluster ports' input registers), against an aim of a few tens; the lead that
  removes them would be about 60 ps at SS, beyond sign-off's port window of 58.8 ps.
- The tile keeps 182 hold buffers on scan links (258 in release 1.2), against an aim of under 100.
- The tile's clock network draws 1.226 mW on the peak window against 1.021 mW on release 1.1's
  layout; its tree has 517 buffers against 464, with paths of six to seven cells in the tree
  builder's report against four to five, around the fixed clusters (`runs/base_1_3.rst`).
- In the tile's mutants drawn with seed 12, two of 30 survive (28 caught; five survived in
  release 1.2's draw). Neither breaks a rule of the interface: one differs only in the first
  cycle of a core reset, whose effects the reset clears, and one holds ready low for a cycle
  where the design has room (`doc/design_review.rst`, B7 and B8).
- The control mutant that drops `~snapshot_in_flight` from the tile's snapshot issue condition
  survives at the top (19 of 20 control mutants caught). The term changes no output in any
  reachable state (`doc/design_review.rst`, I3).
- The bench's credit count sees only gross credit faults from the ports; subtler ones are caught
  by `test=handover`. The case that makes a replay record wait in the last slot depends on the
  number of records written before it in the same run.
- The four-state check's cell models treat an unknown asynchronous reset as inactive, so such a
  fault is not seen (`checks/README.rst`).
- The sign-off command does not record figures in a release run, so `runs/signoff.csv` is written
  beforehand by whole runs with `--record` on the same layouts.

`runs/README.rst` lists every run, `runs/base_1_3.rst` describes the base and
`runs/release_1_3.rst` quotes the sign-off reports of the release. The interface is specified in
`doc/interface.rst` and the plan, with its floorplan, clocking and spare plan, in `doc/plan.rst`.
`doc/integration.rst` is written for the chip team.

## Targets and results

Figures come from run release-1.3 at commit 8d15e8c (folders `build/signoff/home_slice` and
`build/signoff/keitele_tsa` of that run, and `build/checks/` and `build/ir/` of its own checks).
Slack is the worst over the functional and shift modes. Setup is taken at the slow corner (SS,
0.63 V, 100 C) and hold at the fast one, with 5% derates and the specification's uncertainty.

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| Core clock | 850 MHz (1.176 ns), setup at SS, hold at FF | setup +25.7 ps, hold +10.6 ps | setup +111.1 ps, hold +11.7 ps | sign-off `slack` |
| Flat timing across both levels | no negative slack | | setup +101.7 ps, hold +11.1 ps | `make check-flat-timing` |
| Ring clock, scan shift | 100 MHz each | shift setup +4.98 ns | shift setup +1.10 ns (`ring_rst_n` to `ring_out_data`), +4.96 ns into registers | sign-off `slack` |
| Grants a cycle, uniform flows | at least 4 | | 4.92 (Python model 4.97) | `test=uniform` |
| Round trip, uncontended | at most 10 cycles | | 6 cycles | `test=round_trip` |
| Static drop at 1.25 times peak | tile 2%, top grid 1%, 3% bump to cell | VDD 0.127%, VSS 0.109% | top grid VDD 0.284%, VSS 0.265%; bump to cell 0.412%, 0.374% | `make ir` (`runs/ir_drop.rst`) |
| Static drop at peak, sign-off | tile 1.6%, top 0.8% | 0.101% | 0.228% | sign-off `ir` |
| Tile utilization | 62% | 62.62% at the floorplan, open (see above) | | `make check-targets` |
| Channels between tiles and to the edge | at most 10 um | | 5.346 um between tiles, 5.184 and 4.320 um to the edges | `make check-targets` |
| SLVT cells | at most 32% | 6.9% | 15.1% | `make check-targets` |
| Scan chains | at most 1,000 flops | 2 of 989, 6 of 990, 1 of 97 | 16 of 989, 48 of 990, 4 of 700, 1 of 895 | `make check-targets`, `make check-scan` |
| Cells placed | about 24,000 a tile, 17,000 top, 209,000 in all | 21,023 (18,158 synthesized) | 18,871 own (11,593 synthesized), 187,055 in all | sign-off `placement` and `size`, `reports/final_cells.txt` |
| Outline, frozen with the RTL | tile at most 6,934 um2, top at most 78,759 um2 | 105.246 x 65.880 um (6,933.6 um2) | 447.390 x 176.040 um (78,758.5 um2) | sign-off `goals` |
| Power on `test=peak` | | 3.16 mW (TT) | 31.10 mW with eight tiles (TT) | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 100% | 100%, 95% | sign-off `mutants` |
| Coverage | 90% of lines and of branches | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Spare cells | at least 1% of each level's placed cells, every register within 20 um | 1.71%, 12.99 um | 3.58%, 17.74 um; REVISION 0x0103 | `make check-spares` |

## Building and checking

The project needs the installed sign-off command `signoff`, which judges every level, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their
versions and the steps they run. OpenROAD draws the pictures, KLayout merges the GDS and
Verilator runs the bench for sign-off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make views` | both levels from RTL to GDS, and each level's hand-off views in `build/LEVEL/views/`: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF, and SDC of the func and shift modes; every view is read back before the step ends, the GDS against the LEF's outline, the level's metal layers and its cells |
| `make views-home_slice`, `make views-keitele_tsa` | one level's views |
| `make signoff` | the views, the whole sign-off of the tile and then of the top, the project's own checks and the static drop reports; a release runs `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, and figures are recorded by a separate run with `--record` and its own `--out` |
| `make ir` | static drop of both levels at 1.25 times peak power, with a report and a drop map of each rail, checked against the 2%, 1% and 3% shares |
| `make release-1.1`, `make release-1.2` | a checkout of release 1.1's commit (b14284a) or release 1.2's (e2cd355) beside this one, in `../keitele-release-1.1` or `../keitele-release-1.2`, and that release's whole build and sign-off with the release bars from its own files |
| `make clock-report` | on both levels' final layouts, the latency and skew of each clock and of each gate's registers at the slow and fast corners, the trees' cells, levels and wire, and the clock network's power on the peak window |
| `make sim` | the twelve bench runs in Verilator |
| `make model` | the two protocol models; `make model-python` the hash and throughput model |
| `make check-scan check-xprop check-flat-timing check-targets check-spares` | the project's own checks (`checks/README.rst`); `make check-spares` finds every planned spare and tie cell in both levels' final layouts and reads REVISION off the top's tie-cell pairs |
| `make check-targets-cases check-spares-cases` | the own checks' cases that must fail |
| `make readme-picture` | the pictures of the top, of its spine and west end with the spare clusters and revision cells marked, and of the tile with its clusters marked |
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
