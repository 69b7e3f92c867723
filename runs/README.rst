Keitele-TSA runs
================

The ``home_slice`` tile was laid out first, once for each flow-table size tried, and the
``keitele_tsa`` top was then laid out around eight copies of it. The table lists the layout and
sign-off runs that decided something, the tile's first and then the top's. A sign-off run is
named after its folder under ``build/signoff/``.

Setup WNS is taken at the slow corner and hold WNS at the fast corner, both in the functional mode
and after the last stage that the run reached. TNS is zero wherever the setup WNS is positive.
Overflow counts the tracks over capacity after global routing, and DRC counts the router's
violations after detailed routing. Cells and area are the level's own cells as laid out, fill
excluded.

.. list-table::
   :header-rows: 1
   :widths: 17 11 12 9 6 9 8 7 8 8

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - tile-32
     - cd06d8d to fbc9be7
     - final
     - +19.4
     - 0
     - +8.8
     - not measured
     - 0
     - 20,241
     - not measured
   * - tile-48
     - 82f7e37
     - final
     - +7.2
     - 0
     - +6.0
     - not measured
     - 0
     - 25,515
     - 5,032.3
   * - tile-43-trial
     - 82f7e37, 43 entries
     - final
     - +22.0
     - 0
     - +5.7
     - not measured
     - not measured
     - 24,218
     - 4,750.1
   * - tile-44-trial
     - 82f7e37, 44 entries
     - final
     - +27.0
     - 0
     - +7.3
     - not measured
     - not measured
     - 23,963
     - 4,767.3
   * - tile-43
     - eccc65f
     - final
     - +22.0
     - 0
     - +5.7
     - not measured
     - 0
     - 24,218
     - 4,750.1
   * - tile-setup-after-hold
     - 775aeae
     - final
     - +26 (was +7)
     - 0
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - tile-final
     - 948e41f
     - final
     - +34.1
     - 0
     - +7.2
     - 0
     - 0
     - 23,895
     - 4,712.1
   * - ``home_slice_try1``
     - d82221f, 48 entries
     - sign-off, failed
     - +7.0
     - 0
     - +7.3
     - not measured
     - 0
     - 25,515
     - 5,032.3
   * - ``home_slice_try2``
     - 7b08fd2, 43 entries
     - sign-off of function, power and IR drop, failed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``home_slice_faults``
     - b239581
     - sign-off of planted faults, passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``home_slice``
     - 02615cb
     - sign-off, passed
     - +30.8
     - 0
     - +7.1
     - not measured
     - 0
     - 23,895
     - 4,712.1
   * - ``home_slice_final``
     - 77dd497
     - sign-off, passed
     - +30.8
     - 0
     - +7.1
     - not measured
     - 0
     - 23,895
     - 4,712.1
   * - top-rail-stacks
     - before fabe873
     - global route
     - not measured
     - not measured
     - not measured
     - 753
     - not measured
     - not measured
     - not measured
   * - top-m3-straps
     - fabe873
     - global route
     - not measured
     - not measured
     - not measured
     - 25
     - not measured
     - not measured
     - not measured
   * - top-port-fences
     - trial on fabe873's series
     - global route
     - -582
     - not measured
     - not measured
     - 3,557
     - not measured
     - not measured
     - not measured
   * - top-noise
     - a6928a9
     - global route
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - about 9,000 buffers added
     - not measured
   * - top-pins-grid
     - 3e44135
     - detailed route
     - not measured
     - not measured
     - not measured
     - not measured
     - 62, then 0
     - not measured
     - not measured
   * - top-spine-density
     - trial, not committed
     - not recorded
     - -242
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - top-shift-removal
     - d638afd
     - final, shift mode
     - not measured
     - not measured
     - -81.5, then +14.3 (shift)
     - not measured
     - not measured
     - not measured
     - not measured
   * - top-final-a
     - c5ddce9
     - final
     - +101.0
     - 0
     - +13.6
     - 44
     - 0
     - 21,076
     - not measured
   * - ``keitele_tsa.early``
     - not recorded
     - early sign-off, failed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - top-ring-net (``top_try1``)
     - before 05d6f71
     - sign-off, failed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - top-stale-views (``top_try2``)
     - 5dc2f4d
     - sign-off, failed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - top-ao332
     - before f8839da
     - detailed route, then stopped
     - not measured
     - not measured
     - not measured
     - not measured
     - 1
     - not measured
     - not measured
   * - top-final
     - 91201f6
     - final
     - +90.4
     - 0
     - +14.4
     - 6
     - 0
     - 21,032
     - 2,966
   * - ``top_try4``
     - 91201f6
     - sign-off, failed
     - +116.5
     - 0
     - +13.6
     - not measured
     - 0
     - 21,032
     - 2,966
   * - ``keitele_tsa``
     - 77dd497
     - sign-off, SIGNOFF PASS
     - +116.5
     - 0
     - +12.8
     - not measured
     - 0
     - 21,032
     - 2,966
   * - clean rebuild
     - 77dd497
     - views of both levels
     - not timed
     - not timed
     - not timed
     - not measured
     - not measured
     - 21,032
     - 2,966
   * - tile-clock-groups (``home_slice``)
     - abe8020
     - sign-off, failed on ``record`` alone
     - +30.8
     - 0
     - +7.1
     - 0
     - 0
     - 21,433
     - 4,538.5
   * - top-clock-groups (``keitele_tsa``)
     - e4a69fa
     - sign-off, failed on ``record`` and ``levels``
     - +98.0
     - 0
     - +14.2
     - 1
     - 0
     - 19,148
     - 2,829.0
   * - release-1.0 (``home_slice``)
     - 0a144d5
     - sign-off with release bars, SIGNOFF PASS
     - +30.8
     - 0
     - +7.1
     - 0
     - 0
     - 21,433
     - 4,538.5
   * - release-1.0 (``keitele_tsa``)
     - 0a144d5
     - sign-off with release bars, SIGNOFF PASS
     - +98.0
     - 0
     - +14.2
     - 1
     - 0
     - 19,148
     - 2,829.0
   * - tree-1.1 (``home_slice``)
     - ba6ff22
     - final, views
     - +26.9
     - 0
     - +8.7
     - 2
     - 0
     - 20,455
     - 4,403.1
   * - tree-1.1 (``keitele_tsa``)
     - ba6ff22
     - final, views
     - +119.1
     - 0
     - +12.4
     - 20
     - 0
     - 17,847
     - 2,660.8
   * - release-1.1 (``home_slice``)
     - b14284a
     - sign-off with release bars, SIGNOFF PASS
     - +28.4
     - 0
     - +10.8
     - 2
     - 0
     - 20,455
     - 4,403.1
   * - release-1.1 (``keitele_tsa``)
     - b14284a
     - sign-off with release bars, SIGNOFF PASS
     - +121.0
     - 0
     - +12.5
     - 20
     - 0
     - 17,847
     - 2,660.8
   * - eco-1.2 (``home_slice``)
     - af1445e
     - change order from release 1.1's routed tile to final, views
     - +26.9
     - 0
     - +8.7
     - not measured
     - 0
     - 20,611
     - 4,422.0
   * - eco-1.2 (``keitele_tsa``)
     - 0c29c21
     - release 1.1's final top with the changed tile's views, views
     - +119.1
     - 0
     - +12.4
     - not measured
     - 0
     - 17,847
     - 2,660.8
   * - release-1.2 (``home_slice-eco``)
     - e2cd355
     - change order and sign-off with release bars, SIGNOFF PASS
     - +26.5
     - 0
     - +11.1
     - not measured
     - 0
     - 20,611
     - 4,422.0
   * - release-1.2 (``keitele_tsa-eco``)
     - e2cd355
     - sign-off with release bars, SIGNOFF PASS
     - +121.0
     - 0
     - +12.5
     - not measured
     - 0
     - 17,847
     - 2,660.8
   * - xprop-final
     - 2b39569
     - four-state run of both final netlists, PASS
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 21,433 and 19,148
     - not measured
   * - base-1.3 (``home_slice``)
     - e6937f9
     - final, whole sign-off with ``--record``, SIGNOFF PASS
     - +25.7
     - 0
     - +10.6
     - 2
     - 0
     - 21,023
     - 4,464.2
   * - base-1.3 (``keitele_tsa``)
     - af5d02b, layout of e6937f9
     - final, whole sign-off with ``--record``, SIGNOFF PASS
     - +111.1
     - 0
     - +11.7
     - 16
     - 0
     - 18,871
     - 2,727.9
   * - release-1.3 (``home_slice``)
     - 8d15e8c
     - sign-off with release bars, SIGNOFF PASS
     - +25.7
     - 0
     - +10.6
     - 2
     - 0
     - 21,023
     - 4,464.2
   * - release-1.3 (``keitele_tsa``)
     - 8d15e8c
     - sign-off with release bars, SIGNOFF PASS
     - +111.1
     - 0
     - +11.7
     - 16
     - 0
     - 18,871
     - 2,727.9
   * - eco-1.4 (``home_slice``)
     - 9efbfd9 to 4cd3cef
     - change order on release 1.3's final layout; sign-off checks run by group in the main
       build, all passing, then a whole run with ``--record`` (record-1.4), SIGNOFF PASS
     - +27.7
     - 0
     - +10.6
     - 0 (the changed nets' global route)
     - 0
     - 21,023
     - 4,464.2
   * - eco-1.4 (``keitele_tsa``)
     - 9efbfd9 to 4cd3cef
     - change order on release 1.3's final layout; sign-off checks run by group in the main
       build, all passing (mutants, coverage, faults, drop and levels left to the release),
       and the recorded checks with ``--record`` (record-1.4)
     - +111.1
     - 0
     - +11.7
     - 0 (the changed nets' global route)
     - 0
     - 18,871
     - 2,727.9
   * - release-1.4 (``home_slice-eco``)
     - 3241fcd
     - sign-off with release bars, SIGNOFF PASS
     - +27.7
     - 0
     - +10.6
     - 0 (the changed nets' global route)
     - 0
     - 21,023
     - 4,464.2
   * - release-1.4 (``keitele_tsa-eco``)
     - 3241fcd
     - sign-off with release bars, SIGNOFF PASS
     - +111.1
     - 0
     - +11.7
     - 0 (the changed nets' global route)
     - 0
     - 18,871
     - 2,727.9
   * - tree-trials-1.5 (``home_slice``)
     - a4fafc7, scratch scripts
     - tree stage of twelve tile trees from one placement (own trunks, taps and leaves, the
       builder with regular- and super-low-threshold buffers)
     - not taken
     - not taken
     - not taken
     - not reached
     - not reached
     - not taken
     - not taken
   * - recovery-1.5 (``home_slice``)
     - 63d31b8
     - final; views, own checks, drop and clock reports; a whole sign-off run with ``--record``,
       SIGNOFF PASS
     - +52.3
     - 0
     - +9.4
     - 109
     - 0
     - 20,336
     - 4,477.1
   * - recovery-1.5 (``keitele_tsa``)
     - 63d31b8
     - final; views, clock reports, the recorded checks with ``--record``, all nine passing
     - +131.2
     - 0
     - +6.4
     - 39
     - 0
     - 17,596
     - 2,633.8
   * - release-1.5 (``home_slice``)
     - 678cfc5
     - sign-off with release bars, SIGNOFF PASS
     - +52.3
     - 0
     - +9.4
     - 109
     - 0
     - 20,336
     - 4,477.1
   * - release-1.5 (``keitele_tsa``)
     - 678cfc5
     - sign-off with release bars, SIGNOFF PASS
     - +131.2
     - 0
     - +6.4
     - 39
     - 0
     - 17,596
     - 2,633.8
   * - notes-1.5 (``home_slice``)
     - 72ec0cb
     - final rebuilt by ``make views``, DEF byte for byte release-1.5's; ``make check-scan``,
       ``make ir`` and ``make clock-report`` for the integration notes' chain lengths, drops and
       spares' leakage
     - not taken
     - not taken
     - not taken
     - not taken
     - not taken
     - 20,336
     - 4,477.1
   * - notes-1.5 (``keitele_tsa``)
     - 72ec0cb
     - final rebuilt by ``make views``, DEF byte for byte release-1.5's; the same reports
     - not taken
     - not taken
     - not taken
     - not taken
     - not taken
     - 17,596
     - not taken
   * - release-1.4-rebuild (``home_slice-eco``)
     - 3241fcd
     - ``make release-1.4`` from 678cfc5's checkout, sign-off with release bars and the lock
       check, SIGNOFF PASS
     - +27.7
     - 0
     - +10.6
     - 0 (the changed nets' global route)
     - 0
     - 21,023
     - 4,464.2
   * - release-1.4-rebuild (``keitele_tsa-eco``)
     - 3241fcd
     - ``make release-1.4``, sign-off with release bars and the lock check, SIGNOFF PASS
     - +111.1
     - 0
     - +11.7
     - 0 (the changed nets' global route)
     - 0
     - 18,871
     - 2,727.9

The trial rows (tile-43-trial, tile-44-trial, top-port-fences, top-spine-density, tree-trials-1.5) were run in a
scratch work tree and only their outcome was committed. The top's area is that of its own cells
after the routed repair. The tiles' area is not included. The clean rebuild made both levels'
views from a fresh clone of 77dd497 in 9.5 minutes on four threads. Its DEF, netlists, LEF and
Liberty are byte for byte those of the signed-off layouts, and KLayout's ``strmcmp`` finds no
difference between the GDS files of either level, although their bytes differ.

Records
-------

* `Release 1.5 sign-off <release_1_5.rst>`_: from a clean checkout of 678cfc5, both levels laid
  out from the RTL and signed off with the release bars, with the own checks and the drop reports
  on the same layouts.
* `Release 1.5 recovery <recovery_1_5.rst>`_: the tile's area by unit and kind and the five gates
  that took it back to 61.98%, the trunk trials of both levels, the super-low-threshold trees, the
  ports' settings against the top's hold buffers, and the figures before and after.
* `Release 1.4 sign-off <release_1_4.rst>`_: from a clean checkout of 3241fcd, release 1.3's
  layouts rebuilt and shown equal to run release-1.3's, the change order applied, and both
  change-order configurations to SIGNOFF PASS with the release bars and ``[frozen]``, with the own
  checks and the drop reports on the same layouts.
* `Release 1.4 change order <eco_1_4.rst>`_: LANDED and REVISION 0x0104 from four spares and a
  tie-high cell of one cluster in each level and three revision pairs, 14 and 20 nets redrawn on
  M1 to M4 and V1 to V3 with every other wire held, the figures before and after, and what
  failed on the way.
* `Release 1.3 sign-off <release_1_3.rst>`_: from a clean checkout of 8d15e8c, both levels of
  the base for metal-only changes to SIGNOFF PASS with the release bars, with the own checks,
  the spare check among them, and the drop reports on the same layouts.
* `Release 1.3 base for metal-only changes <base_1_3.rst>`_: the spare plan of both levels, the
  revision pairs, the figures against release 1.2, and the spares fixed after global placement,
  which deepened the tile's tree, then fixed before it.
* `Release 1.2 sign-off <release_1_2.rst>`_: from a clean checkout of e2cd355, release 1.1's
  layouts, the change order on the tile and both change order configurations to SIGNOFF PASS
  with the release bars, with the own checks and the drop reports on the same layouts.
* `Release 1.2 change order <eco_1_2.rst>`_: PEAK_ENTRIES patched into the routed tile of
  release 1.1 (161 cells added, 18 swept, 13 hold buffers, no unchanged cell moved) in 43 s
  from the routed database, the top unchanged; the changed registers found by an equivalence
  run of the two synthesized netlists, and what failed on the way.
* `Flow-table size <tile_table_size.rst>`_: 32, then 48, then trials at 43 and 44, and 43
  adopted, nearest the planned placed count with 44 and the largest table whose core flops fit
  eight scan chains of 1,000.
* `Tile setup after hold repair <tile_setup_after_hold.rst>`_: a second setup pass after hold
  repair took the tile's final setup slack from +7 to +26 ps.
* `Top grid and congestion <top_grid_congestion.rst>`_: feeding the rows through M3 straps and
  M6 bars took global routing overflow from 753 to 25, while fenced ports and a density cap in
  the spine were tried and dropped.
* `Top scan-out net name <top_scan_net_name.rst>`_: ``scan_out[68]`` was driven twice after
  stitching, and the ring chain's net now gets its own name.
* `Top on stale tile views <top_stale_tile_views.rst>`_: the tile's pins moved after the top was
  routed, so extraction could not order 241 nets.
* `Short in the spine <top_spine_short.rst>`_: one M2 short at an AO332 cell survived detailed
  routing, and the top now does without AO332 cells and stops on any marker left after the
  routed repair.
* `Tile sign-off runs <signoff_tile.rst>`_: the tile's sign-off runs, from the first run's missing
  bench, crossings and port budgets to the passing run.
* `Top sign-off runs <signoff_top.rst>`_: the top's sign-off runs, from the early scan-port budgets
  to the last run, which fails on surviving mutants and on checks that wait for later commits.
* `Scan stitching by clock group <scan_clock_groups.rst>`_: chains that keep each clock group
  together took the tile's scan-link hold buffers from 3,466 to 925 and the top's from 1,729 to
  277, with each level's added cells broken down by kind.
* `Static drop at 1.25 times peak power <ir_drop.rst>`_: the drop reports and maps of both
  levels, checked against the 2%, 1% and 3% shares.
* `Clock structure and hold recovery <clock_tree_1_1.rst>`_: the tile's gates at their registers,
  both trees of BUFx4 and BUFx6f, chains stitched along the trees and the ports' input gates moved
  ahead of the mean, with the settings tried and left out and the figures before and after.
* `Release 1.1 sign-off <release_1_1.rst>`_: both levels to SIGNOFF PASS with the release bars
  from a clean checkout of b14284a, with the own checks and the drop reports on the same layouts;
  a first attempt failed the tile's ``faults`` check when the disk filled.
* `Release 1.0 sign-off <release_1_0.rst>`_: both levels to SIGNOFF PASS with the release bars
  from a clean checkout of 0a144d5, with the own checks and the drop reports on the same layouts.
* `GDS read-back of the views <gds_readback.rst>`_: the release's top failed on cells and M9 up to
  22 nm past its LEF outline and on the DEF's regions written as layer 31/0. With the merge leaving
  out the regions and the top's core one row clear of the south and north edges, both levels
  pass (run gds-outline), and the top's timing and DRC stay clean.
* `Four-state run of the final netlists <xprop_final.rst>`_: the four-state check also runs on
  both levels' final netlists, without their fill and tap instances, and passes in 4.2 s, while an
  unknown on a reset synchronizer's reset pin goes unseen with either set of cell models.
