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

Both levels are signed off at the frozen outline with timing closed. The whole sign-off run of
the tile (`build/signoff/home_slice`) and that of the top with the eight hardened tiles
(`build/signoff/keitele_tsa`) each ended in SIGNOFF PASS, and the project's own checks (scan
shift, four-state run, flat timing, floorplan and scan targets) passed on the same layouts. The
RTL is frozen at commit 77dd497, and the figures below come from that commit's layouts. A build
of the views from a clean checkout of it gave the same DEF, netlists, LEF and Liberty, and GDS
that KLayout's comparison finds identical. No sign-off item is open.

`runs/README.rst` lists every run, and `runs/signoff_tile.rst` and `runs/signoff_top.rst` quote
the sign-off reports. The interface is specified in `doc/interface.rst` and the plan, with its
floorplan and clocking, in `doc/plan.rst`.

## Targets and results

Figures come from the sign-off runs named in the last column (folders under
`build/signoff/`), at the commits named above. Slack is the worst over the functional and shift
modes. Setup is taken at the slow corner (SS, 0.63 V, 100 C) and hold at the fast one, with 5%
derates and the specification's uncertainty.

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| Core clock | 850 MHz (1.176 ns), setup at SS, hold at FF | setup +30.8 ps, hold +7.1 ps | setup +116.5 ps, hold +12.8 ps | `home_slice`, `keitele_tsa` |
| Flat timing across both levels | no negative slack | | setup +90.2 ps, hold +7.2 ps | `make check-flat-timing` |
| Ring clock, scan shift | 100 MHz each | shift setup +5.33 ns | shift setup +1.08 ns | `home_slice`, `keitele_tsa` |
| Grants a cycle, uniform flows | at least 4 | | 4.92 | `test=uniform` |
| Round trip, uncontended | at most 10 cycles | | 6 cycles | `test=round_trip` |
| Static drop at peak (limit at 1.25 times peak) | tile 1.6% (2%), top 0.8% (1%) | 0.131% (0.16%) | 0.263% (0.33%) | `home_slice`, `keitele_tsa` |
| Tile utilization | 62% | 62.41% at the floorplan, 71.0% routed | | `make check-targets` |
| Channels between tiles and to the edge | at most 10 um | | 5.346 um between tiles, 5.184 and 4.320 um to the edges | `make check-targets` |
| SLVT cells | at most 32% | 4.5% | 17.8% | `make check-targets` |
| Scan chains | at most 1,000 flops | 8 of 988, 1 of 90 | 64 of 988, 4 of 700, 1 of 839 | `make check-scan` |
| Cells placed | about 24,000 a tile, 17,000 top, 209,000 in all | 23,895 (18,032 synthesized) | 21,032 own (11,532 synthesized), 212,192 in all | `home_slice`, `keitele_tsa` |
| Outline | tile 1.6:1 | 105.246 x 65.880 um | 447.390 x 176.040 um | `home_slice`, `keitele_tsa` |
| Power on `test=peak` | | 3.40 mW (TT) | 33.7 mW with eight tiles (TT) | `home_slice`, `keitele_tsa` |
| DRC, LVS | no class of error beyond a stock block's | pass | pass | `home_slice`, `keitele_tsa` |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100% | 100%, 95% | `home_slice`, `keitele_tsa` |

## Building and checking

The project needs the installed sign-off command `signoff`, which judges every level, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their
versions and the steps they run. OpenROAD draws the pictures, KLayout merges the GDS and
Verilator runs the bench for sign-off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make views` | both levels from RTL to GDS, with the tile's LEF, Liberty, netlist, SPEF and SDC and the top's GDS, netlist, SPEF and SDC |
| `make signoff` | the above, then the whole sign-off of the tile and then of the top |
| `make sim` | the eleven bench runs in Verilator |
| `make model` | the two protocol models; `make model-python` the hash and throughput model |
| `make check-scan check-xprop check-flat-timing check-targets` | the project's own checks (`checks/README.rst`) |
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
| `flow/` | layout scripts, one a stage, for each level |
| `tools/` | tool command lines, synthesis script and hooks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `designs/` | design descriptions read by the sign-off command |
| `checks/` | the project's own checks |
| `doc/` | specification (`interface.rst`), plan, review findings, integration notes |
| `runs/` | run table and records |
| `tests/cases/` | planted faults and the models' counterexamples |
