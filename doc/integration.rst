Keitele-TSA integration notes
=============================

Keitele-TSA is delivered as one hard block, ``keitele_tsa``, with eight
``home_slice`` tiles inside. Its ports, register maps and reset behaviour are
specified in *Keitele-TSA interface*, and its floorplan and power grid in
*Keitele-TSA plan*. These notes list what the chip needs to place, time, test
and supply the block.


Release 1.5
-----------

Release 1.5 lays both levels out again from the RTL with release 1.4's function. Nothing changes at
the block's ports, in its register maps or in its reset behaviour, and the outline, the pins at the
block's edge and the supply pins are release 1.4's. Every mask changes, since every cell is placed
and routed again. ``make`` builds the views into ``build/home_slice/views`` and
``build/keitele_tsa/views`` (see `Views`_).

What the chip team sees change:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.4
     - Release 1.5
   * - ``core_clk`` insertion delay in the block's slow Liberty view, to the latest register
     - up to 484.8 ps at SS
     - up to about 332 ps at SS (the views give the arcs)
   * - The tile's ``core_clk`` pin inside the block
     - on the spine edge where the pin placer put it
     - at the middle of the spine edge, x 52.623 um of the tile
   * - The top's clock distribution
     - the tree builder's tree from the port
     - a trunk of our own from the port to the eight tiles and the tree builder below it, on M5 to
       M7 inside the block
   * - Power on ``test=peak`` at TT, the whole block
     - 31.10 mW
     - 29.78 mW
   * - Spare clusters
     - release 1.3's places, four spares and a tie cell used in cluster c04 (tile) and c12 (top)
     - the same places, none used: 360 spares in each tile and 675 at the top
   * - REVISION (address 0x06 of the top node)
     - 0x0104
     - 0x0104

REVISION names the release of the function, so a die of release 1.5 reads 0x0104 as a die of
release 1.4 does; software sees no difference between them. The two differ in every mask, so the
chip tells them apart by its own mask-set records (the reticle identifiers and the block's GDS,
whose checksum the release record gives), not by a register of this block. A later change in metal
and vias alone can set REVISION to another value through its tie-cell pairs, as release 1.4 did.

The port budgets, the port timing and the clock and reset requirements below are unchanged. The
chip's clock tree is balanced to the block's ``core_clk`` pin with the insertion delay of the new
views, which is about 150 ps shorter than release 1.4's.


Release 1.4
-----------

Release 1.4 is a change of metal and vias on release 1.3's layouts. Every node of
the configuration ring, the top node and the eight tile nodes, gains SNAPSHOT
bit 1, LANDED, and REVISION reads 0x0104 (*Snapshots* and *Release notes* in
*Keitele-TSA interface*). No cell was added, removed, moved or resized in either
level, so the base layers of a release 1.3 die serve release 1.4.

``make`` builds release 1.4's views into ``build/eco_1_4/home_slice/views`` and
``build/eco_1_4/keitele_tsa/views``: it rebuilds release 1.3's layouts from
their commit, checks them against release 1.3's sign-off and applies the change.
The tile's abstract is release 1.3's but for the order in which it lists the
supply pins. The Liberty views are written again from the changed layouts, and
the arcs of the clock pins, the ring ports and the scan ports change where the
redrawn nets and the new flops touch them.

Masks
~~~~~

The change is drawn on seven masks of each level: M1 (landings of new vias),
V1, M2, V2, M3, V3 and M4. Every other mask is release 1.3's, M5 and M6 with V4
and V5 in the tile, and M5 to M9 with V4 to V8 at the top, the supply straps
among them. A die of release 1.3 is changed to release 1.4 by new masks M1 to M4
and V1 to V3 of the block; the tile's and the top's changes are on the same
masks, since the tile is placed eight times in the top.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

Each level uses one spare flop, three spare gates and its cluster's tie-high
cell, from a single cluster next to the ring node.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Cluster
     - Cells used
   * - Tile
     - c04, (78.4, 8.5) um
     - ``spare_c04_scan_flop_0`` (LANDED), ``spare_c04_inv_small_0``,
       ``spare_c04_oa332_0``, ``spare_c04_ao32_0``, ``spare_c04_tie_high_0``, in
       each tile instance
   * - Top
     - c12, (117.2, 97.3) um
     - ``spare_c12_scan_flop_1`` (LANDED), ``spare_c12_inv_small_0``,
       ``spare_c12_oa332_0``, ``spare_c12_ao32_0``, ``spare_c12_tie_high_0``

