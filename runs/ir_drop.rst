Static drop at 1.25 times peak power
====================================

Each level's grid is solved on its own, with every cell drawing 1.25 times its power on the
``test=peak`` window, and the two drops add from bump to cell. The tile is fed at its M6 supply
pins. The top is fed at the 128 VDD and 81 VSS bump points of ``power_sources.toml``, and each
of its eight tiles draws 1.25 times the tile's recorded sign-off power (``runs/signoff.csv``) at
its supply pins.
The percentages are of the 0.70 V TT supply, the corner at which power is taken.

Run release-1.5
---------------

``make signoff SIGNOFF_FLAGS=--release IR_RUN=release-1.5`` ran ``make ir`` in the clean clone of
678cfc5 (see *Release 1.5 sign-off*), on release 1.5's layouts. Each tile inside the top drew 1.25
times the 3.02 mW of the tile's recorded sign-off power (3.16 mW in releases 1.3 and 1.4). The
tile's worst cell is now a leaf buffer of its tree, on both rails. The top
grid drops more than release 1.3's on both rails, since its worst cells are now the trunk's centre
and half buffers in the spine (BUFx24 cells that switch every cycle), and stays under half its
share.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Level
     - Rail
     - Drop
     - Limit
     - Worst cell
   * - tile
     - VDD
     - 0.123% (0.861 mV)
     - 2%
     - ``clkbuf_leaf_29_core_clk`` (86.130, 8.370)
   * - tile
     - VSS
     - 0.136% (0.949 mV)
     - 2%
     - ``clkbuf_leaf_29_core_clk`` (86.130, 8.640)
   * - top grid
     - VDD
     - 0.412% (2.886 mV)
     - 1%
     - ``core_clk_centre3138`` (224.478, 88.020)
   * - top grid
     - VSS
     - 0.388% (2.714 mV)
     - 1%
     - ``core_clk_half3147`` (114.642, 88.290)
   * - bump to cell
     - VDD
     - 0.535%
     - 3%
     -
   * - bump to cell
     - VSS
     - 0.523%
     - 3%
     -

.. image:: images/ir_home_slice_1_5.png

.. image:: images/ir_keitele_tsa_1_5.png

The drop maps are copies of the run's ``ir_home_slice.png`` and ``ir_keitele_tsa.png``, written
by ``flow/ir/ir.py``.

Run release-1.3
---------------

``make signoff SIGNOFF_FLAGS=--release IR_RUN=release-1.3`` ran ``make ir`` in the clean clone of
8d15e8c (see *Release 1.3 sign-off*), on release 1.3's layouts with their spare clusters. Each
tile inside the top drew 1.25 times the 3.16 mW of the tile's recorded sign-off power (2.94 mW in
release 1.2). The tile drops a little more than release 1.2's, since it draws more. The top
grid drops less on both rails, and its worst cells are now clock cells near the west cluster
ports, where release 1.2's were near the east ones. The figures equal those of run base-1.3 in
the main build.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Level
     - Rail
     - Drop
     - Limit
     - Worst cell
   * - tile
     - VDD
     - 0.127% (0.891 mV)
     - 2%
     - ``clkbuf_6_2__f_core_clk`` (62.586, 39.690)
   * - tile
     - VSS
     - 0.109% (0.760 mV)
     - 2%
     - ``clkbuf_6_2__f_core_clk`` (62.586, 39.420)
   * - top grid
     - VDD
     - 0.284% (1.991 mV)
     - 1%
     - ``u_port_0_u_input_gate_u_icg_clock_delay_window_0`` (14.364, 102.600)
   * - top grid
     - VSS
     - 0.265% (1.857 mV)
     - 1%
     - ``clkbuf_leaf_2__03390_`` (18.036, 83.970)
   * - bump to cell
     - VDD
     - 0.412%
     - 3%
     -
   * - bump to cell
     - VSS
     - 0.374%
     - 3%
     -

.. image:: images/ir_home_slice_1_3.png

.. image:: images/ir_keitele_tsa_1_3.png

The drop maps are copies of the run's ``ir_home_slice.png`` and ``ir_keitele_tsa.png``, written
by ``flow/ir/ir.py``.

Run release-1.2
---------------

``make release-1.2 IR_RUN=release-1.2`` ran ``make ir-eco`` in the clean clone of e2cd355 (see
*Release 1.2 sign-off*), on the change order's tile and the unchanged top with the eight changed
tiles. The activity is that of the change order's bench on the routed netlists, and each tile
inside the top drew 1.25 times the 2.94 mW of ``home_slice-eco``'s recorded sign-off power.
Every share equals release 1.1's to the reported digit (the top grid's worst drops are 2 uV
higher), and the worst cells are the same leaf clock buffers: the new flops and their logic sit
near the tile's south edge, away from the worst cell right of its centre.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Level
     - Rail
     - Drop
     - Limit
     - Worst cell
   * - tile
     - VDD
     - 0.117% (0.821 mV)
     - 2%
     - ``clkbuf_leaf_12_core_clk`` (70.416, 42.930)
   * - tile
     - VSS
     - 0.107% (0.750 mV)
     - 2%
     - ``clkbuf_leaf_12_core_clk`` (70.416, 42.660)
   * - top grid
     - VDD
     - 0.289% (2.023 mV)
     - 1%
     - ``clkbuf_leaf_2__03382_`` (429.678, 98.820)
   * - top grid
     - VSS
     - 0.321% (2.249 mV)
     - 1%
     - ``clkbuf_leaf_2__03374_`` (439.020, 73.170)
   * - bump to cell
     - VDD
     - 0.406%
     - 3%
     -
   * - bump to cell
     - VSS
     - 0.428%
     - 3%
     -

