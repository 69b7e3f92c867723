Keitele-TSA interface
=====================

Keitele-TSA is the tag-switch arbiter of the 64-core DPU. The cores sit in eight
clusters of eight, and each cluster has one port on the arbiter. A core moves its
work from one flow to another by sending requests that name a 32-bit flow tag, and
the arbiter answers each request on the cluster's grant channel. Each flow belongs
to one of eight home slices, chosen by a seeded hash of its tag, and that slice
keeps the flow's holder and order state. A configuration ring on a separate clock
reads status and sets the hash seed. The top-level block is ``keitele_tsa``.

A core number has six bits, ``{cluster[2:0], core[2:0]}``. The arbiter counts
cores by this number, so core 9 is core 1 of cluster 1.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 850 MHz (1.176 ns)
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released inside the block
       through a synchronizer
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low, handled like ``core_rst_n`` on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     -
     - High in test, where the reset synchronizers pass the reset ports
       straight through
   * - ``scan_in``
     - in
     - 69
     -
     - Scan chain inputs (numbering in `Test`_)
   * - ``scan_out``
     - out
     - 69
     -
     - Scan chain outputs, same numbering
   * - ``clusterN_req_valid``
     - in
     - 1
     - ``core_clk``
     - Request valid of cluster N (N = 0 to 7)
   * - ``clusterN_req_ready``
     - out
     - 1
     - ``core_clk``
     - Request ready, from a register, forced low during a core reset
   * - ``clusterN_req_data``
     - in
     - 56
     - ``core_clk``
     - Request word
   * - ``clusterN_grant_valid``
     - out
     - 1
     - ``core_clk``
     - Grant valid, from a register, forced low during a core reset
   * - ``clusterN_grant_data``
     - out
     - 24
     - ``core_clk``
     - Grant word, from a register
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring frame valid
   * - ``ring_in_data``
     - in
     - 28
     - ``ring_clk``
     - Ring frame
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring frame valid, from a register, forced low during a ring reset
   * - ``ring_out_data``
     - out
     - 28
     - ``ring_clk``
     - Ring frame, from a register

All outputs are defined in all cycles. ``clusterN_grant_data`` is zero in each
cycle in which ``clusterN_grant_valid`` is low, and ``ring_out_data`` is zero in
each cycle in which ``ring_out_valid`` is low, including the cycles in which a
reset forces the valid low. In the RTL all ``scan_out`` bits are zero.


Request and grant words
-----------------------

.. list-table:: Request word, ``clusterN_req_data``
   :header-rows: 1
   :widths: 16 10 74

   * - Field
     - Bits
     - Values
   * - tag
     - [55:24]
     - Flow tag
   * - type
     - [23:22]
     - 0 untagged, 1 ordered, 2 atomic, 3 reserved
   * - operation
     - [21:20]
     - 0 switch, 1 release, 2 early release, 3 reserved
   * - core
     - [19:14]
     - Requesting core. The port replaces the cluster bits [19:17] with the
       cluster number N, so a cluster can only send for its eight cores.
   * - position
     - [13:0]
     - Order position of a release or early release on an ordered flow.
       Carried and echoed, but not used, in all other requests.

.. list-table:: Grant word, ``clusterN_grant_data``
   :header-rows: 1
   :widths: 16 10 74

   * - Field
     - Bits
     - Values
   * - core
     - [23:18]
     - Core number of the request answered, with the cluster bits as the port
       set them, so [23:21] = N
   * - operation
     - [17:16]
     - Operation of the request answered
   * - status
     - [15:14]
     - 0 granted, 1 retry, 2 error (3 is not sent)
   * - position
     - [13:0]
     - The assigned position on a granted ordered switch, otherwise the
       position field of the request answered, also when the response is
       deferred


Request and grant channels
--------------------------

A request is transferred at a rising edge of ``core_clk`` at which both
``clusterN_req_valid`` and ``clusterN_req_ready`` are high. Ready comes from a
register and does not depend on valid in the same cycle. Only the transfer edge
counts, so a cluster may change or withdraw a request that has not been taken.
Each port takes at most one request a cycle. Ready is low during a core reset,
and at other times whenever the port cannot take a request.

The grant channel has no ready. A grant word is delivered in each cycle in which
``clusterN_grant_valid`` is high, and the cluster must take it in that cycle.
A cluster receives at most one grant word a cycle.

