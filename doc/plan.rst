Keitele-TSA plan
================

Keitele-TSA is built as eight identical hardened tiles (``home_slice``) and a
top (``keitele_tsa``) that holds the cluster ports, the hash and the two
crossbars. The kit is ASAP7 and the core clock runs at 850 MHz at the SS corner
(0.63 V, 100 C). The design has no macros, so all tables are built from
flip-flops. The behaviour at the ports and ring registers is given in
*Keitele-TSA interface*.

Figures marked *estimate* are worked out in this plan, and *first estimate*
marks those worked out before the first synthesis. Measured figures name the
run that made them and are collected in `Measured figures`_. The runs are
described in *Keitele-TSA runs*.


Block structure
---------------

A request enters at its cluster port, is hashed to its home slice and waits in
the port's request queue. Each port drives one request bus along the spine, and
the request allocator beside each tile picks one of the eight buses each cycle.
The tile looks the tag up, updates the flow and writes the response into its
grant queue. Each tile drives one grant bus along the spine, and the grant
allocator beside each cluster port picks one of the eight buses each cycle.

.. list-table:: Top units
   :header-rows: 1
   :widths: 28 22 50

   * - Unit
     - Instances
     - Contents
   * - ``cluster_port``
     - ``u_port_0`` to ``u_port_7``
     - Request input register, hash (``tag_hash``), four-entry request queue
       (``request_queue``) whose ready comes from a register, grant output
       register
   * - ``request_allocator``
     - ``u_request_allocator_0`` to ``_7``
     - Round-robin arbiter over the eight request buses and a 56-bit
       multiplexer into one tile, placed beside that tile
   * - ``grant_allocator``
     - ``u_grant_allocator_0`` to ``_7``
     - Round-robin arbiter over the eight grant buses, placed beside its
       cluster port
   * - ``ring_node`` and top ring registers
     - ``u_ring_node``
     - First node of the ring, seed register, snapshot of the active seed and
       the accepted count
   * - ``reset_synchronizer``
     - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - Two flops with asynchronous assert for each reset

.. list-table:: Tile units (first estimate, 32 entries)
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Contents
     - Flops (estimate)
   * - flow table
     - Per entry valid, tag, type, atomic holder, waiter-list head and tail
       (53 bits)
     - 1,700
   * - order window
     - Per entry oldest position (14), positions out (5), early bitmap (16),
       parked bitmap (16)
     - 1,630
   * - waiter table
     - 64 entries, one for each core, each with a switch slot (valid, entry,
       next waiter) and a release slot (valid, entry, position)
     - 2,050
   * - pipeline
     - Input register, lookup stage with the registered match vector, update
       stage with two response registers, replay record
     - 250
   * - grant queue
     - Eight entries of 25 bits including the head register, two writes a
       cycle, credit counters
     - 210
   * - ring node and status
     - Ring node, snapshot registers, response and entry counters, held
       snapshot and toggles
     - 220
   * - total
     -
     - about 6,000

The tile is built with 43 entries (see `Size`_). Its synthesized netlist has
7,994 flops, 7,904 on the core chains and 90 on the ring chain (run tile-43).

The tile's ports are listed below. The tile's resets arrive as synchronous
signals from a register in the top, so the tile needs no ``test_mode`` pin.

.. list-table:: ``home_slice`` ports
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     - Clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1
     - Synchronous resets, active low, registered in the top
   * - ``scan_en``
     - in
     - 1
     - Test enable of the clock gates and, once stitched, scan enable
   * - ``scan_in``
     - in
     - 9
     - Core chains [7:0] and ring chain [8], unread in the RTL
   * - ``scan_out``
     - out
     - 9
     - Zero in the RTL, driven once the chains are stitched
   * - ``req_valid``
     - in
     - 1
     - From the tile's request allocator, only while ``req_ready`` is high
   * - ``req_data``
     - in
     - 56
     - Request word with the cluster bits already set
   * - ``req_ready``
     - out
     - 1
     - From a register, by the credit rule below
   * - ``grant_valid``, ``grant_data``
     - out
     - 1, 24
     - Straight from the grant queue head register
   * - ``grant_pop``
     - in
     - 1
     - The destination cluster's grant allocator took the head in this cycle
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 28
     - Ring frame from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 28
     - Ring frame to the next node, from registers


Pipeline
--------

An uncontended request passes these registers on its round trip (see
*Keitele-TSA interface*, section Latency and throughput). Edges are counted from
the edge at which the port takes the request.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Edge
     - Place
     - Register loaded at this edge
   * - 0
     - cluster port
     - Request input register (the transfer)
   * - 1
     - cluster port
     - Hash result and request queue head
   * - 2
     - spine, tile
     - Request allocator and crossbar, then the tile input register
   * - 3
     - tile
     - Lookup. The tag is compared with all valid entries and the match vector
       is registered.
   * - 4
     - tile
     - Update. The matched entry is selected, updated and written back, and the
       responses are registered.
   * - 5
     - tile
     - Grant queue head, which is the tile output register
   * - 6
     - spine, port
     - Grant allocator and crossbar, then the cluster grant output register

The spare cycles are not a budget for spine pipeline registers. A register inside
the accept loop would halve a port's issue rate, and keeping one request a cycle
would then need credit buffers at each allocator (about 10,900 flops). Any such
register comes with a credit scheme whose area is counted.

Update finishes a request in one cycle, and back-to-back requests on one tag do
not stall. Lookup compares against the table before update's write lands, so
lookup also compares its tag with the request in update. If that request
allocates an entry for the same tag, the younger request takes that entry, and if
it frees the matched entry, the younger request is treated as a miss. The free
entry for an allocation is chosen in update.

When an ordered release moves the oldest pointer onto a parked position, update
records the entry and position, the next stage finds the parked core in the
waiter table, and the release is replayed into lookup ahead of the next external
request.

No response may be dropped, and the grant channel has no ready, so the
grant queue is run on credits. The queue has eight entries including its head
register, and update can write two of them in one cycle. Each request past the
ready decision (input register, lookup, update) and each replay in flight
reserves two entries. Ready for the next cycle is high when the free entries
after this cycle's pop, less the reserved ones (counting a request taken in this
cycle), are at least two. The entry popped in a cycle counts as free, so a slice
sustains one request a cycle when each response is taken the cycle after it
reaches the head. A replay is injected under the same condition, takes the lookup
slot ahead of the external request, and ready is held so that the input register
cannot overflow while a replay waits.


Throughput
----------

A crossbar of 8 by 8 with one queue at each input serves about 62% of its ports
under uniform traffic, or about 4.9 requests a cycle, because of head-of-line
blocking. The throughput model measures this before the RTL, with the grant
queue, the credits and eight cores of two outstanding requests each per cluster.
If it shows less than 4.4, the request queue gets a two-entry lookahead in which
a younger request to another slice may go first. The bench measures the grant
rate in ``test=uniform``.

The Python model gives 4.97 grants a cycle with or without the lookahead (``make
model-python``), and the bench measures 4.92 on the RTL (``test=uniform`` in
``home_slice``), so we kept the single queue and its shallow accept path. The
model measures 20,000 cycles and the bench 2,000. An earlier model gave 4.39,
because its request allocators let one port send up to four requests in a
cycle. The responses to one cluster then met at several grant queues at once
and held the slices' credits. Each port drives one request bus, in the RTL as in
the model now. The lookahead is the change to make if a later traffic mix brings
the measured rate under 4.4.


Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 34 50

   * - Clock
     - Period
     - Reaches
   * - ``core_clk``
     - 1.176 ns in func, 10 ns in shift
     - All registers outside the ring nodes and ring registers
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - Ring nodes and ring registers

