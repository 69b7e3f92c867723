Release 1.5 recovery
====================

Release 1.5 lays both levels out again from the RTL with release 1.4's function. It takes the tile
back into its utilization band at the frozen outline and designs the clock distribution of both
levels again. The plan is in *Release 1.5 base* and *Clock trees* of *Keitele-TSA plan*, and its
review in rows D1 to D9 of *Keitele-TSA design review*.

The figures after come from run recovery-1.5: ``make views`` in the main build from commit
63d31b8, with the clock reports, own checks and drop reports of the same layouts. The sign-off
figures come from its ``--record`` runs, a whole run of the tile (``build/signoff/home_slice``)
and a run of the top's recorded checks (``build/signoff/rec15_top``). Run release-1.5 (*Release
1.5 sign-off*) rebuilt the layouts from a clean checkout. The figures before are those of run
release-1.4, with the clock reports of this release's ``make clock-report`` on release 1.4's final
layouts.

Area
----

Synthesis of release 1.1's, 1.3's and 1.4's RTL with the same script gave 61.99%, 62.62% and
62.51% of the core with the taps, the measure of ``make check-targets``. Aiming synthesis at area,
at higher effort or with more forms gave release 1.4's netlist back. Four tries saved 0.4 um2, and
a free period lost 850 MHz (1,581 ps). Synthesis's own clock gating reached 61.47%, but it ties
the scan enable of every gate that it infers low, so those registers would not shift.

About 580 register bits outside any gate carried a hold multiplexer. Moving three groups of them
behind the ``clock_gate`` wrapper gave the release's RTL:

.. list-table:: Tile synthesis (scan areas, with taps over the core)
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - RTL
     - Cells
     - Area (um2)
     - Utilization
     - Estimate's miss
   * - Release 1.4
     - 18,080
     - 4,147.50
     - 62.51%
     - 30 ps
   * - ``replay_search`` records and replay register (4 gates, 208 bits)
     - 17,639
     - 4,115.06
     - 62.02%
     - 37 ps
   * - and ``slice_input``'s request register (1 gate, 56 bits), release 1.5
     - 17,554
     - 4,112.26
     - 61.98%
     - 30 ps
   * - and the grant queue's body (7 gates, 168 bits), not taken
     - 17,434
     - 4,096.60
     - 61.75%
     - 30 ps
   * - and the status and snapshot counts (2 gates, 124 bits), not taken
     - 17,272
     - 4,082.94
     - 61.54%
     - 51 ps

The estimate's miss is synthesis's own forecast of the laid-out period against 1,176 ps; release
1.4's tile closed at +27.7 ps with the same forecast. The release's RTL is proved equal to release
1.4's (``make check-equiv-1.4``, EQUIVALENT in 8 s, library gates counted as enables), the locked
bench passes on it (16 of 16 runs, 4.92 grants a cycle), and a netlist with the request register's
gate enable tied high ends INCONCLUSIVE, which fails the rule.

Clock distribution
------------------

A clock stage in the ASAP7 slow corner costs 35 to 60 ps with its wire, so the latency follows the
number of stages. Release 1.4's tile reached its registers through five to seven regular-threshold
BUFx4 and BUFx6f and a gate, and its top reached the tile pins through six.

The tile's own trunk was tried first, on release 1.4's RTL from one placement, and judged at the
tree stage. None beat the tree builder, because every trunk put two stages (root and tap) in front
of the gates, and the flow-table gates' 104 registers each spread over 50 by 60 um, so the trees
behind them kept two or three levels:

.. list-table:: Tile trials at the tree stage (placement estimates, SS)
   :header-rows: 1
   :widths: 58 22 20

   * - Tile tree
     - Register latency
     - Skew
   * - Tree builder, BUFx4 and BUFx6f, pin where the placer put it
     - 262.6 to 334.6 ps
     - 72 ps
   * - The same with the pin at the middle of the spine edge
     - 261.7 to 334.1 ps
     - 72 ps
   * - BUFx24 root at the pin, eight BUFx16f taps, builder below the taps and the gates
     - 102.2 to 354.0 ps
     - 252 ps
   * - The same, gates' trees built first
     - 102.2 to 276.3 ps
     - 174 ps
   * - Taps driving the gates, a buffer for each tap's ungated registers
     - 122.5 to 336.2 ps
     - 214 ps
   * - The same with 16 taps and ICGx8DC or ICGx4DC gates
     - 131.8 to 382.9 ps
     - 251 ps
   * - Leaves, groups and taps of our own, clustered by position
     - 171.5 to 529.6 ps
     - 188 to 348 ps
   * - Tree builder with super-low-threshold BUFx4, BUFx6f and BUFx12f (kept)
     - 175.8 to 192.2 ps
     - 16 ps