.. image:: images/ir_home_slice_1_2.png

.. image:: images/ir_keitele_tsa_1_2.png

The drop maps are copies of the run's ``ir_home_slice.png`` and ``ir_keitele_tsa.png``, written
by ``flow/ir/ir.py``.

Run release-1.1
---------------

``make ir IR_RUN=release-1.1`` ran in the clean clone of b14284a of the release (see *Release 1.1
sign-off*), on the layouts with the clock trees and chains of release 1.1. Each tile inside the
top drew 1.25 times the 2.92 mW of the tile's recorded sign-off power, and the busiest tile of
the window was again ``u_slice_7``. Every drop is lower than in release 1.0, with the tile's
power 8% lower and the top's own cells 9% lower on the window. The worst cells are leaf clock
buffers, in the tile one right of its centre, and at the top two near the east edge, where
ports 4 to 7 sit.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Level
     - Rail
     - Drop
     - Limit
     - Worst cell
   * - tile
     - VDD
     - 0.117% (0.821 mV)
     - 2%
     - ``clkbuf_leaf_12_core_clk`` (70.416, 42.930)
   * - tile
     - VSS
     - 0.107% (0.750 mV)
     - 2%
     - ``clkbuf_leaf_12_core_clk`` (70.416, 42.660)
   * - top grid
     - VDD
     - 0.289% (2.021 mV)
     - 1%
     - ``clkbuf_leaf_2__03382_`` (429.678, 98.820)
   * - top grid
     - VSS
     - 0.321% (2.247 mV)
     - 1%
     - ``clkbuf_leaf_2__03374_`` (439.020, 73.170)
   * - bump to cell
     - VDD
     - 0.406%
     - 3%
     -
   * - bump to cell
     - VSS
     - 0.428%
     - 3%
     -

From the reports::

    power 3.629 mW analysed: cells 3.629 mW (2.903 mW on the window)
    drop/VDD 0.1173 % 0.821 mV at clkbuf_leaf_12_core_clk (70.416, 42.930)
    drop/VSS 0.1071 % 0.750 mV at clkbuf_leaf_12_core_clk (70.416, 42.660)
    power 36.259 mW analysed: cells 7.059 mW (5.647 mW on the window), tiles 29.199 mW
    drop/VDD 0.2887 % 2.021 mV at clkbuf_leaf_2__03382_ (429.678, 98.820)
    drop/VDD/tiles 0.1080 % 0.756 mV at u_slice_5 (167.651, 36.680)
    drop/VSS 0.3210 % 2.247 mV at clkbuf_leaf_2__03374_ (439.020, 73.170)
    drop/VSS/tiles 0.1127 % 0.789 mV at u_slice_3 (389.622, 139.470)
    IR PASS

The drop maps of release 1.1, VDD on the left and VSS on the right, copied from
``build/ir/LEVEL/`` where ``make ir`` draws them:

.. image:: images/ir_home_slice_1_1.png

.. image:: images/ir_keitele_tsa_1_1.png

Run release-1.0
---------------

``make ir IR_RUN=release-1.0`` ran in the clean clone of 0a144d5 of the release (see *Release 1.0
sign-off*), on the layouts with chains stitched by clock group. Each tile inside the top drew
1.25 times the 3.182 mW of the tile's recorded sign-off power. The busiest tile of the window was
again ``u_slice_7``.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Level
     - Rail
     - Drop
     - Limit
     - Worst cell
   * - tile
     - VDD
     - 0.121% (0.847 mV)
     - 2%
     - ``_23701_`` (59.832, 31.590)
   * - tile
     - VSS
     - 0.136% (0.950 mV)
     - 2%
     - ``_23701_`` (59.832, 31.860)
   * - top grid
     - VDD
     - 0.309% (2.165 mV)
     - 1%
     - ``clkbuf_leaf_0__03398_`` (9.828, 102.870)
   * - top grid
     - VSS
     - 0.366% (2.560 mV)
     - 1%
     - ``clkbuf_leaf_0__03402_`` (429.408, 92.880)
   * - bump to cell
     - VDD
     - 0.430%
     - 3%
     -
   * - bump to cell
     - VSS
     - 0.501%
     - 3%
     -

