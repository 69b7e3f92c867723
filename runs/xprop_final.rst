Four-state run of the final netlists
====================================

The four-state check (``check-xprop``) ran the bench on the RTL and on the synthesized netlists
only, while the netlist we hand over is each level's final netlist, with the scan chains
stitched, the clock trees built and the repair buffers in. The check now makes a third run,
``check-xprop-final``, on the top's ``final.v`` with the tile's ``final.v`` for the eight tiles.
A missing netlist now fails the synthesized and the final run alike, where the synthesized run
used to be skipped, and ``check-xprop`` makes all three runs even when an earlier one fails.

The runs were made with the checks of commit 2b39569 on the layouts in the build, with
``CHECK_THREADS`` at 2. Their netlists hold 21,433 cells in the tile and 19,148 of the top's own, the counts of run
release-1.0.

Physical cells
--------------

The top's final netlist lists 547,818 fillers and 1,689 taps as instances without pins, and
the cell models have no module for them. The run drops those lines from a copy with one
``grep`` and simulates the copy. The tile's final netlist is written without them, so its copy
is unchanged. Both copies equal, byte for byte, the netlists that the scan check exports from the
final databases, so reading ``final.v`` simulates the same netlist without loading the top's
181 MB database. In the machine's ``C.UTF-8`` locale that ``grep`` took 8.5 s on the top's netlist and in the byte
locale 0.24 s, so the run sets ``LC_ALL=C``.

Cell models
-----------

The kit's cell models are now written by the synthesis tool (``CHECK_CELL_MODELS``, see
``tools/README.rst``) instead of Yosys. Both write the same 361 cells from the slow Liberty and
both leave out the clock gates, which ``checks/kit_clock_gates.v`` supplies. The final-netlist
run gave the same figures with either set of models, and the scan check passed with the new
ones::

    scan: home_slice final.odb: 9 chains, PASS
    scan: keitele_tsa final.odb with home_slice final.odb: 69 chains, PASS

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 26

   * - Target
     - Netlists
     - Result
     - Wall time
   * - ``check-xprop-rtl``
     - RTL of both levels
     - PASS
     - 1.4 s
   * - ``check-xprop-netlist``
     - both ``synth.v``
     - PASS
     - 1.7 s
   * - ``check-xprop-final``
     - both ``final.v``, physical cells dropped
     - PASS
     - 4.2 s, 380 MB peak
   * - ``check-xprop``
     - all three runs
     - PASS
     - 8.2 s

All three runs see the same traffic::

    xprop rtl: samples 1246, grants 4900, ring answers 15, unknown controls 0, unknown words 0
    xprop netlist: samples 1246, grants 4900, ring answers 15, unknown controls 0, unknown words 0
    xprop final: samples 1246, grants 4900, ring answers 15, unknown controls 0, unknown words 0

Seen to fail
------------

Each bad input was a copy under ``build/checks/cut/``, given to the run by ``CHECK_TOP_DIR``,
``CHECK_TILE_DIR`` or ``CHECK_CELLS``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Outcome
   * - top's ``final.v`` with the data pin of ``u_core_reset_sync.first_stage`` tied to ``1'bx``
     - FAIL, 17,232 unknown controls and no grant
   * - the same with ``check-xprop`` (no ``synth.v`` in that folder)
     - RTL PASS, netlist FAIL on the missing file, final FAIL, make exits with an error
   * - tile's ``final.v`` missing
     - FAIL before the simulator starts
   * - cell models without ``SDFHx1_ASAP7_75t_R``
     - FAIL, the simulator finds no module for the tile's scan flops
   * - top's ``final.v`` with the reset pin of ``u_core_reset_sync.second_stage`` tied to ``1'bx``
     - PASS, see below

::

    XPROP samples 1246, grants 0, ring answers 17, unknown controls 17232, unknown words 0
    ERROR: checks/xprop_tb.sv:243: XPROP FAIL

    xprop final: FAIL, no final netlist build/checks/cut/none/final.v

    home_slice.v:115502: error: no module, interface, program or primitive is named SDFHx1_ASAP7_75t_R

An unknown on the synchronizer's asynchronous reset pin was not caught, with either set of
models. The models treat an unknown reset or set as inactive, so the flop still takes its data
on each core clock and the run goes on with known values (4,845 grants instead of 4,900). Only a
fault that makes the data unknown is seen.

Not checked
-----------

The models carry no delays, so the run says nothing of timing. The bench holds ``scan_en`` and
``test_mode`` low, so the stitched chains are simulated only in their functional setting, which
the scan check covers in shift.
