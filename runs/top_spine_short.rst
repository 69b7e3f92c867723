Short in the spine
==================

The top was rebuilt from synthesis on the tile's new views (see *Top on stale tile views*).
Detailed routing of that build left one violation, an M2 short between pins A1 and B3 of an
AO332 cell in the spine. These two pins lie on neighbouring M2 tracks. The flow went on, and the
final stage's extraction found two nets, ``_11121_`` and ``net4980``, touching the metal of another
net and kept no parasitics, so the build stopped without a final layout.

We first made the change order on the routed layout end with the router's repair of its
remaining markers, and stop if any marker is left (91201f6, in the top's hook for that stage).
The next build again left one marker after the routed repair, the marker repair could not mend
it, and the build stopped there as intended.

Since the short came from the cell's pin layout and not from congestion, the top's synthesis and
repair now leave AO332 cells out (f8839da). The following build (run top-final) routed with no
violation, its marker repair found nothing to do, and its extraction read 22,111 nets. Its
detailed route also took 13 s instead of 78 s.

.. list-table::
   :header-rows: 1
   :widths: 28 14 22 22 14

   * - Build
     - AO332 cells
     - Markers left after routing
     - Outcome
     - Detailed route (s)
   * - rebuild on new views
     - used
     - 1
     - extraction stopped, 2 nets
     - 77.7
   * - with the marker repair
     - used
     - 1
     - stopped, 1 marker left
     - 64.4
   * - top-final
     - none
     - 0
     - final layout, setup +90.4 ps
     - 12.9

The top-final run has 21,032 cells. The tile still uses AO332 cells and routes with no violation,
but no other cell of the kit was checked for neighbouring pins that the router might short in
the same way.
