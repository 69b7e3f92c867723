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

**Release 1.2.** Each tile's ring node has a new read-only register, PEAK_ENTRIES at address
0x07: the largest number of flow-table entries in use between two snapshots of the node
(`doc/interface.rst`, *Peak entries*). It was added as a functional change order on the routed
tile of release 1.1, as a block gets a late change: the changed registers' logic was patched
into the routed database, and the top was not laid out again. From a clean checkout of commit
e2cd355 with `build/` empty, `make release-1.2` built release 1.1's layouts, applied the
change order and ran the whole sign-off of both change order configurations
(`signoff/home_slice-eco.toml`, `signoff/keitele_tsa-eco.toml`) with the command's release bars.
Both ended in SIGNOFF PASS (run release-1.2, `runs/release_1_2.rst`), the tile with 30 checks and
the top with 32, and the project's own checks and the static drop reports passed on the same
layouts. The top is signed off with its release 1.1 layout and the changed tiles' views; the
`frozen` checks hold the tile's placement and clock tree but for the new cells, and the top's
ports, netlist and clock tree (see the first open item for its layout).

Release 1.1 stays as it was and is still built the same way: `rtl/`, `tb/`, `designs/*.json`,
the layout scripts and `make views` or `make signoff` build and sign off release 1.1 (run
release-1.1, `runs/release_1_1.rst`). The change is carried beside it in `eco/` (the three
changed RTL files, the bench and its model, each a full copy, so that `diff` against `rtl/` and
`tb/` reads as the change), and `flow/eco/` holds the change order's stages. `make
views-home_slice-eco views-keitele_tsa-eco` builds release 1.2's views, `make signoff-eco` its
sign-off, and `doc/integration.rst` lists what the chip team receives anew.

What changed since 1.1 (`runs/eco_1_2.rst`; figures of runs release-1.1 and release-1.2):

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Tile registers, cells after synthesis | 7,994, 18,032 | 8,015, 18,158 |
| Tile cells laid out | 20,455 | 20,611 (161 added by the patch, 13 hold buffers, 18 removed, one resized, none moved) |
| Top's own cells, netlist, placement and wires | 17,847 | unchanged, the final DEF, netlist and parasitics equal byte for byte |
| Nets rerouted in the tile, layers touched | | 348, on M1 to M6 |
| Tile scan chains | 8 of 988, 1 of 90 | 6 of 988, 993, 997, 1 of 97 |
| Top ring chain (chain 68) | 839 | 895 |
| Setup and hold in sign-off, tile | +28.4, +10.8 ps | +26.5, +11.1 ps |
| Setup and hold in sign-off, top | +121.0, +12.5 ps | +121.0, +12.5 ps |
| Flat timing, setup and hold | +92.7, +11.6 ps | +92.7, +11.6 ps |
| Power on `test=peak` at TT, tile and whole block | 2.92 and 29.13 mW | 2.94 and 29.29 mW |
| Static drop at 1.25 times peak, tile, top grid, bump to cell (VSS) | 0.107%, 0.321%, 0.428% | 0.107%, 0.321%, 0.428% |
| Layout time of the tile | 115 s from synthesis to GDS | 43 s from release 1.1's routed tile |

- The registers whose next state changed were found by an equivalence run of release 1.1's
  synthesized netlist against the changed one (seven bits of the ring node's read data, plus 21
  new registers), and their logic cones were copied from the new netlist into the routed tile.
  The new flops take the clock leaf of their nearest neighbour on the same clock and join the
  nearest scan chain of their clock. Unchanged cells stayed locked; no cell of release 1.1 moved.
- The tile's abstract and the top's are unchanged. The top is signed off with the new tile's
  views, and its netlist, placement and wires are release 1.1's.
- The bench keeps release 1.1's cases (its unmapped-address reads now start at 0x08) and adds a
  fill and drain, a core reset in mid-window and a ring reset with a snapshot in flight; every
  snapshot it reads is checked for ENTRIES at most PEAK_ENTRIES at most 43.

`signoff/pending` lists the first four items below under keys of the project's own; no sign-off
check is on it. These are known and stay open:

- The top's sign-off `frozen` check stops when the final DEF equals its start byte for byte,
  which is the case for the top in release 1.2. It is given release 1.1's netlist, so it proves
  the top's ports, netlist and clock tree unchanged, and `make check-eco-top-unchanged`, a byte
  comparison of the top's DEF, netlist and parasitics with release 1.1's, stands in for the
  placement, pins, outline and layers.
- The latest register of the die is clocked about 462 ps after `core_clk` at SS (a tile pin at
  up to 222 ps plus the tile's own 240 ps), above the 400 ps aimed at (`runs/clock_tree_1_1.rst`).
- The top keeps 1,521 hold buffers on functional paths, 1,034 of them into the cluster ports'
  input registers, against an aim of a few tens; the lead that removes them would be about 60 ps
  at SS, beyond sign-off's port window of 58.8 ps.
- The tile keeps 245 hold buffers on scan links (258 in release 1.2 with the change order's
  13) and the top 80, against an aim of under 100 in each.
- The change order redrew wires on all six of the tile's layers near the new cells; no layer was
  held.
- At its default draw the mutants check put no mutant on the new peak logic. Two more draws put
  three there, all caught, and three planted faults on it are caught. The draw of seed 12 fell
  short of the bar for all mutants (25 of 30) on five survivors in release 1.1's slice input,
  lookup and update logic, and a control mutant that loads `held_errors` in every cycle survived,
  since it moves the sample only within the time the interface leaves open.
- At the top, the change order's default draw leaves one mutant of 30 alive (29 caught, above
  the bar of 85%): the clock input of the waiter-table link gate of core 11 in tile 3 held at 1,
  so that the link registers behind it never load. No bench run makes core 11 wait on tile 3's
  link in a way that its responses show.
- The ring reset case covers one parity of the snapshot count; the case in which a ring reset
  itself closes a window is specified but not set side by side with the other.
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

`runs/README.rst` lists every run, `runs/eco_1_2.rst` describes the change order and
`runs/release_1_2.rst` quotes the sign-off reports of the release. The interface is specified in
`doc/interface.rst` and the plan, with its floorplan and clocking, in `doc/plan.rst`.
`doc/integration.rst` is written for the chip team.

## Targets and results

Figures come from run release-1.2 at commit e2cd355 (folders `build/signoff/home_slice-eco` and
`build/signoff/keitele_tsa-eco` of that run, and `build/checks-eco/` and `build/ir-eco/` of its
own checks). Slack is the worst over the functional and shift modes. Setup is taken at the slow
corner (SS, 0.63 V, 100 C) and hold at the fast one, with 5% derates and the specification's
uncertainty.

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| Core clock | 850 MHz (1.176 ns), setup at SS, hold at FF | setup +26.5 ps, hold +11.1 ps | setup +121.0 ps, hold +12.5 ps | sign-off `slack` |
| Flat timing across both levels | no negative slack | | setup +92.7 ps, hold +11.6 ps | `make check-flat-timing` |
| Ring clock, scan shift | 100 MHz each | shift setup +5.05 ns | shift setup +4.95 ns | sign-off `slack` |
| Grants a cycle, uniform flows | at least 4 | | 4.92 (Python model 4.97) | `test=uniform` |
| Round trip, uncontended | at most 10 cycles | | 6 cycles | `test=round_trip` |
| Static drop at 1.25 times peak | tile 2%, top grid 1%, 3% bump to cell | VDD 0.117%, VSS 0.107% | top grid VDD 0.289%, VSS 0.321%; bump to cell 0.406%, 0.428% | `make ir-eco` (`runs/ir_drop.rst`) |
| Static drop at peak, sign-off | tile 1.6%, top 0.8% | 0.104% | 0.256% | sign-off `ir` |
| Tile utilization | 62% | 62.41% at the floorplan | | `make check-targets` |
| Channels between tiles and to the edge | at most 10 um | | 5.346 um between tiles, 5.184 and 4.320 um to the edges | `make check-eco` |
| SLVT cells | at most 32% | 7.0% | 11.1% | `make check-eco` |
| Scan chains | at most 1,000 flops | 6 of 988, 1 of 993, 1 of 997, 1 of 97 | 48 of 988, 8 of 993, 8 of 997, 4 of 700, 1 of 895 | `make check-eco` |
| Cells placed | about 24,000 a tile, 17,000 top, 209,000 in all | 20,611 (18,158 synthesized) | 17,847 own (11,588 synthesized), 182,735 in all | sign-off `placement`, `reports/final_cells.txt` |
| Outline, frozen with the RTL | tile at most 6,934 um2, top at most 78,759 um2 | 105.246 x 65.880 um (6,933.6 um2) | 447.390 x 176.040 um (78,758.5 um2) | sign-off `goals` |
| Power on `test=peak` | | 2.94 mW (TT) | 29.29 mW with eight tiles (TT) | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 100% | 97%, 95% | sign-off `mutants` |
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
| `make release-1.2` | release 1.1's layouts and views, the change order on the tile, and the whole sign-off of both change order configurations with the release bars, then the own checks and drop reports on the change order's layouts |
| `make views-home_slice-eco views-keitele_tsa-eco` | release 1.2's views of both levels, each read back |
| `make signoff-eco`, `make check-eco`, `make ir-eco` | release 1.2's sign-off, own checks and static drop |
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
| `eco/` | release 1.2's change: the changed RTL files and the bench, full copies |
| `tb/` | self-checking testbench and its reference model |
| `model/` | protocol and pipeline models, and the Python reference model |
| `constraints/` | SDC of each level, one file a mode |
| `flow/` | layout scripts, one a stage, for each level and for the change order; hand-off views and static drop |
| `tools/` | tool command lines, synthesis script and hooks |
| `signoff/` | sign-off configuration and the specification's limits |
| `designs/` | design descriptions read by the sign-off command |
| `checks/` | the project's own checks |
| `doc/` | specification (`interface.rst`), plan, review findings, integration notes |
| `runs/` | run table and records |
| `tests/cases/` | planted faults and the models' counterexamples |