Setup uncertainty is 35 ps and hold uncertainty 10 ps. Timing is checked at SS,
TT and FF with 5% OCV derates, setup at SS and hold at FF as well as the others.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 84

   * - Mode
     - Setting
   * - func
     - ``core_clk`` 1.176 ns, ``ring_clk`` 10 ns, ``test_mode`` 0, ``scan_en`` 0
   * - shift
     - Both clocks 10 ns, ``test_mode`` 1 by case analysis, ``scan_en`` free so
       that shift and capture paths are both timed

Each reset is asserted asynchronously and released through
``reset_synchronizer``, whose two flops are the only registers without scan
and the only ones with an asynchronous reset (ASAP7 has no scan flop with one).
In test mode the synchronizer output is the raw reset port. Behind the
synchronizer the reset is distributed as a registered synchronous reset. The
tiles get it after one register stage, and the ports, the allocators and the top
ring node after two, so that no port takes a transfer before the tiles behind it
have left reset. ``clusterN_req_ready``, ``clusterN_grant_valid`` and
``ring_out_valid`` are ANDed with the synchronizer output, so they fall in the
cycle the reset arrives.

Each clock gate is the ``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``, with
its test enable on ``scan_en`` and its enable ORed with the reset of its domain.
A gate is therefore open during a reset, and a gated register cannot keep its
state through one. The five gates of release 1.5 are the exception: the gates of
``replay_search``'s three records and replay register and of ``slice_input``'s
request register take the enables that loaded these registers in release 1.4,
which had no reset either. Their registers keep their value through a reset, and
nothing reads them before they are written again, since the replay valid, the
record count and the input valid are reset.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 22 16 62

   * - Signal
     - Direction
     - Method
   * - Seed
     - ring to core
     - The 32-bit seed register is held and announced by a toggle through a
       two-flop ``synchronizer``. The core side keeps a pending copy, which has
       no reset, and loads the active seed from it during a core reset.
   * - Snapshot request
     - ring to core
     - Toggle through a two-flop ``synchronizer``
   * - Snapshot values
     - core to ring
     - Held values announced by a toggle through a two-flop ``synchronizer``
   * - ``core_rst_n``, ``ring_rst_n``
     - port to domain
     - ``reset_synchronizer``, then the registered stages

The held values stay unchanged until the receiver has loaded them. The seed
register changes at most once a ring cycle, which is far longer than the core
side needs to see the toggle and load the copy. A new snapshot is not started
before the ring side has copied the last one. The constraints bound the
held-value paths to one period of the receiving clock and give that reason. The
core-side toggle receivers and the pending seed have no reset, so a core reset
cannot lose a transfer.


Test
----

The block is full scan. All registers except the reset synchronizers' flops are
SDFH scan flops, and the chains are stitched after placement, at most 1,000
flops long and kept within one clock domain. No chain ends on the first stage of
a synchronizer.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 28 16 36 20

   * - Chains
     - Clock
     - Registers
     - Length (first estimate)
   * - Eight in each tile
     - ``core_clk``
     - The tile's core registers
     - about 750
   * - Four in the top
     - ``core_clk``
     - The top's core registers (2,800 flops)
     - about 700
   * - One ring chain
     - ``ring_clk``
     - Tiles 0 to 7 in ring order, then the top ring node and registers
     - about 900

The tile's chains are longer than first estimated because the tile has 43
entries instead of 32. The lengths of the delivered release are given once, in
*Test* of *Keitele-TSA integration notes*.

Each tile's core chains run straight to top-level pins
(``scan_in[8t+c]`` and ``scan_out[8t+c]``), so the tile's chains are stitched once
and reused eight times.


Floorplan
---------

The top is a rectangle with two rows of four tiles on either side of a
horizontal spine. The spine carries the crossbars and the rest of the top's
logic, and it is the top's placement region, not a channel.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Plan
   * - Tile outline
     - 62% utilization, 1.6:1, long edge along the spine. The 43-entry tile is
       105.246 by 65.880 um (see `Derived sizes`_).
   * - Tile placement
     - Tiles 0 to 3 in the north row, west to east, mirrored about the x axis
       (MX). Tiles 4 to 7 in the south row, west to east, unmirrored.
   * - Channels
     - 5.184 um from a tile to the west and east die edges and 5.346 um between
       neighbouring tiles, within the specification's limit of 10 um. They hold
       the ring links and pins, and no cells.
   * - Edge bands
     - 16 rows (4.32 um) along the north and south edges, holding the buffers of
       the scan ports and the taps. The outer row of each stays out of the core,
       so that no cell or rail reaches past the die edge.
   * - Tile pins
     - Crossbar port, ``core_clk``, resets and ``scan_en`` on the spine edge.
       Scan chains on the far long edge. Ring in and ``ring_clk`` on the west
       short edge, ring out on the east short edge.
   * - Top pins
     - Cluster ports 0 to 3 on the west edge and 4 to 7 on the east edge, within
       the spine's height. Ring in, ``ring_clk`` and ``ring_rst_n`` on the west
       edge, ring out on the east edge. Tile scan pins on the north or south
       edge in line with the tile's scan pins. ``core_clk``, ``core_rst_n``,
       ``test_mode``, ``scan_en`` and the top's chains in the channels between
       tiles on the north and south edges.
   * - Ring path
     - In at the west edge, through the top node, tiles 0 to 3, back along the
       spine to tiles 4 to 7, and out at the east edge
   * - Routing layers
     - Tiles M1 to M6. Top signals up to M7. M8 and M9 carry supply only.
   * - Spine layers
     - Buses on M2, M4 and M6. M6 is kept for the valids, slice selects and
       accepts of the accept loop.

Mirroring the north row makes each tile's crossbar port face the spine, so the
tile is laid out once. ``core_clk`` enters at the middle of the north edge, so
its tree spreads evenly to both ends of the spine. Inside a tile the data flows
away from the spine edge. The port registers and the grant queue sit at that
edge, the flow table with the update logic at its centre comes next, and the
waiter table lies along the far edge. The flow table is where the tile will
congest, because each tag bit fans out to every entry and the select and
write-back buses gather from all of them under the power straps.


Clock trees
-----------

Each clock enters a level at one pin. At the top, ``core_clk`` enters at the
middle of the north edge, in the channel between tiles 1 and 2, and ``ring_clk``
on the west edge beside the ring inputs. In the tile, ``core_clk`` enters at the
middle of the spine edge (x 52.623 um), and ``ring_clk`` on the west edge. The
mirrored north row keeps the tile pin's x, so each column's two tile pins stand
one above the other, 17.86 um from the middle of the spine.

In the ASAP7 slow corner a clock buffer stage costs 35 to 60 ps with its wire,
and a clock gate about as much, so the latency is set by the number of stages.
A regular-threshold tree needs five to seven of them to reach the tile's 7,918
registers, and the top's tree another five to reach the tile pins across up to
260 um. Both trees are therefore built from super-low-threshold buffers, which
are about a third faster. The clock gates stay regular threshold: the kit has
them in super-low threshold too, but neither synthesis, the flow nor sign-off
reads that sequential library, and adding it for 240 gates was not tried. The clock network keeps well within the
limit on super-low-threshold cells (see `Size`_).

