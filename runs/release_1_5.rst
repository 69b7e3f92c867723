Release 1.5 sign-off
====================

Run release-1.5 is the sign-off of release 1.5, both levels laid out again from the RTL with
release 1.4's function. Commit 678cfc5 was cloned into an empty folder beside the main checkout,
with an empty ``build/``, and ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8
IR_RUN=release-1.5`` synthesized and laid out both levels, wrote and read back their views, and
ran the whole sign-off of ``home_slice`` and then of ``keitele_tsa`` with the command's release
bars, followed by the project's own checks and the static drop reports. It took 89 minutes, with
continuous integration beside it for its first 15 minutes and a run of release 1.4's build for
its last 72.

The command takes no ``--record`` in a release, so both levels' figures were recorded first in
the main build, on byte-identical layouts, by a whole run of the tile and a run of the top's
recorded checks (run recovery-1.5), and committed as 678cfc5. A first release run from 63d31b8,
before that commit, laid out the same tile and passed every other check, but its ``record``
compared the figures with release 1.4's rows and failed::

    fail setup_slack_ns: 0.052291, recorded as 0.025724 (within 0.0235)
    fail synth_cells: 17554, recorded as 18158 (within 363)
    SIGNOFF FAIL home_slice (not signed off): 28 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels

Layouts
-------

The final DEF, netlist and parasitics of both levels, and their LEF and Liberty views, are byte
for byte those of run recovery-1.5 in the main build. The GDS files differ in their bytes, and
KLayout's ``strmcmp`` finds no difference between them at either level (it fails, as it should,
on the tile's GDS against the top's). The release's GDS files have these MD5 sums:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - MD5
   * - ``build/home_slice/views/home_slice.gds``
     - ``b490284a4c5833438c71e7a5cca75e47``
   * - ``build/keitele_tsa/views/keitele_tsa.gds``
     - ``dc01b43a57f739a9f9162bf9eb2f049f``

Tile
----

The tile's run passed 29 checks, and five do not apply (nothing frozen, no macro, no antenna
rules, no committed view, no hardened block inside). From its report::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 76 s
    PASS  slack        30 of 30 items passed, 78 s
    PASS  equiv        5 of 5 items passed, 294 s
    PASS  routing      6 of 6 items passed, 326 s
    PASS  clocks       16 of 16 items passed, 870 s
    PASS  rtl          5 of 5 items passed, 979 s
    PASS  bench        16 of 16 items passed, 994 s
    PASS  coverage     3 of 3 items passed, 1000 s
    PASS  drc          3 of 3 items passed, 1036 s
    PASS  gatesim      24 of 24 items passed, 1066 s
    PASS  power        4 of 4 items passed, 1081 s
    PASS  ir           2 of 2 items passed, 1112 s
    PASS  mutants      2 of 2 items passed, 1124 s
    PASS  faults       9 of 9 items passed, 832 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS home_slice: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

Setup is +52.3 ps at SS and hold +9.4 ps at FF, with no negative slack in either mode at any
corner; shift setup is +5.19 ns. The tile draws 3.017 mW at TT on the peak window, and drops
0.098% on VDD and 0.108% on VSS at peak. Mutants were 30 of 30 and 20 of 20 in control logic,
coverage 100% of lines and branches, and the nine planted faults each fail the bench.

Top
---

The top's run passed 32 checks, and two do not apply (nothing frozen, no antenna rules). From its
report::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 152 s
            note: timed by the project's Liberty views as given, not flat: home_slice
    PASS  equiv        6 of 6 items passed, 353 s
    PASS  lvs          7 of 7 items passed, 504 s
    PASS  clocks       16 of 16 items passed, 929 s
    PASS  power        4 of 4 items passed, 1035 s
            note: each home_slice counts with the 3.017 mW of its own run
    PASS  mutants      2 of 2 items passed, 2239 s
            note: survivor 12 (all): rtl/slice_input.v:98: u_slice_5.u_input.in_data[53] inverted (Yosys's $dff, pin Q, bit 53 of 56)
            note: survivor 90 (control): rtl/slice_ring.v:70: '~snapshot_in_flight' stuck at 1 in '(write_snapshot | snapshot_waiting) & ~snapshot_in_flight', in the logic of u_slice_6.u_ring.snapshot_issue
    PASS  drc          3 of 3 items passed, 2422 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 311 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS keitele_tsa: 32 passed; not applicable: frozen, antenna

Setup is +131.2 ps at SS and hold +6.4 ps at FF, on a cluster port's input bit. The cluster
ports' registers lie within 43.8 ps of their mean clock arrival at SS, against the 58.8 ps
window, and the worst clock slew at TT is 42.8 ps::

    port_skew/func/SS/core_clk 0.043806 ns (at most 0.0588), u_port_0.input_data[13]$_DFF_P_/CLK at 0.2353, mean 0.2791; 0 of 628 port registers over
    slew/func/TT 42.784 ps (at most 60), u_port_1.u_request_queue.head_data[4]$_DFFE_PP_/CLK; 0 of 2924 pins over

The block draws 29.78 mW at TT on the peak window with each tile at its run's 3.017 mW (31.10 mW
in release 1.4), and drops 0.342% on VDD and 0.326% on VSS at peak. Mutants were 29 of 30 and 19
of 20 in control logic. The control survivor is the tile's ``~snapshot_in_flight`` term, as in
every release before (I3). The other survivor is new to this draw: a flow-tag bit of one slice's
input register, which the slice only stores and compares, so the mutant changes nothing at the
ports (D10 in *Keitele-TSA design review*). ``levels`` took the tile's passing run of the same
release. The layout's hold buffers by kind, from ``reports/final_cells.txt``::

    hold repair, functional paths          542
    hold repair, scan links                 22

