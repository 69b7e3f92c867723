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


Review of the implementation
----------------------------

A reading of the signed-off implementation found the cases below. Each row names what was
changed or why nothing was, and the test or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - I1
     - The mutant that clears bit 9 of a replay record's position in the third
       record slot, one edge after the record is written, survived. No ordered
       flow passed position 511, and each record was replayed in the cycle it
       was written.
     - moderate
     - An ordered flow is walked past position 512 in every slice, with the
       releases of 513 to 515 parked and replayed, which catches a record
       written without the bit. Then, in slice 0, a hand-over burst on cluster
       0's grant channel holds the slice's credits while three more records are
       written, so the third (position 517) waits in the last slot before it is
       replayed. The case relies on slice 0 having written exactly three records
       before it, which puts 517 in the last slot.
     - ``test=ring``, which fails on the mutant in the simulator; sign-off
       ``mutants`` of the tile in run release-1.0 (30 of 30 caught)
   * - I2
     - The mutant that holds body bit 11 of flow-table entry 13 at 1 survived.
       That bit is the parked flag of position oldest + 11, and no ordered flow
       in entry 13 had twelve positions out.
     - moderate
     - Thirteen flows are placed in each slice, then an ordered flow in entry 13
       with positions 0 to 11 out. The early release of position 11 must be
       granted, and the mutant answers it with an error.
     - ``test=ring``, checked on the mutant in the simulator; sign-off
       ``mutants`` of the tile in run release-1.0 (30 of 30 caught)
   * - I3
     - The mutant that drops ``~snapshot_in_flight`` from the snapshot issue
       condition of the tile's ring logic survived, and no run had a ring reset
       while a snapshot was in flight.
     - minor
     - A snapshot is in flight only while the request toggle differs from the
       answer seen, and the settled condition already requires them equal, so
       the term changes no output in a reachable state and the mutant cannot be
       caught at the ports. The race itself now runs: a ring reset lands while
       node 7's snapshot is in flight, and the snapshot registers must read zero
       until the next snapshot, as the interface specifies. Three writes must
       also take exactly one more snapshot than one write.
     - ``test=ring``; sign-off ``mutants`` of the top in run release-1.0
       (control 19 of 20, this mutant the survivor)
   * - I4
     - Two branches were never covered. The test-mode select of the reset
       synchronizers had no run with ``test_mode`` high, and the input
       register's hold branch of ``slice_input`` is not reached.
     - minor
     - A core reset with ``test_mode`` high must bring ready back within four
       edges. The hold branch needs ready and a replay injection high for one
       request, which the ready rule never allows, so it is excluded from
       coverage with that reason.
     - ``test=core_reset``; sign-off ``coverage`` of both levels in run
       release-1.0 (100% of lines and branches)
   * - I5
     - The Python model gave 4.39 grants a cycle in uniform traffic and the bench
       4.92 on the RTL. A trace of both on the same port transfers first differed
       at cycle 147, where the model's allocators took a port's head and the
       request behind it in one cycle, so one port sent up to four requests a
       cycle. The model's port also held one request fewer than the RTL's five.
     - minor
     - The model was wrong and is fixed, and now follows the RTL's trace for all
       2,354 traced cycles. It gives 4.97 against the bench's 4.92. The RTL's
       credits follow the plan's rule. The bench now keeps a count, from the
       ports alone, of the grant-queue entries and credits each slice must be
       using, and fails a run when it passes eight.
     - ``make model-python``, ``test=uniform``, and the count, which fails on the
       planted fault ``ready_ignores_credits`` (sign-off ``faults``). Subtler
       credit faults, such as reserving one entry instead of two, stay under the
       count's bound and are caught by ``test=handover`` instead.
   * - I6
     - An integrator's timer reads the top's hand-off SDC, which is a copy of the
       project's SDC and sources a helper of the sign-off command from its install
       path, so the read fails. The tile's hand-off SDC covers the functional mode
       only.
     - moderate
     - Each level's SDC of each mode is written as plain SDC from the final timing
       session, and ``make views`` reads every view back in a fresh session without
       the helper and fails on any error or unmatched object.
     - ``make views`` (read-back step), *Hand-off views*
   * - I7
     - The tile grew from 18,032 synthesized cells to 23,895 laid out, 3,466 of them
       hold buffers on scan links. Chains were ordered by place alone, so 5,510 of
       the tile's 7,985 links joined flops behind different clock gates, whose
       trees differ by up to 20 ps after the tree is built. Those links held 1,089
       of the 1,110 scan hold misses after the tree.
     - minor
     - Chains are stitched with each clock group kept together within a column
       (1,325 links between groups). The tile lays out at 21,433 cells with 925
       scan hold buffers, the top at 19,148 with 277, at the frozen outline.
     - *Scan stitching by clock group*, sign-off runs of both levels
   * - I8
     - The plan argued the flow-table size from the synthesized count, and said
       that 48 entries came nearest the planned size.
     - minor
     - The plan now argues from placed counts, by which 43 and 44 entries came
       nearest, and 44 breaks the chain limit.
     - *Flow-table size*, run tile-44-trial
   * - I9
     - In release 1.0 the cluster ports' input registers were clocked behind
       their port's gate at the tree's mean arrival, which their input budget
       counts from, with a minimum input delay of 0. Each of the 424 input bits
       took about four hold buffers (1,949 in all).
     - moderate
     - After the tree is built, each port's input gate is moved up its branch
       and held back by delay buffers, and after global routing a port too far
       ahead gets a weaker one. Its registers are clocked 25 to 38 ps ahead of
       the mean at SS, within sign-off's port window of 58.8 ps. The top's hold
       buffers on functional paths fell from 2,603 to 1,521 and on ports from
       355 to 39. The aim of a few tens was not reached, because it needs about
       60 ps of lead at SS, which the window does not leave.
     - *Clock structure and hold recovery*, run tree-1.1, sign-off ``clocks``
       and ``slack`` of the top
   * - I10
     - 925 hold buffers on the tile's scan links and 277 on the top's. Links
       between flops whose clock paths part near the root lose the 5% derates
       on the unshared part, whatever their arrivals.
     - minor
     - The chains are stitched again after the tree, each column in the tree's
       depth-first order. The tile has 245 scan hold buffers and the top 80.
       The aim of fewer than 100 in the tile was not reached: the CTS stage
       leaves 60, and the routed repair, which holds every end to 10 ps of hold
       slack, adds the rest. The tile's wire grew by about 9%.
     - *Clock structure and hold recovery*, ``make check-scan``, sign-off
       ``slack`` in shift mode
   * - I11
     - The plan had no section on the clock trees. The tile's gates stood
       beside their enable logic while their registers spread over up to 50 by
       60 um, both trees were built mostly from BUFx12f and BUFx6f, and the
       clock networks drew 41% of a tile's power and 27% of the top's own. The
       tile's registers were clocked 266.9 to 287.9 ps after its pin at SS.
     - minor
     - The plan now describes both trees. Each tile gate is placed at the
       centre of its registers, and both trees are built from BUFx4 and BUFx6f
       below a BUFx12f root. The tile's registers are clocked 217.6 to
       240.0 ps after its pin, and its clock network draws 1.021 mW instead of
       1.287 mW on the peak window, the top's 1.455 mW instead of 1.739 mW. The
       die's latest register is still at about 462 ps, above the 400 ps aimed
       at.
     - *Clock structure and hold recovery*, ``make clock-report``
   * - I12
     - The README's make table said that a release adds ``--record``, which the
       sign-off command refuses in a release. The top's thread count reached the
       tile's view rules through make's target variables.
     - minor
     - The README says what a release runs. Each level's rules carry their own
       thread count, so a stage runs at one count whichever target starts it.
     - ``make -n`` from a tile and a top target
   * - I13
     - ``make views`` read every view back but the GDS. Once it did, the top's
       GDS reached 22 nm past its outline, from cell rows on the die edge, and
       held the DEF's placement regions on a layer the kit's map lacks.
     - moderate
     - The GDS read-back checks the top cell, the outline against the LEF, the
       layers and the cells. The top's core now stops one row short of the
       south and north edges, and the merge leaves the regions out.
     - *GDS read-back of the views*, ``make views``
   * - I14
     - The four-state check ran on the synthesized netlists only, and the own
       checks wrote the kit's cell models with Yosys.
     - minor
     - The check also runs on each level's final netlist, and the cell models
       come from the synthesis tool. An unknown on an asynchronous reset pin is
       not seen by either set of models, which the checks' README states.
     - *Four-state run of the final netlists*, ``make check-xprop``
   * - I15
     - Stitching the chains again after the tree moved the input of a repair
       buffer that carried chain 65's scan output and also drove 18 pins of the
       top's logic, so that logic saw another flop's value. The ``test=peak``
       workload on the final netlist failed at cycle 151.
     - serious
     - The new stitching moves only the first pin, walking back from the scan
       output port, that sits on a net other loads share. The workload passes
       on the final netlists again.
     - Sign-off ``power`` of the top, ``make ir``, *Clock structure and hold
       recovery*


