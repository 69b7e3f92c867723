Keitele-TSA design review
=========================

The plan of Keitele-TSA was reviewed before design work by working concrete
cases through it and recomputing its budgets. Each finding below comes with the
case that fails. The plan was changed for each of them, and R5 was fixed in part
for the reason given. The last column names the test or run that covers the
finding, and the tests and checks named there passed. Bench runs are named by
their ``test=`` argument. The message model and the pipeline model of the slice
(``make model``) and the Python model (``make model-python``) are described in
*Models*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A four-entry grant queue gave ready from its occupancy alone. With three
       requests past ready, an atomic hand-over writes two responses while the
       cluster's grant allocator serves other slices, and responses are lost.
       Replays were not held back at all.
     - serious
     - Eight-entry grant queue run on credits. Each request past ready and each
       replay reserves two entries, and ready and replay injection need at
       least two entries free beyond the reserved ones.
     - ``test=handover``, which keeps slice 0's grant queue at its credit
       limit while eight switch grants meet on cluster 0's grant channel, and
       checks one response for each request. It catches a planted credit that
       reserves one entry a request (sign-off runs ``home_slice_faults`` and
       ``home_slice``). The
       pipeline model and the Python model check the credits, and the pipeline
       model the ready held for a waiting replay.
   * - R2
     - Core 9 switches onto ordered flows in two slices at once and receives two
       switch grants (positions 7 and 12) in either order. It cannot tell which
       position belongs to which flow.
     - serious
     - A core has at most one switch and one release or early release
       outstanding, and the grant echoes the operation.
     - ``test=directed``, with one switch and one release of a core
       outstanding in one slice and in two. Every bench run fails if a core
       issues a second request of either kind. In the message model a core's
       two responses return in either order and are told apart by the echoed
       operation.
   * - R3
     - Core 9's release of position 5 of ordered flow Y parks (oldest is 4), and
       core 9 then switches onto a held atomic flow in the same slice. One waiter
       entry cannot hold both, so either the switch is refused or the parked
       release is lost.
     - serious
     - Each waiter entry has a switch slot and a release slot.
     - ``test=directed``, with this sequence. The pipeline model, whose
       waiter entries have both slots, with ordered and atomic flows in one
       run.
   * - R4
     - Ordered flow A has positions 0 (core a) and 1 (core b). Core b releases
       1 and parks, then core a early-releases 0, which only marked it. The
       oldest pointer stays at 0 and core b is never answered.
     - serious
     - An early release of the oldest position retires it as a release does.
     - ``test=directed``, with an early release of the oldest position, which
       catches a planted retirement that stops at early-released positions
       (``home_slice_faults``). The message model, with early releases on its
       ordered flows.
   * - R5
     - Cores at positions 0 and 1 of ordered flow A, in clusters 0 and 1, both
       switch to atomic flow C after their release grants. The switch from
       cluster 0 waits behind other requests in its queue, and the core at
       position 1 enters C first.
     - serious
     - Fixed in part. The interface states the order exactly and leaves the
       order of switches from different cores onto one flow free. Forwarding
       switches through the old flow's slice was not taken, because each switch
       would cost two slice operations, which misses four grants a cycle, and
       the spine would need eight more buses.
     - ``test=directed``, with switches from two clusters onto one flow taken
       in arrival order. The bench's model checks the exit order of every
       ordered flow in every run.
   * - R6
     - ``core_rst_n`` falls shortly before an edge while the registered ready
       is still high, and a request is taken and never answered. Tiles could
       also leave reset after the ports, and the last tile's ring node kept
       forwarding during a ring reset.
     - moderate
     - Ready, grant valid and ring output valid are gated by the asynchronously
       asserted reset, and the ports and top ring node leave reset one stage
       after the tiles.
     - ``test=core_reset`` and ``test=ring_reset``, each reset alone in
       mid-traffic at random phases with an access in the first cycle after it
       ends, also on both netlists in the sign-off gate-level runs. The
       four-state check (``check-xprop``) runs each reset alone.
   * - R7
     - Sampling the ring's seed register during a core reset is an unqualified
       32-bit crossing and can tear. A ring reset alone cleared the seed that
       the next core reset loaded. A hash of tag XOR seed only renames slices,
       so colliding tags collide under every seed.
     - moderate
     - Pending copy in the core domain, updated through the toggle handshake,
       loaded into the active seed during a core reset and readable. A ring
       reset sends the default seed like a write. The seed chooses the hash
       masks.
     - ``test=seed``, with a seed written in the last cycles of a core reset
       and after it. The Python model's reseed check, in which 12.3% of tag
       pairs that shared a slice still share one under a new seed (bound 20%).
       The sign-off crossing check of both levels.
   * - R8
     - After scan shift or power-up, a flow-table entry whose clock gate stays
       closed keeps its valid bit, tag and holder through a core reset. A later
       switch onto that tag waits for a holder that does not exist.
     - moderate
     - Each clock gate is open while its domain is in reset.
     - ``test=core_reset`` and ``test=directed`` from random register contents
       (``make sim-random-start``, three starts each), and the sign-off
       gate-level runs of every test from random and all-ones starts. A planted
       flow-table gate that stays closed in reset is caught by
       ``test=core_reset``, and by ``test=directed`` from a random start.
   * - R9
     - At least 5,200 scan flops (1,896 um2) and 18,800 other cells take at least
       2,992 um2, or 4,826 um2 at 62%, which is a tile of 87.9 by 54.9 um. Four
       such tiles with 10 um channels need at least 401 um, more than the
       370 um planned.
     - moderate
     - The outline is derived from the scan-flop count and fixed at RTL freeze.
       The plan gives tiles of about 91 to 96 by 57 to 60 um and a die of about
       391 to 408 by 155 to 160 um (estimates).
     - Run record *Flow-table size*, and the floorplan check
       (``check-targets``), which finds the 43-entry tile at 62.41%. The tile is
       105.246 by 65.880 um and the die 447.390 by 176.040 um.
   * - R10
     - A pipeline register in the spine's accept loop means a port cannot offer
       a new request until it knows the last one was taken, which halves its
       issue rate. Keeping one request a cycle would need about 10,900 flops of
       credit buffers.
     - moderate
     - No pipeline register in the spine. M6 is kept for the loop's wires so
       that it closes (about 890 ps of 1,141 ps, estimate).
     - Sign-off timing of the routed top at SS with OCV (``keitele_tsa``), in
       which the loop is the worst setup path with +116.5 ps. The flow's timing
       of the same layout (run top-final) and the flat timing check of both
       levels find +90.4 and +90.2 ps over all paths.
   * - R11
     - With uniform hashing the "all ports every cycle" workload gives each tile
       only about 0.6 lookups a cycle, so the 1.25 factor on its power does not
       cover the real peak current.
     - moderate
     - The power workload is ``test=peak``, in which each port's tags hash to a
       different slice and all lookups match. Throughput is measured in
       ``test=uniform``.
     - ``test=peak``, which fails if any port's request is not taken in a
       cycle of its window or any lookup misses. Sign-off power and IR drop of
       the tile on that window (``home_slice``, 0.131% against 1.6%) and of
       the top with each tile drawing its own run's power (``keitele_tsa``,
       0.263% against 0.8%). The Python model's peak check.


