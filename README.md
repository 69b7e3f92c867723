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

**Release 1.1.** Both levels are signed off at the frozen outline with timing closed. From a
clean checkout of commit b14284a with `build/` empty, `make signoff SIGNOFF_FLAGS=--release`
rebuilt both levels from the RTL and ran the whole sign-off of the tile and then of the top with
the command's release bars. Both ended in SIGNOFF PASS (run release-1.1, `runs/release_1_1.rst`),
and the project's own checks and the static drop reports passed on the same layouts. The first
attempt failed the tile's `faults` check when the disk filled, and the second, in the same
clone, passed. Later commits change documents and merge two pairs of repeated lines in the
layout scripts, which leave both levels' final DEF and netlist byte for byte the same. Release 1.1 changes only the layout scripts and what they
generate: the RTL (frozen at commit 77dd497), the outline, the pins, the specification's limits
and the testbench are those of release 1.0, whose layouts stay reproducible from commit 0a144d5.
The top's synthesized netlist moves slightly with the tile's timing views, which its synthesis
reads.

What changed since 1.0 (`runs/clock_tree_1_1.rst`, figures of runs release-1.0 and tree-1.1):

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Tile cells laid out (clock buffers, scan-link hold buffers) | 21,433 (637, 925) | 20,455 (464, 245) |
| Top's own cells laid out (hold buffers on functional paths, ports, scan links) | 19,148 (2,603, 355, 277) | 17,847 (1,521, 39, 80) |
| Placed cells in all | 190,612 | 181,487 |
| Tile `core_clk` latency at SS, min to max | 266.9 to 287.9 ps | 217.6 to 240.0 ps |
| Top's registers' latency at SS, min to max (tile pins) | 413.4 to 437.5 ps (183.5 to 195.5 ps) | 390.2 to 456.1 ps (214.7 to 222.3 ps) |
| Cluster port input registers against the top's mean at SS | at the mean | 25 to 38 ps ahead |
| Power on `test=peak` at TT, tile and top's own cells (clock network) | 3.164 (1.287) and 6.549 (1.739) mW | 2.904 (1.021) and 5.948 (1.455) mW |
| Setup and hold in sign-off, tile | +30.8, +7.1 ps | +28.4, +10.8 ps |
| Setup and hold in sign-off, top | +98.0, +14.2 ps | +121.0, +12.5 ps |
| Flat timing, setup and hold | +67.3, +10.8 ps | +92.7, +11.6 ps |

- Each tile gate is placed at the centre of its registers before the tree is built, and both
  levels' trees are built from BUFx4 and BUFx6f below a BUFx12f root, which draw less internal
  power on each edge than the BUFx8 and BUFx12f used before.
- The chains of both levels are stitched again after the tree, in its depth-first order.
- The cluster ports' input gates are moved up the top's tree and held back by delay buffers, so
  that their registers are clocked ahead of the mean arrival that their input budget counts from.
- The plan (`doc/plan.rst`, *Clock trees*) describes both trees, and `make clock-report` measures
  them.
- `make views` also reads back the GDS. The top's core stops one row short of its south and north
  edges, and the GDS merge leaves the DEF's regions out. The four-state check runs on the final
  netlists too, the own checks take the kit's cell models from the synthesis tool, and each
  level's stages run at the level's own thread count.

`signoff/pending` lists the first three items below, the aims of release 1.1 that were not
reached, under keys of the project's own; no sign-off check is on it. These are known and stay open:

- The latest register of the die is clocked about 462 ps after `core_clk` at SS (a tile pin at
  up to 222 ps plus the tile's own 240 ps), above the 400 ps aimed at. The tile's own tree takes
  three to five cells, the top's tree reaches the tile pins across up to 260 um, and the top's
  registers are balanced to the tiles' registers. A trunk of our own reached the tile pins no
  sooner (`runs/clock_tree_1_1.rst`).
- The top keeps 1,521 hold buffers on functional paths, 1,034 of them on the paths into the
  cluster ports' input registers (1,949 in release 1.0), against an aim of a few tens. Sign-off allows port registers 58.8 ps from the
  mean at every corner, and the lead that removes them would be about 60 ps at SS.
- The tile keeps 245 hold buffers on scan links and the top 80, against an aim of under 100 in
  each. The tile's CTS stage leaves 60, and the routed repair, which holds every end to 10 ps of
  hold slack, adds the rest.
- Stitching along the tree adds about 9% to the tile's wire (144,740 against 132,915 um).
- SLVT cells rose to 7.0% of the tile's and 11.1% of the top's cells (4.8% and 10.3% before),
  within the limit of 32%.
- The control mutant that drops `~snapshot_in_flight` from the tile's snapshot issue condition
  survives at the top (19 of 20 control mutants caught). The term changes no output in any
  reachable state, so no bench case can catch it (`doc/design_review.rst`, I3).
- The bench's credit count sees only gross credit faults from the ports; subtler ones, such as a
  request that reserves one grant-queue entry instead of two, are caught by `test=handover`.
- The case that makes a replay record wait in the last slot depends on the number of records
  written before it in the same run.
- The four-state check's cell models treat an unknown asynchronous reset as inactive, so such a
  fault is not seen (`checks/README.rst`).
- The sign-off command does not record figures in a release run, so `runs/signoff.csv` is written
  beforehand by runs of the recorded checks alone on the same layouts.

`runs/README.rst` lists every run, `runs/release_1_1.rst` quotes the sign-off reports of the
release, and `runs/ir_drop.rst` gives the static drop reports at 1.25 times peak power. The
interface is specified in `doc/interface.rst` and the plan, with its floorplan and clocking, in
`doc/plan.rst`. `doc/integration.rst` is written for the chip team.

## Targets and results

Figures come from run release-1.1 at commit b14284a (folders `build/signoff/home_slice` and
`build/signoff/keitele_tsa` of that run, and `build/checks/` and `build/ir/` of its own checks).
Slack is the worst over the functional and shift modes. Setup is taken at the slow corner (SS,
0.63 V, 100 C) and hold at the fast one, with 5% derates and the specification's uncertainty.

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| Core clock | 850 MHz (1.176 ns), setup at SS, hold at FF | setup +28.4 ps, hold +10.8 ps | setup +121.0 ps, hold +12.5 ps | sign-off `slack` |
| Flat timing across both levels | no negative slack | | setup +92.7 ps, hold +11.6 ps | `make check-flat-timing` |
| Ring clock, scan shift | 100 MHz each | shift setup +5.33 ns | shift setup +4.95 ns | sign-off `slack` |
| Grants a cycle, uniform flows | at least 4 | | 4.92 (Python model 4.97) | `test=uniform` |
| Round trip, uncontended | at most 10 cycles | | 6 cycles | `test=round_trip` |
| Static drop at 1.25 times peak | tile 2%, top grid 1%, 3% bump to cell | VDD 0.117%, VSS 0.107% | top grid VDD 0.289%, VSS 0.321%; bump to cell 0.406%, 0.428% | `make ir` (`runs/ir_drop.rst`) |
| Static drop at peak, sign-off | tile 1.6%, top 0.8% | 0.104% | 0.256% | sign-off `ir` |
| Tile utilization | 62% | 62.41% at the floorplan | | `make check-targets` |
| Channels between tiles and to the edge | at most 10 um | | 5.346 um between tiles, 5.184 and 4.320 um to the edges | `make check-targets` |
| SLVT cells | at most 32% | 7.0% | 11.1% | `make check-targets` |
| Scan chains | at most 1,000 flops | 8 of 988, 1 of 90 | 64 of 988, 4 of 700, 1 of 839 | `make check-scan` |
| Cells placed | about 24,000 a tile, 17,000 top, 209,000 in all | 20,455 (18,032 synthesized) | 17,847 own (11,588 synthesized), 181,487 in all | sign-off `placement`, `reports/final_cells.txt` |
| Outline, frozen with the RTL | tile at most 6,934 um2, top at most 78,759 um2 | 105.246 x 65.880 um (6,933.6 um2) | 447.390 x 176.040 um (78,758.5 um2) | sign-off `goals` |
| Power on `test=peak` | | 2.92 mW (TT) | 29.13 mW with eight tiles (TT) | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 100% | 100%, 95% | sign-off `mutants` |
| Coverage | 90% of lines and of branches | 100%, 100% | 100%, 100% | sign-off `coverage` |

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
| `make clock-report` | on both levels' final layouts, the latency and skew of each clock and of each gate's registers at the slow and fast corners, the trees' cells, levels and wire, and the clock network's power on the peak window |
| `make sim` | the twelve bench runs in Verilator |
| `make model` | the two protocol models; `make model-python` the hash and throughput model |
| `make check-scan check-xprop check-flat-timing check-targets` | the project's own checks (`checks/README.rst`) |
| `make readme-picture` | the picture above |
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
| `flow/` | layout scripts, one a stage, for each level; hand-off views and static drop |
| `tools/` | tool command lines, synthesis script and hooks |
| `signoff/` | sign-off configuration and the specification's limits |
| `designs/` | design descriptions read by the sign-off command |
| `checks/` | the project's own checks |
| `doc/` | specification (`interface.rst`), plan, review findings, integration notes |
| `runs/` | run table and records |
| `tests/cases/` | planted faults and the models' counterexamples |