Release 1.2 change order
------------------------

The interface text of PEAK_ENTRIES and the plan's section on the change order
were read against the requirements before the RTL changed, with the cases
worked through a two-clock simulation of the changed status and ring modules
and a reference model of the window over 400,000 cycles with random core
resets. E7 was found later, by the equivalence run of the changed layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The release 1.1 bench reads tile addresses from 0x07 up as unmapped
       and expects zero. On the changed RTL, 3 of 40 ``test=random`` seeds
       failed ("node 2 register 07 read 0008, expected 0000"), the two seeds
       that the bench runs passed, and no case read PEAK_ENTRIES.
     - serious
     - The change order's bench (``eco/tb``) starts the unmapped range at 0x08
       for tile nodes, its model answers 0x07, every status check reads it,
       and new cases fill and drain the table, reset the core in mid-window
       and reset the ring with a snapshot in flight.
     - ``test=directed``, ``test=core_reset``, ``test=ring_reset`` and the
       status checks of every run, on ``home_slice-eco`` and
       ``keitele_tsa-eco``; the planted faults ``peak_*``
   * - E2
     - A ring reset returns the request toggle to 0. After an odd number of
       snapshots that is a change, so the core captures once more and a
       window closes unseen: entries going 0, 10, 2 and then a ring reset
       give PEAK_ENTRIES 2 after an odd count of snapshots and 10 after an
       even one.
     - moderate
     - Specified: the first snapshot after a ring reset covers at least the
       cycles since the ring reset's release and at most those since the
       last capture before it, and software that needs a known start takes
       one snapshot after each ring reset. The toggle is not changed, since
       holding it through a ring reset would leave the loop without a reset
       value in four-state simulation.
     - ``test=ring_reset``, which resets the ring with slice 5's snapshot in
       flight and checks the bounds on the next snapshot. No case sets the
       two parities side by side.
   * - E3
     - The capture cycle is tied to no port, so a bench that sees only ports
       can't predict exact values under traffic, and the text gave no bound
       to check instead.
     - moderate
     - The interface states when the capture falls (two to three ``core_clk``
       edges after the node sends the request) and the invariants that hold
       at any time: ENTRIES at most PEAK_ENTRIES, at most 43, and a later
       snapshot's PEAK_ENTRIES at least an earlier one's ENTRIES with no
       reset between.
     - The bench's status checks in every run
   * - E4
     - "The first cycle of the reset" named the slice's own reset, which no
       port shows.
     - minor
     - The interface ties it to the first ``core_clk`` edge after
       ``core_rst_n`` falls.
     - ``test=core_reset``
   * - E5
     - The text placed the captures that a ring reset causes "within a few
       core clock cycles" of its start; the toggle returns only at the
       second ``ring_clk`` edge. The plan still spoke of a 6-bit comparison.
     - minor
     - Both corrected (two ``ring_clk`` and three ``core_clk`` cycles; 7
       bits).
     - Reading of the text
   * - E6
     - The change order named no configuration for the top, so the top's
       sign-off of release 1.2 would have timed the release 1.1 tile, and
       the block's scan figures (988 flops a core chain, 839 on chain 68)
       were release 1.1's.
     - moderate
     - ``keitele_tsa-eco`` takes the changed tile's views, and the
       integration notes give the new chain lengths.
     - Sign-off of ``keitele_tsa-eco``, ``make check-eco`` (chain 68 of 895
       flops, every chain at most 1,000)
   * - E7
     - The first patch clocked each new flop from the nearest flop's leaf
       net. For ``u_status.held_peak[0]`` that was a flow-table entry's
       gated clock, so the register loaded only when that entry did, and
       the changed tile's netlist was not equivalent to the changed RTL.
     - serious
     - A new flop takes the clock of the nearest flop whose clock comes from
       the same source as in synthesis, the clock port or the same clock
       gate, traced back through the tree's buffers.
     - ``make equiv-home_slice-eco``, sign-off ``equiv`` and ``rtl`` of
       ``home_slice-eco``

