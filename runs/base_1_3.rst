Release 1.3 base for metal-only changes
=======================================

Release 1.3 lays out both levels again from the RTL, with release 1.2's function folded into
``rtl/`` and ``tb/``, REVISION at address 0x06 of the top node and clusters of spare cells in both
levels, so that a later fix can be made in metal and vias alone. The plan is in *Release 1.3 base
for metal-only changes* of *Keitele-TSA plan*, whose *Spare cells* gives the reasons for the
count, the mix and the places, and its review in the rows B1 to B6 of *Keitele-TSA design
review*; B7 and B8 argue the two mutants of the tile's seed-12 draw that survive the bench. The figures below come from run base-1.3: the layouts of commit
c7e04c3 and later (their layout inputs have not changed since), built in an empty build folder at
commit e6937f9 with ``make views``, the whole sign-off of each level with ``--record``, the own
checks, ``make ir`` and ``make clock-report`` on the same layouts. ``make ir`` of the top takes
each tile's power from the tile's recorded sign-off run in ``runs/signoff.csv``; a first run
before the tile's record took release 1.1's 2.92 mW and read 0.280% and 0.407% on VDD, and the
figures below are those of the run after the record, at 3.16 mW. Run release-1.3
(*Release 1.3 sign-off*) rebuilt them from a clean checkout; its layouts are the same.

Spare plan
----------

Each cluster holds 15 spares and two tie cells: two SDFHx1, two INVx1, an INVx3, a BUFx2, a
BUFx4f, a NAND2x1, a NOR2x1, an AND2x2, an OR2x2, an AO32x1, an OA211x2, an OAI22x1 and an
OA332x1, and a TIELOx1 that drives every input of the cluster and a TIEHIx1 with its output open.
A cluster takes 2.06 um2.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Tile
     - Top
   * - Clusters, spares, tie cells
     - 24, 360, 48
     - 45, 675, 90
   * - Spares among the level's placed cells
     - 1.71% of 21,023
     - 3.58% of 18,871
   * - Places
     - six columns by four rows, 17.18 by 16.20 um apart
     - two staggered rows in the spine and a column of four at 22 um from each die edge
   * - Worst register's distance to a spare (``make check-spares``)
     - 12.99 um
     - 17.74 um
   * - Area of the clusters
     - 49.3 um2, 0.74% of the core
     - 92.5 um2

Fifteen revision pairs stand in bit order on the top's row at y 104.22 um, from x 9.882 to 15.606
um, and the pair of bit 15 on the row below at x 9.882 um, since the placement takes for each
pair the nearest row with room clear of the straps and the fixed cells. They lie beside the ring
node's registers, which the placer put near the ring input pins in the spine's north-west
corner. ``make check-spares`` reads 0x0103 off them.

Figures before and after
------------------------

