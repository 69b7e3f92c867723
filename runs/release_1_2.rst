Release 1.2 sign-off
====================

Run release-1.2 is the sign-off of release 1.2. Commit e2cd355 was cloned into an empty folder
with an empty ``build/``, and ``make release-1.2 SIGNOFF_JOBS=12 IR_RUN=release-1.2`` built
release 1.1's layouts and views from the RTL, applied the change order to the routed tile
(*Release 1.2 change order*), wrote both levels' views of the change order and read them back,
and ran the whole sign-off of ``home_slice-eco`` and then of ``keitele_tsa-eco`` with the
command's release bars, followed by the project's own checks and the static drop reports on the
change order's layouts. The command compares a release with ``runs/signoff.csv`` and takes no
``--record`` in it, so both configurations' figures were recorded first by whole runs with ``--record`` on the
same layouts in the main build (commits b9d5a9d for the tile and e2cd355 for the top). The clone's final
DEF, netlist and parasitics of all four layouts (release 1.1's tile and top, the change order's
tile and top) are byte for byte those of the main build; the GDS files differ only in their
bytes, as KLayout stamps the time into them.

The whole run took 95 minutes on this machine: release 1.1's layouts and views, the change
order with its views, about 20 minutes of the tile's sign-off and 47 of the top's, most of it
the top's ``drc`` (2,805 s), then the own checks and the drop reports.

Tile
----

The tile's run passed 30 checks, and the other four do not apply (the tile holds no macro, the
kit has no antenna rules, no view is committed for ``rebuilt``, and ``levels`` needs a hardened
block inside). From its report::

    PASS  frozen       7 of 7 items passed, 218 s
            note: placement: frozen.except allows 18 changes
            note: clock_tree: frozen.except allows 21 changes
    PASS  equiv        5 of 5 items passed, 237 s
    PASS  slack        30 of 30 items passed, 239 s
    PASS  rtl          5 of 5 items passed, 750 s
    PASS  drc          3 of 3 items passed, 877 s
    PASS  mutants      2 of 2 items passed, 940 s
    PASS  power        4 of 4 items passed, 1057 s
    PASS  ir           2 of 2 items passed, 1140 s
    PASS  faults       6 of 6 items passed, 220 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS home_slice-eco: 30 passed; not applicable: macros, antenna, rebuilt, levels

``frozen`` holds the tile's ports, pins, pin order, outline, placement and clock tree against
release 1.1's routed tile, with the 21 new registers and the 18 swept gates of the old read
multiplexer excepted. Its figures are 174 cells added, 18 removed, one resized, none moved and
348 nets rerouted. ``equiv`` proves the final netlist equal to the changed RTL's synthesized
netlist and ``rtl`` to the changed RTL. Setup is +26.5 ps at SS and hold +11.1 ps at FF; the
peak window of ``test=peak`` draws 2.94 mW at TT. The six planted faults (release 1.1's three and
the three on the new logic) each fail the bench.

Top
---

The top's run passed 32 checks, and two do not apply (the kit has no antenna rules, and no
fault is listed for the top). From its report::

    PASS  frozen       3 of 3 items passed, 145 s
    PASS  slack        42 of 42 items passed, 274 s
            note: timed by the project's Liberty views as given, not flat: home_slice
    PASS  power        4 of 4 items passed, 790 s
            note: each home_slice counts with the 2.939 mW of its own run
    PASS  mutants      2 of 2 items passed, 1026 s
            note: survivor 11 (all): rtl/clock_gate.v:10: u_slice_0.u_flow_table.entry[0].u_clock_gate.clock stuck at 1 at pin CLK of u_slice_3.u_waiter_table.core[11].u_link_gate.u_icg
            note: survivor 90 (control): eco/rtl/slice_ring.v:69: '~snapshot_in_flight' stuck at 1 in '(write_snapshot | snapshot_waiting) & ~snapshot_in_flight', in the logic of u_slice_6.u_ring.snapshot_issue
    PASS  drc          3 of 3 items passed, 2805 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS keitele_tsa-eco: 32 passed; not applicable: antenna, faults

``frozen`` is given release 1.1's netlist as its start, since the check takes no start equal to
the final layout and the top's final DEF equals release 1.1's byte for byte; it holds the
top's ports, netlist and clock tree (0 cells added, removed or resized). ``make
check-eco-top-unchanged`` compares the DEF, netlist and parasitics with release 1.1's and
passed. Setup is +121.0 ps at SS and hold +12.5 ps at FF, as in release 1.1, and the block
draws 29.29 mW at TT on the peak window with each tile at its own run's 2.94 mW (29.13 mW in
release 1.1). The change order's draw of mutants differs from release 1.1's, since the RTL
differs: 29 of 30 were caught, and the survivor, which ties the clock input of one waiter-table
link gate to another gate's clock input, is listed as open in the README; the surviving control
mutant is the tile's ``~snapshot_in_flight`` term, as in releases 1.0 and 1.1.

Own checks and drop
-------------------

After both sign-offs, make ran ``make check-eco`` and ``make ir-eco`` on the change order's
layouts in the same clone. All passed::

    top change order: PASS, final.def, final.v and final.spef equal release 1.1's
    scan: home_slice final.odb: 9 chains, PASS
    scan: keitele_tsa final.odb with home_slice final.odb: 69 chains, PASS
    xprop rtl: PASS
    xprop netlist: PASS
    xprop final: PASS
    slow  setup worst      92.7 ps  total negative         0.0 ps  ok
    fast  hold  worst      11.6 ps  total negative         0.0 ps  ok
    flat timing: PASS
    targets: home_slice layout: PASS
    targets: keitele_tsa layout: PASS
    pass VDD tile 0.1173 % (at most 2.0 %)
    pass VDD top 0.2890 % (at most 1.0 %)
    pass VDD bump to cell 0.4063 % (at most 3.0 %)
    pass VSS tile 0.1071 % (at most 2.0 %)
    pass VSS top 0.3213 % (at most 1.0 %)
    pass VSS bump to cell 0.4284 % (at most 3.0 %)
    IR PASS

The scan check shifted through the tile's chains 2 and 3 at 993 and 997 flops and the top's
ring chain at 895. Continuous integration's test command (``bash .ci/run``) passed on a fresh
clone of the same commit in 18.3 minutes, with the change order's bench among its checks.

Rerun from the mainline of release 1.3
--------------------------------------

``make release-1.2 SIGNOFF_JOBS=4`` was run from the mainline at commit 42fac90, which checks out
e2cd355 beside it and runs that commit's own ``make release-1.2``. A first attempt from
commit af5d02b stopped in the top's change order stage, whose guard compares the tile's
abstract of release 1.1 with the change order's::

    cmp /work/main/build/home_slice/views/home_slice.lef /work/keitele-release-1.2/build/home_slice-eco/views/home_slice.lef
    /work/main/build/home_slice/views/home_slice.lef /work/keitele-release-1.2/build/home_slice-eco/views/home_slice.lef differ: byte 327, line 18

The mainline's make files export ``TILE_LEF``, and release 1.2's make file takes it from the
environment when it is set, so the guard read release 1.3's tile. The release targets now run the
release's make with every variable that the mainline's make files define unset. The rerun then
ended in SIGNOFF PASS for ``home_slice-eco`` (30 checks) and ``keitele_tsa-eco`` (32), and
``make check-eco`` and ``make ir-eco`` passed with the figures above (setup +92.7 ps and hold
+11.6 ps flat, drop 0.406% and 0.428% from bump to cell). Sign-off's ``placement`` gives a
utilization of 66.62% for the tile and 74.46% for the top.