In the tile, 7,404 of the 7,918 ``core_clk`` registers sit behind one of 240
clock gates, and the other 514 and the 98 ``ring_clk`` registers are ungated.
The registers of one gate are often spread widely: the 104 registers of a
flow-table entry cover about 50 by 60 um, because each sits beside the compare
and write-back logic of its bit. Before the tree is built, the layout script
finds each gate and its registers by query and places the gate at the centre of
its registers, so that the gated branch starts where its loads are. The tree
builder then builds both trees below a BUFx12f root from BUFx4 and BUFx6f, all
super-low threshold, with a skew bound of 30 ps, and balances the gated
branches against the ungated registers. A trunk of our own in the tile, with
taps ahead of the gates, put two stages in front of every gate and did no
better than the builder (see the run record *Release 1.5 recovery*).

At the top, the script draws a trunk from the port to the tile pins before the
tree builder runs:

.. list-table:: Top trunk of ``core_clk``
   :header-rows: 1
   :widths: 20 30 50

   * - Stage
     - Cell
     - Place and load
   * - Root
     - BUFx16f, super-low threshold
     - North edge band under the port, x 223.7 um; drives 86 um down the channel
       between tiles 1 and 2
   * - Centre
     - BUFx24, super-low threshold
     - Middle of the spine (223.7, 88.0) um; drives 110.6 um west and east
   * - Halves
     - two BUFx24, super-low threshold
     - x 113.1 and 334.3 um on the spine; each drives 55.3 um to two taps
   * - Taps
     - four BUFx16f, super-low threshold
     - x 57.8, 168.4, 279.0 and 389.6 um, under the tile pins of each column;
       each drives its two tile pins 17.86 um north and south, and a group buffer
   * - Groups
     - four BUFx12f, with delay buffers ahead of them
     - Beside each tap; the tree builder reaches the top's registers of that
       stretch of the spine below it

Every tile pin is 269.8 um of wire from the root, so the eight tiles are
clocked within a few picoseconds of each other without balancing. The trunk's
nets carry a rule of twice the spacing on M5 to M7 and are kept to those
layers, which the top may use for signals and which run above the crossbar
buses. On the spine's centre line it takes three tracks of M6 with the double
spacing, and five between x 113.1 and 168.4 um and between 279.0 and 334.3 um,
where the centre's net and a half's net run side by side. It stays clear of the
top's M6 supply bars at y 84.77 to 85.63 and 90.69 to 91.55 um. A wider wire is not possible there, because the router keeps a wide wire
on these layers only as taper. The 5% derates on the shared part of the
trunk cancel in a path between two registers of one column. Two registers on
either side of x 223.7 um share only the root and the centre, and about 13 ps
of hold pessimism at FF stays on the short paths between them, which hold
repair pays for.

Given the nets to build, the tree builder leaves the nets behind the top's 33 clock gates as
they are, and a gate would drive its 32 to 56 registers with an edge far slower than sign-off's
60 ps. Before the builder runs, the script therefore splits each gate's registers into groups of at
most 20 by position and puts a super-low-threshold BUFx6f at the centre of each (130 in all), so
that the builder counts them as the gate's own delay.

The tree builder does not see the tiles' own trees below a group buffer. Once
it has built the groups' trees, each group gets delay buffers ahead of it until
its registers meet, within 15 ps at the slow corner, the latest of the other
groups and of the tiles' registers, whose arrival is the tile pin's plus the
middle of the tile's shortest and longest clock tree path in its Liberty view.

The cluster ports' input registers are the exception. Their input budget counts
from the mean arrival at the top's registers and their minimum input delay is
0, so a register clocked after that mean needs hold buffers on every input bit.
After the tree is built, the script moves each port's input gate up its branch,
a level at a time and in two passes, since the moves shift the mean, until its
registers lead that mean by 20 ps at the fast corner, where hold is checked. It
then puts super-low-threshold delay buffers in front of the gate where the lead
comes out over 40 ps at the slow corner. Sign-off allows port registers 58.8 ps
(5% of the period) from the mean, and its own extraction puts the mean 5 to
7 ps later than the flow's. Once the top is routed globally, a port whose
registers lead the mean by more than 38 ps by that estimate gets a weaker delay
buffer; the estimate came out up to 11 ps short of the routed layout's lead in
the trial layouts. The hold buffers of the tree stage were sized on placement
estimates, so the global routing stage removes them and repairs hold again on
the routed estimate, with 5 ps of margin there and on the routed layout.

A lead of 20 ps at the fast corner is some 35 to 40 ps at the slow one, because
the gate itself is regular threshold and the trees are not. A port needs about
30 ps at the fast corner to take no hold buffers at all, which the window does
not leave, so most of the top's remaining hold buffers stand on these inputs.

Once the trees stand, the chains are stitched again in the same strips and
columns, with the flops of each column in the depth-first order of the tree's
nets. Neighbours in a chain then share most of their clock path, so the 5%
derates on the part that they don't share cost little hold margin.