From the reports::

    power 3.955 mW analysed: cells 3.955 mW (3.164 mW on the window)
    drop/VDD 0.1210 % 0.847 mV at _23701_ (59.832, 31.590)
    drop/VSS 0.1357 % 0.950 mV at _23701_ (59.832, 31.860)
    power 39.590 mW analysed: cells 7.771 mW (6.217 mW on the window), tiles 31.819 mW
    drop/VDD 0.3093 % 2.165 mV at clkbuf_leaf_0__03398_ (9.828, 102.870)
    drop/VDD/tiles 0.1094 % 0.766 mV at u_slice_5 (167.651, 36.680)
    drop/VSS 0.3657 % 2.560 mV at clkbuf_leaf_0__03402_ (429.408, 92.880)
    drop/VSS/tiles 0.1207 % 0.845 mV at u_slice_7 (389.622, 36.569)
    IR PASS

The top's worst cells are now the leaf clock buffers behind the west and east ports' input
gates, at the ends of the spine. The drop maps below are those of this run, VDD on the left and
VSS on the right, from white (none) to red (the level's worst drop), drawn by ``flow/ir/ir.py``.

.. image:: images/ir_home_slice.png
   :alt: Drop map of the tile, 1 um squares

.. image:: images/ir_keitele_tsa.png
   :alt: Drop map of the top, 2 um squares

Run ir-1
--------

The first run came before the chains were stitched by clock group, with each tile at 1.25 times
3.399 mW. Its maps are not kept.

``make ir`` ran on 448cc92, on the final layouts of both levels as ``make views`` builds them
there, and its reports were written again with the fix of 97524cd. The netlist run of the bench gave the activity: the routed netlists of both levels,
``test=peak`` to BENCH PASS, and a dump of every net from 231.286 to 2348.086 ns. Power was
taken at TT with the parasitics of the final layouts. The busiest tile of the window,
``u_slice_7``, stands for the tile. All eight tiles lie within 1.3% of each other in value
changes (1,573,518 in ``u_slice_0`` to 1,593,339 in ``u_slice_7``), as each takes one lookup a
cycle in this test.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Level
     - Rail
     - Drop
     - Limit
     - Worst cell
   * - tile
     - VDD
     - 0.126% (0.880 mV)
     - 2%
     - ``clkbuf_leaf_45_core_clk`` (100.386, 45.630)
   * - tile
     - VSS
     - 0.167% (1.167 mV)
     - 2%
     - ``rebuffer1642`` (54.108, 40.500)
   * - top grid
     - VDD
     - 0.326% (2.282 mV)
     - 1%
     - ``clkbuf_leaf_56_core_clk`` (154.926, 87.210)
   * - top grid
     - VSS
     - 0.306% (2.140 mV)
     - 1%
     - ``hold9296`` (446.067, 72.900)
   * - bump to cell
     - VDD
     - 0.452%
     - 3%
     -
   * - bump to cell
     - VSS
     - 0.472%
     - 3%
     -

The power analysed was 4.229 mW in the tile (3.383 mW on the window) and 42.009 mW in the top:
8.019 mW in its own cells (6.415 mW on the window) and 4.249 mW in each tile. The sum from bump
to cell adds each level's worst drop, although the top's worst cells lie in the spine and not
under a tile. At the tiles' supply pins the top grid drops 0.117% on VDD (``u_slice_5``) and
0.128% on VSS (``u_slice_7``). The worst cells are those of the sign-off runs
``home_slice`` and ``keitele_tsa``, and their drops at the peak workload itself, times 1.25,
come within 3% of ours.

From the reports::

    drop/VDD 0.1257 % 0.880 mV at clkbuf_leaf_45_core_clk (100.386, 45.630)
    drop/VSS 0.1667 % 1.167 mV at rebuffer1642 (54.108, 40.500)
    power 42.009 mW analysed: cells 8.019 mW (6.415 mW on the window), tiles 33.990 mW
    drop/VDD 0.3260 % 2.282 mV at clkbuf_leaf_56_core_clk (154.926, 87.210)
    drop/VSS 0.3057 % 2.140 mV at hold9296 (446.067, 72.900)
    IR PASS

The check fails on a bad input. With a top limit of 0.3% (``make ir IR_TOP_LIMIT_PCT=0.3``) it
printed ``FAIL VDD top 0.3260 % (at most 0.3 %)`` and ``IR FAIL`` and make stopped with an
error. A top report without its VSS line and a missing report each ended the check with exit 1
(``check: no drop of VSS in ...`` and ``No such file or directory``).

Run times on four threads: the netlist run 1.5 minutes, the power of the tile 3 and of the top
5, the tile's grid 1.5 and the top's 8 minutes.

What it leaves out
------------------

The analysis is static and resistive only, with ideal sources at the pins and bumps and no bump
or package resistance. Each cell's current is shared evenly among its supply pin nodes. The
activity comes from a run without delays, so glitch power is left out, and the run starts from
X, so toggles to or from X count half. The tile's share is taken on the busiest tile alone,
and inside the top each tile draws the tile's sign-off power rather than its own window's.
Wire resistances are those of the platform's layer settings, with the flow's values for M8 and
M9. The sign-off limits the drop at the peak workload itself to 1.6% and 0.8%, which is the same
bar, since the drop scales with load current.