Every accepted request gets one response, which is granted, retry or error.
Most responses follow within a few cycles (see `Latency and throughput`_). An
atomic switch onto a held flow is answered later, when the flow is handed over to
the core. An ordered release of a position that is not yet the oldest is also
answered later, when that position becomes the oldest. A core reset drops all
requests in flight without a response.

A retry or an error changes no state in the arbiter. A retry tells the core to
send the request again later. It is never queued inside the arbiter, so a full
flow table cannot hold back the release that would free an entry.


Flows and operations
--------------------

Each slice processes one request a cycle, in the order in which the requests
reach it. A request sees the effect of all requests that the same slice
processed before it, including one processed in the cycle just before. An
untagged request stores nothing. An atomic or ordered switch onto a tag that the
slice does not hold allocates a flow-table entry, and the entry is freed when
the flow has no holder left (atomic) or no position out (ordered). The flow
table of each slice has ``FLOW_ENTRIES`` entries, 43 in this design.

The slice compares the request with the stored state in the order of the rows
of the tables below and applies the first row whose condition holds. Two checks
come first for all requests:

#. A request with type 3 or operation 3 is answered error.
#. A request with type 1 or 2 whose tag is held in the slice with the other type
   is answered error.


Untagged flows
~~~~~~~~~~~~~~

An untagged request (type 0) concerns no flow and does not look at the flow
table. A switch and a release are granted at once, and an early release is
answered error. The tag still chooses the slice that answers.


Atomic flows
~~~~~~~~~~~~

An atomic flow (type 2) has one holder at a time. Cores that switch onto a held
flow wait in a first-in first-out list and are given the flow in that order.
Each core has one waiter slot for an atomic switch in each slice.

.. list-table:: Atomic switch (type 2, operation 0)
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Outcome
   * - The core already waits on an atomic flow in this slice
     - Error
   * - The core holds the flow
     - Error
   * - Another core holds the flow
     - The core is appended to the flow's waiter list. No response now. The
       switch is granted when the flow is handed to the core.
   * - The tag is not held and the table is full
     - Retry
   * - The tag is not held
     - An entry is allocated with the core as holder. Granted.

.. list-table:: Atomic release (type 2, operation 1)
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Outcome
   * - The tag is not held
     - Error
   * - The core is not the holder
     - Error
   * - The flow has waiters
     - Hand-over. The release is granted, the first waiter becomes the holder
       and its queued switch is granted in the same cycle.
   * - The flow has no waiters
     - The entry is freed. Granted.

An atomic early release (type 2, operation 2) is answered error.

In a hand-over the slice writes both responses into its grant queue in one
cycle. When both go to the same cluster they arrive in two different cycles, in
either order. A core that becomes the holder leaves the waiter list, so its
waiter slot in that slice is free again.


Ordered flows
~~~~~~~~~~~~~

An ordered flow (type 1) hands out order positions to the switches that enter
it and lets work leave in position order. Positions are 14-bit numbers that
count modulo 2^14. Each flow keeps an order window with these fields:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - oldest
     - The oldest position that has not retired
   * - count
     - The number of positions out (0 to 16), which are oldest to oldest + count - 1
   * - early
     - One bit for each position out that was released early
   * - parked
     - One bit for each position out whose release waits for its turn

A position *p* is in the window when (*p* - oldest) mod 2^14 < count.

.. list-table:: Ordered switch (type 1, operation 0)
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Outcome
   * - The tag is not held and the table is full
     - Retry
   * - The flow has 16 positions out
     - Retry
   * - The tag is not held
     - An entry is allocated with oldest = 0 and count = 0, then as in the next row
   * - Otherwise
     - Granted with position oldest + count (mod 2^14). Count rises by one.

A release retires a position. When the oldest position retires, the oldest
pointer moves on past it and then past each following position that was
released early, and count falls by the number of positions passed. The entry is
freed when count reaches zero. If the pointer stops on a parked position, the
slice replays the parked release (see `Parked releases and replay`_).

.. list-table:: Ordered release of position *p* (type 1, operation 1)
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Outcome
   * - The tag is not held
     - Error
   * - The core already has a parked release in this slice
     - Error
   * - *p* is not in the window
     - Error
   * - *p* was released early or is parked
     - Error
   * - *p* is the oldest
     - *p* retires and the pointer advances. Granted.
   * - Otherwise
     - *p* is parked and the core's release waits. No response now.