That leaves 356 of the 360 spares of each tile and 671 of the 675 of the top,
with every kind still in every cluster but the used ones' single AO32 and OA332.
Every register, the new ones included, still lies within 20 um of an unused
spare: 12.99 um at worst in the tile and 17.74 um at the top (``make
check-spares`` on the release's layouts). The patch tables
``flow/home_slice/change_1_4.csv`` and ``flow/keitele_tsa/change_1_4.csv`` give
every pin that the change moved.

The used flops are scan flops on ``ring_clk`` and join the ring chains, which
grow by one flop in each tile and one at the top (`Test`_ gives the lengths).
The other chains are unchanged.

Reading a die's revision
~~~~~~~~~~~~~~~~~~~~~~~~

Read address 0x06 of the top node (a ring frame with hops 0): a die of release
1.4 returns 0x0104, one of release 1.3 returns 0x0103, and one of release 1.2 or
earlier returns 0. Software that needs LANDED checks REVISION first, because a
release 1.3 die reads SNAPSHOT bit 1 as 0 always. REVISION bits 0 to 2 changed
in their pairs: bits 0 and 1 now come from ``u_low`` and bit 2 from ``u_high``.
The nets keep their wiring to the read multiplexer and are named after the cell
that drives them.


Release 1.3
-----------

Release 1.3 is the base for later fixes in metal and vias alone. Both levels
were laid out again from the RTL with release 1.2's function (PEAK_ENTRIES at
address 0x07 of each tile node), a new read-only register REVISION at address
0x06 of the top node, and clusters of spare cells in both levels. The block's
outline, pins, clocks, constraints and abstracts' outlines are those of release
1.1. Every view was new. ``make release-1.3`` builds and signs off release 1.3
from its commit 8d15e8c, as ``make release-1.1`` and ``make release-1.2`` do for
those releases from their own commits.

Release 1.3's tile ring chain held 97 flops and the block's chain 68 held 895,
nine fewer than `Test`_ gives, since LANDED added a flop to each of the nine
ring nodes in release 1.4.

Spare cells
~~~~~~~~~~~

Each cluster holds 17 cells: two SDFHx1 scan flops, two INVx1, an INVx3, a
BUFx2, a BUFx4f, a NAND2x1, a NOR2x1, an AND2x2, an OR2x2, an AO32x1, an OA211x2,
an OAI22x1 and an OA332x1, all of regular threshold, and a TIELOx1 and a TIEHIx1.
The tie-low cell drives every input of the cluster's spares, the flops' clock,
scan enable and scan input included, and the tie-high cell's output is open.
The spares' outputs are open. Every cell of a cluster is fixed.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Level
     - Clusters
     - Centres
     - Names
   * - Tile
     - 24
     - Six columns 17.18 um apart by four rows 16.20 um apart, from (9.671,
       8.640) um in the tile's coordinates (``flow/home_slice/spare_clusters.csv``)
     - ``spare_cNN_KIND_I`` in each tile instance, for example
       ``u_slice_3/spare_c07_nand2_0``; KIND is one of ``scan_flop``,
       ``inv_small``, ``inv_large``, ``buf_hold``, ``buf_drive``, ``nand2``,
       ``nor2``, ``and2``, ``or2``, ``ao32``, ``oa211``, ``oai22``, ``oa332``,
       ``tie_low`` and ``tie_high``, and the tie net is ``spare_cNN_low``
   * - Top
     - 45
     - Two staggered rows along the spine at y 78.6 and 97.4 um, and a
       column of four (y 74.3 to 101.6 um) at 22 um from each die edge
       (``flow/keitele_tsa/spare_clusters.csv``)
     - ``spare_cNN_KIND_I`` as in the tile

Each cluster's cells stand within 4 um of its centre in x, on the rows nearest
it, and clear of the straps (M5 in the tile, M3 at the top). Every register of
either level lies within 20 um of a spare (``make check-spares``). To use a spare,
a change cuts its inputs from the tie net and wires its pins in metal. A used
flop takes its clock from the nearest leaf net of the same clock and joins a
scan chain of that clock, since every register but the reset synchronizers'
flops is a scan flop.

Revision cells
~~~~~~~~~~~~~~

