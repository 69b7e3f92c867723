Release 1.3 sign-off
====================

Run release-1.3 is the sign-off of release 1.3, the base for metal-only changes. Commit 8d15e8c
was cloned into an empty folder with an empty ``build/``, and ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10 IR_RUN=release-1.3`` built both levels from the RTL, wrote
their views and read them back, and ran the whole sign-off of ``home_slice`` and then of
``keitele_tsa`` with the command's release bars, followed by the project's own checks and the
static drop reports. The command compares a release with ``runs/signoff.csv`` and takes no
``--record`` in it, so both levels' figures were recorded first by whole runs with ``--record``
on the same layouts in the main build (run base-1.3, *Release 1.3 base for metal-only changes*).
The clone's final DEF, netlist and parasitics of both levels, and the tile's abstract and Liberty
views, are byte for byte those of the main build.

The whole run took 116 minutes on this machine, beside other runs: the tile's layout and views in
2 minutes, 36 minutes of the tile's sign-off, the top's layout and views in 3, 61 minutes of the
top's sign-off, most of it ``drc`` (3,226 s), and 14 minutes of own checks and drop reports.

Tile
----

The tile's run passed 29 checks, and the other five do not apply (the tile holds no macro and
freezes nothing, the kit has no antenna rules, no view is committed for ``rebuilt``, and
``levels`` needs a hardened block inside). From its report::

    PASS  placement    4 of 4 items passed, 26 s
    PASS  slack        30 of 30 items passed, 181 s
    PASS  routing      6 of 6 items passed, 405 s
    PASS  equiv        5 of 5 items passed, 561 s
    PASS  crossings    6 of 6 items passed, 1065 s
    PASS  coverage     4 of 4 items passed, 1281 s
    PASS  drc          3 of 3 items passed, 1431 s
    PASS  power        4 of 4 items passed, 1460 s
    PASS  mutants      2 of 2 items passed, 1489 s
    PASS  ir           2 of 2 items passed, 1512 s
    PASS  faults       7 of 7 items passed, 627 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS home_slice: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

Setup is +25.7 ps at SS and hold +10.6 ps at FF. The peak window of ``test=peak`` draws 3.16 mW
at TT (2.94 mW in release 1.2), and the drop at peak is 0.101% on VDD. The mutants check caught
30 of 30 and 20 of 20 control mutants, and each of the seven planted faults fails the bench,
``waiter_link_kept`` among them. ``structure``, ``electrical`` and ``lvs`` passed with the 408
cells of the spare clusters in the layout, so no sign-off check needs a row for an unloaded
spare.

Top
---

The top's run passed 32 checks, and two do not apply (the configuration freezes nothing, and the
kit has no antenna rules). From its report::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  slack        42 of 42 items passed, 159 s
            note: timed by the project's Liberty views as given, not flat: home_slice
    PASS  power        4 of 4 items passed, 1066 s
            note: each home_slice counts with the 3.156 mW of its own run
    PASS  ir           2 of 2 items passed, 1625 s
    PASS  mutants      2 of 2 items passed, 2266 s
            note: survivor 90 (control): rtl/slice_ring.v:69: '~snapshot_in_flight' stuck at 1 in '(write_snapshot | snapshot_waiting) & ~snapshot_in_flight', in the logic of u_slice_6.u_ring.snapshot_issue
    PASS  drc          3 of 3 items passed, 3226 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 416 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS keitele_tsa: 32 passed; not applicable: frozen, antenna

Setup is +111.1 ps at SS and hold +11.7 ps at FF (+121.0 ps and +12.5 ps in release 1.2). The
block draws 31.10 mW at TT on the peak window with each tile at its own run's 3.16 mW (29.29 mW
in release 1.2), and the drop at peak is 0.228% on VDD. The default draw of mutants caught 30 of
30 and 19 of 20 control mutants; the survivor is the tile's ``~snapshot_in_flight`` term, as in
every release before (I3). The planted fault of a wrong REVISION bit fails the bench.
``levels`` took the tile's passing run of the same release.

Own checks and drop
-------------------

After both sign-offs, make ran the project's own checks and ``make ir`` on the same layouts in
the same clone. All passed, with the tile's floorplan utilization open as listed::

    scan: home_slice final.odb: 9 chains, PASS
    scan: keitele_tsa final.odb with home_slice final.odb: 69 chains, PASS
    xprop rtl: PASS
    xprop netlist: PASS
    xprop final: PASS
    slow  setup worst     101.7 ps  total negative         0.0 ps  ok
    fast  hold  worst      11.1 ps  total negative         0.0 ps  ok
    flat timing: PASS
    targets: home_slice floorplan: PASS but 1 open
    targets: home_slice layout: PASS
    targets: keitele_tsa layout: PASS
    spares home_slice: PASS, 24 clusters, 360 spares (1.71% of 21023 placed cells), worst register 12.99 um
    spares keitele_tsa: PASS, 45 clusters, 675 spares (3.58% of 18871 placed cells), worst register 17.74 um, REVISION 0x0103, pairs in (9.882, 103.950) to (15.606, 104.490) um
    pass VDD tile 0.1273 % (at most 2.0 %)
    pass VDD top 0.2844 % (at most 1.0 %)
    pass VDD bump to cell 0.4117 % (at most 3.0 %)
    pass VSS tile 0.1086 % (at most 2.0 %)
    pass VSS top 0.2653 % (at most 1.0 %)
    pass VSS bump to cell 0.3739 % (at most 3.0 %)
    IR PASS

The open target is the tile's floorplan utilization, 62.62% against 62% (``signoff/pending``,
``tile_floorplan_utilization``). The scan check shifted through the tile's chains of 989 and 990
flops and the top's ring chain of 895. The views of both levels were read back within
``make views``, each GDS against its LEF's outline, the level's metal layers and its cells.

Continuous integration's test command (``bash .ci/run``) passed on a fresh clone of 93262d1 in
21.2 minutes while the release ran beside it. The commits after 8d15e8c change documents,
pictures and make rules, and no layout: the top's stages no longer count the clock report's
script among their inputs, and the release targets no longer check their environment.
