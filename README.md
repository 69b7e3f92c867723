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

STATUS_PLACEHOLDER

## Targets and results

RESULTS_PLACEHOLDER

## Building and checking

The flow runs on the tools that `tools/README.rst` lists with their versions, the installed
sign-off command `signoff`, OpenROAD and KLayout for the pictures and the GDS merge, and
Verilator for the bench. `make model` also needs Debian's `rumur`.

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
