Top grid and congestion
=======================

The spine between the tile rows carries the sixteen crossbar buses on M2, M4 and M6, and its rows
also hold the top's own cells. Those rows take their supply from the M7 straps above. In the first
layout of the top (run top-rail-stacks) every M1 and M2 rail was fed by a stack of vias straight
up to M7. Each stack cut a track of M4 and of M6 in every row at every M7 strap, which are the
tracks that the buses need, and global routing ended with an overflow of 753 tracks.

In fabe873 the rails reach M7 through M3 straps, 0.234 um wide every 5.4 um per rail, and through
pairs of M6 bars about every 6 um across the spine and in the middle of each edge band. The same
commit keeps each cluster port's boundary registers at its pins. Global routing overflow fell to
25 tracks (run top-m3-straps).

Two placement changes were tried in the same series and dropped. Fencing each whole cluster port
at its die edge (run top-port-fences) raised the overflow to 3,557 tracks and left setup at -582
ps, so the fences now hold only the input and grant-output registers, and the allocator registers
sit beside their tiles. A density cap in the middle of the spine (run top-spine-density) cost 242
ps of setup slack and was taken out.

.. list-table::
   :header-rows: 1
   :widths: 20 36 16 28

   * - Run
     - Change
     - Overflow (tracks)
     - Setup WNS, slow (ps)
   * - top-rail-stacks
     - rails fed by via stacks to M7
     - 753
     - not measured
   * - top-m3-straps
     - M3 straps and M6 bars, boundary registers at the pins
     - 25
     - not measured
   * - top-port-fences
     - whole ports fenced at their edges
     - 3,557
     - -582
   * - top-spine-density
     - density cap in the spine's middle
     - not measured
     - -242
   * - top-final-a
     - grid of fabe873, port and pin changes since
     - 44
     - +83.9 after global route
   * - top-final
     - as top-final-a, without AO332 cells
     - 6
     - +38.1 after global route, +90.4 final

In the top-final run five of the six remaining tracks lie at the east end of the spine, where the
pins of cluster port 4 enter, and one lies in the north edge band. The congestion report of that
run begins::

    violation type: Horizontal congestion
        comment: capacity:21 usage:23 congestion:2
        bbox = (430.9200, 100.3200) - (431.4900, 100.8900) on Layer -

Detailed routing closed those edges with no violation in both final runs. Only the totals of the
earlier runs were kept, not their reports. The sign-off run measured the static drop of the top's
own cells only (0.231% on VDD), so the drop of this grid under the tiles' current is not yet known
(see *Top sign-off runs*).
