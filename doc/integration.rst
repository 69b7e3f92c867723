Keitele-TSA integration notes
=============================

Keitele-TSA is delivered as one hard block, ``keitele_tsa``, with eight
``home_slice`` tiles inside. Its ports, register maps and reset behaviour are
specified in *Keitele-TSA interface*, and its floorplan and power grid in
*Keitele-TSA plan*.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Port
     - Functional mode
     - Shift mode
   * - ``core_clk``
     - 850 MHz (1.176 ns)
     - 100 MHz (10 ns)
   * - ``ring_clk``
     - 100 MHz (10 ns), asynchronous to ``core_clk``
     - 100 MHz (10 ns)

Both clocks must run while their resets are asserted, because the resets reach
the logic through registers.


Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. They may be asserted at any
time without reference to a clock and are released inside the block through
synchronizers. Either can be used alone, with the other domain running.

At power-up the pending copy of the hash seed has no reset and is loaded from
the ring's seed register when the ring reset ends. The resets must therefore be
released in this order:

#. Assert both resets and start both clocks.
#. Release ``ring_rst_n`` while ``core_rst_n`` is still low.
#. Release ``core_rst_n`` once the default seed has reached the core.
#. Wait for ``clusterN_req_ready`` before sending requests, and for the ring's
   start-up count before sending frames.

The minimum reset length, the wait between the two releases and the ring's
start-up count are given in *Keitele-TSA interface*, section Resets. If the core
reset is released first, the active seed is unknown until the next core reset.


Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Budget outside the block
   * - ``clusterN_*``
     - ``core_clk``
     - 530 ps input delay and 530 ps output delay
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns input delay and 4 ns output delay
   * - All ports in shift mode
     - both clocks
     - 4 ns input delay and 4 ns output delay

The block's constraints assume a ``BUFx2_ASAP7_75t_R`` driver on each input and
a 10 fF load on each output. ``clusterN_req_ready``, ``clusterN_grant_valid``
and ``ring_out_valid`` also fall without a clock edge when their reset is
asserted.


Test
----

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[68:0]`` and
``scan_out[68:0]``. Chains 0 to 67 shift on ``core_clk`` and chain 68 on
``ring_clk``. In functional mode ``test_mode`` and ``scan_en`` must be tied low.
In test ``test_mode`` is high, which passes the reset ports straight to the
logic, and ``scan_en`` selects shift or capture. The chain numbering is given in
*Keitele-TSA interface*, section Test.


Power
-----

The block has one supply, with the pins ``VDD`` and ``VSS``. It expects VDD and
VSS bumps on a 50 um array over its whole outline, with the VSS array offset by
25 um in x and in y, and each bump a 16 um square pad over the block's M9
straps. M8 and M9 carry supply only. The block's grid is designed for a static
drop from bump to cell of at most 3% of the supply at 1.25 times peak power, 1%
in the top grid and 2% in the tiles. The drop in the bumps and the package is
the chip's.


Hand-off views
--------------

``make views`` builds these views of both levels:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Layout of the tile and of the top with the tiles merged in
   * - LEF
     - Abstract of the tile and of the top, with pins and blockages
   * - Liberty
     - Timing views at the slow and fast corners
   * - Netlist
     - Routed Verilog netlist
   * - SPEF
     - Parasitics extracted from the routed layout
   * - SDC
     - Constraints for the func and shift modes