Release 1.3 base for metal-only changes
---------------------------------------

The interface text of REVISION and the plan's section on the fold, the spares and
the revision cells were read against the requirements before the layouts of
release 1.3 were run to sign-off, with the tile's first placement and routing
with spares, release 1.2's top layout and its global-route congestion, a
synthesis of the whole top, and a small layout run of the revision pairs through
design repair, tie repair and timing repair.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - The top's end clusters stood 12 um from the die edges. The cluster
       ports' registers are fenced in bands 17.4 to 18.2 um deep there, under
       83 pins a port, and release 1.2's global route was full in gcells at
       x 16 um (west) and x 431 um (east). A change order that used an end
       cluster would have had to route through the top's fullest tracks.
     - serious
     - No cluster stands in the bands. A column of four clusters stands 22 um
       from each die edge, so that the bands' registers stay within 20 um of
       a spare. The top has 45 clusters.
     - ``make check-spares`` on the final top (worst register and the
       clusters' places in its report)
   * - B2
     - The spare count was set by reach alone. Release 1.2's change order
       (21 flops, 140 gates, 18 of them AO32) in the tile's status and ring
       logic finds 11 spare flops and five or six of each complex gate
       within 20 um.
     - moderate
     - The plan states the target of a metal-only fix, a few gates and at most
       a few registers in one place, which the six nearest clusters hold. A
       change as large as release 1.2's is a change order with new cells.
     - Plan, *Spare cells*
   * - B3
     - Nothing showed that the revision pairs survive the layout as pairs. A
       tie repair that parts a fixed tie cell's loads, or a netlist that ties
       a multiplexer input to a new tie cell, would still read 0x0103 in
       every functional check, and the bits could no longer be set by metal.
     - serious
     - ``make check-spares`` reads the value off the pairs in the top's final
       layout and fails unless each of the 32 cells is fixed, each pair is
       abutted with its high cell on the west, and exactly one cell of each
       pair drives its bit's net, which has no other driver.
     - ``make check-spares``, and its cases of a folded bit, a pair that
       drives two nets and a split pair (``make check-spares-cases``)
   * - B4
     - The interface sent the reader to the integration notes for setting the
       bits, which said nothing about revision, spares or metal changes.
     - minor
     - The integration notes list the revision pairs and the clusters, and
       give the steps of a bit change.
     - *Keitele-TSA integration notes*
   * - B5
     - The plan let a used spare flop stay out of scan, while the interface
       makes every register but the reset synchronizers' flops a scan flop.
     - minor
     - A used spare flop joins a chain of its clock by metal; each core chain
       of the tile has room for ten more flops.
     - Plan, *Spare cells*
   * - B6
     - The pairs were placed at the centre of every register whose name
       starts with ``u_ring``, which takes in the ring reset synchronizer at
       x 221 um.
     - minor
     - The centre is taken over the top ring node's registers
       (``u_ring_node``) alone.
     - ``make check-spares`` (the pairs' box in its report)
   * - B7
     - In the tile's mutants drawn with seed 12 on release 1.3's bench, the
       mutant that drops the core reset from the replay injection term of the
       slice input (``~in_reset & replay_valid_next`` in ``slice_input``)
       survived.
     - minor
     - None. The term differs only in the first cycle of a core reset, when a
       replay left from before the reset may set ``inject`` for one cycle.
       At that edge the record count and the replay register are cleared, so
       ``inject`` is low again from the next edge on. The one high cycle
       reaches no state: the lookup register's valid, the input register's
       valid and ready are forced low by the reset, and the replay search
       takes nothing from an empty record queue. The tile's reset lasts at
       least four edges (*Keitele-TSA interface*, *Resets*), so
       the reset is still held when that cycle ends, and no input reveals the
       mutant at the block's ports.
     - Sign-off ``mutants`` of the tile with ``--seed 12`` in run base-1.3
       (28 of 30 caught, this mutant a survivor)
   * - B8
     - In the same draw, the mutant that makes ``at_most[7]`` of the slice
       input read ``committed <= 3`` survived.
     - minor
     - ``at_most[7]`` is read only in a cycle with a grant pop, no request
       taken and no response written, where it decides whether the port has
       room for two more entries. The mutant holds ready low for a cycle when
       the queue and its reservations hold four to seven entries, where the
       plan's credit rule raises it. Release 1.4's bench has a case for it in
       ``test=model_cases``: in slice 3, one or two hand-overs, a middle
       request and two edges later an untagged request put four, five or six
       entries queued or reserved at such a pop, and the last request must
       then come back in the uncontended round trip of six cycles, with the
       edges at which the port took each request checked too. With the mutant
       applied by hand the last request took seven cycles in all three trials
       and the run failed. With seven entries the last response waits behind
       others, so a cycle of low ready costs nothing at the ports and the
       case does not reach it (``committed <= 6`` by hand passes
       ``test=model_cases``; ``<= 4`` and ``<= 5`` fail). The effect of such a
       mutant on the grant rate was not measured.
     - Sign-off ``mutants`` of the tile with ``--seed 12`` on release 1.4's
       RTL and bench, run seed12_bench: 29 of 30 caught and 20 of 20 in
       control logic, this mutant caught by ``test=model_cases``; B7's is the
       survivor

Release 1.4 change order
------------------------

The interface text of LANDED and the plan's section on the change order were read
against the requirements after the patch tables had been applied once in a
scratch layout of each level. The reading evaluated every gate cone that the
patch tables use against the RTL for every input combination, in release 1.3's
and in the changed netlists, traced both levels' scan chains, and compared the
base and final DEFs. It found no functional fault; the three rows below are
places where the plan's text was wrong. The bench's own weaknesses found while
writing the new cases follow them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The plan said a REVISION bit's edit stays on M1 to M3 inside its pair.
       In the changed top, bit 0 loses its M2 stub from x 10.017 to 12.933 um
       and gains an M4 wire from 10.233 to 12.069 um with via stacks at both
       ends, bit 1 an M4 wire from 10.521 to 12.897 um, each over some seven
       neighbouring pairs, because the bits' M2 stubs run side by side over
       the pair row. A later release that holds M4 could not set a bit so.
     - minor
     - The plan and the integration notes say that a bit's edit takes M2 to M4
       and their vias over up to 3 um of the pair row, and that the M4 tracks
       above the row must stay free.
     - Change report of the top (``reports/change.txt``) and sign-off
       ``frozen`` with M5 to M9 held
   * - C2
     - The plan placed the top's AO32 "between the multiplexer and the first
       inverter" and called the node's logic untouched. Its input ``_08253_``
       is the whole next state of ``u_ring_node.out_data[1]`` (checked over
       all 2^20 inputs), so the AO32 changes that register's next state as in
       the tile, and only the "read frame here" input keeps other frames as
       they were. Read as written, the plan would allow that input tied high,
       and a frame for tile 2 reading SNAPSHOT would then leave the top node
       with bit 1 equal to the top's LANDED.
     - minor
     - The plan names ``_08253_`` as the next state of the output bit and says
       which input keeps writes, passing frames and an idle ring unchanged.
     - Sign-off ``equiv`` and ``rtl`` of the top, and the bench's status
       checks of tiles 0 to 7 at the top's ports
   * - C3
     - The plan gave as the RTL form's reason that every tile net carrying
       the ring reset alone climbs to M5 or M6. The port's own net
       ``ring_rst_n`` runs on M1 to M4, with one load, its input buffer.
     - minor
     - The plan says that the buffered ring-reset nets that reach the ring
       node climb to M5 or M6, and that the port's net ends by the west edge,
       74 um from the cluster.
     - Plan, *Release 1.4 change order*
   * - C4
     - The bench judges LANDED from the SNAPSHOT writes that a node took since
       the last ring reset and from bit 0. After two or more writes, and
       before bit 0 returns to 1, it accepts either value, because the first
       snapshot may land while bit 0 stays low for the waiting one.
     - minor
     - None in the bench; the window is where the first landing is not
       visible at the ports. LANDED set too early (at the request) is caught
       in the cases with a single write.
     - Planted fault ``landed_set_at_request`` (``test=ring``,
       ``test=ring_reset``)
   * - C5
     - Row B8's case reaches four, five and six entries queued or reserved at
       a pop, not seven. ``at_most[7]`` changed by hand to ``committed <= 6``
       passes ``test=model_cases``: with seven entries the last response waits
       behind others, so one cycle of low ready costs nothing at the ports.
     - minor
     - None; such a mutant breaks no rule of the interface. Its effect on the
       grant rate was not measured.
     - Hand-made mutants ``<= 4`` and ``<= 5`` fail ``test=model_cases``


Release 1.5 base
----------------

The plan's *Release 1.5 base* and *Clock trees* were read against the requirements in a separate
pass before the layouts. That pass worked through the trunk's geometry, the pin move, the RTL
change in reset, shift and the first cycle after a reset, the area figures and the spares' reach,
and found rows D1 to D9 below. No flow or timing run was made for the review, and the runs that
cover each row came after it. Row D10 comes from the release's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A port whose registers lead the mean by 46 ps at global routing, just under the step's cap,
       leads by up to 57 ps once routed, and sign-off's own extraction puts the mean another 5 to
       7 ps later (run tree-1.1), so 62 to 64 ps against the 58.8 ps window.
     - major
     - The cap after global routing is 38 ps and the tree stage's limit 40 ps, and the comments
       give the drift measured in this release's trial layouts.
     - Sign-off ``slack`` (port skew) of the top in run release-1.5
   * - D2
     - The aim of a few tens of functional hold buffers at the top needs the ports' input
       registers some 30 ps ahead of the mean at FF, about 60 ps at SS, which the window does not
       allow. The plan names no other way round it.
     - major
     - The aim stands in the record and the pending list as missed, with the best figure. The
       hold buffers that the tree stage sized on placement estimates are now removed and repaired
       again on the routed estimate, which took most of the rest.
     - Hold buffers by kind in ``reports/final_cells.txt`` of run release-1.5
   * - D3
     - The plan said the kit has its clock gates in regular threshold only. Its super-low-threshold
       sequential library has ICGx1 to ICGx8DC as well; the project reads only the
       regular-threshold one. *Size* still said that clock buffers are regular threshold.
     - minor
     - Both texts corrected. The gates stay regular threshold, since neither synthesis, the flow
       nor sign-off reads the super-low-threshold sequential library, and adding it for 240 cells
       was not tried in this release.
     - Plan, *Clock trees* and *Size*
   * - D4
     - The five new gates take no reset term, against the plan's rule that every gate opens during
       its domain's reset. In a core reset ``take`` is 0, so the replay register keeps its value
       through the reset.
     - minor
     - The plan names them as the exception: release 1.4's registers had no reset and loaded under
       the same enables, and a reset term would make them load in a reset, which release 1.4's
       did not.
     - Equivalence against release 1.4's RTL (``make check-equiv-1.4``) and the locked bench
   * - D5
     - The equivalence of the changed tile against release 1.4's RTL, registers paired by name,
       fails or is refused under the checker's defaults, since a register behind a gate and one
       behind a hold multiplexer do not have equal clock pins.
     - minor
     - The job counts library clock gates as enables, which the checker's report names as a
       setting that proves less. The gate's own latch timing is left to the bench and to sign-off's
       timing.
     - ``make check-equiv-1.4``
   * - D6
     - The plan said the trunk's derates cancel in every path. Two registers on either side of x
       223.7 um hang from different halves, so their common point is the centre buffer, and about
       13 ps of hold pessimism at FF stays on paths between them.
     - minor
     - Text corrected; the cost is in the hold buffers counted.
     - Hold buffers by kind in run release-1.5
   * - D7
     - Between x 113.1 and 168.4 um, and 279.0 and 334.3 um, the centre's net and a half's net run
       side by side on the spine's centre line, about five M6 tracks with the double spacing, not
       three.
     - minor
     - Text corrected. The trunk stays clear of the top's M6 supply bars at y 84.77 to 85.63 and
       90.69 to 91.55 um.
     - Sign-off ``drc`` and ``routing`` of the top
   * - D8
     - The plan cited a run record for the tile's trunk that runs/ did not hold.
     - minor
     - The record *Release 1.5 recovery* holds the trunk trials with their figures.
     - ``runs/recovery_1_5.rst``
   * - D9
     - Figures were stale: the gated-register count was release 1.4's, the top's clock buffers
       were given as about 100, release 1.4's area as 14 um2 over release 1.1's, and the two
       tables' flop area as their whole area.
     - minor
     - Figures corrected from the release's synthesis and layouts.
     - Plan, *Clock trees* and *Release 1.5 base*
   * - D10
     - In run release-1.5 the top's draw of 30 mutants takes ``in_data[53]`` of ``u_slice_5``'s
       input register inverted, and it survives (29 of 30). Release 1.4's draw did not reach this
       register, whose form changed. Bits 55 to 24 of ``in_data`` are the flow tag, which the
       slice only stores (flow table, replay records) and compares for equality, so inverting one
       bit maps every tag of that slice one to one onto another and changes nothing at the
       block's ports in the functional mode.
     - minor
     - None possible in the bench, since the mutant is equivalent at the ports; the locked bench
       stays as it is. No formal proof of the equivalence was run; the row rests on reading the
       RTL of ``slice_input``, ``slice_lookup``, ``flow_table`` and ``replay_search``.
     - Sign-off ``mutants`` of the top in run release-1.5 (survivor 12)
