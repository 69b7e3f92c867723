Clock structure and hold recovery
=================================

Release 1.0 spent about 10% of the top's own cells on hold buffers in front of the
cluster ports' input registers, 925 cells of each tile on hold buffers in its scan
links, and 41% of a tile's power on its clock network. This record covers the changes
to the trees and the chains that followed, the ones that were tried and left out, and
the figures before and after. The layouts before are those of release 1.0 (commit
0a144d5, *Clock trees of release 1.0*). The layouts after are run tree-1.1, made by
``make views`` in the main build at commit ba6ff22, and measured by ``make
clock-report``, the flow's reports and the project's own checks.

Tile
----

The tile's 235 clock gates were placed by the placer beside their enable logic, while
their registers spread over up to 50 by 60 um (a flow-table entry), and the tree builder
built the tree mostly from BUFx12f and BUFx6f. The CTS stage
(``flow/home_slice/cts.tcl``) now places each gate at the centre of its registers
(``place_clock_gates`` in ``flow/common/clock_tree.tcl``) and builds the trees from
BUFx4 and BUFx6f below a BUFx12f root. The chains are then stitched again: each keeps
its flops and its four columns, and within a column the flops follow the depth-first
order of the tree's nets (``restitch_chain`` in ``flow/common/scan.tcl``). Neighbours
then share most of their clock path, and the 5% derates on the part that they don't
share cost little hold margin.

The settings were judged at the CTS stage, after its repair, from the same placement
(scratch runs from ``5_place.odb``). Power is the tile's on the ``test=peak`` window at
TT, with placement parasitics, which came within 1% of the routed figure for the kept setting. Latency is
the earliest early and the latest late arrival at SS, derates included.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 14 8 8 8

   * - Gates, buffers, chain order
     - Clock buffers
     - Clock power (mW)
     - Tile power (mW)
     - Latency at SS (ps)
     - Scan hold cells
     - Other hold cells
     - Setup at SS (ps)
   * - As placed, BUFx4 to BUFx12f, as stitched (release 1.0)
     - 637
     - 1.31
     - 3.18
     - 260 to 327
     - 323
     - 121
     - +32.5
   * - As placed, BUFx4 to BUFx12f, tree order
     - 637
     - 1.32
     - 3.18
     - 260 to 327
     - 47
     - 87
     - +24.5
   * - At their registers, BUFx4 to BUFx12f, as stitched
     - 433
     - 1.43
     - 3.28
     - not taken
     - 429
     - 65
     - +29.2
   * - At their registers, BUFx4 to BUFx12f, tree order
     - 433
     - 1.44
     - 3.34
     - not taken
     - 48
     - 58
     - +29.9
   * - As placed, BUFx4 to BUFx8, tree order
     - 910
     - 1.59
     - 3.51
     - from 297
     - 103
     - 62
     - +25.5
   * - At their registers, BUFx4 to BUFx8, tree order
     - 489
     - 1.14
     - 2.99
     - 252 to 322
     - 47
     - 80
     - +24.1
   * - At their registers, BUFx3 to BUFx8, tree order
     - 505
     - 1.11
     - 3.03
     - 273 to 342
     - 37
     - 75
     - +30.1
   * - At their registers, BUFx4 alone, tree order
     - 633
     - 0.95
     - 2.83
     - 264 to 340
     - 112
     - 87
     - +7.6
   * - At their registers, BUFx4 and BUFx6f, tree order (kept)
     - 464
     - 1.04
     - 2.91
     - 206 to 273
     - 60
     - 58
     - +28.9

Placing the gates at their registers alone raised the clock power: the builder then
chose still more BUFx12f (232 against 147 in the routed run of commit ce03bb7). Limiting it to small buffers
without moving the gates was worse still (910 buffers). Both together gave the lowest
power with setup margin and the lowest latency. Neighbouring settings differ by more
than their settings suggest (a BUFx8 root in place of the BUFx12f gave 1.20 mW and
226 to 293 ps), so the choice rests on the routed run below, which confirmed it. A slew
limit of 90 ps in place of 70 ps moved the clock power by less than 0.1 mW either way,
and ordering the chains by arrival at FF in steps of 10 or 25 ps left 159 to 171 scan
hold cells against 47 for the tree order.

Two trees of our own were tried and left out. A trunk of equal depth from the pin, the
gates at their leaves and a strong buffer beside each gate with more than two leaves
reached the registers at 188 to 312 ps at SS with 66 ps of skew at FF. Leaf buffers and
gate drivers of our own under the builder's trunk were routed to the end (commit
4ea4816): 232.5 to 262.3 ps, but the clock network drew 1.640 mW on the peak window
and setup fell to +6.3 ps. Copies of the widely spread gates, one for each cluster of
registers, would have removed a stage, but the equivalence check could not pair the
copies with the RTL's gates and ended without a verdict after 13 minutes ("registers
without partner (clock gates)").

Scan-link hold cells are 60 after the CTS stage and 245 after routing. The routed
repair holds every end to 10 ps of hold slack, the CTS stage's to 4 ps, and most links
between neighbours in one branch have 4 to 10 ps. The aim of fewer than 100 was
therefore not reached.

