Top on stale tile views
=======================

In 948e41f each ring output bit of the tile was moved to mirror its input bit across the tile, so
that neighbouring tiles join by straight wires. The tile was laid out again and its abstract and
timing views were rewritten. The top's layout in the build folder had been routed before, on the
tile's earlier abstract, and it was not redone before the next sign-off run of the top
(``top_try2``).

That run read the top's routed layout together with the new tile abstract. Wires of the top ended
where the tile's pins used to be, and the extraction could not order 241 nets from their drivers
to their loads. It still wrote the parasitics, and the timing checks could not read them::

    [WARNING ODB-0395] cannot order _02925_
    [WARNING ODB-0395] cannot order _02926_

    ERROR sdc          0 of 1 items passed, 120 s
            error run: openroad exited with 1: [ERROR STA-1670] .../top_try2/parasitics/SS.spef line 751418, syntax error

The checks ``sdc``, ``constrained`` and ``exceptions`` ended in that error. The run was limited to
seven checks, and these three were among them. We rebuilt the top from synthesis on the new views.
That rebuild ran into the short described in *Short in the spine*, and the top was complete again
in run top-final, on which ``top_try4`` runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``top_try2``, stale top
     - ``top_try4``, top-final
   * - Nets that extraction could not order
     - 241
     - 0
   * - ``sdc``
     - error
     - 21 of 21
   * - ``constrained``
     - error
     - 19 of 19
   * - ``exceptions``
     - error
     - 3 of 3
   * - ``parasitics``
     - not run
     - 3 of 3
   * - ``slack``
     - not run
     - 42 of 42

The top's stages keep the tile's views among the contents of their stamps, so a stage is redone
once the tile's views change. The views are not a prerequisite of those stages, however. In the
build that preceded ``top_try2`` the top's stages ran first, on the earlier views, and the tile
was laid out again after them for the top's GDS.
