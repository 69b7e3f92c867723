Release 1.1 sign-off
====================

Run release-1.1 is the sign-off of release 1.1. Commit b14284a was cloned into an empty folder
with an empty ``build/``, and ``make signoff SIGNOFF_FLAGS=--release IR_RUN=release-1.1`` built
both levels from the RTL, ran the whole sign-off of the tile and then of the top with the
command's release bars, and then the project's own checks and the static drop reports. Once the
tile's views stood, ``make views-keitele_tsa`` and ``make ir IR_RUN=release-1.1`` were started in
the same clone, so that the top's layout and the drop reports were ready when ``make signoff``
reached them; each level's stages now run at the level's own thread count, whichever target
starts them. The sign-off command compares a release with ``runs/signoff.csv`` and refuses to
write it in the same run, so the record was written first, at b14284a, by runs of the recorded
checks alone (bench, size, placement, routing, power, slack, constrained and exceptions, and the
top's power with its tiles and ``macros``) on the same layouts. The clone's final DEF and
netlist of each level are byte for byte those of that record.

The first attempt failed. The tile's sign-off passed 28 checks and failed ``faults``: each of its
three planted faults needs a copy of the project, and the disk filled while the clone, a CI clone
and earlier work trees stood side by side ("No space left on device" in the bench's compile).
The work trees were removed, leaving 79 GB free, and ``make signoff`` was run again in the same
clone with nothing else changed. The figures below are from that second run.

Tile
----

The tile's run took 24 minutes on twelve jobs. It passed 29 checks, and the other five do not
apply (nothing is frozen, the tile holds no macro, the kit has no antenna rules, no view is
committed for ``rebuilt``, and ``levels`` needs a hardened block inside). From its report::

    PASS  slack        30 of 30 items passed, 193 s
            setup/func/SS 0.028405 ns, grant_pop to u_input.inject$_SDFF_PP0_/D
            hold/func/FF 0.010842 ns, scan_in[8] to u_ring.u_answer_sync.first_stage$_DFF_P_/SI
    PASS  mutants      2 of 2 items passed, 851 s
            all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    PASS  coverage     4 of 4 items passed, 490 s
            lines 100 % (at least 90), 252 of 252 covered
            branches 100 % (at least 90), 170 of 170 covered
    PASS  ir           2 of 2 items passed, 1046 s
            drop/VDD 0.095143 % (at most 1.6), 0.666 mV at output109 (69.822, 65.07)
            drop/VSS 0.10357 % (at most 1.6), 0.725 mV at _19638_ (69.903, 64.8)
    PASS  power        4 of 4 items passed, 968 s
            total 2.92 mW on the run test=peak, mode func, corner TT
    PASS  goals        1 of 1 items passed, 0 s
            die_area_um2 6933.6 (at most 6934)
    PASS  faults       3 of 3 items passed, 160 s
            credit_reserve_one caught by bench:run/test=handover
            ready_ignores_credits caught by bench:run/test=handover
            early_release_skip caught by bench:run/test=directed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS home_slice: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

The worst hold slack of the tile over all corners is +10.8 ps at the fast corner, on the ring
chain's scan input. The shift mode has +5.33 ns of setup slack at 100 MHz.

Top
---

The top's run took 40 minutes on twelve jobs, most of it in DRC. It read the tile's views from
the same clone and passed 31 checks, ``levels`` among them, which found the tile's passing run of
the same GDS. Nothing is frozen, the kit has no antenna rules, and no fault is listed for the
top. From its report::

    PASS  slack        42 of 42 items passed, 256 s
            setup/func/SS 0.12104 ns, u_slice_7/grant_valid to u_slice_6/grant_pop
            hold/func/FF 0.012497 ns, u_port_7.u_request_queue.slot_2[9]$_DFF_P_/QN to u_port_7.u_request_queue.slot_1[2]$_DFF_P_/SI
    PASS  clocks       16 of 16 items passed, 743 s
            port_skew/func/SS/core_clk 0.038418 ns (at most 0.0588), u_port_1.input_data[35]$_DFF_P_/CLK at 0.3952, mean 0.4336
    PASS  mutants      2 of 2 items passed, 909 s
            all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    PASS  coverage     4 of 4 items passed, 283 s
            lines 100 % (at least 90), 419 of 419 covered
            branches 100 % (at least 90), 228 of 228 covered
    PASS  ir           2 of 2 items passed, 1187 s
            drop/VDD 0.23157 % (at most 0.8), 1.62 mV at clkbuf_leaf_2__03382_ (429.678, 98.82)
            drop/VSS 0.25557 % (at most 0.8), 1.79 mV at clkbuf_leaf_2__03374_ (439.02, 73.17)
    PASS  power        4 of 4 items passed, 705 s
            total 29.13 mW on the run test=peak, mode func, corner TT
    PASS  drc          3 of 3 items passed, 2401 s
    PASS  levels       1 of 1 items passed, 0 s
            home_slice build/signoff/home_slice/report.json says PASS
    PASS  goals        3 of 3 items passed, 0 s
            bench_grants_per_cycle_uniform 4.92 (at least 4)
            bench_max_round_trip_cycles 6 (at most 10)
            die_area_um2 78759 (at most 78759)
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS keitele_tsa: 31 passed; not applicable: frozen, antenna, faults

The surviving control mutant is the tile's ``~snapshot_in_flight`` term, as in release 1.0. The
shift mode has +4.95 ns of setup slack at 100 MHz. The ports' input registers are clocked up to
38.4 ps ahead of the mean at SS, within the 58.8 ps window.

Own checks and drop
-------------------

After both sign-offs, make ran the project's own checks on the same layouts, and found the drop
reports up to date from the ``make ir`` started beside it. All passed::

    scan: home_slice final.odb: 9 chains, PASS
    scan: keitele_tsa final.odb with home_slice final.odb: 69 chains, PASS
    xprop rtl: PASS
    xprop netlist: PASS
    xprop final: PASS
    flat timing: PASS        (setup +92.7 ps, hold +11.6 ps)
    targets: home_slice floorplan: PASS
    targets: home_slice layout: PASS
    targets: keitele_tsa layout: PASS
    IR PASS                  (tile 0.117%/0.107%, top grid 0.289%/0.321%, bump to cell 0.406%/0.428%)

``make signoff`` took 64 minutes in the second attempt, whose tile views were already built,
and ended with exit status 0.