.. list-table:: Ordered early release of position *p* (type 1, operation 2)
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Outcome
   * - The tag is not held
     - Error
   * - *p* is not in the window
     - Error
   * - *p* was released early or is parked
     - Error
   * - *p* is the oldest
     - *p* retires and the pointer advances, as for a release. Granted.
   * - Otherwise
     - *p* is marked early. Granted at once.

An early release lets a core leave the flow at once, while the flow's order is
kept for the cores that release normally. Its grant says nothing about older
positions. A release grant for *p* means that all positions older than *p* have
retired.


Parked releases and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~

A parked release is held in the core's release slot of the slice's waiter table,
which holds one release for each core. When the oldest pointer stops on a parked
position, the slice replays that core's release. The replay is processed as a
release of the oldest position. It retires the position, writes the parked
core's release grant (with the parked position in the position field), frees the
core's release slot and advances the pointer again. A run of parked positions is
therefore drained one replay at a time, and each replay is granted.

The replay is processed after the requests that reached the slice by the end of
the cycle in which the retiring request was processed, and ahead of all later
ones. The retiring request is the release that moved the pointer, or in a run
the replay before. Uncontended, a request taken by its port up to two cycles
after the release is processed before the replay. In a run, at most one
external request is processed between two replays. While a replay is due, the
slice takes no request from the request allocator, so a replay can delay the
external requests that wait for its slice. The port's ready stays high while its
queue has room.

For example, core 0 holds position 0 of ordered flow T and core 1's release of
position 1 is parked. Core 0's release of 0 is taken at edge 0, and another core
of the same cluster switches onto T, with no other traffic for T's slice. If the
port takes the switch at edge 1 or 2, the switch gets position 2 and the replay
then retires position 1. If it is taken at edge 3 or later, the replay has
already freed T's entry, and the switch allocates a new one and gets position 0.

Nothing else can retire a parked position, because a release or early release of
it from any core is answered error.


Outstanding requests of one core
--------------------------------

A core may have at most one switch and one release or early release outstanding
at a time. A request is outstanding from its transfer until its response has
been delivered. The two may go to the same slice or to different slices, and the
operation echoed in the grant tells their responses apart. A tag switch from one
flow to another is a release of the old flow and a switch onto the new one, and
the core may send both before either is answered.

The waiter table lets one core wait on an atomic flow and have a parked ordered
release in the same slice at the same time, because these use different slots.
The slices detect a breach of the rule in two cases only. An atomic switch from
a core that already waits in the same slice is answered error, whatever its tag,
and so is a second ordered release (operation 1) while the core has one parked
in the same slice. Other breaches go undetected. The arbiter still answers each
request once, but the core cannot tell the responses apart.


Order
-----

The arbiter keeps these orders:

* Requests from one cluster to one slice reach the slice in the order in which
  the port took them.
* A slice processes its requests one at a time in arrival order. A replay takes
  its place among them as `Parked releases and replay`_ states.
* An atomic flow is handed to its waiters in the order in which their switches
  reached the home slice.
* An ordered flow assigns positions in the order in which the switches reached
  the home slice, and grants normal releases in position order.
* Responses from one slice to one cluster arrive in the order in which the slice
  wrote them.

The order is free in these cases:

* Requests from different clusters that compete for one slice. Each slice's
  request allocator takes one a cycle in round-robin order.
* Responses from different slices to one cluster. Each cluster's grant allocator
  takes one a cycle in round-robin order.
* The two responses of a hand-over when both go to the same cluster.
* A core's release of one flow and its switch onto another. Their responses can
  arrive in either order.

Switches from different cores onto one flow are ordered by their arrival at the
flow's home slice, and by nothing else. The arbiter does not carry the order of
an old flow into a new one. Suppose core 1 (cluster 0) holds position 0 and core
9 (cluster 1) holds position 1 of ordered flow A, and both move on to atomic flow
C. Core 1's release of A is granted first and it then sends its switch onto C.
Core 9's release is granted next, and it also switches onto C. Core 1's switch
can still wait behind other requests in cluster 0's queue or lose an allocation
cycle, while core 9's switch reaches C's slice first. Core 9 then holds C first.
A system that needs A's order kept in C has to arrange it in the cores.

The arbiter does not detect deadlock between atomic flows. If core 1 holds
atomic flow X and waits for Y while core 9 holds Y and waits for X, neither
switch is ever answered. Avoiding such cycles is the cores' responsibility.