Release 1.2's figures are those of run release-1.2 (*Release 1.2 sign-off*), where its layouts
were signed off, and its utilization is sign-off's ``placement`` figure in that run's rerun from
the mainline; the clock network's power was last measured on release 1.1's layouts (run
tree-1.1, *Clock structure and hold recovery*). Setup is taken at SS and hold at FF, both in
sign-off's ``slack``; power is sign-off's on the ``test=peak`` window at TT.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup and hold, tile
     - +26.5 ps, +11.1 ps
     - +25.7 ps, +10.6 ps
   * - Setup and hold, top
     - +121.0 ps, +12.5 ps
     - +111.1 ps, +11.7 ps
   * - Flat timing, setup and hold (``make check-flat-timing``)
     - +92.7 ps, +11.6 ps
     - +101.7 ps, +11.1 ps
   * - Power on ``test=peak``, tile and whole block
     - 2.94 mW, 29.29 mW
     - 3.16 mW, 31.10 mW
   * - Clock network's power on the window, tile and top (``make clock-report``)
     - 1.021 mW, 1.455 mW (release 1.1)
     - 1.226 mW, 1.494 mW
   * - Static drop at 1.25 times peak (``make ir``), VDD: tile, top grid, bump to cell
     - 0.117%, 0.289%, 0.406%
     - 0.127%, 0.284%, 0.412%
   * - The same, VSS
     - 0.107%, 0.321%, 0.428%
     - 0.109%, 0.265%, 0.374%
   * - Static drop at peak in sign-off's ``ir``, tile and top (worst rail)
     - 0.104%, 0.256% (release 1.1)
     - 0.101%, 0.228%
   * - Tile cells laid out (synthesized)
     - 20,611 (18,158)
     - 21,023 (18,158), of them 360 spares and 48 tie cells of the clusters
   * - Top's own cells laid out (synthesized)
     - 17,847 (11,588)
     - 18,871 (11,593), of them 675 spares and 90 tie cells of the clusters and the 32
       revision cells
   * - Cells placed in all
     - 182,735
     - 187,055, of them 3,555 spares and 474 tie cells of the clusters
   * - Tile utilization with and without the clusters
     - 66.62%
     - 67.25%, 66.51% (clusters 49.3 um2)
   * - Top utilization with and without the clusters
     - 74.46%
     - 74.54%, 74.42% (clusters 92.5 um2)
   * - SLVT share, tile and top (``make check-targets``)
     - 7.0%, 11.1%
     - 6.9% (1,459 of 21,023), 15.1% (2,856 of 18,871)
   * - Tile scan chains
     - 6 of 988, 1 of 993, 1 of 997, 1 of 97
     - 2 of 989, 6 of 990, 1 of 97
   * - Top chains (through the tiles), ring chain
     - 48 of 988, 8 of 993, 8 of 997, 4 of 700; 895
     - 16 of 989, 48 of 990, 4 of 700; 895
   * - Hold buffers in the tile: functional paths, scan links
     - 96, 258
     - 90, 182
   * - Hold buffers in the top: functional paths, ports, scan links
     - 1,521, 39, 80
     - 1,658, 50, 51
   * - Clock buffers, tile and top
     - 464, 349
     - 517, 363
   * - ``core_clk`` latency at SS, tile registers (min, mean, max)
     - 217.6, 229.3, 240.0 ps (release 1.1)
     - 234.6, 249.6, 257.0 ps
   * - Latest register of the die after ``core_clk`` at SS
     - 462 ps
     - 484.8 ps, a top register (tile pins up to 226.7 ps plus the tile's 257.0 ps come to 483.7 ps)
   * - Spares' leakage at TT (``make clock-report``)
     - none
     - 52.0 nW a tile of its 22.1 uW, 97.5 nW at the top of its 44.8 uW, 513 nW in all

The tile's clock network draws 0.2 mW more than in release 1.1: its tree has 517 buffers against
464 and a deeper path to the registers around the fixed clusters. The spares themselves draw only
leakage, since every input is tied, and their leakage is 0.24% of the tile's and 0.22% of the top's own.

Bench
-----

The twelve bench runs pass at both levels in the records of run base-1.3. Sign-off's default
draw of mutants caught 30 of 30 and 20 of 20 control mutants in the tile, and 30 of 30 and 19 of
20 at the top; the survivor is the ``~snapshot_in_flight`` term (I3). Release 1.2's default draw
at the top had left the clock of tile 3's waiter-table link gate of core 11 held at 1 alive. The
same mutant is number 11 of release 1.3's draw, and ``test=handover`` catches it::

    11,all,caught,test=handover,rtl/clock_gate.v:10: u_slice_0.u_flow_table.entry[0].u_clock_gate.clock stuck at 1 at pin CLK of u_slice_3.u_waiter_table.core[11].u_link_gate.u_icg

The planted fault ``waiter_link_kept``, in which no waiter's link is ever written, fails the
tile's bench in ``test=directed``. The tile's draw
with ``--seed 12`` (``signoff run signoff/home_slice.toml --only mutants --seed 12``) caught 28
of 30 and 20 of 20, where release 1.2's caught 25 of 30; B7 and B8 argue the two survivors::

    note: survivor 6 (all): rtl/slice_input.v:80: core_rst_n stuck at 1 in '~in_reset & replay_valid_next', in the logic of u_input.inject_allowed
    note: survivor 22 (all): rtl/slice_input.v:40: bit 2 of a constant inverted in 'committed <= k', in the logic of u_input.at_most (Yosys's $le, pin B, bit 2 of 3)

The second is the comparison with 7, read as 3: the mutated netlist that the check wrote compares
``committed`` with ``{ 1'h1 ^ on[22], 2'h3 }``, where ``on[22]`` selects the mutant. Coverage is 100% of lines
and branches at both levels (433 lines and 237 branches at the top). The top's planted fault of
a wrong REVISION bit (``revision_one_bit``) fails ``test=uniform`` at its first status check::

    MISMATCH at 3763.940 ns, cycle 3200: uniform: node 0 register 06 read 258 (0102), expected 259 (0103)

What was tried and what failed
------------------------------

The first layouts fixed the clusters after global placement, before detailed placement, as
change orders usually add spares. The tile's tree then came out deeper than release 1.1's: the
tree builder reported a latency of 292 to 319 ps with 557 leaf buffers and paths of five to seven
cells, against 239 to 260 ps, 382 leaves and four to five cells in release 1.1. Sign-off still
passed the tile's timing (setup +19.6 ps, hold +10.1 ps in a partial run), but the clock report
gave 297 ps to the latest register and 281 hold buffers on scan links. Two trial layouts in
scratch work trees took the causes apart:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tile layout (tree builder's figures)
     - Latency (ps)
     - Leaf buffers
     - Path depth
   * - Release 1.1 RTL, no spares (release 1.1)
     - 238.7 to 259.5
     - 382
     - 4 to 5
   * - Release 1.1 RTL, clusters after global placement
     - 257.1 to 271.1
     - 431
     - 5
   * - Release 1.3 RTL, no spares
     - 255.5 to 277.6
     - 367
     - 4 to 6
   * - Release 1.3 RTL, clusters after global placement
     - 292.1 to 318.7
     - 557
     - 5 to 7
   * - Release 1.3 RTL, clusters before global placement (adopted)
     - 264.2 to 284.5
     - 428
     - 6 to 7

Both the new logic, which fills the frozen outline further, and the clusters dropped in after
placement, which the legalizer made room for by pushing cells aside, deepened the tree. The
clusters are now fixed before global placement, so that the placer spreads the logic around them.
The tile's latest register then came back to 257 ps at SS, its clock buffers from 712 to 517 and
its scan-link hold buffers from 281 to 182.

The review moved the top's end clusters out of the cluster ports' fenced bands (B1). With the
four end clusters at y 73.5 to 99.0 um, the placer put the top ring node's registers into the
spine's north-west corner, and ``make check-spares`` failed on one of them::

    spares keitele_tsa: 1 of 2923 registers lie over 20 um from a spare, worst
    u_ring_node.out_data[19]$_SDFF_PP0_ at (3.32, 104.90) um, 20.60 um from spare_c03_oa211_0

The end columns now span y 74.3 to 101.6 um, and the worst register lies 17.74 um from a spare.

The tile's placement stage checks the constraints with ``check_setup``, which named every spare
flop's clock pin as unclocked. The check now runs before the clusters are placed, since the spare
flops' clocks are tied on purpose. The first revision pairs went to the centre of every register
named ``u_ring*``, which takes in the ring reset synchronizer in the middle of the spine (B6); they
now follow the ring node's registers alone.

The first own checks on the base failed in the four-state run of the RTL, which stopped on the
tie cells that REVISION's pairs instantiate::

    /work/main/rtl/revision_cells.v:18: error: no module, interface, program or primitive is named TIEHIx1_ASAP7_75t_R

The run now compiles the bench's models of the two tie cells, and ``make check-xprop-rtl`` passed
(commit 8ccf34e). The runs on the synthesized and final netlists had passed, as their cell
models come from the kit.

The top's global route still ends with 16 gcell edges one track over their adjusted capacity,
all with free tracks (20 in release 1.1). Eight lie in the cluster ports' bands near x 16, 431
and 439 um, where no cluster stands (B1), and eight in the spine between x 186 and 272 um.
Detailed routing leaves no violation.

A ``make ir`` after an edit of the clock report's script laid the top out again, since the top's
stages counted every script of ``flow/common`` among their inputs. The rebuilt final DEF equals the
signed-off one byte for byte, and the clock report's script is no longer such an input (commit
42fac90).
