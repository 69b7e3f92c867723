Release 1.2 change order
========================

Release 1.2 adds PEAK_ENTRIES (address 0x07) to each tile's ring node, as *Peak entries* in
*Keitele-TSA interface* specifies it. We made the change as a functional change order on the
routed tile of release 1.1 and did not lay the top out again. The release 1.1 sources stay in
``rtl/`` and ``tb/``, and the change is carried in ``eco/`` (three RTL files, the bench and its
model), with the design descriptions ``designs/*-eco.json`` and the sign-off configurations
``signoff/home_slice-eco.toml`` and ``signoff/keitele_tsa-eco.toml``. Run eco-1.2 is the layout
of the change order in the main build; the figures of the release are in *Release 1.2 sign-off*.

How the patch is made
---------------------

The changed RTL is synthesized by the tile's own script (``make home_slice-eco-synth``). Its
netlist has 18,158 cells and 8,015 registers, against 18,032 and 7,994 in release 1.1, so we
estimated about 130 cells and 21 flops before any layout work. Half of the netlist's gates
differ from release 1.1's in structure, although their registers compute the same, so the patch
is not a netlist difference: it follows the registers.

1. The registers whose next state changed come from an equivalence run of release 1.1's netlist
   against the new one, with the outputs of the 21 new registers made inputs of both (``make
   home_slice-eco-patch``). It compared all 16,757 points and found seven that differ, the data
   of ``u_ring.u_ring_node.out_data[0]`` to ``[6]`` (the read data of the ring node, where 0x07
   now returns the peak). A second run with those seven cut from both netlists too found the
   rest equivalent.
2. ``flow/eco/functional_patch.py`` takes the fan-in cones of the seven changed and 21 new
   registers from the new netlist, down to registers, clock gates and ports: 140 gates and 21
   flops. Register names match, so each leaf is found in the routed database by the name of the
   register and pin that drives it; a port's leaf is the net behind its input buffer.
3. ``flow/eco/patch.tcl`` (stage ``10_patch``) loads the routed database of release 1.1
   (``build/home_slice/final.odb``), removes the fill, creates the cells (the new registers as
   SDFH scan flops), moves the seven data pins to their new cones and sweeps what was left
   without a load: 18 gates of the old read multiplexer. The new cells go to the mean place of
   their connections and are legalized with every other cell locked. Each new flop takes its
   clock and scan enable from the nearest flop whose clock comes from the same source as in
   synthesis (here the ``core_clk`` or ``ring_clk`` port), and joins the scan chain of its clock
   that passes nearest, after a flop that is not a synchronizer's first stage, while the chain
   stays within 1,000 flops. The wires of every net whose pins changed or moved are destroyed,
   and global routing is redone incrementally.
4. ``route.tcl`` (``11_route``) routes them in detail, ``repair.tcl`` (``12_repair``) repairs
   setup and hold on the extracted wires as the release's own routed repair does and routes the
   changed nets again, and ``final.tcl`` fills, extracts and writes the layout.

The patch by kind of cell, and the layout's cells against release 1.1
(``reports/final_patch_cells.txt``; kinds without the ``ASAP7_75t`` in their names). One hold
buffer of release 1.1 was resized from BUFx2 to BUFx4 by the repair, and no cell of release
1.1 moved.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cell
     - Added by the patch
     - Added by the repair
     - Removed
   * - ``AND2x2_R``
     - 5
     -
     -
   * - ``AND3x1_R``
     - 2
     -
     - 1
   * - ``AND4x1_R``
     - 2
     -
     - 2
   * - ``AND5x1_R``
     - 2
     -
     -
   * - ``AO21x1_R``
     -
     -
     - 1
   * - ``AO221x1_R``
     - 2
     -
     - 8
   * - ``AO22x2_SL``
     - 1
     -
     -
   * - ``AO32x1_R``
     - 18
     -
     -
   * - ``AO331x1_R``
     - 1
     -
     -
   * - ``AO332x1_R``
     - 6
     -
     - 6
   * - ``AO33x2_R``
     - 1
     -
     -
   * - ``BUFx2_R``
     -
     - 13
     -
   * - ``INVx1_R``
     - 52
     -
     -
   * - ``INVx1_SL``
     - 1
     -
     -
   * - ``INVx5_SL``
     - 1
     -
     -
   * - ``NAND2x1_R``
     - 3
     -
     -
   * - ``NOR2x1_R``
     - 6
     -
     -
   * - ``OA211x2_R``
     - 8
     -
     -
   * - ``OA21x2_R``
     - 1
     -
     -
   * - ``OA332x1_R``
     - 8
     -
     -
   * - ``OAI22x1_R``
     - 8
     -
     -
   * - ``OR2x2_R``
     - 4
     -
     -
   * - ``OR3x1_R``
     - 4
     -
     -
   * - ``OR4x1_R``
     - 1
     -
     -
   * - ``OR5x1_R``
     - 2
     -
     -
   * - ``SDFHx1_R``
     - 21
     -
     -
   * - ``XNOR2x2_R``
     - 1
     -
     -
   * - Total
     - 161
     - 13
     - 18

The repair's 13 BUFx2 are hold buffers on the scan links into and out of the new flops.

Of the 14 new ``core_clk`` flops, 5 joined core chain 2 (now 993 flops) and 9 core chain 3
(997); the seven ``ring_clk`` flops joined the tile's ring chain (97). Wires were redrawn on
348 nets (sign-off ``frozen``), with changes on all six routing layers, M1 to M6, near the new
cells: 320 on M1, 348 on M2, 341 on M3, 224 on M4, 103 on M5 and 66 on M6, counted as nets
with a changed shape or via on the layer. The router's detailed passes ended with no
violation after five iterations in ``11_route`` and three in ``12_repair``.

What failed on the way
----------------------

- The first patch clocked each new flop from the nearest flop's leaf net. For
  ``u_status.held_peak[0]`` that was a flow-table entry's gated clock, and the equivalence run of
  the final netlist against the changed RTL failed (``make equiv-home_slice-eco``, 4,642
  points). The flop now takes the clock of the nearest flop with the same source, traced back
  through the tree's buffers (review row E7).
- The chains could not be traced at first: after the routed repair a link can pass five
  buffers (the first link of chain 1: its input buffer and four hold buffers), more than the
  four that the release's tracing allows, so the change order traces with a depth of 16.
- A first try inserted a ring flop after ``u_ring.u_answer_sync.first_stage``; a synchronizer's
  first stage must feed its second stage alone, so such flops are skipped as insertion points.
- New logic on a port's net at first left the port's input buffer without a load, and the
  sweep removed seven of them. Leaves on ports now take the net behind the input buffer.
- The top's frozen check stops with "frozen.start is the final layout itself" when given release
  1.1's DEF, since the top's final DEF is that DEF byte for byte. It is given release 1.1's
  netlist instead and judges ports, netlist and clock tree, and ``make check-eco-top-unchanged``
  compares the DEF, netlist and parasitics byte for byte (``signoff/pending``,
  ``top_layout_frozen``). That comparison was seen to fail on a copy of the release DEF with
  one cell moved.

Bench and models
----------------

The change order's bench (``eco/tb``) keeps every case of release 1.1's and adds the new
ones, inside the twelve runs that sign-off allows: the table filled to 43 and drained between
snapshots, with the next window starting from the capture's count (``test=directed``), a core
reset in mid-window (``test=core_reset``) and a ring reset with a snapshot in flight
(``test=ring_reset``). Every status check reads 0x07 of each node and fails a snapshot whose
PEAK_ENTRIES is below its ENTRIES or above 43. The one existing case that changed is the
background read of unmapped tile addresses, which now starts at 0x08 and expects 0x07 to
return the last snapshot. The bench's model follows the entry count and bounds PEAK_ENTRIES
from the SNAPSHOT writes, landings and resets it sees; the bounds meet at every quiet status
check. The Python model has no ring registers and is unchanged.

In the sign-off of ``home_slice-eco`` the twelve runs pass in 14 s together, line and branch
coverage are 100%, and the mutants check catches 30 of 30 and 20 of 20 control mutants, none of
which falls on the new peak logic at the default draw. Three planted faults on the new logic
(``tests/cases/faults/peak_*.patch``: the window not restarted at a capture, the window kept
through a core reset, 0x07 returning ENTRIES) are each caught by the bench in the ``faults``
check. Two further draws (``--seed 11`` and ``--seed 12``) put three mutants on the new logic
(the decode of 0x07, the window's reset value and the snapshot copy of the peak), and all three
were caught. The draw of seed 12 fell short of the bar for all mutants (25 of 30, against 25.5)
on five survivors in release 1.1's logic of the slice input, lookup and update, and one control
mutant survived that loads ``held_errors`` in every cycle rather than at the capture only. The
last one moves the sample within the time the interface leaves open, so no check at the ports
can see it; the others are listed in the README as open.

The top
-------

The top keeps release 1.1's netlist, placement, pins, outline and wiring. ``flow/eco/top.tcl``
loads its routed database with the new tile's timing views and writes it out; the final DEF,
netlist and parasitics equal release 1.1's byte for byte, and the tile's abstract LEF is
unchanged, so no change at the top was needed. The top's GDS is merged again with the new tile's
GDS, and the top's Liberty views are written again, since their arcs through the tiles change.

Figures
-------

Slack from the flow's own timing (``reports/final.summary``), the project's flat timing and
sign-off; the sign-off figures of release 1.2 are those of *Release 1.2 sign-off*.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2 (eco-1.2)
   * - Tile cells laid out, area of cells
     - 20,455, 4,403.1 um2
     - 20,611, 4,422.0 um2
   * - Tile setup at SS, hold at FF (flow)
     - +26.9 ps, +8.7 ps
     - +26.9 ps, +8.7 ps
   * - Top setup at SS, hold at FF (flow, with the tile's views)
     - +119.1 ps, +12.4 ps
     - +119.1 ps, +12.4 ps
   * - Flat timing, setup and hold
     - +92.7 ps, +11.6 ps
     - +92.7 ps, +11.6 ps
   * - Tile scan chains
     - 8 of 988, 1 of 90
     - 6 of 988, 993, 997, 1 of 97
   * - Top ring chain (chain 68)
     - 839
     - 895
   * - Tile wire
     - 144,740 um
     - 145,633 um
   * - Setup and hold in sign-off, tile (runs release-1.1, release-1.2)
     - +28.4 ps, +10.8 ps
     - +26.5 ps, +11.1 ps
   * - Setup and hold in sign-off, top
     - +121.0 ps, +12.5 ps
     - +121.0 ps, +12.5 ps
   * - Power on ``test=peak`` at TT, tile and whole block (sign-off)
     - 2.92 mW, 29.13 mW
     - 2.94 mW, 29.29 mW
   * - Static drop at 1.25 times peak, VSS: tile, top grid, bump to cell (``make ir``)
     - 0.107%, 0.321%, 0.428%
     - 0.107%, 0.321%, 0.428%
   * - Outline, pins and abstract of both levels
     -
     - unchanged (``frozen``, and the LEF files equal byte for byte)

Run time
--------

On eight threads, from the routed database of release 1.1 (each stage's ``.time`` file):
synthesis 5.2 s, the two equivalence runs 3.8 and 5.4 s, patch 4.8 s, detailed route 5.4 s,
repair 6.5 s, final 4.6 s and GDS 7.4 s, 43 s in all. The full layout of the tile in release
1.1 takes 115 s from synthesis to GDS (4.4 s synthesis, 101 s in the nine layout stages, 9.6 s
GDS), most of it in placement (18.6 s) and the tree (38.3 s). The views take 26 s here and 29 s
in release 1.1, and the equivalence run of the final netlist 21 s.

What was not checked
--------------------

- No unchanged layer was held: the router moved wires on all six layers near the new cells.
  Holding upper layers would need their nets made special in a scratch session, which we did
  not try.
- The sign-off ``mutants`` check drew no mutant on the new peak logic at its default draw; the
  three planted faults ``tests/cases/faults/peak_*.patch``, which the ``faults`` check of
  ``home_slice-eco`` runs, stand in for it.
- The duplicates tool, run on the change since release 1.1, lists the full copies in ``eco/``
  against ``rtl/`` and ``tb/``, which are kept so that ``diff`` reads as the change, and two
  pieces of ``flow/eco`` that repeat release scripts (``final.tcl``, and the chain tracing of
  ``eco.tcl`` against ``flow/common/scan.tcl`` with a deeper link). The release scripts are
  inputs of release 1.1's stages, and changing them would rebuild those stages, so the repeats
  were kept.