A core that holds positions in two ordered flows at once can deadlock in the same
way, because it has only one release outstanding. Suppose core a takes position 0
of X and position 1 of Y, and core b takes position 1 of X and position 0 of Y. Core
b releases position 1 of X and parks behind a, and core a releases position 1 of Y
and parks behind b. Neither core may send another release, so neither parked
release is ever granted. The arbiter does not detect this either. A core that holds
one flow at a time, releasing the old flow before it switches onto the next, never
meets either deadlock.


Examples
--------

Ordered flow
~~~~~~~~~~~~

Four cores enter ordered flow T, which is not yet held, and then leave it. The
table shows each request in the order in which T's home slice processes it, its
response and the window afterwards. The bits of early and parked are listed by
position.

.. list-table::
   :header-rows: 1
   :widths: 6 28 22 10 8 13 13

   * - Step
     - Request
     - Response
     - oldest
     - count
     - early
     - parked
   * - 1
     - core 5 switch
     - granted, position 0
     - 0
     - 1
     -
     -
   * - 2
     - core 12 switch
     - granted, position 1
     - 0
     - 2
     -
     -
   * - 3
     - core 20 switch
     - granted, position 2
     - 0
     - 3
     -
     -
   * - 4
     - core 33 switch
     - granted, position 3
     - 0
     - 4
     -
     -
   * - 5
     - core 20 early release of 2
     - granted, position 2
     - 0
     - 4
     - 2
     -
   * - 6
     - core 33 release of 3
     - none yet
     - 0
     - 4
     - 2
     - 3
   * - 7
     - core 12 release of 1
     - none yet
     - 0
     - 4
     - 2
     - 1, 3
   * - 8
     - core 20 release of 2
     - error
     - 0
     - 4
     - 2
     - 1, 3
   * - 9
     - core 5 release of 0
     - granted, position 0
     - 1
     - 3
     - 2
     - 1, 3
   * - 10
     - replay of core 12's release of 1
     - granted, position 1
     - 3
     - 1
     -
     - 3
   * - 11
     - replay of core 33's release of 3
     - granted, position 3
     -
     - 0
     -
     -

At step 8, core 20 releases position 2 again, which was released early at step
5, so the request is an error and changes nothing. At step 9, position 0 retires
and the pointer stops at position 1, which is parked, so the slice replays core
12's release. That replay retires position 1, passes the early-released position
2 and stops at position 3, which is parked in turn. The second replay retires
position 3 and count reaches zero, so T's entry is freed. A switch onto T after
that allocates a new entry and gets position 0 again. Core 20's early release
was granted at step 5, before positions 0 and 1 had retired.

A release of position 4 at any step above is an error, because position 4 is not
in the window. A fifth switch at step 5 would get position 4.


Atomic hand-over
~~~~~~~~~~~~~~~~

Three cores share atomic flow X, which is not yet held.

.. list-table::
   :header-rows: 1
   :widths: 8 32 40 20

   * - Step
     - Request
     - Responses
     - Holder, waiters
   * - 1
     - core 3 switch
     - core 3 switch granted
     - 3
   * - 2
     - core 17 switch
     - none yet
     - 3, then 17
   * - 3
     - core 40 switch
     - none yet
     - 3, then 17, 40
   * - 4
     - core 17 release
     - core 17 release error
     - 3, then 17, 40
   * - 5
     - core 3 release
     - core 3 release granted, core 17 switch granted
     - 17, then 40
   * - 6
     - core 17 release
     - core 17 release granted, core 40 switch granted
     - 40
   * - 7
     - core 40 release
     - core 40 release granted
     - entry freed

At step 4, core 17 is only a waiter, so its release is an error. Its switch stays
queued and is granted at step 5.


Hash
----

The port chooses the home slice of a request from its tag and the active seed.
Slice number bit *i* (*i* = 0, 1, 2) is the parity of the tag under mask *i*:

.. code-block:: text

   slice[i] = ^(tag & mask_i)

   mask_0 = { seed[31:3],                 3'b001 }
   mask_1 = { rotate_left(seed, 11)[31:3], 3'b010 }
   mask_2 = { rotate_left(seed, 22)[31:3], 3'b100 }

Bits [2:0] of mask *i* have only bit *i* set, so the three masks are linearly
independent whatever the seed. The hash is therefore a map of full rank from
tags to slices, and uniformly random tags load the eight slices evenly. Because
the seed chooses the masks, a new seed changes which tags share a slice, not
only the slice numbers.

The default seed is ``32'h9E37_79B9``, which gives these masks:

.. list-table::
   :header-rows: 1

   * - Mask
     - Value
   * - mask_0
     - ``32'h9E37_79B9``
   * - mask_1
     - ``32'hBBCD_CCF2``
   * - mask_2
     - ``32'h6E67_8DDC``

With the default seed, tag ``32'h0000_0001`` goes to slice 1, tag
``32'h0000_0100`` to slice 5, tag ``32'h1234_5678`` to slice 4 and tag
``32'hDEAD_BEEF`` to slice 3.


Configuration ring
------------------

The ring carries frames through nine nodes on ``ring_clk``. A frame enters at
``ring_in``, passes the top node and the nodes of tiles 0 to 7 in that order, and
leaves at ``ring_out``. Each node holds a frame for one ring clock. A frame taken
from ``ring_in`` at one ``ring_clk`` edge can be taken from ``ring_out`` at the
ninth edge after it. The ring takes one frame a cycle.

.. list-table:: Ring frame, ``ring_in_data`` and ``ring_out_data``
   :header-rows: 1
   :widths: 16 10 74

   * - Field
     - Bits
     - Meaning
   * - write
     - [27]
     - 1 write, 0 read
   * - done
     - [26]
     - 1 once a node has answered the frame
   * - hops
     - [25:22]
     - Nodes still to pass before the addressed node
   * - address
     - [21:16]
     - Register address in the addressed node
   * - data
     - [15:0]
     - Write data, or read data once answered

Each node treats a valid frame as follows:

* A frame with done set is passed on unchanged.
* A frame with hops not zero is passed on with hops reduced by one.
* A frame with hops zero is answered here and passed on with done set. A write
  stores its data in the addressed register and is passed on with its data
  unchanged. A read is passed on with the register's value in the data field.

The top node is reached with hops 0 and tile *t* with hops *t* + 1. A frame
sent with hops 9 or more is answered by no node and leaves with done clear and
hops reduced by nine. Writes to read-only or unmapped addresses are ignored, and
reads of unmapped addresses return zero.

Frames are answered in the order in which they are sent, so a read that follows
a write to the same register in a later frame returns the written value.

.. list-table:: Top node registers (hops 0)
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Register
     - Access
     - Reset
     - Contents
   * - 0x00
     - SEED_LO
     - rw
     - 0x79B9
     - Seed bits [15:0]
   * - 0x01
     - SEED_HI
     - rw
     - 0x9E37
     - Seed bits [31:16]
   * - 0x02
     - SNAPSHOT
     - rw
     - 0x0001
     - A write of any value requests a snapshot, and its data is ignored.
       Read bit 0 is 1 when no snapshot is in flight or waiting. Read bit 1,
       LANDED, is 1 when the node's snapshot registers hold a snapshot that
       landed since the last ring reset, and 0 from a ring reset until the
       node's next snapshot lands (*Snapshots*). Bits [15:2] read 0. LANDED
       was added in release 1.4; up to release 1.3 bit 1 reads 0
   * - 0x03
     - ACTIVE_SEED_LO
     - r
     - 0
     - Snapshot of the active seed, bits [15:0]
   * - 0x04
     - ACTIVE_SEED_HI
     - r
     - 0
     - Snapshot of the active seed, bits [31:16]
   * - 0x05
     - ACCEPTED
     - r
     - 0
     - Snapshot of the number of requests taken by all eight ports, 16 bits,
       wrapping. ACCEPTED counts the requests taken at edges before the one
       that begins the capture cycle (*Peak entries*)
   * - 0x06
     - REVISION
     - r
     - the release
     - The release of the layout, major number in bits [15:8] and minor
       number in bits [7:0]: 0x0103 in release 1.3 and 0x0104 in release
       1.4. Added in release 1.3; up to release 1.2 the address is unmapped
       and reads zero

.. list-table:: Tile node registers (hops 1 to 8)
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Register
     - Access
     - Reset
     - Contents
   * - 0x02
     - SNAPSHOT
     - rw
     - 0x0001
     - As in the top node, LANDED included: each node's LANDED follows that
       node's own snapshots
   * - 0x03
     - ENTRIES
     - r
     - 0
     - Snapshot of the number of flow-table entries in use
   * - 0x04
     - GRANTS
     - r
     - 0
     - Snapshot of the number of granted responses, 16 bits, wrapping
   * - 0x05
     - RETRIES
     - r
     - 0
     - Snapshot of the number of retry responses, 16 bits, wrapping
   * - 0x06
     - ERRORS
     - r
     - 0
     - Snapshot of the number of error responses, 16 bits, wrapping
   * - 0x07
     - PEAK_ENTRIES
     - r
     - 0
     - Snapshot of the largest number of flow-table entries in use in any
       core clock cycle of the window that the snapshot closes (*Peak
       entries*). Added in release 1.2; up to release 1.1 the address is
       unmapped and reads zero

The counts start from zero at a core reset. The response counts include the
deferred responses and the replays, each counted once by the slice that writes
it. The Reset column gives the value after a ring reset.


Snapshots
~~~~~~~~~

The status values live in the core clock domain, and the ring reads them as a
snapshot. A write to a node's SNAPSHOT register sends a request across to the
core domain, which captures that node's values in one core clock cycle and sends
them back. When they arrive, the node's snapshot registers all change in one
ring clock cycle and SNAPSHOT bit 0 returns to 1. Software writes SNAPSHOT, reads
it until bit 0 is 1, and then reads the snapshot registers. The values of one
snapshot are consistent with each other. Snapshots of different nodes are taken
at different times. The node sends its request at the ``ring_clk`` edge that
takes the SNAPSHOT write, or for a waiting request at the edge after the
previous snapshot lands. With both clocks at their rated frequencies, a snapshot
lands at the third ``ring_clk`` edge after the node sends its request.

A read of a snapshot register while a snapshot is in flight returns the previous
snapshot. A write to SNAPSHOT while a snapshot is in flight requests one more
snapshot, which starts when the current one has landed. Further writes before
that add nothing. Bit 0 reads 1 only when no snapshot is in flight or waiting. A
snapshot taken during a core reset completes and shows the cleared counts, once
the slice has been held in reset for one core clock cycle: a capture in the
first cycle of the reset still shows the counts of that cycle. The top node's
ACCEPTED clears one cycle later, with the ports, so a top-node capture in the
first two cycles of the reset still shows the number of requests taken before
the reset. A ring reset abandons a snapshot in flight, and the snapshot
registers then read zero until the next snapshot lands.

A snapshot whose counts are zero reads like no snapshot at all, so SNAPSHOT bit
1, LANDED, tells them apart. A ring reset clears LANDED. It is set at the
``ring_clk`` edge at which the node's snapshot registers load, the edge at which
bit 0 returns to 1 unless another request is waiting, and it stays set through
core resets and later snapshots until the next ring reset. A read answered at
that edge still returns the value before it, as for the snapshot registers. So:

* After a ring reset, LANDED reads 0, and the snapshot registers read zero.
* Once the node's first snapshot after the ring reset lands, LANDED reads 1,
  and the snapshot registers hold that snapshot, even if its counts are all
  zero.
* A snapshot taken during a core reset lands as any other does, and sets
  LANDED.
* A ring reset that abandons a snapshot in flight leaves LANDED at 0 until a
  snapshot requested after the ring reset lands.
* Setting LANDED needs no write beyond the one that requests the snapshot, and
  a write to SNAPSHOT never clears it.

Software that polls bit 0 after a write can read both bits in one frame: the
value 0x0003 means that the snapshot requested has landed. LANDED was added in
release 1.4. Up to release 1.3 bit 1 of SNAPSHOT reads 0 in every node, so
software that must run on both tells a release 1.3 die by REVISION (*Revision*).


Peak entries
~~~~~~~~~~~~

PEAK_ENTRIES of a tile node gives the high-water mark of the tile's flow table
between two snapshots of that node, which ENTRIES, a single sample, does not.
Release 1.2 added it. Up to release 1.1, address 0x07 of a tile node is unmapped
and reads zero. The top node has no such register, and its address 0x07 reads
zero in every release.

The count of a core clock cycle is the number of flow-table entries in use
during that cycle: those allocated at an earlier rising edge of ``core_clk`` and
not freed at an earlier one. The core side captures a snapshot in one core clock
cycle, its capture cycle. ENTRIES takes the count of the capture cycle, and
PEAK_ENTRIES the largest count of the cycles of the window that the capture
closes. That window runs from the capture cycle of the node's previous capture,
included, to this capture cycle, included. Each capture therefore closes one
window and opens the next, which starts from the count in use at that capture.
Before the first capture after a core reset, the window starts at the end of the
reset, as below.

The capture cycle is not tied to a port. It begins two to three ``core_clk``
edges after the ``ring_clk`` edge at which the node sends the request
(*Snapshots*). Exact values are therefore known from the ports only while the
table holds still around the capture. At any time these hold: ENTRIES is at most
PEAK_ENTRIES, which is at most 43, and with no reset between two snapshots of a
node, the second one's PEAK_ENTRIES is at least the first one's ENTRIES.

So a snapshot's PEAK_ENTRIES is never below its ENTRIES and never above 43, the
size of the table. An entry counts in every cycle in which it is in use, so an
entry allocated and freed again between two captures, even in one cycle of use,
raises PEAK_ENTRIES to the count of that cycle.

A core reset clears the count and the window at the end of each core clock
cycle in which the slice is held in reset. The slice is held in reset from the
first ``core_clk`` edge after ``core_rst_n`` falls (*Resets*). The largest count of a window that is
open when a core reset begins is lost. A capture in a later cycle of the reset
shows ENTRIES and PEAK_ENTRIES zero, and the first capture after the reset
shows the largest count since the reset ended. A capture in the first cycle of
the reset still shows that cycle's count and the window before it, as ENTRIES
does.

The capture of a snapshot that a ring reset abandons closes a window, and so
does the capture that a ring reset itself causes when it returns the request
toggle from 1 to its reset value of 0, which happens after an odd number of
snapshots of the node. The values of these captures are never shown. Such
captures take place within two ``ring_clk`` cycles and three ``core_clk``
cycles of the ring reset's start, and a ring reset lasts at least four
``ring_clk`` cycles. The first snapshot after a ring reset therefore covers at
least every cycle from the ring reset's release to its own capture, and at most
every cycle since the last capture before the ring reset. Software that needs
the peak across a ring reset can't have it, and software that needs a known
start takes one snapshot after each ring reset and discards its PEAK_ENTRIES. A
ring reset leaves the core side's count and window as they are, and
PEAK_ENTRIES reads zero after it until the next snapshot lands, as the other
snapshot registers do.


Revision
~~~~~~~~

REVISION of the top node names the release of the function that a die carries.
Its value is set in the layout, not by a register, so a ring reset, a core reset
and writes leave it as it is, and it reads the same in every cycle. Each of its
sixteen bits comes from its own pair of tie cells, and a later release that
changes metal and vias alone sets the bits to its own number (see
*Keitele-TSA integration notes*). Release 1.3 reads 0x0103 and release 1.4
0x0104. Release 1.5 is a new layout of release 1.4's function and reads 0x0104
as well, since software sees no difference between the two. Up to release 1.2
address 0x06 of the top node is unmapped and reads zero, and the tile nodes'
address 0x06 is ERRORS in every release.


Seed
~~~~

The hash uses the active seed, which is held in the core clock domain. A write
to SEED_LO or SEED_HI stores its half and then sends the whole 32-bit seed
register to a pending copy in the core domain. Each write is sent by itself and
reaches the pending copy within a ring clock cycle while ``core_clk`` runs.
After writes in consecutive cycles the pending copy therefore holds the last
value. A write, or the release of a ring reset, while ``core_clk`` is stopped
may not reach the pending copy, so software writes the seed again once
``core_clk`` runs. The active seed is loaded from the pending copy in each cycle
in which the core logic is in reset, and a new seed takes effect at the next
core reset. A seed that reaches the pending copy in the last cycles of a core
reset is taken or not, but the active seed is always one whole value. A seed is
changed by writing both halves, waiting at least two ring clock cycles, and then
asserting the core reset. A top-node snapshot returns the active seed, so the
change can be checked.

A ring reset returns SEED_LO and SEED_HI to the default seed and sends the
default to the pending copy as a write does, once the ring reset has been
released. The active seed changes only at the next core reset.


Resets
------

Each clock domain has a reset of its own, and either can be used alone. While
``core_rst_n`` is low, ``clusterN_req_ready`` and ``clusterN_grant_valid`` are
low, and while ``ring_rst_n`` is low, ``ring_out_valid`` is low. These outputs
fall as soon as the reset port falls, without waiting for a clock edge, so no
port takes a transfer at any edge while the logic behind it is in reset. A reset
is released through a two-flop synchronizer. The tiles leave reset one clock
cycle after the synchronizer, and the ports, the allocators and the top ring node
one cycle later, so the logic behind a port is out of reset before the port is.
Because the reset reaches the logic through these registers, a reset must stay
low for at least four rising edges of its clock, with the clock running.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - During the reset
     - After the release
   * - ``core_rst_n`` alone
     - Flow tables, waiter tables, queues, allocator pointers and counts are
       cleared. Requests in flight are dropped without a response, so all flows
       are left with no holder and no positions out. Ready and grant valid are
       low. The active seed follows the pending copy. The ring goes on answering
       frames.
     - Ready rises when the ports leave reset. The first request taken is
       processed like any other, against an empty flow table.
   * - ``ring_rst_n`` alone
     - The ring nodes are cleared and their registers take their reset values.
       Frames in flight are dropped, ``ring_in`` frames are ignored and
       ``ring_out_valid`` is low. Cluster traffic goes on with the active seed.
     - The default seed is sent to the pending copy. The top node takes frames
       from the fifth ``ring_clk`` edge after ``ring_rst_n`` rises. A frame
       offered earlier may be dropped.

The ring has no ready, so the ring's count of edges is part of the interface.
The cluster ports signal the end of a core reset through ready instead, and a
cluster waits for ready rather than counting edges.

The pending copy of the seed has no reset. At power-up, the ring reset must be
released while the core reset is still asserted, and the core reset must be held
for at least ten ``ring_clk`` cycles after ``ring_rst_n`` rises so that the
default seed reaches the active seed.


Test
----

The block is full scan. All registers except the flops of the two reset
synchronizers are scan flops, and all clock gates are forced open while
``scan_en`` is high. Chains are kept within one clock domain.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 50

   * - ``scan_in`` and ``scan_out`` bit
     - Clock
     - Chain
   * - 8 *t* + *c* (*t*, *c* = 0 to 7)
     - ``core_clk``
     - Core chain *c* of tile *t*
   * - 64 to 67
     - ``core_clk``
     - Core chains of the top's own registers
   * - 68
     - ``ring_clk``
     - Ring chain through the ring nodes of tiles 0 to 7 and the top node

The chains are stitched in the layout. In the RTL ``scan_in`` is not read and
``scan_out`` is zero.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Clocks
     - ``test_mode``
     - ``scan_en``
   * - func
     - ``core_clk`` 1.176 ns, ``ring_clk`` 10 ns
     - 0
     - 0
   * - shift
     - both 10 ns
     - 1
     - 1 to shift, 0 to capture

With ``test_mode`` high, each reset synchronizer passes its reset port straight
through, so the tester controls the resets directly.


Latency and throughput
----------------------

An uncontended request is answered six ``core_clk`` cycles after the edge at
which its port takes it. If a request is taken at edge 0, the grant output
register loads its response at edge 6, and the cluster takes it at edge 7. We
count this as a round trip of six cycles. The specification's bound for this
round trip is ten cycles, registered ports included. A request waits longer when
it competes with other clusters for a slice, when its response competes with
other slices for the cluster's grant channel, or when its slice holds ready low.
Deferred responses have no bound.

Each port takes up to one request a cycle, each slice processes one a cycle and
each cluster receives one grant word a cycle. With flows hashed uniformly the
arbiter must sustain at least four grants a cycle in total.


Release notes
-------------

Changes of this interface by release. Each release keeps every behaviour of the
one before it that is not listed here.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Change
   * - 1.2
     - PEAK_ENTRIES at address 0x07 of each tile node (*Peak entries*). Up to
       release 1.1 the address is unmapped and reads zero.
   * - 1.3
     - REVISION at address 0x06 of the top node, reading 0x0103 (*Revision*).
       Up to release 1.2 the address is unmapped and reads zero.
   * - 1.4
     - SNAPSHOT bit 1, LANDED, in every node, the top node and the eight tile
       nodes (*Snapshots*). Up to release 1.3 bit 1 reads 0. REVISION reads
       0x0104. Release 1.4 is a change of metal and vias on release 1.3's
       layout, so a die of release 1.3 keeps reading bit 1 as 0 and REVISION as
       0x0103.
   * - 1.5
     - No change. Release 1.5 lays release 1.4's function out again, and
       REVISION reads 0x0104 as in release 1.4 (*Revision*).
