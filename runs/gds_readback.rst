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

Neither finding is fixed here. Until they are, ``make views-keitele_tsa``, and with it
``make views`` and ``make signoff``, stop at the top's GDS read-back.

The check was seen to fail on three bad copies of the tile's GDS, made in a scratch folder.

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