Second review
-------------

A second reading of the plan found six more cases. Each held for the plan's text and is
handled in the design as built; none needed a change once the RTL existed. The last column
names what shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Two ordered flows in one slice each reach a parked position while the grant
       queue is blocked. With one replay slot the second record overwrites the
       first, and the first flow never moves again.
     - serious
     - The slice keeps up to three replay records in a queue, and ready falls in
       the cycle a record appears, so no record is overwritten.
     - ``test=handover``, with two ordered flows and replay chains into a held
       grant queue in one slice (it does not count how often two records wait at
       once), and the parked-release sweep of ``test=directed``.
   * - S2
     - A replay and an external request enter in the same cycle and both claim the
       last two free grant-queue entries, so nine responses meet an eight-entry
       queue.
     - serious
     - Ready is held low while a replay waits or is injected, so only one of them
       reserves entries in a cycle.
     - The pipeline model's credit and input-register checks, and
       ``test=model_cases`` (replay ahead of a full input register), each also
       seen to fail on a faulty design.
   * - S3
     - With two entries reserved for each of three requests past ready and one
       response waiting, the eight-entry queue cannot take one request a cycle.
     - serious
     - Free entries count the one taken by this cycle's pop, and the request in
       update holds only as many as it wrote, so one request a cycle is sustained.
     - ``test=peak``, which fails if any port's request is refused in a cycle of
       its window, and the Python model's credit check.
   * - S4
     - At power-up the core leaves reset before the default seed crosses from the
       ring, so the active seed comes from unset flops.
     - moderate
     - The pending copy and its handshake run during a core reset, and the
       interface requires the core reset to be held ten ring cycles after the ring
       reset is released at power-up.
     - Every bench run and the gate-level runs from random starts (sign-off
       ``gatesim``) release the resets in that order; ``test=seed``.
   * - S5
     - An untagged request whose tag equals a stored flow's could be granted or
       answered with a type error, since the plan states both.
     - moderate
     - Untagged requests never look at the flow table and are granted; the type
       error applies to ordered and atomic requests only.
     - ``test=directed`` (an untagged switch on a stored ordered tag is granted).
   * - S6
     - A queued atomic switch must echo its position in its later grant, but the
       waiter slot keeps no position.
     - moderate
     - Each waiter switch slot keeps the switch's 14-bit position (896 flops a
       tile), and the deferred grant echoes it.
     - ``test=directed`` (the atomic example, whose waiting switches carry
       positions 2 and 3 and get them back).