.. list-table:: ``core_clk`` latency by stage at the slow corner, midway between early and late (mean, and range where it is spread)
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Release 1.4
     - Release 1.5
   * - Top: port to the trunk's taps
     - no trunk
     - 141.1 to 150.5 ps
   * - Top: tap to the tile pins
     - 216.0 to 226.7 ps from the port
     - 2.1 to 2.6 ps
   * - Tile: pin to clock gate
     - 162.8 ps, up to 233.7 ps
     - 92.5 ps, up to 149.3 ps
   * - Tile: clock gate, CLK to GCLK
     - 37.5 ps, up to 49.6 ps
     - 33.4 ps, up to 46.2 ps
   * - Tile: clock gate to register
     - 49.5 ps, up to 88.2 ps
     - 40.3 ps, up to 70.2 ps
   * - Tile: pin to ungated register
     - 240.2 to 257.0 ps
     - 157.3 to 166.5 ps
   * - Tile registers from the tile pin
     - 234.6 to 257.0 ps
     - 150.0 to 179.3 ps
   * - Top registers from the port
     - 408.9 to 484.8 ps
     - 227.7 to 295.3 ps
   * - Latest register of the die (the latest tile pin plus the tile's latest register, or a top register)
     - 484.8 ps
     - 331.9 ps

The figures are those of ``make clock-report`` on the layouts of runs release-1.4 and release-1.5
(the run record *Release 1.5 recovery* gives them at FF as well). A tile's registers are timed
there with the tile's own constraints, whose clock pin slew is close to the tap's.


Size
----

.. list-table::
   :header-rows: 1
   :widths: 22 20 36 22

   * - Item
     - First estimate
     - Measured
     - Run
   * - Tile cells
     - about 24,000
     - 18,032 synthesized, 20,455 laid out
     - tile-43, tree-1.1
   * - Top cells of its own
     - about 17,000
     - 11,588 synthesized, 17,847 laid out
     - tree-1.1
   * - Unique cells
     - about 41,000
     - 38,302 laid out
     - tree-1.1
   * - Placed cells
     - about 209,000
     - 181,487 (eight tiles and the top)
     - tree-1.1
   * - ``FLOW_ENTRIES``
     - 32, allowed 24 to 48
     - 43
     - tile-43

``FLOW_ENTRIES`` was set from layouts of the tile at 32, 48, 44 and 43 entries
(see the run record *Flow-table size*). The specification's sizes are placed
counts, about 24,000 cells a tile. With the flow of that time the tile laid out
at 20,241 cells with 32 entries and 25,515 with 48, and the trials at 44 and 43
entries gave 23,963 and 24,218, so 43 and 44 came nearest. The 44-entry tile's
core chains held 1,001 and 1,002 flops, over the limit of 1,000 flops a chain,
while 43 entries fill the eight chains with 988 flops each. The tile therefore
has 43 entries, and any larger table would break the chain limit. The outline
follows from the 43-entry floorplan (see `Derived sizes`_). SLVT cells are at
most 32% of the cells of each level. Flops and clock gates are RVT, and from release 1.5 the
clock buffers are SLVT (see `Clock trees`_).

The first estimate of the top's own cells counted its logic and a share for
repair. Synthesis gives about 11,600 cells (the count moves slightly with the
tile's timing views, which synthesis reads), and the layout adds some 6,300
(run tree-1.1, ``reports/final_cells.txt``). The largest shares are repeaters,
port buffers and setup repair (4,270) on wires that run along the 447 um spine,
and hold buffers (1,640). Release 1.0 had 3,235 hold buffers at the top, most of
them padding the cluster ports' input registers, and 925 on each tile's scan
links. Clocking those registers ahead of the mean and stitching the chains again
along the trees removed most of them (see `Clock trees`_), so the placed count
has moved further below the specification's 209,000. The removed cells served no
function, and the design was neither padded nor cut to meet the count.

The RTL is frozen at commit 77dd497. The tile's synthesized cell area is 3,558 um2
(18,032 cells, 7,994 flops), which at 62% with scan flops in place of plain ones and
an aspect of 1.6:1 gives the tile outline of 105.246 by 65.880 um. With channels of
5.346 um between tiles and 5.184 um to the west and east edges, edge bands of 4.320 um
to the north and south and a spine of 35.64 um, the die is 447.390 by 176.040 um. A
change to the RTL after the freeze needs a reason from a report, a review or a failing
test.


Derived sizes
~~~~~~~~~~~~~

The tile outline follows from its flop count. For the first estimate, an
SDFHx1 scan flop is 1.35 by 0.27 um (0.3645 um2), so about 6,000 flops take
about 2,190 um2. The other 18,000 cells take 0.058 um2 each if they are mostly
two-input gates and inverters, and about 0.075 um2 in a more usual mix.

.. list-table:: Derived outline (first estimate, 32 entries)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Small cells
     - Usual mix
   * - Tile cell area
     - 3,230 um2
     - 3,540 um2
   * - Tile area at 62%
     - 5,210 um2
     - 5,710 um2
   * - Tile outline at 1.6:1
     - 91.3 x 57.1 um
     - 95.5 x 59.7 um
   * - Die width (four tiles, five 5.2 um channels)
     - 391 um
     - 408 um
   * - Die height (two tiles, 30 um spine, two 5.4 um edge bands)
     - 155 um
     - 160 um

The die is larger than this first estimate because the tile is. The 43-entry
tile has 7,994 flops instead of about 6,000, and its floorplan holds 4,141 um2
of cells, 17% to 28% more than the estimate's cell area. At 62% that gives a
core of 103.086 by 64.800 um (240 rows), and with the core inset by 1.08 um at
the sides and 0.54 um at top and bottom a tile of 105.246 by 65.880 um. With the
taps counted, the floorplan check finds 62.41%.

The die follows from the tile, the channels and the spine, each rounded to the
row pitch of 0.27 um and the site width of 0.054 um. A channel is the smallest
whole number of sites of at least 5 um that puts the tile's M5 pins on the top's
tracks, 96 sites or 5.184 um. Tile origins step by eight sites (0.432 um), so
the tile pitch is 110.592 um and neighbouring tiles are 5.346 um apart.

.. list-table:: Laid-out outline (runs tile-final and top-final)
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Sum
     - Size
   * - Tile
     - 103.086 by 64.800 um core and its inset
     - 105.246 x 65.880 um
   * - Die width
     - 2 x 5.184 + 3 x 110.592 + 105.246 um
     - 447.390 um
   * - Die height
     - 2 x 4.320 + 2 x 65.880 + 35.640 um (16 + 244 + 132 + 244 + 16 rows)
     - 176.040 um
   * - Spine
     - 132 rows of 0.27 um
     - 35.640 um

The spine height is set by its wires. The sixteen buses carry about 810 wires
(eight request buses of 56 bits with a valid and a three-bit slice number, eight
grant buses of 25 bits, and 128 accepts and pops). The horizontal layers in the
spine give 27.8 tracks per um on M2, 20.8 on M4 and 15.6 on M6. If a quarter of
M2 and 60% of M4 and M6 are free for through wires, the spine carries about 29
wires per um of height, so 810 wires need about 28 um. This first estimate
planned 30 um within a range of 30 to 40 um. The flow counts the tracks less
optimistically. Of some 38 usable tracks per um over M2, M4 and M6 it keeps a
quarter for detailed routing and half of M2 for the cells, and it gives the
buses about 60% of the rest. That needs 35 um or 130 rows, and the floorplan
adds rows until the north tiles' pins land on M4 tracks, which gives 132 rows
or 35.640 um. The wires kept on M6 are the request valids, slice numbers and
accepts and the grant valids and pops. These 168 wires need about 18 um of the
spine's height. The top's own cells take 2,966 um2 after the routed repair (run
top-final), less than a fifth of the spine's 15,945 um2, so the spine is
limited by wires, not by cells.


Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Budget
     - Estimate
   * - Cluster port inputs and outputs
     - 530 ps external, 611 ps inside
     - Port registers at the die edge
   * - Ring port inputs and outputs
     - 4 ns of 10 ns
     - One register from the pin
   * - Accept loop (queue head, request bus, allocator, accept, queue pop)
     - 1,141 ps
     - about 890 ps at a 400 um die with M6 kept for it, about 910 ps at
       408 um (first estimate)
   * - Request bus into the tile (``req_valid``, ``req_data``)
     - Tile input delay 650 ps
     - 491 ps inside the tile
   * - ``grant_pop`` into the tile
     - Tile input delay 900 ps
     - 241 ps inside the tile, a mux or two before the head register
   * - Tile outputs (``req_ready``, ``grant_valid``, ``grant_data``)
     - Tile output delay 900 ps
     - Straight from flops
   * - Tile ring ports
     - 4 ns of 10 ns
     - Straight from or into flops

The 1,141 ps are the 1,176 ps period less 35 ps of setup uncertainty. The accept
loop crosses the die twice. The 910 ps figure scales all of the 890 ps with the
die width, which overstates it, and leaves 230 ps of margin. On the laid-out die
of 447 um the loop is the top's worst setup path in sign-off, from a tile's
``req_ready`` through the allocator to a port's request queue, with +116.5 ps at
the slow corner (run ``top_try4``). The flow's own timing of the routed top finds
+90.4 ps over every ``core_clk`` path, ports included (run top-final), and the
flat timing check of both levels (``check-flat-timing``) finds +90.2 ps.


Power grid
----------

Each rail has bumps on a 50 um array over the whole outline, with the VSS array
offset from the VDD array by 25 um in x and in y. Each bump is modelled as a
16 um square pad that feeds its rail's M9 straps wherever they pass under it. At
a 408 by 160 um die each rail has about 26 bumps, and a tile lies under about two
bumps of each rail (first estimate). The arrays are centred on the laid-out die
of 447.390 by 176.040 um with every pad wholly on it, which leaves 32 VDD and 27
VSS bumps. They feed the M9 straps at 128 and 81 points (run top-final).

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Level
     - Layer
     - Use
   * - top
     - M9
     - Vertical straps of each rail under its bump columns, so that each pad
       covers at least one strap of its rail
   * - top
     - M8
     - Horizontal straps of each rail under its bump rows
   * - top
     - M7
     - Vertical straps over the whole die that land on the tiles' M6 straps
       and feed the spine's grid
   * - top
     - M6, M3
     - Pairs of horizontal M6 bars about every 6 um in the spine and one pair
       in each edge band, and vertical M3 straps every 5.4 um per rail, which
       bring M7 down to the rails of the top's rows
   * - tile
     - M6
     - Horizontal straps, which are the tile's supply pins
   * - tile
     - M5
     - Vertical straps
   * - tile
     - M1, M2
     - Rails along the cell rows

The static drop budget from bump to cell is 3% of the supply at 1.25 times peak
power, with 1% in the top grid and 2% in the tile. Static drop is linear in load
current, so at the peak workload itself the limits are 0.8% for the top and 1.6%
for the tile. The two levels are analysed separately and their drops add.

The peak workload is the bench run ``test=peak``. In it each port's tags hash to
a different slice, all eight ports issue in each cycle, each tile does a lookup
in each cycle and all lookups match. Uniform hashing would give only
about 0.6 lookups a tile a cycle, which is why the peak is not taken from
``test=uniform``. Power is taken between the run's ``peak_start_ns`` and
``peak_end_ns`` figures.


Release 1.2 change order
------------------------

Release 1.2 adds PEAK_ENTRIES (address 0x07) to each tile's ring node, as
*Peak entries* in *Keitele-TSA interface* defines it, by a functional change
order on the routed tile of release 1.1. The top is not laid out again. The
release 1.1 sources stayed as they were under ``rtl/`` and ``tb/``, and the
change was carried in ``eco/`` beside them; release 1.3 folds it into ``rtl/``
and ``tb/`` (`Release 1.3 base for metal-only changes`_).

.. list-table:: Registers added in each tile
   :header-rows: 1
   :widths: 22 8 12 22 36

   * - Register
     - Bits
     - Clock
     - Reset
     - Next state
   * - ``u_status.window_peak``
     - 7
     - ``core_clk``
     - core reset, to 0
     - At a capture, the count of the capture cycle; otherwise the larger of
       itself and the count. It holds the largest count of the open window
       before the current cycle.
   * - ``u_status.held_peak``
     - 7
     - ``core_clk``
     - none, as the other held counts
     - At a capture, the larger of ``window_peak`` and the count; otherwise
       unchanged
   * - ``u_ring.snapshot_peak``
     - 7
     - ``ring_clk``
     - ring reset, to 0
     - At the snapshot copy, ``held_peak``; otherwise unchanged

The count is the existing 7-bit ``u_status.entries`` register, and a capture is the
existing cycle in which the synchronized request toggle differs from the answer
toggle, in which ``held_entries`` loads. ``held_peak`` therefore loads in the
same cycle as ``held_entries`` and is never below it.

- Crossing. ``held_peak`` crosses to the ring clock as the other held counts do:
  it changes only at a capture, and the ring copies it in the cycle in which
  the synchronized answer toggle arrives, with no new request issued before
  that copy. The ECO's sign-off configuration lists it with them as a qualified
  crossing.
- Resets. ``window_peak`` clears in each cycle of core reset, as the count does.
  ``held_peak`` has no reset, so a capture during a core reset completes as for
  the other counts. ``snapshot_peak`` clears with the ring reset. A ring reset
  can cause a capture at the core side (when it returns the request toggle from
  1 to 0); that capture closes a window whose values are never shown, as
  *Peak entries* states.
- Read path. The tile's ring read multiplexer gains the case 0x07, which
  returns ``snapshot_peak`` zero-extended to 16 bits. The frame logic of the
  node is unchanged. The top node is unchanged and reads 0x07 as zero.
- Scan. The 21 flops are SDFH scan flops like the rest. Each of the 14
  ``core_clk`` flops joins the tile's core chain that passes nearest it, and
  the seven ``ring_clk`` flops join the tile's ring chain, so that no chain
  mixes clocks. The core chains have 988 flops each, so one chain can take at
  most 12 of them and the 14 are spread over at least two chains. The tile's
  ring chain grows from 90 to 97 flops, and the top's ring chain through the
  eight tiles by 56.
- Clocks. Each new flop hangs on the clock leaf net of the nearest flop whose
  clock comes from the same source as in synthesis, which for all 21 is the
  clock port itself, so no gated leaf is taken. No clock gate is added.
- What the top sees. The tile's outline, pins and abstract stay as they were.
  Its Liberty views change where the ring ports' arcs reach the new logic
  (``ring_in_data`` into the read multiplexer), its netlist, parasitics and GDS
  with the new cells. The ring ports have a budget of 4 ns of the 10 ns ring
  cycle at the tile, and the core paths touched are a 7-bit comparison beside
  the count. The top's netlist, placement, pins and wiring stay as in release
  1.1, and its sign-off of release 1.2 takes the ECO tile's views.

The change order's stages, its functional patch and its figures are in
*Release 1.2 change order* of *Keitele-TSA runs*.


Release 1.3 base for metal-only changes
---------------------------------------

Release 1.3 lays out both levels again from the RTL, so that a die taped out on it
can take later fixes in metal and vias alone. The outline, pins, clocks,
constraints and clock structure of release 1.1 stay. Two RTL changes go in, each
for its own reason:

- The release 1.2 change order is folded into ``rtl/`` and ``tb/``, so that the
  base carries PEAK_ENTRIES (*Release 1.2 change order*). ``slice_status``,
  ``slice_ring`` and ``home_slice`` are release 1.2's.
- The top node gets REVISION at address 0x06, so that software can tell which
  metal revision a die carries (*Revision* in *Keitele-TSA interface*).
  ``top_ring_registers`` reads it from ``revision_cells``.

The tile's floorplan no longer derives its outline from the synthesized area. It
is fixed at the 240 rows of 1,909 sites that release 1.1 froze, so the new
registers and the spares raise the tile's utilization instead of its size. The
top's outline follows from the tile's, as before.

Revision cells
~~~~~~~~~~~~~~

Each REVISION bit has a pair of cells, a TIEHIx1 and a TIELOx1, abutted in one row
with the high cell on the west. The bit's net is drawn to the output of one of
them, and the other output stays open. The instances are
``u_ring_registers.u_revision.bit_pair[N].u_high`` and ``.u_low`` for bit N. The
RTL marks the cells and their nets ``keep``, so synthesis keeps all 32 cells and
maps the read multiplexer onto the sixteen nets without folding their values.
The layout places the pairs after global placement, fixed and marked
``dont_touch``, on the rows nearest the centre of the top ring node's registers
(``u_ring_node``) and clear of the M3 straps, before the tie repair runs.
``make check-spares`` reads the value off the pairs in the final layout and
fails unless every pair is whole, abutted and drives its bit's net alone. A later release sets a
bit by moving its net from one output pin of the pair to the other. We first
expected that to change M1 to M3 inside the 0.33 um pair; release 1.4's change
needed M2 to M4 over up to 3 um of the pair row (`Release 1.4 change order`_).
Nothing else in the read path changes, since case 0x06 of the read multiplexer
reads the net.

Spare cells
~~~~~~~~~~~

Each level gets clusters of the same 17 cells: 15 spares and two tie cells.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Cells
     - Count
     - Use in a metal-only change
   * - SDFHx1 scan flop
     - 2
     - A register added or split. Its clock is taken from the nearest leaf net of
       the same clock, and it joins a scan chain by metal (below).
   * - INVx1, INVx3
     - 2, 1
     - Polarity fixes, and a stronger inverter for a long net
   * - BUFx2, BUFx4f
     - 1, 1
     - A hold buffer on a short path, and a driver for a net that a fix lengthens.
       BUFx2 is the smallest buffer outside the platform's dont-use list.
   * - NAND2x1, NOR2x1
     - 1, 1
     - Any function in a few cells
   * - AND2x2, OR2x2
     - 1, 1
     - A gating term or an extra case in one cell
   * - AO32x1, OA211x2, OAI22x1, OA332x1
     - 1 each
     - The complex gates that the release 1.2 change order used most after the
       inverters (18, 8, 8 and 8 of its 140 gates, *Release 1.2 change order* in
       *Keitele-TSA runs*). AO332x1, which it used six times, is left out because
       the top excludes it.
   * - TIELOx1, TIEHIx1
     - 1, 1
     - The low cell drives every input of the cluster, clocks, scan enables and
       scan inputs included, so that no spare switches. The high cell's output
       is open, as a constant one for a change that needs it.

Outputs stay open. The spares' gates and the tie cells and net are marked
``dont_touch``. The flops are not, because the tree builder stops on a
``dont_touch`` register, but they are fixed, and no stage after placement removes,
resizes or moves a fixed cell. They are left out of the chains, which are
stitched before the spares are placed. ``make check-spares`` finds every spare of
the plan in the final layout, with its inputs on its cluster's tie-low net, its
outputs without a load, and every register within 20 um (Manhattan) of a spare.

The reach of 20 um sets the count, and the 1% of placed cells is a floor:

- Tile. The registers are spread evenly over the whole core (100 to 160 in each
  10 um square of the release 1.2 tile), so the clusters stand on an even grid of
  six columns and four rows, 17.18 um by 16.20 um apart. No point of the core is
  farther than 16.7 um from a cluster centre. The flow table fills the west 60%
  of the core (x up to 62 um), so three columns stand inside it and the fourth
  (x 61.2 um) at its east edge. The outer clusters stand 8 um or more inside the
  edges, out of the pin fields. That makes 24 clusters and 360 spares.
- Top. The top's own logic lies in the spine, between the tile rows (y 70.2 to
  105.8 um), and the channels and edge bands hold no registers. Two rows of
  clusters run along the spine at y 78.6 and 97.4 um, staggered by half of a
  21.23 um pitch. The cluster ports' registers stand in fenced bands up to
  18.2 um deep at both ends of the spine, under the ports' pins, where the
  top's wiring is fullest. No cluster stands in those bands. Instead a column
  of four clusters (y 74.3, 83.4, 92.5 and 101.6 um) stands at 22 um from each
  die edge, just inside the bands, whose registers then lie within 20 um of a
  spare. That makes 45 clusters and 675 spares.

A metal-only fix is expected to be a logic correction of a few gates and at most
a few registers in one place. Within 20 um of the 224 registers of the tile's
status and ring logic, which release 1.2 changed, lie 11 spare flops and five or
six of each complex gate, in six clusters. A change as large as release 1.2's (21 flops and 140 gates) would
have to draw on clusters up to about 35 um away, and is better made as a change
order with new cells, as release 1.2 was.

A spare flop that a change uses becomes a register of the design, so it joins a
scan chain of its clock by metal: its scan input takes the previous flop's
output and its output the next flop's scan input, and its scan enable moves from
the tie net to the chain's enable. Each of the tile's core chains can take at
least ten more flops within the limit of 1,000 (*Test* in *Keitele-TSA
integration notes* gives the lengths). Its clock pin moves from the tie net to
the nearest leaf net of the same clock, which adds one load to a leaf buffer.


Cells are placed row by row from the cluster centre outward, within 4 um of it in
x, on free sites whose span keeps 20 nm clear of the level's vertical straps (M5 in
the tile, M3 at the top). The via stacks under those straps block the lower
layers there, and a spare's pins must stay reachable. The clusters are fixed
before global placement, so that the placer spreads the logic around them. Fixed
after global placement instead, they pushed the tile's legalized cells aside and
its clock tree grew from 240 to 297 ps at SS (*Release 1.3 base* in
*Keitele-TSA runs*).