REVISION reads 0x0103 in release 1.3. Each bit N has a pair of cells,
``u_ring_registers.u_revision.bit_pair[N].u_high`` (TIEHIx1, pin H) and
``.u_low`` (TIELOx1, pin L), abutted in one row with the high cell on the west.
Bits 0 to 14 stand in bit order on the top's row at y 104.22 um, from x 9.882
um to 15.606 um, with a gap of 0.432 um after bits 6 and 13, and bit 15 stands
at x 9.882 um on the row below (y 103.95 um). They lie beside the top ring
node near the ring input pins. The net that the read multiplexer reads for
bit N is on H of the pair's high cell for a one and on L of its low cell for a
zero. The other cell's output drives a net with no load.

A later release sets bit N by moving the read multiplexer's net from one output
pin of the pair to the other, which is 0.162 um away: the via on the old pin
and the M2 stub to the next via up are removed, and a new stub is drawn to the
other pin. Because the bits' stubs run side by side over the row of pairs, the
new stub may climb to M4 for a few um (release 1.4's bits 0 and 1 did), so keep
the M4 tracks above the row free. Nothing else changes, and the netlist differs
only in which cell of the pair drives the bit's net. ``make check-spares`` reads the value off the pairs
in a final layout and compares it with the release's number.


Views
-----

The release's views come from ``make`` (``make views``), which lays both levels
out from the RTL and writes each level's views into one folder,
``build/home_slice/views`` for the tile and ``build/keitele_tsa/views`` for the
top. ``make views-1.4`` rebuilds release 1.4's views from release 1.3's layouts
and the change order into ``build/eco_1_4``. The GDS is then read back in KLayout
and checked for one top cell named as the level, an outline equal to the LEF's
SIZE, no layer above the level's top metal and no empty cell. Every other view is read
back in a fresh session for each corner (the LEF and the Liberty view with the
netlist linked, both SDCs and the SPEF), and the step fails on any error or
warning, on any object that an SDC names and the netlist lacks, and on a pin
that the LEF or the Liberty view has and the netlist does not.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Files (NAME is ``home_slice`` or ``keitele_tsa``)
     - Contents
   * - GDS
     - ``NAME.gds``
     - Layout, the top with the eight tiles merged in
   * - LEF
     - ``NAME.lef``
     - Abstract with pins, obstructions and supply pins
   * - Liberty
     - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - Timing at SS 0.63 V 100 C, TT and FF, each written in a session with
       only its own corner loaded
   * - Netlist
     - ``NAME.v``
     - Routed Verilog netlist without taps and fill
   * - SPEF
     - ``NAME.spef``
     - Parasitics extracted from the routed layout
   * - SDC
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - Plain SDC of each mode, written from the final timing session with the
       clock trees built, which any timer reads without the project's scripts.
       Its reference pins are instances of the netlist beside it.

The Liberty views carry timing only, with no power tables. Use the peak power
under `Power`_ for the supply and for thermal planning.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Port
     - Functional mode
     - Shift mode
   * - ``core_clk``
     - 850 MHz (1.176 ns)
     - 100 MHz (10 ns)
   * - ``ring_clk``
     - 100 MHz (10 ns), asynchronous to ``core_clk``
     - 100 MHz (10 ns)

Both clocks must run while their resets are asserted, because the resets reach
the logic through registers. At other times either clock may be stopped while
the other domain works, and its logic goes on where it stopped when the clock
returns. The hash seed is the exception, since a write to it, or the release of
a ring reset, while ``core_clk`` is stopped may not reach the core (*Seed* in
*Keitele-TSA interface*).

The port budgets below count from the mean arrival of the block's clock tree,
so the chip's tree should be balanced to the block's clock pins with the
insertion delay of the timing views.


Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. They may be asserted at any
time without reference to a clock and are released inside the block through
two-flop synchronizers. Either can be used alone, with the other domain running.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Rule
     - Value
   * - Shortest reset
     - Four rising edges of the reset's own clock, with the clock running
   * - Power-up order
     - ``ring_rst_n`` released first, while ``core_rst_n`` is low
   * - Core reset after the ring reset at power-up
     - Held for at least ten ``ring_clk`` cycles after ``ring_rst_n`` rises, so
       that the default hash seed reaches the core
   * - First ring frame
     - Taken from the fifth ``ring_clk`` edge after ``ring_rst_n`` rises
   * - First request
     - When ``clusterN_req_ready`` is high

If the core reset is released first at power-up, the active seed is unknown
until the next core reset. ``clusterN_req_ready``, ``clusterN_grant_valid`` and
``ring_out_valid`` fall without a clock edge when their reset is asserted.


Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Mode and clock
     - Budget outside the block
   * - ``clusterN_*``
     - func, ``core_clk``
     - 530 ps input delay and 530 ps output delay
   * - ``scan_in``, ``scan_out``
     - func, ``core_clk``
     - 530 ps input delay and 530 ps output delay
   * - ``ring_in_*``, ``ring_out_*``
     - func, ``ring_clk``
     - 4 ns input delay and 4 ns output delay
   * - All ports
     - shift, both clocks
     - 4 ns input delay and 4 ns output delay

The block's constraints assume a ``BUFx2_ASAP7_75t_R`` driver on each input and
a 10 fF load on each output.


Test
----

The block is full scan, with 69 chains between ``scan_in[68:0]`` and
``scan_out[68:0]``. All registers except the four flops of the two reset
synchronizers are on a chain. The lengths below are release 1.5's, as ``make
check-scan`` traces them in its layouts, and a tester programs them from this
table.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Chains
     - Clock
     - Flops each
     - Registers
   * - 8 *t* + *c*, *c* = 0 or 4
     - ``core_clk``
     - 989
     - Core chain *c* of tile *t*
   * - 8 *t* + *c*, *c* = 1 to 3 or 5 to 7
     - ``core_clk``
     - 990
     - Core chain *c* of tile *t*
   * - 64 to 67
     - ``core_clk``
     - 700
     - The top's own registers
   * - 68
     - ``ring_clk``
     - 904
     - The ring nodes of tiles 0 to 7 and the top's ring registers

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Clocks
     - ``test_mode``
     - ``scan_en``
   * - func
     - ``core_clk`` 1.176 ns, ``ring_clk`` 10 ns
     - 0
     - 0
   * - shift
     - both 10 ns
     - 1
     - 1 to shift, 0 to capture

With ``test_mode`` high, each reset synchronizer passes its reset port straight
through, so the tester controls the resets directly, and every clock gate is
open while ``scan_en`` is high. The scan flops have only an inverted output, so
a chain inverts its data at every flop. ``make check-scan`` shifts a pattern
through every chain of the routed netlists.


Power
-----

The block has one supply, with the pins ``VDD`` and ``VSS`` on M9. It expects
VDD and VSS bumps on a 50 um array over its whole outline, with the VSS array
offset by 25 um in x and in y, and each bump a 16 um square pad over the
block's M9 straps. M8 and M9 carry supply only. The tiles' supply pins are
their M6 straps, which the top's M7 straps land on.

The grid is designed for a static drop from bump to cell of at most 3% of the
supply at 1.25 times peak power, 1% in the top grid and 2% in the tiles. The
drop in the bumps and the package is the chip's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Tile
     - Top with eight tiles
     - Run
   * - Power in ``test=peak``, TT
     - 3.02 mW
     - 29.78 mW
     - release-1.5, sign-off ``power``
   * - Static drop at 1.25 times peak, VDD
     - 0.123%
     - 0.412% in the top grid, 0.535% from bump to cell
     - release-1.5, ``make ir``
   * - Static drop at 1.25 times peak, VSS
     - 0.136%
     - 0.388% in the top grid, 0.523% from bump to cell
     - release-1.5, ``make ir``
   * - Leakage of the spare clusters, TT
     - 52.0 nW
     - 97.5 nW of the top's own, 513 nW with eight tiles
     - notes-1.5, ``make clock-report``

The peak is the bench run ``test=peak``, in which all eight ports issue every cycle and every
lookup matches. The drops are shares of the 0.70 V supply at TT, at which power is taken. The
reports and drop maps are quoted in *Static drop at 1.25 times peak power*.


What the views leave out
------------------------

* The Liberty views have no power groups, no noise and no on-chip-variation
  tables. Timing at the chip should keep the project's 5% derates on the
  block's arcs. The twelve grant-data outputs that are constant (bits 21 to 23
  of some ports, see *Keitele-TSA interface*) have no timing arc.
* The SDCs keep the constraints but not the project's comments on them, which
  stand in ``constraints/``.
* The LEF is an abstract. Its obstructions cover M1 to M9 over the whole
  block, so the chip routes no signal over it, and the supply reaches the M9
  pins from the bumps above.
* The SPEF covers the block's own nets. The tiles' parasitics are in the
  tile's SPEF, which a flat timing run reads for each tile instance.
* The netlist has no taps or fill cells, which the GDS holds.