At the top, a first trunk from a root on the spine, with the builder rebuilding the taps' nets,
reached the tile pins at 305 ps by the estimate, since the port's slow edge met a root 86 um away
and the builder put two more stages in front of each tile pin. With the root at the port and the
tile pins on the taps' own nets, regular-threshold BUFx16f and BUFx24 reached the tile pins in the
routed layout at 211 to 219 ps against 216 to 227, no real gain. The same trunk in super-low
threshold, with the tiles' trees in super-low threshold too, reached them at 142 to 152 ps and the
tiles' registers 76 ps sooner, and was kept.

.. list-table:: ``core_clk`` latency by stage, routed (mean, and range where it is spread)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Stage
     - SS, release 1.4
     - SS, release 1.5
     - FF, release 1.4
     - FF, release 1.5
   * - Top: port to the trunk's taps
     - no trunk
     - 143.2 to 152.6 ps
     - no trunk
     - 100.3 to 108.8 ps
   * - Top: tap to tile pin
     - 216.0 to 226.7 ps from the port
     - 2.1 to 2.6 ps
     - 116.0 to 123.1 ps from the port
     - 2.3 to 2.8 ps
   * - Tile: pin to gate
     - 162.8, up to 233.7 ps
     - 92.5, up to 149.3 ps
     - 82.8, up to 118.0 ps
     - 58.3, up to 92.8 ps
   * - Tile: gate
     - 37.5, up to 49.6 ps
     - 33.4, up to 46.2 ps
     - 18.3, up to 23.8 ps
     - 16.5, up to 21.7 ps
   * - Tile: gate to register
     - 49.5, up to 88.2 ps
     - 40.3, up to 70.2 ps
     - 26.0, up to 48.0 ps
     - 24.8, up to 43.5 ps
   * - Tile registers from the pin
     - 234.6 to 257.0 ps, skew 22.4
     - 150.0 to 179.3 ps, skew 29.2
     - 119.2 to 132.7 ps
     - 88.1 to 106.4 ps
   * - Top registers
     - 408.9 to 484.8 ps, skew 76.0
     - 227.7 to 295.3 ps, skew 67.6
     - 216.2 to 254.3 ps
     - 149.8 to 191.5 ps
   * - Latest register of the die
     - 484.8 ps
     - 331.9 ps (152.6 + 179.3)
     - 254.3 ps
     - 215.2 ps (108.8 + 106.4)

Port input registers
--------------------

Each cluster port's input registers must lead the mean arrival at the top's registers, or every
input bit takes hold buffers, and sign-off allows them 58.8 ps from the mean. Their gate is
regular threshold and the trees are not, so a lead of 20 ps at FF is 35 to 45 ps at SS. The
settings were tried on the trial layouts before the RTL change, and then with it:

.. list-table:: The top's hold buffers on functional paths against the ports' settings
   :header-rows: 1
   :widths: 52 16 16 16

   * - Setting
     - Functional hold buffers
     - Largest lead at SS
     - RTL
   * - Release 1.4's tree (lead 28 ps at SS at the tree stage, cap 55 ps)
     - 1,658
     - 44 ps
     - 1.4
   * - Trunk, lead measured at SS
     - 830
     - 54 ps
     - 1.4
   * - Trunk, lead 20 ps at FF, hold buffers of the tree stage redone after global routing, cap 46 ps
     - 425
     - 58.8 ps
     - 1.4
   * - The same, cap 50 ps
     - 503
     - 57.2 ps
     - 1.4
   * - The same, cap 46 ps
     - 863
     - 49.8 ps
     - 1.5
   * - Two passes of the climb, limit 40 ps, cap 38 ps
     - 1,003
     - 47.6 ps
     - 1.5
   * - The same, hold margin 5 ps in place of 10 after global routing and on the routed top
     - 848
     - 48.0 ps
     - 1.5
   * - The same, core reset synchronizer fenced in the spine
     - 632
     - 48.3 ps
     - 1.5
   * - The same, leaves of our own below the top's gates (kept)
     - 542
     - 45.2 ps
     - 1.5