Release 1.4 change order
------------------------

Release 1.4 adds LANDED, bit 1 of SNAPSHOT, to every ring node and sets REVISION to
0x0104 (*Snapshots* and *Revision* in *Keitele-TSA interface*). It is made as a change
would be made on a taped-out die of release 1.3: no cell is added, removed, moved or
resized in either level, the base layers stay, and the change is carried by spare cells
and by new wires and vias on M1 to M4. The tile is changed once and placed eight times,
so the top takes the changed tile's views.

RTL
~~~

Three RTL changes go in, and ``rtl/`` and ``tb/`` carry release 1.4's function, so that
equivalence compares the changed layouts with them.

- ``slice_ring`` and ``top_ring_registers`` get ``snapshot_landed``, which reads as bit 1
  at address 0x02. Its next state is ``snapshot_copy | (ring_rst_n & snapshot_landed)``:
  a copy sets it, a ring reset clears it. A copy in the first cycle of a ring reset still
  sets it for one cycle, and the reset's second edge clears it. No frame is answered
  during a ring reset and a ring reset lasts at least four edges, so the ports see the
  register as *Snapshots* specifies it. We write it this way because the tile's
  buffered ring-reset nets that reach the ring node (``net156`` and ``net1650``) climb
  to M5 or M6, which the change holds, and the port's own net ``ring_rst_n``, on M1
  to M4, ends at its input buffer by the west edge, 74 um from the cluster. The net
  that carries "ring reset released and no copy" (the snapshot registers' load logic)
  stays on M1 to M4 in both levels and lies within 7 um of the cluster.
- ``revision_cells`` reads 0x0104.

Patch
~~~~~

Each node needs one register and three gates, taken from the nearest cluster: the
tile's ring node stands at the south edge around (70, 2) um and uses cluster c04 at
(78.4, 8.5) um, and the top's ring registers stand around (118, 100) um and use cluster
c12 at (117.2, 97.3) um. The nets that the gates read were found in release 1.3's
netlists by their function and are named in the patch tables
(``flow/home_slice/change_1_4.csv`` and ``flow/keitele_tsa/change_1_4.csv``).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Spare
     - Use
     - Inputs
   * - SDFHx1 ``scan_flop``
     - ``snapshot_landed``; its QN is LANDED inverted
     - D from the OA332, clock and scan as below
   * - INVx1 ``inv_small_0``
     - LANDED
     - the flop's QN
   * - OA332x1
     - next state, ``(copy | reset released and no copy) & (copy | LANDED)``
     - the snapshot copy net twice, the "ring reset released and no copy" net,
       LANDED, the cluster's tie-high cell on C1, and the cluster's tie-low net on
       A3, B3 and C2
   * - AO32x1
     - read data bit 1, ``(read here & address 0x02 & LANDED) | old bit 1``
     - the ring node's "read frame here" and "address 0x02" nets, LANDED, the old
       bit 1 of the read path, and tie-high on B2
   * - TIEHIx1 ``tie_high_0``
     - constant one for C1 and B2
     - none

In the tile the AO32 drives the D pin of ``u_ring.u_ring_node.out_data[1]`` in place of
the old bit, which becomes its B1 input. In the top, that register stands at the west
end, and its next state is computed near the ring registers and carried west through
two inverters; the AO32 takes that next state (net ``_08253_``, the output of cell
``_17031_``) on B1 and drives the first inverter. In both levels the AO32 therefore
changes the next state of the node's output bit 1, as the RTL's read multiplexer does.
When a frame reads address 0x02 here, the old bit 1 is zero and the AO32 adds LANDED.
The "read frame here" input is what keeps every other frame as it was: a write, a
frame with done set, a frame for a later node and an idle ring all leave it low, so
they see the old bit.

The two REVISION changes of bit 0 and bit 1 (1 to 0) and bit 2 (0 to 1) use the pairs
as planned: each bit's net moves from one output of its pair to the other. The net
keeps its wiring from the read multiplexer to the last via above its M2 stub, and the
stub from there to the new pin is routed again. The bits' M2 stubs run side by side
over the row of pairs, so the router takes the new stubs of bits 0 and 1 up to M4 for
about 2 um over the neighbouring pairs, with vias at both ends; the edit therefore
needs M2 to M4 and their vias over up to 3 um of the pair row, not M1 to M3 inside one
pair as *Revision cells* first assumed. A later change that sets more bits needs the
M4 tracks above the pair row free. The nets keep the names that follow the cell that
drives them (``bit_pair[N].low`` is driven by ``u_low``).

Clock and scan of the used flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each used flop takes ``ring_clk`` from the leaf net of the flop before it in the ring
chain, so that the new scan link has no clock skew to speak of, and its scan enable from
a scan-enable net of the same tree nearby. It is inserted into its level's ring chain:

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Level
     - Flop
     - Place in the ring chain, clock leaf, scan enable
   * - Tile
     - ``spare_c04_scan_flop_0``
     - after ``u_ring.snapshot_retries[9]``, before ``u_ring.snapshot_errors[4]``;
       ``clknet_leaf_2_ring_clk``; ``net1667``. The tile's ring chain grows from 97
       to 98 flops.
   * - Top
     - ``spare_c12_scan_flop_1``
     - after ``u_ring_registers.snapshot_count[12]``, before
       ``u_ring_registers.seed[17]``; ``clknet_leaf_16_ring_clk``; ``net2886``. The
       top's ring chain, which runs through the eight tiles, grows by nine flops.

The SDFH flop has QN only, so the chain inverts once more after the new flop; the
scan-shift check traces the chains from the netlist and follows the new order. The
ring clock's period is 10 ns, so the new paths have ample setup slack. Hold on the new
scan link is met without a buffer because the flop shares its leaf with the one before
it; a spare BUFx2 of the same cluster stays free for it if a run shows otherwise.

Masks
~~~~~

The change routes only the nets that it touches: 14 in the tile and 20 at the top,
including the spare clusters' tie nets whose pins moved. Every other net is held as it
was: in a scratch copy of the layout it becomes a special net with its wires as fixed
shapes, the router draws the changed nets on M2 to M4 around them, and the new wiring
is spliced into release 1.3's DEF (``flow/eco/metal_route.py``). Wires of a clock net
with the double-spacing rule are held widened by the extra spacing, so that the new
wires keep the rule's distance.

The tile holds M5 and M6 (its supply straps) and the vias V4 and V5; the top holds M5
to M9 and V4 to V8, its supply straps on M7 to M9 among them. The change therefore
touches M1 (via landings), V1, M2, V2, M3, V3 and M4 in each level, seven masks. No net
that the change had to touch runs on M5 or above, except the REVISION nets, whose
wiring on M5 and M6 stays as it is.

How the checks see it
~~~~~~~~~~~~~~~~~~~~~

The change order's sign-off configurations (``signoff/home_slice-eco.toml`` and
``signoff/keitele_tsa-eco.toml``) compare the changed layouts with release 1.3's final
DEFs, rebuilt from their commit: ``ports``, ``base_layers``, ``pins``, ``pin_order`` and
``outline`` must be unchanged, ``clock_tree`` except for the used flop, and the held
masks are listed under ``layers``. ``equiv`` compares the changed netlist with the
release 1.4 RTL synthesized again (the top against the changed tile's timing view), and
``rtl`` with the Verilog. The spare check takes the patch tables: a used spare's pins
must be on the table's nets and its other inputs still on the tie-low net, and the
reach to every register is measured to the spares that are left.

Release 1.5 base
----------------

Release 1.5 lays both levels out again from the RTL, as the next base before a full mask set.
The function, the interface, the outline, the pins at the top's edge, the spare plan and
REVISION's value (0x0104, release 1.4's function) stay. The tile's area goes back into its band at
the frozen outline, the clock trees of both levels are designed again (see `Clock trees`_), and
the hold buffers and clock power that a shorter tree saves are taken back.

