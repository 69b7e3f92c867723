GDS read-back of the views
==========================

``make views`` used to read back every view but the GDS. The new step
(``flow/views/read_gds.py``, run by ``views-LEVEL``) reads ``build/LEVEL/views/LEVEL.gds`` in a
batch KLayout session. It checks that the file is the same as ``build/LEVEL/final.gds``, that it
has exactly one top cell named as the level, that its bounding box equals the SIZE of the level's
LEF view from the origin to the database unit (0.25 nm), that it holds only layers of the kit's
cell GDS and the metal and via layers of the kit's layer map up to the level's top metal (M6 for
the tile, M9 for the top), and that no cell it references is empty. The summary goes to
``build/LEVEL/reports/views_read_gds.summary``. The step fails on any mismatch and on any read
error.

Release-1.0 layouts
-------------------

We ran ``make views-home_slice views-keitele_tsa`` on the final databases of run release-1.0
(the same ``final.odb`` sums) at commit a5e9294. Make ran the two read-backs and the top's
picture and nothing else. The tile passed and the top failed::

    home_slice
    bbox (0,0;105.246,65.88) um, equal to the LEF SIZE 105.246 BY 65.88
    layers 35 in use, all within M6 and the kit's cells
    cells 158 referenced, none empty
    result PASS

    keitele_tsa
    FAIL bbox (0,-0.022;447.39,176.062) um, LEF SIZE 447.39 BY 176.04
      layer 10/0 reaches 0.022 um past the outline: (1.08,-0.022;446.31,176.062)
      layer 19/0 reaches 0.009 um past the outline: (1.08,-0.009;446.31,176.049)
      layer 90/0 reaches 0.009 um past the outline: (5.33,-0.009;446.83,176.049)
    FAIL layers beyond M9 and the kit's cells: 31/0
    cells 203 referenced, none empty
    result FAIL

The top's core spans the whole die height, so the cells of its south and north rows sit on the
die edge. Their gate cut (10/0) reaches 22 nm past it, and their rails on M1 to M3 with the vias
between them (V0 to V2), and the gate and LIG layers, reach 5 to 9 nm past it. The M9 straps and
pins reach 9 nm past the south and north edges. Layer 31/0 holds the 16 placement regions of the
top's DEF (the eight port regions and the eight request allocators), which the merge reads as a
layer of its own and writes with a number that the kit's layer map does not have. The tile's
core is inset from its die, and it has no regions.

Both findings are fixed in acb4a66 and a6f5a09.

Regions
-------

The merge reads the DEF with the LEF/DEF reader options of the kit's technology file, which has
``produce-regions`` set and names the region layer ``REGIONS``. That name is not in the layer map,
so the reader gives it a free number (31/0). In acb4a66 the merge sets ``produce_regions`` of the
reader's ``LEFDEFReaderConfiguration`` to false, for both levels. The regions guide placement
only, and the mask has no use for them.

Outline
-------

In a6f5a09 the top's core starts one row (0.27 um) above the south die edge and ends one row
below the north edge. The die, the tile positions, the pins and the grid's pitch are unchanged.
The tiles still sit on the row grid, because the edge bands stay 16 rows high and the rows now
start at the first row boundary above the die edge. The outer row of each edge band holds no
cells, and the edge bands keep their taps and endcaps in the other 15 rows. The M1 rails of the
outermost rows now lie 0.261 um inside the die, and the gate cut 0.248 um inside it.

The M9 straps and the M9 supply pins are written by the power grid step, whose core grid ends its
straps at the outer edges of the followpin rails. With the rails on the die edge, those were 9 nm
past it. With the core inset they end with the rails, 0.261 um inside the south and north edges
(per-layer bounding box of 90/0 and 90/251 now ``(5.33,0.261;446.83,175.779)``). Their pitch and
the feed points under the bumps are unchanged (128 for VDD, 81 for VSS).

Run gds-outline
---------------

We ran ``make views-home_slice`` and then ``make views-keitele_tsa`` at a6f5a09, with four
threads, in a build folder that held a copy of the release's tile build. Its stamps name the
paths of another checkout, so both levels were synthesized and laid out again. The tile's
``final.odb`` and LEF are identical to those of release-1.0, and so is the top's netlist from
synthesis. Both read-backs pass::

    home_slice
    bbox (0,0;105.246,65.88) um, equal to the LEF SIZE 105.246 BY 65.88
    layers 35 in use, all within M6 and the kit's cells
    cells 158 referenced, none empty
    result PASS

    keitele_tsa
    bbox (0,0;447.39,176.04) um, equal to the LEF SIZE 447.39 BY 176.04
    layers 43 in use, all within M9 and the kit's cells
    cells 213 referenced, none empty
    result PASS

The top's timing and DRC stay clean. The two rows fewer changed the placement, and hold repair now
adds more buffers on functional paths and fewer at the ports.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Top figure
     - release-1.0
     - gds-outline
   * - Rows after cutting around the tiles
     - 156
     - 154
   * - Endcaps, tap cells
     - 312, 1,377
     - 308, 1,360
   * - Global routing overflow (tracks)
     - 1
     - 33
   * - Detailed routing and final DRC violations
     - 0, 0
     - 0, 0
   * - Func setup WNS, slow and fast (ps)
     - 99.6, 345.2
     - 108.0, 336.7
   * - Func hold WNS, slow and fast (ps)
     - 30.7, 14.6
     - 35.1, 12.2
   * - Shift setup WNS, slow and fast (ps)
     - 1178.9, 1536.8
     - 1241.4, 1553.6
   * - Shift hold WNS, slow and fast (ps)
     - 30.7, 14.6
     - 28.3, 12.2
   * - Hold buffers on functional paths, ports, scan links
     - 2,603, 355, 277
     - 3,426, 56, 318
   * - Cells, taps aside
     - 19,148
     - 19,640
   * - GDS read-back
     - FAIL
     - PASS

The tile took 2 min 52 s from RTL to its read-back. The top took 4 min 5 s, of which the layout
stages were 103 s, the top's GDS merge 24 s and the tile's new merge 10 s. The static drop run
(*Static drop at 1.25 times peak power*) was not repeated on the new top.

Failing cases
-------------

The release-1.0 top above is one failing case of the check. It was also seen to fail on three bad
copies of the tile's GDS, made in a scratch folder.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bad input
     - Message
   * - Top cell renamed to ``home_slice_renamed``
     - ``FAIL top cells home_slice_renamed, expected home_slice alone``
   * - A 2 x 0.2 um box added on M7 (70/0)
     - ``FAIL layers beyond M6 and the kit's cells: 70/0``
   * - File cut after 1,000,000 bytes
     - ``FAIL reading ...: Unexpected end-of-file (position=1000000, record number=79233, cell=AO332x1_ASAP7_75t_R)``

Each exited with status 1 and ended its summary with ``result FAIL``. An empty or undefined
cell was not tried, since neither level's GDS has one.
