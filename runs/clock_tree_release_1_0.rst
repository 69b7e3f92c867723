Clock trees of release 1.0
==========================

The figures below describe the clock trees of both levels as released, so that later layouts
can be compared with them. They were taken on the release-1.0 layouts of commit 0a144d5
(``final.odb`` and ``final.spef`` of each level), copied from the main build, with the
mission-mode constraints and propagated clocks. The commands were::

   make clock-report-home_slice
   make clock-report-keitele_tsa

``make clock-report`` runs both. Each runs ``flow/common/clock_report.tcl`` in three sessions a level: slow, fast, and typical with
the ``test=peak`` window of ``build/activity/peak.vcd``. The reports are
``build/LEVEL/reports/clock_tree_slow.txt``, ``clock_tree_fast.txt`` and ``clock_power.txt``.
The tile's power is taken on the busiest tile of the window (``u_slice_7``), as in the static drop
analysis, and the top's on ``keitele_tsa_tb/dut``.

Latency is the arrival at a register's rising clock pin, measured from the clock port and taken
midway between the early and the late path (derates 0.95 and 1.05). Skew is the maximum minus the
minimum over the clock's registers. The tree cells are those reached by walking from each clock
port through buffers, inverters and clock gates, and levels count those cells from the port to a
register.

Latency and skew
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 12 10 10 10 10

   * - Level
     - Clock
     - Corner
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - tile
     - core_clk
     - slow
     - 7,904
     - 266.9
     - 278.5
     - 287.9
     - 21.1
   * - tile
     - core_clk
     - fast
     - 7,904
     - 136.7
     - 143.7
     - 150.7
     - 14.0
   * - tile
     - ring_clk
     - slow
     - 90
     - 106.5
     - 107.1
     - 107.7
     - 1.3
   * - tile
     - ring_clk
     - fast
     - 90
     - 57.9
     - 58.5
     - 59.1
     - 1.2
   * - top
     - core_clk
     - slow
     - 2,802
     - 413.4
     - 428.7
     - 437.5
     - 24.1
   * - top
     - core_clk
     - fast
     - 2,802
     - 234.2
     - 241.7
     - 251.0
     - 16.8
   * - top
     - ring_clk
     - slow
     - 121
     - 347.5
     - 353.8
     - 357.3
     - 9.8
   * - top
     - ring_clk
     - fast
     - 121
     - 185.3
     - 189.3
     - 198.4
     - 13.0

Every register clock pin was reached by the walk, and no clock net reached any other kind of load.
The top's registers exclude the tiles. The tiles' own clock pins are reached much earlier than
the top's registers: ``core_clk`` arrives at the eight tiles between 183.5 and 195.5 ps at slow
(109.2 to 120.5 ps at fast), and ``ring_clk`` between 248.1 and 259.4 ps (135.7 to 153.6 ps).
These are arrivals at the tile pins only, without the tile's own tree behind them.

Tree, wire and power
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Tile
     - Top
   * - Buffers (count, um2)
     - 637, 110.25
     - 340, 64.04
   * - Inverters
     - none
     - none
   * - Clock gates (count, um2)
     - 235, 97.79
     - 33, 10.48
   * - Levels from port to register
     - 3 to 8
     - 9 to 12
   * - Clock network wire (um)
     - 22,129.6 (874 nets)
     - 9,878.1 (375 nets)
   * - All signal and clock wire (um)
     - 132,915.4
     - 377,400.2
   * - Standard cells (count, um2)
     - 21,433, 4,538.5
     - 19,148, 2,829.0
   * - Clock network power, peak window (mW)
     - 1.2874
     - 1.7392
   * - Total power, peak window (mW)
     - 3.1640
     - 6.5493

Standard cells leave out fillers, taps and, at the top, the tiles. The tile's buffers are
BUFx12f (147), BUFx6f (437), BUFx8 (35) and BUFx4 (18), and the top's BUFx12f (162), BUFx4 (132)
and BUFx8 (46). The clock network power is the Clock group of ``report_power`` at TT. It equals,
to the last digit given, the sum of the instance power of the tree cells found by the walk, clock
gates included: their internal and leakage power plus the switching power of the nets they drive,
with the registers' clock pin capacitance. The internal power that the registers draw at their
clock pins is not in it. It stays in the registers' own power (1.2868 mW for the tile's 7,994
registers, 2.3117 mW for the top's 2,923, data and clock together), since ``report_power`` and
``instance_power`` give it per instance only. The top's total leaves out the tiles, whose timing
views carry no power.

Cluster port input registers
----------------------------

Each of the top's eight cluster ports has one clock gate (``u_port_N.u_input_gate.u_icg``) in
front of its 53 ``input_data`` registers. Those gates were found as the clock gates whose
registers are named ``input_data``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Corner
     - Input registers
     - Mean of input registers (ps)
     - Mean of top core_clk registers (ps)
     - Difference (ps)
   * - slow
     - 424
     - 427.5 (423.8 to 432.9)
     - 428.7
     - -1.2
   * - fast
     - 424
     - 242.9 (238.7 to 248.1)
     - 241.7
     - +1.2

By port, the mean at slow lies between 3.6 ps below (``u_port_3``) and 3.2 ps above
(``u_port_4``) the top's mean.

Failure on bad input
--------------------

The report was seen to fail, with a non-zero exit of make and no report written, on two bad
inputs. With the tile's placed database, which has no clock tree
(``make clock-report-home_slice CLOCK_LAYOUT_home_slice=$PWD/build/home_slice/5_place.odb``), it
stopped with ``clock report: FAIL, 2455 of 19645 nets without parasitics``. With a SPEF that does
not exist (``CLOCK_SPEF_home_slice=$PWD/build/home_slice/none.spef``) it stopped with
``clock report: FAIL, missing input``. The release reports were then made again.

Run times
---------

The timing sessions took under 4 s each on four threads. Nearly all of the 36 s of
``make clock-report-home_slice`` and the 78 s of ``make clock-report-keitele_tsa`` went to the
power sessions, which read the 200 MB activity file.