Area
~~~~

The tile's floorplan utilization is the synthesized cells' area, with every flop counted as its
scan twin, plus the taps, over the core of 6,679.97 um2. It was 62.62% in releases 1.3 and 1.4,
against the specification's 62% (the project holds 61.5% to 62.5%). Synthesis of the three
releases' RTL with the same script gives the figures below.

.. list-table:: Tile synthesis by release (scan areas)
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - RTL
     - Cells
     - Flops
     - Area (um2)
     - Cells only
     - With taps
   * - Release 1.1
     - 18,032
     - 7,994
     - 4,140.87
     - 61.99%
     - 62.41%
   * - Release 1.3
     - 18,158
     - 8,015
     - 4,154.72
     - 62.20%
     - 62.62%
   * - Release 1.4
     - 18,080
     - 8,016
     - 4,147.50
     - 62.09%
     - 62.51%
   * - Release 1.5
     - 17,554
     - 8,016
     - 4,112.26
     - 61.56%
     - 61.98%

Flops take 2,921.9 um2, 70% of the area, and their scan twins alone 584.4 um2. The flops of the
flow table (43 entries of 104 bits) and of the waiter table (64 cores of 42 bits, less the 20 bits
of core 0's release slot, which nothing reads) take 2,602.5 um2 and sit behind 235 clock gates
already. The lookup's tag compare and body select are 532 um2 of logic,
and the replay search's compare of index and position another 156 um2. Release 1.2's peak
counts and release 1.4's LANDED added 22 flops, and release 1.4's tile is 6.6 um2 larger than
release 1.1's. No register is constant, so the policy of keeping every register costs nothing here.

.. list-table:: Release 1.4's tile by unit (scan areas in um2)
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Unit
     - Flops
     - Area
     - Of it flops
     - Logic
   * - ``flow_table`` (with its 43 gates)
     - 4,472
     - 1,659.50
     - 1,630.04
     - 29.46
   * - ``waiter_table`` (with its 192 gates)
     - 2,668
     - 1,055.06
     - 972.49
     - 82.57
   * - ``slice_lookup``
     - 175
     - 595.75
     - 63.85
     - 531.91
   * - ``replay_search``
     - 215
     - 374.43
     - 78.37
     - 296.06
   * - ``grant_queue``
     - 202
     - 197.18
     - 73.63
     - 123.55
   * - ``slice_update`` and the tile's own logic
     - 0
     - 103.85
     - 0
     - 103.85
   * - ``slice_status``
     - 125
     - 72.68
     - 45.56
     - 27.12
   * - ``slice_ring`` and ``ring_node``
     - 96
     - 56.27
     - 34.99
     - 21.27
   * - ``slice_input``
     - 59
     - 31.25
     - 21.51
     - 9.74
   * - Synchronizers
     - 4
     - 1.55
     - 1.46
     - 0.09

About 580 register bits outside any clock gate load under an enable, so each keeps a hold
multiplexer in front of its flop. Most of them are in ``replay_search``: its three records (156
bits, each written when a record is made and the write pointer selects it) and its replay register
(52 bits, loaded when a record is taken). ``slice_input``'s request register (56 bits) loads
unless the request is held. These three move behind the existing ``clock_gate`` wrapper, with
the scan enable as its test enable as everywhere else: five gates replace 264 multiplexers and
save about 35 um2. Each register keeps its name and loads in exactly the cycles in which it
loaded before, since the wrapper's gate samples the same enable in the cycle before the edge, so
no cycle moves. The bench, which is locked at release 1.4's, and the mutants judge the RTL, and an
equivalence run of the changed tile against release 1.4's RTL pairs the registers by name.

Synthesis settings were tried first. Aiming synthesis at area, at higher effort, with more forms
or more tries gave release 1.4's netlist again or within 0.4 um2 of it, and freeing the period
lost 850 MHz. Synthesis's own clock gating reached 61.5% but ties the new gates' scan enable low,
so the registers behind a closed gate would not shift. The grant queue's body (168 bits, about 6
um2), the status counts (1.6 um2) and the ring node's snapshot copies (2.7 um2, whose gate made
the estimate's worst path 24 ps longer) were left as they are.

