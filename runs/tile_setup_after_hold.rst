Tile setup after hold repair
============================

The tile's tightest setup paths start at ``grant_pop``. The destination cluster's grant
allocator drives it late in the cycle (the tile's input budget is 900 ps), and it fans out to
the grant queue's count, its read pointer and the ready logic. In run tile-32 the worst path ran
from ``grant_pop`` to the count and read pointer through five or six gates, one of them a hold
buffer. Commit fbc9be7 had already folded the reset into both pop variants of those registers, so
the pop only selects between prepared values.

Each repair stage of the tile flow (clock tree, global route and the change order on the routed
layout) repaired setup and then hold. The hold buffers went onto shared input nets such as
``grant_pop``, and they took back slack from setup paths that the first pass had closed. The
48-entry tile ended at +7 ps of setup slack at the slow corner.

In 775aeae each of those stages repairs setup with a 25 ps margin, then hold with a 4 ps margin,
then setup again with a 20 ps margin. The second pass wins back what the hold cells took, and the
final setup slack rose from +7 to +26 ps. The final tile (run tile-final) keeps that margin
from placement to the end. Its placement summary shows the hold misses that the clock-tree stage
repairs, and its final summary reads::

    slow setup_wns 34.1 setup_tns 0.0
    slow hold_wns 18.2 hold_tns 0.0
    fast setup_wns 127.7 setup_tns 0.0
    fast hold_wns 7.2 hold_tns 0.0
    cells 23895 area_um2 4712.1

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run and stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Cells
   * - tile-48, final, one setup pass
     - +7.2
     - +6.0
     - 25,515
   * - tile-setup-after-hold, final
     - +26
     - not measured
     - not measured
   * - tile-final, placement
     - +30.5
     - -1.8
     - 19,456
   * - tile-final, clock tree
     - +30.7
     - +5.5
     - 23,217
   * - tile-final, global route
     - +31.0
     - +7.1
     - 23,587
   * - tile-final, detailed route
     - +34.1
     - +6.2
     - 23,587
   * - tile-final, final
     - +34.1
     - +7.2
     - 23,895

The negative hold slack after placement is expected, because hold is first repaired with the
clock tree. Linking the scan chains costs about 3,600 hold buffers, some 15% of the tile's cells.
Only the figure of 775aeae's own run was kept, so its hold slack and cell count are not known.
