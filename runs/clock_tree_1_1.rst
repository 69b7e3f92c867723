Clock structure and hold recovery
=================================

Release 1.0 spent about 10% of the top's own cells on hold buffers in front of the
cluster ports' input registers, and 925 cells of each tile on hold buffers in its scan
links. Both came from where the clock trees put the registers' clock edges. This record
covers the changes to the trees and the chains that followed, the ones that were tried
and left out, and the figures before and after. The layouts before are those of release
1.0 (commit 0a144d5, *Clock trees of release 1.0*), and the layouts after are run
release-1.1, made at commit @COMMIT@ by ``make views`` in the main build.

Tile
----

The tile's 235 clock gates were placed by the placer beside their enable logic, while
their registers spread over up to 50 by 60 um (a flow-table entry). The gated branches
therefore started away from their loads, and the tree reached the latest register
through up to eight cells. The CTS stage (``flow/home_slice/cts.tcl``) now places each
gate at the centre of its registers (``place_clock_gates`` in
``flow/common/clock_tree.tcl``) before the tree builder runs with the same settings as
before.

The chains are stitched again once the tree stands. Each chain keeps its flops and its
four columns, and within a column the flops follow the depth-first order of the tree's
nets (``restitch_chain`` in ``flow/common/scan.tcl``). Neighbours then share most of
their clock path, and the derates on the part they don't share cost little. Buffers
that repair had put on the old links are removed where they no longer drive anything.

Judged at the CTS stage, after repair, on the same placement (scratch runs from
``5_place.odb``):

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 13 13

   * - Tree and chain order
     - Clock buffers
     - Scan hold cells
     - Other hold cells
     - Setup at SS (ps)
   * - Release 1.0 tree, chains as stitched before placement
     - 637
     - 323
     - 121
     - +32.5
   * - Same tree, chains by arrival at FF in steps of 10 or 25 ps
     - 637
     - 159 to 171
     - 82 to 96
     - +24.9 to +29.5
   * - Same tree, chains in the tree's depth-first order
     - 637
     - 47
     - 87
     - +24.5
   * - Gates at their registers, chains in tree order (kept)
     - 433
     - 48
     - 58
     - +29.9
   * - Own leaf buffers and gate drivers under the builder's trunk, tree order
     - 784 and own cells
     - 95
     - 86
     - +16.1

Ordering by arrival did less than ordering by the tree, because after the tree the
registers' arrivals at FF lie within 10 ps of each other while the 5% derates on an
unshared clock path cost about as much. The tree order adds wire: the chains'
half-perimeter wire rose from 108,700 to 123,700 um at the CTS stage.

Two trees of our own were also tried and left out. A tree with a trunk of equal depth
from the pin, the gates at their leaves and a strong buffer beside each gate with more
than two leaves reached the registers at 188 to 312 ps at SS (early and late) with
66 ps of skew at FF, against 260 to 327 ps and about 30 ps for the tree builder. Copies
of the widely spread gates, one for each cluster of registers, would have removed a
stage, but the equivalence check could not pair the copies with the RTL's gates and
ended without a verdict after 13 minutes ("registers without partner (clock gates)").
The leaf buffers and gate drivers of our own under the builder's trunk were routed to
the end: the tile then had 232.5 to 262.3 ps of latency at SS, but its clock network
drew 1.640 mW on the peak window against 1.287 mW before, and its setup slack fell to
+6.3 ps (commit 4ea4816).

Top
---

The input budget of a cluster port counts from the mean arrival at the top's registers,
and the minimum input delay is 0, since the specification gives the ports no hold
budget. The input registers sat behind their port's clock gate, later than the mean, so
each of the 424 input bits took about four BUFx2. After the tree is built, the CTS stage
(``flow/keitele_tsa/cts.tcl``) moves each port's input gate up its branch of the tree
until its registers would be 90 ps ahead of the mean at SS, and then puts the strongest
delay buffer in front of the gate that brings them back within 28 ps of the mean
(``tap_input_gates`` in ``flow/keitele_tsa/clock_tree.tcl``). Sign-off allows port
registers 58.8 ps from the mean at every corner, and routing moved the lead by about
15 ps: a limit of 52 ps at the CTS stage came out at 57 to 59 ps after routing, and one
of 40 ps at 35 to 56 ps, which left too little room. The top's four core chains are
stitched again in tree order, eight columns a chain, as in the tile.

Hold cells added by the CTS stage's repair, by the lead asked for (scratch runs on the
release 1.0 placement):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lead at SS (target, limit)
     - Port registers at SS
     - Hold cells
   * - none (release 1.0)
     - at the mean
     - 1,765
   * - 45 ps, no limit
     - 18 to 107 ps ahead
     - 503
   * - 90 ps, 52 ps limit
     - 50 to 64 ps ahead
     - 541

A trunk of our own was tried at the top: a root at the port, a BUFx24 at the centre of
the spine, one BUFx24 for each half, with the tree builder below a tap for the top's
registers. It reached the tile pins at 221 to 223 ps at SS, later than the builder's
190 to 215 ps, and the builder's tree below the tap spread the top's registers over
337 to 546 ps, with a setup miss of 400 ps at the CTS stage. It was left out.

Before and after
----------------

@TABLE@

What failed or was not checked
------------------------------

@MISSES@