Clock distribution
~~~~~~~~~~~~~~~~~~

`Clock trees`_ gives the design. In short, the tile's ``core_clk`` pin moves to the middle of its
spine edge, the top draws its own trunk from the port to the eight tile pins at equal length, the
tree builder builds only below the trunk's four group buffers, and both levels' trees use
super-low-threshold buffers. The trunk is on M5 to M7, which the top may use for signals, and
its one vertical run lies in the channel between tiles 1 and 2, beside the tiles' ring links and
clear of cells. Its horizontal runs lie on the spine's centre line, where M6 carries the accept
loop's nets (see `Clock trees`_ for the tracks it takes). No trunk enters a tile. The
pin move is inside the block, so the chip sees no change at the block's edge.

The aims are the die's latest register at most 400 ps after ``core_clk`` at SS (484.8 ps in
release 1.4), the top's functional hold buffers down to a few tens (1,658), the tile's scan-link
hold buffers under 100 (182), and the tile's clock network at most release 1.3's 1.226 mW on the
peak window, release 1.1's 1.021 mW if it can be had. Every setting is judged at the tree and
global routing stages, the tile first, since the top reads its views.

Super-low-threshold clock buffers leak more. The tile's tree has about 470 of them and the top's
about 260, under 3% and 2% of each level's cells, so the share of super-low-threshold cells stays
far below the specification's 32%. Their leakage is weighed against the power and hold buffers
that the shorter tree saves in the run record.