Top
---

The input budget of a cluster port counts from the mean arrival at the top's registers,
and the minimum input delay is 0, since the specification gives the ports no hold
budget. The input registers sat behind their port's clock gate, at or after the mean,
so each of the 424 input bits took about four BUFx2. After the tree is built, the CTS
stage (``flow/keitele_tsa/cts.tcl``) moves each port's input gate up its branch of the
tree until its registers would lead the mean by 90 ps at SS, and then puts up to four
delay buffers in front of it, each the strongest that brings the lead back to 28 ps or
less (``tap_input_gates`` in ``flow/keitele_tsa/clock_tree.tcl``). Sign-off allows port
registers 58.8 ps from the mean at every corner, and the lead moved by up to 30 ps
between the CTS stage and the routed layout, so it cannot be pushed to the window's
edge. The levels of the tree and the delay
buffers are each 25 to 35 ps, which left gaps between the leads that can be reached:

Each row is a routed top with the same tile views and the top's small-buffer tree;
the leads are those of the eight ports' registers after routing (``make clock-report``).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Setting at the CTS stage
     - Lead at SS after routing (ps)
     - Hold cells, functional paths
     - Hold cells, ports
   * - Gates left in place (release 1.0 layouts)
     - about 0
     - 2,603
     - 355
   * - Up to 90 ps, back to 28 ps with at most two delay buffers
     - 27 to 83
     - 1,414
     - 160
   * - Up to 90 ps, back to 28 ps with at most three
     - 28 to 59
     - 1,521
     - 143
   * - Highest tap within 40 ps, a delay buffer where nearer 30 ps
     - 15 to 38
     - 2,342
     - 40
   * - Up to 60 ps, back to 28 ps with at most four
     - 10 to 43
     - 2,673
     - 29
   * - Up to 90 ps, back to 22 ps with at most four
     - 11 to 39
     - 2,219
     - 18
   * - Up to 90 ps, back to 28 ps with at most four
     - 27 to 52
     - 1,639
     - 61
   * - The same, and a weaker delay buffer after global routing where the lead
       exceeds 55 ps by its estimate
     - 28 to 36
     - 1,814
     - 42
   * - The same, with the chain tails of ``chain_tail`` (kept, tree-1.1)
     - 25 to 38
     - 1,521
     - 39

The first two settings with delay buffers overshot the window once routed. The
setting with four delay buffers and a 28 ps limit left 7 ps to the window by the flow's
extraction, but sign-off, which extracts afresh and found the mean 5 ps later, measured
58.0 ps against its 58.8 ps. At the global-route stage the leads read 10 to 15 ps above
the routed layout's, so a port over 55 ps there now gets a weaker delay buffer, or one
more (``hold_port_window``). That left the routed leads at 28 to 36 ps, and at 25 to
38 ps in tree-1.1, whose top differs only in the chain tails described below. Layouts
this close differ by a few hundred hold buffers, so the counts in this table show the
trend more than each setting's worth. Upsizing the buffers below a gate to reach the
target was also tried, and moved the registers later, not earlier.

The hold cells on functional paths follow the lead at FF: 12 to 24 ps with four delay
buffers and a 28 ps limit, against 2 to 18 ps with a 22 ps limit. In tree-1.1, 1,034 of
the top's hold buffers lie on paths into the ports' input registers, against 1,949 in
release 1.0. A few tens, as aimed at, would need about 30 ps of lead at FF, some 60 ps
at SS, which the window does not allow.

The top's tree is built from BUFx4 and BUFx6f below a BUFx12f root, as the tile's. At
the CTS stage (scratch runs with the new tile views) this gave 1.45 mW of clock power on
the peak window against 1.75 mW for the BUFx4, BUFx8 and BUFx12f of release 1.0, and a
mean latency at SS of 444 ps against 470 ps. Placing the top's gates at their registers
raised the clock power to 1.54 mW with the small buffers and 1.63 mW with the large
ones, and was left out. The top's four core chains are stitched again in tree order,
eight columns a chain.

A trunk of our own was tried: a root at the port, a BUFx24 at the centre of the spine,
one BUFx24 for each half, and the tree builder below a tap for the top's registers. It
reached the tile pins at 221 to 223 ps at SS, later than the builder's 190 to 215 ps,
and the builder's tree below the tap spread the top's registers over 337 to 546 ps,
with a setup miss of 400 ps at the CTS stage. It was left out.

Latency by group
----------------