The counts move by a few hundred between layouts whose settings barely differ, because most of the
buffers stand on the 424 input bits of ports whose lead at FF lands just under or just over what
hold needs. The cap was lowered from 46 ps, which left a routed lead of 58.8 ps, to 38 ps, since
sign-off's mean falls 5 to 7 ps later than the flow's (D1). A few tens would need about 30 ps at FF
on every port, some 55 to 60 ps at SS, which the window does not leave.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (run release-1.4)
     - Release 1.5 (run recovery-1.5)
   * - Tile cells synthesized, laid out
     - 18,158, 21,023 (release 1.3's layout)
     - 17,554, 20,336
   * - Tile utilization: floorplan, placed with and without the clusters
     - 62.62%, 67.25%, 66.51%
     - 61.98%, 67.44%, 66.71% (clusters 49.3 um2)
   * - Top's own cells synthesized, laid out
     - 11,593, 18,871
     - 11,652, 17,596
   * - Clock buffers, tile and top
     - 517, 363
     - 472; 115 of the builder, 130 leaves below the gates, the trunk's 12 cells and 1 delay buffer
   * - Clock gates, tile and top
     - 235, 33
     - 240, 33
   * - Cells from the port to a register, tile and top
     - 3 to 7, 9 to 12
     - 2 to 5, 5 to 9
   * - Clock wire, tile and top
     - 19,335 um, 9,941 um
     - 21,204 um, 9,107 um
   * - Hold buffers in the tile: functional paths, scan links
     - 90, 182
     - 128, 178
   * - Hold buffers in the top: functional paths, ports, scan links
     - 1,658, 50, 51
     - 542, 0, 22
   * - Clock network's power on the peak window (TT), tile and top
     - 1.226 mW, 1.494 mW
     - 1.307 mW, 1.382 mW
   * - Setup and hold in sign-off, tile
     - +27.7 ps, +10.6 ps
     - +52.3 ps, +9.4 ps
   * - Setup and hold in sign-off, top
     - +111.1 ps, +11.7 ps
     - +131.2 ps, +6.4 ps
   * - Setup in the shift mode at SS, tile and top (release 1.5's hold in that mode equals the functional mode's)
     - +4.86 ns, +1.10 ns
     - +5.19 ns, +1.01 ns
   * - Total negative slack, setup and hold, both modes and all corners
     - 0
     - 0
   * - Power on ``test=peak`` (TT), tile and whole block
     - 3.16 mW, 31.10 mW
     - 3.02 mW, 29.78 mW (each tile at 3.017 mW)
   * - Wire length, tile and top
     - 146,437 um, 372,337 um (release 1.3's layouts)
     - 151,778 um, 368,186 um
   * - Static drop at 1.25 times peak (``make ir``), VDD and VSS: tile, top grid, bump to cell
     - 0.127%, 0.109%; 0.284%, 0.265%; 0.412%, 0.374%
     - 0.123%, 0.136%; 0.412%, 0.388%; 0.535%, 0.523% (run release-1.5)
   * - Spares: share of placed cells, worst register to a spare, tile and top
     - 1.71%, 12.99 um; 3.58%, 17.74 um
     - 1.77%, 12.99 um; 3.85%, 16.39 um
   * - Layout stages from the netlist, tile and top (eight and four threads)
     - 85 s, 110 s
     - 88 s, 149 s

The tile's registers are clocked 78 ps sooner and the top's 190 ps sooner. The top's functional
hold buffers fell by two thirds and its cells by 1,275. The tile's
clock network draws 0.081 mW more than release 1.3's: its super-low-threshold buffers draw more
internal power (0.450 against 0.396 mW) and leak 13.6 uW, and the five new gates add theirs, while
the tile as a whole draws 3.035 mW against 3.16 mW on the window of ``make clock-report``. The
tile's scan-link hold buffers stay near release 1.4's, since the tree's stages shrank but the
chains keep their order along it. The top grid's worst drop moved to the trunk's centre and half
buffers in the spine (BUFx24 cells switching every cycle), and stays under half its 1% share.

What failed or went unchecked
-----------------------------

The first trial of the RTL change stopped in the tile's tree stage, where the chain tracer found
no scan load after ``u_input.inject``: the flop's output reached the next scan input through five
inverters and buffers of repair, one more than the tracer followed. It now follows eight. The first
layout with the fence-free top failed ``make check-spares``::

    spares keitele_tsa: 1 of 2924 registers lie over 20 um from a spare, worst u_core_reset_sync.first_stage$_DFF_PN0_ at (221.56, 172.39) um, 74.98 um from spare_c22_oa332_0

The placer had pulled the synchronizer's first stage into the north edge band beside its port. It
is now fenced in the spine under the port.

The first record run of the top failed sign-off's ``clocks``::

    fail slew/func/TT: 157.48 ps (at most 60), u_port_1.u_request_queue.slot_2[54]$_DFF_P_/CLK; 1768 of 2924 pins over

Given the nets to build, the tree builder had left the nets behind the top's 33 gates unbuilt, so
each gate drove its 32 to 56 registers directly. Listing the gates' nets too gave them trees that
the builder did not balance against the groups: the top's registers spread from 272.6 to 445.7 ps
and took 1,611 hold buffers. ICGx8DC gates found no place in the rows. Leaves of our own, a
BUFx6f for every 20 registers of a gate, put in before the builder runs, passed ``clocks``
(16 of 16) and brought the top's registers to 227.7 to 295.3 ps.

The trunk's nets were first given twice the width as well; the router kept them as taper on M5 to
M7, since the vias under a wider wire would have to be as wide, so the rule is spacing alone.
Super-low-threshold clock gates, which the kit has, were not tried, since neither synthesis, the
flow nor sign-off reads that sequential library (D3). The shift-mode figures of the trial layouts
were not read apart from sign-off's.