Spares
~~~~~~

The spare clusters keep their places, fixed before global placement as in release 1.3. The logic
shrinks by about 1% and spreads around them as before, so every register is expected to stay
within 20 um of a spare. ``make check-spares`` measures the worst distance on the new layouts and
reads REVISION off its pairs.


Measured figures
----------------

Each figure names the run that made it. The runs are listed in
*Keitele-TSA runs*, and bench runs are named by their ``test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Figure
     - Measured
     - Run
   * - Tile cells and flops
     - 18,032 cells and 7,994 flops after synthesis, 20,455 cells laid out
     - tile-43, tree-1.1
   * - Top cells and flops
     - 11,588 cells and 2,923 flops after synthesis, 17,847 cells laid out
     - tree-1.1
   * - Cells in release 1.2
     - Tile 20,611 laid out after the change order (174 added, 18 removed,
       18,158 cells and 8,015 flops after synthesis of the changed RTL), top
       unchanged, 182,735 placed in all
     - eco-1.2
   * - Cells in release 1.3
     - Tile 21,023 laid out (18,158 synthesized, 360 spares and 48 tie cells
       in 24 clusters); top 18,871 of its own (11,593 synthesized, 675 spares
       and 90 tie cells in 45 clusters, 32 revision cells); 187,055 placed in
       all
     - base-1.3
   * - Utilization in release 1.3
     - Tile 62.62% at the floorplan, 67.25% laid out with the clusters and
       66.51% without them
     - base-1.3 (``check-targets``, sign-off ``placement``)
   * - Release 1.4 change order
     - No cell added, removed, moved or resized; 14 nets redrawn in the tile and 20 at the top,
       on M1 to M4 and V1 to V3; 4 spares and the tie-high cell of one cluster used in each
       level; every register within 12.99 um (tile) and 17.74 um (top) of an unused spare
     - release-1.4 (sign-off ``frozen``, change reports, ``check-spares``)
   * - Spares' reach in release 1.3
     - Every register within 12.99 um of a spare in the tile and 17.74 um at
       the top, against 20 um
     - base-1.3 (``check-spares``)
   * - Cells in release 1.5
     - Tile 17,554 synthesized and 20,336 laid out; top 11,652 of its own synthesized and 17,596
       laid out; 180,284 placed in all
     - recovery-1.5, release-1.5
   * - Utilization in release 1.5
     - Tile 61.98% at the floorplan, 67.44% laid out with the clusters and 66.71% without them
     - release-1.5 (``check-targets``, sign-off ``placement``)
   * - Clock latency in release 1.5
     - Tile pins 143.2 to 152.6 ps after ``core_clk`` at SS, tile registers 150.0 to 179.3 ps
       after the tile pin, top registers 227.7 to 295.3 ps; the die's latest register at 331.9 ps
     - recovery-1.5 (``make clock-report``)
   * - Hold buffers and clock power in release 1.5
     - Top 542 on functional paths, 0 on ports, 22 on scan links; tile 128 and 178. Clock network
       on the peak window 1.307 mW in the tile and 1.382 mW at the top
     - release-1.5 (``reports/final_cells.txt``), recovery-1.5 (``make clock-report``)
   * - Sign-off in release 1.5
     - Tile setup +52.3 ps and hold +9.4 ps, 3.02 mW; top setup +131.2 ps and hold +6.4 ps,
       29.78 mW with eight tiles; flat timing +83.9 and +12.3 ps; spares' reach 12.99 um (tile)
       and 16.39 um (top)
     - release-1.5
   * - ``FLOW_ENTRIES``
     - 43. With 44 it is one of the two sizes that came nearest the
       specification's 24,000 placed cells (24,218 and 23,963 cells laid out
       with the flow of that time), and the only one of the two whose 7,904
       core flops fit eight scan chains of at most 1,000 flops (988 each)
     - tile-43, tile-44-trial
   * - Tile outline
     - 105.246 x 65.880 um, core 103.086 x 64.800 um, 62.41% with taps
     - tile-final, floorplan check
   * - Die outline
     - 447.390 x 176.040 um, larger than the first estimate because the tile
       is. Spine 35.640 um, channels 5.184 um at the west and east edges and
       5.346 um between tiles, edge bands 4.320 um.
     - top-final
   * - Worst setup slack of the top at SS
     - +121.0 ps, from tile 7's ``grant_valid`` through a grant allocator to
       tile 6's ``grant_pop`` (+98.0 ps on the accept loop in release 1.0)
     - tree-1.1, sign-off ``slack``
   * - SLVT share
     - Tile 7.0% (1,433 of 20,455 cells). Top 11.1% (1,978 of 17,847 cells).
     - tree-1.1 (``check-targets``)
   * - Static drop of the tile at peak
     - 0.104% on VSS (0.725 mV) and 0.095% on VDD, against 1.6%
     - release-1.1, sign-off
   * - Static drop of the top at peak
     - 0.256% on VSS (1.79 mV) and 0.232% on VDD against 0.8%, with each tile
       drawing the 2.92 mW of its own run (29.13 mW in all). At 1.25 times peak
       the top grid drops 0.321% and the tile 0.107% on VSS, 0.428% from bump
       to cell, within the 1%, 2% and 3% shares.
     - release-1.1, sign-off and ``make ir``
   * - Tile power in the ``test=peak`` window
     - 2.92 mW at TT, from 231.3 to 2348.1 ns (3.18 mW in release 1.0)
     - tree-1.1, sign-off
   * - Grants a cycle in ``test=uniform``
     - 4.92 (4.94 with the bench of ``home_slice_try2``). The Python model
       gives 4.97 with or without a lookahead.
     - ``test=uniform`` in ``home_slice``, ``make model-python``
   * - Round trip
     - 6 cycles, the longest over every port and slice pair, within the
       specification's 10
     - ``test=round_trip``