``make clock-report`` gives the latency of the registers behind each gate
(``build/LEVEL/reports/clock_tree_slow.txt`` and ``clock_tree_fast.txt``). In run
tree-1.1, midway between early and late:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - SS (ps)
     - FF (ps)
   * - Tile, 764 ungated ``core_clk`` registers
     - 218.9 to 228.1, mean 223.8
     - 107.8 to 118.3, mean 112.5
   * - Tile, registers of each of the 235 gates
     - means from 217.7 to 239.0, skew within a gate 6.9 at most
     - means from 107.5 to 125.0, 6.7 at most
   * - Tile, 90 ``ring_clk`` registers
     - 100.9 to 102.8
     - 54.7 to 56.0
   * - Top, 1,002 ungated ``core_clk`` registers
     - 420.6 to 454.5, mean 436.4
     - 217.6 to 235.1, mean 225.5
   * - Top, registers of each of the 33 gates
     - means from 391.1 to 454.4, skew within a gate 3.6 at most
     - means from 206.4 to 233.3, 3.9 at most
   * - Top, tile clock pins
     - 214.7 to 222.3
     - 115.4 to 120.3
   * - Top, 121 ``ring_clk`` registers
     - 416.8 to 422.2
     - 214.2 to 223.3

Before and after
----------------

Release 1.0 is run release-1.0 at commit 0a144d5, and release 1.1 is run tree-1.1.
Latency is midway between early and late at SS, power is taken on the ``test=peak``
window at TT on the routed layout (``make clock-report``), and the top's power leaves
out the tiles, whose timing views carry none. Slack is sign-off's, flat timing that of
``make check-flat-timing``, and drop that of ``make ir`` at 1.25 times peak power.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Tile, 1.0
     - Tile, 1.1
     - Top, 1.0
     - Top, 1.1
   * - Cells, taps aside
     - 21,433
     - 20,455
     - 19,148
     - 17,847
   * - Clock buffers (tree cells with gates)
     - 637 (872)
     - 464 (699)
     - 340 (373)
     - 349 (382)
   * - Hold buffers: functional paths, ports, scan links
     - 152, none, 925
     - 96, none, 245
     - 2,603, 355, 277
     - 1,521, 39, 80
   * - Setup repair, repeaters, port buffers
     - 1,912, 1, 162
     - 1,730, 1, 162
     - 705, 2,315, 827
     - 1,623, 1,820, 827
   * - Cell area (um2)
     - 4,538.5
     - 4,403.1
     - 2,829.0
     - 2,660.8
   * - Wire, all nets (clock nets) (um)
     - 132,915 (22,130)
     - 144,740 (20,547)
     - 377,400 (9,878)
     - 367,927 (9,653)
   * - Clock network power, peak window (mW)
     - 1.287
     - 1.021
     - 1.739
     - 1.455
   * - Power, peak window (mW)
     - 3.164
     - 2.904
     - 6.549
     - 5.948
   * - ``core_clk`` latency at SS, min, mean, max (ps)
     - 266.9, 278.5, 287.9
     - 217.6, 229.3, 240.0
     - 413.4, 428.7, 437.5
     - 390.2, 429.2, 456.1
   * - Skew at SS and FF (ps)
     - 21.1, 14.0
     - 22.5, 18.7
     - 24.1, 16.8
     - 65.9, 29.5
   * - Setup and hold WNS in sign-off (ps)
     - +30.8, +7.1
     - +28.4, +10.8
     - +98.0, +14.2
     - +121.0, +12.5
   * - Flat timing, setup and hold (ps)
     -
     -
     - +67.3, +10.8
     - +92.7, +11.6
   * - Static drop at 1.25 times peak, VDD and VSS
     - 0.121%, 0.136%
     - 0.117%, 0.107%
     - 0.309%, 0.366% (0.430%, 0.501% bump to cell)
     - 0.289%, 0.321% (0.406%, 0.428% bump to cell)

The top's clock buffers now include the ports' delay buffers, and its skew the ports'
lead, which is on purpose.

What failed or was not checked
------------------------------

* The first routed top with the chains stitched again failed sign-off's ``power`` check:
  the ``test=peak`` workload on the final netlist answered core 57 of slice 7 with the
  wrong position at cycle 151, and the activity run of ``make ir`` failed the same way.
  Chain 65's scan output had been taken from a repair buffer (``load_slew870``) that also
  drove 18 pins of logic, and moving that buffer's input to the chain's new last flop gave
  the logic another flop's value. The tile's equivalence proof had passed because no tile
  chain ended that way. ``restitch_chain`` now walks back from the scan output port and
  moves only the first pin on a net that other loads share (``chain_tail`` in
  ``flow/common/scan.tcl``). The check that found it is sign-off's, on the whole top; the
  project has no equivalence proof of the top's netlist of its own.
* The settings were compared at the CTS stage with placement parasitics and one run
  each. Neighbouring settings differ by more than their settings suggest, so only the
  kept ones were taken to routing and judged there.
* The aims of under 400 ps of insertion delay, a few tens of hold buffers at the ports
  and under 100 scan-link hold buffers in the tile were not reached; the figures and
  what limits them are above and in the README.
* The tile pins are reached about 30 ps later than in release 1.0 (214.7 to 222.3 ps),
  because the top's tree is now built from smaller buffers, and the top's latest
  register moved from 437.5 to 456.1 ps with them.
* ``runs/signoff.csv`` was written by sign-off runs of the recorded checks alone with
  ``--record``, as in release 1.0. A whole sign-off of the tile in the main build
  afterwards, without ``--record``, ended in SIGNOFF PASS with its 20 recorded figures
  matching; the top's whole sign-off ran only in the release (*Release 1.1 sign-off*).