Own checks and drop
-------------------

After both sign-offs, make ran the project's own checks and ``make ir`` with the tile's recorded
power in the same clone. All passed::

    scan: home_slice final.odb: 9 chains, PASS
    scan: keitele_tsa final.odb with home_slice final.odb: 69 chains, PASS
    xprop rtl: PASS
    xprop netlist: PASS
    xprop final: PASS
    slow  setup worst      83.9 ps  total negative         0.0 ps  ok
    slow  hold  worst      42.8 ps  total negative         0.0 ps  ok
    fast  setup worst     547.6 ps  total negative         0.0 ps  ok
    fast  hold  worst      12.3 ps  total negative         0.0 ps  ok
    flat timing: PASS
    tile utilization                   61.98%                       62% (61.5 to 62.5)     ok
    targets: home_slice floorplan: PASS
    targets: home_slice layout: PASS
    targets: keitele_tsa layout: PASS
    spares home_slice: PASS, 24 clusters, 360 spares (1.77% of 20336 placed cells), 0 used, worst register 12.99 um
    spares keitele_tsa: PASS, 45 clusters, 675 spares (3.84% of 17596 placed cells), 0 used, worst register 16.39 um, REVISION 0x0104, pairs in (10.422, 104.220) to (16.254, 104.760) um
    pass VDD tile 0.1230 % (at most 2.0 %)
    pass VDD top 0.4123 % (at most 1.0 %)
    pass VDD bump to cell 0.5353 % (at most 3.0 %)
    pass VSS tile 0.1356 % (at most 2.0 %)
    pass VSS top 0.3877 % (at most 1.0 %)
    pass VSS bump to cell 0.5233 % (at most 3.0 %)
    IR PASS

The tile's floorplan is in its band for the first time since release 1.1, so the targets check
has no open item. Flat timing reads the top's hold 5.9 ps better than sign-off's timing of the
top with the tile's views (+12.3 against +6.4 ps).

Continuous integration and earlier releases
-------------------------------------------

Continuous integration's test command (``bash .ci/run``) passed on a fresh clone of 678cfc5 in
14.4 minutes, beside the release run. The commits after 678cfc5 add the records, the README, the
design review's row D10, the integration notes and the drop maps, and the test command passed
again on a fresh clone of 32f997c in 15.3 minutes.

``make release-1.4`` ran once from the main checkout at 678cfc5 (run release-1.4-rebuild),
beside the release run. It checked out 3241fcd in a work tree beside the main checkout, rebuilt release 1.3's
layouts from 8d15e8c, applied the change order and signed off both levels with the release bars
in 115 minutes. Its ``lock`` check passed at both levels, since release 1.4's ``tb/`` equals the
locked bench::

    base: all 12 files equal those of run release-1.3
    SIGNOFF PASS home_slice-eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS keitele_tsa-eco: 33 passed; not applicable: antenna
    flat timing: PASS
    targets: home_slice floorplan: PASS but 1 open
    spares keitele_tsa: PASS, 45 clusters, 675 spares (3.58% of 18871 placed cells), 4 used, worst register 17.74 um, REVISION 0x0104, pairs in (9.882, 103.950) to (15.606, 104.490) um
    IR PASS

Its figures are run release-1.4's: setup +27.7 ps and hold +10.6 ps in the tile, +111.1 ps and
+11.7 ps at the top, 31.10 mW, flat timing +101.7 and +11.1 ps. The open item is release 1.4's
tile utilization of 62.62%. Releases 1.1 to 1.3 were not run again.
