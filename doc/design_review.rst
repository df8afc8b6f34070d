Design review
=============

The plan was reviewed by readers who had no part in it, working concrete cases through it, and each finding below has a fix and a test or run that covers it. Findings R1 to R14 come from the first review and S1 to S4 from a second review of the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Descriptor banks chosen by entry number alone. A four-descriptor request and both of its fragment lists start at entry 0, so banks 0 and 1 take six accesses a request while banks 4 to 7 stay idle, which caps the block at six cycles a request.
     - serious
     - Bank = (entry + chunk) mod 8, and the chunk free list steps the low index bits from one allocation to the next.
     - testbench run workload, ``FIGURE cycles_per_request``
   * - R2
     - Parser, decoder and engines run at exactly their peak, so each cycle lost to east-port priority, a bank conflict or a shared free list is lost for good (about 4.5 cycles a request in the case worked).
     - serious
     - Write queues at each client of a banked store, a prefetch queue for each free-list client, submission records released only after their writes, and an SSD model that fetches every list.
     - testbench runs workload and dsr_full
   * - R3
     - The east port reads one entry a cycle. Two fragments with a cut inside a descriptor need five list reads a request, 125% of the port, and separate chunks per fragment made it worse.
     - serious
     - Lists point into the request's own chunk and are rewritten only for cuts inside descriptors. The bound of four cycles a request plus one per such cut is stated.
     - testbench run cuts
   * - R4
     - WRITE(16) at LBA 2^64 - 1 with two blocks. The 64-bit sum wraps to 1, passes the range check, and a fragment is issued at LBA 0.
     - serious
     - The sum keeps its carry (65 bits), and a request out of range is answered LBA OUT OF RANGE.
     - testbench run commands (LBA edges), formal proof of the range check by induction on smtbmc with z3 (make formal)
   * - R5
     - UNMAP with no block descriptors, or with all counts zero, became a Dataset Management entry whose zero-based range count wraps to 256 stale ranges.
     - serious
     - Only descriptors with a nonzero count become ranges, and an UNMAP with none is answered GOOD without a command.
     - testbench run commands
   * - R6
     - Ten descriptors overran an eight-entry chunk into the next request's chunk. The driver's limits do not bound what arrives.
     - serious
     - The parser writes no entry past the eighth and answers an over-limit request without a command.
     - testbench run commands, with other requests in flight
   * - R7
     - Core reset alone with commands outstanding. The cleared free lists hand CID 0 and chunk 0 to a new request, a stale completion for CID 0 reports GOOD for it, and ``dsr_`` accepted reads in reset.
     - serious
     - The block stays disabled after reset until firmware sets enable, CID bits 15:10 carry a tag that changes after each reset, and ``dsr_ready`` is low in reset.
     - testbench runs reset_core and reset_stale
   * - R8
     - A flop behind a closed clock gate sees no edge in reset, so free-list bits of CIDs in flight stay set and ``sq_valid`` stays high.
     - serious
     - The clock-gate wrapper opens while its domain's reset is asserted, and the minimum reset length covers it.
     - testbench run reset_both at the minimum length, four-state simulation
   * - R9
     - The descriptor store as one column facing a single channel is four macros tall, 336 um, in a core about 300 um tall.
     - serious
     - Two rows of two facing pairs (MY, channel, R0) with channels of at least 24 um, about 120 um by 173 um on the lower east side.
     - floorplan check in CI, placed layout picture
   * - R10
     - The merger was rated at one completion a cycle. With single-port context banks a read that meets another context's write-back stalls, and the rate falls to about 0.41 to 0.45 a cycle against 0.5 needed.
     - serious
     - Reads win at the context banks, write-backs go through a two-entry queue per bank with forwarding, and a two-entry skid buffer follows the completion FIFO. The stated rate is one a cycle for one request and about 0.7 across requests.
     - Murphi model of the merger pipeline, out-of-order bursts in testbench run dsr_full
   * - R11
     - READ(6) or WRITE(6) with a transfer length of 0 means 256 blocks, but would have been answered GOOD with no data.
     - minor
     - The 6-byte length is mapped before the zero-length rule.
     - testbench run commands
   * - R12
     - Credits granted at reset release are lost if the completion engine leaves reset later than the block.
     - minor
     - Credits are granted only after firmware sets enable.
     - testbench run reset_core
   * - R13
     - The outline arithmetic gave 59,000 um2. At 52% utilization 29,200 um2 of cells and macros need about 56,150 um2.
     - minor
     - Corrected to about 187 um by 300 um, recomputed at freeze.
     - utilization script at freeze
   * - R14
     - With a new chunk for each fragment list, chunks ran out at about 85 requests in flight, well before contexts or CIDs.
     - minor
     - Lists stay in the request's chunk, so a request holds one chunk, or two at most, and the pool limit is stated.
     - testbench run backpressure with long completion latency
   * - S1
     - The transfer length was not checked against the data descriptors. A buffer shorter than the transfer lets the SSD read stale list entries left in the chunk by its previous owner.
     - serious
     - The parser sums the descriptor lengths. The decoder answers a short buffer OVERRUN without an NVMe command, and reports the excess of a longer buffer as residual.
     - testbench run commands, short and long buffers
   * - S2
     - Completion credits were not resynchronized after a core reset, so the completion FIFO could overflow or the completion engine could wait for credits that never come.
     - serious
     - The completion engine zeroes its credits on every core reset and discards the completions that it holds for the block while the reset lasts. Firmware confirms this before setting enable.
     - testbench run reset_core, Murphi model of the CID life cycle
   * - S3
     - After a core reset in the middle of a request, the parser takes the following descriptor beats as a header.
     - serious
     - The virtqueue engine restarts both streams at a first beat after a core reset, and firmware confirms this before setting enable.
     - testbench run reset_core, with a reset after each beat
   * - S4
     - UNMAP ranges were not checked against the namespace size, so a range past the capacity was sent to the SSD.
     - serious
     - The parser keeps the highest end LBA of the nonzero ranges with its carry, and the decoder answers a range past the capacity LBA OUT OF RANGE without an NVMe command.
     - testbench run commands

Changes after the review
------------------------

The RTL missed the locked throughput goals, and the changes C1 to C5 to the architecture followed. C6 and C7 came from the first placements. They are listed below with the case that forced each one. These changes have not yet had an independent review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - change
     - covered by
   * - C1
     - Split engines that handled one request at a time sustained 5.52 cycles a request at two engines in the unit testbench, and the block 5.66 in the workload run, against the goal of 4.
     - serious
     - Three descriptor buffers with request tags. The next request is loaded while the current one is walked and issued, the next scan is launched speculatively with a flush and restart, and the request fields are kept per tag.
     - split unit testbench at one to three engines and its throughput run (3.07 cycles a request), testbench run workload
   * - C2
     - The parser's single write queue ran at exactly one write a cycle with the lowest priority at each bank, so every bank conflict with the east port or an engine cost a beat (122 stalled cycles in the workload window, 4.161 cycles a request).
     - serious
     - Two write lanes (even and odd entries) with their own queues and ``write_done``, a backed-up write queue ahead of the engine reads at its bank, a record queue four deep, and a chunk rotation that steps five groups.
     - request path unit testbench (workload run), descriptor store unit testbench at one to three engines, testbench run workload (4.051 cycles a request)
   * - C3
     - Context creation writes were refused by a room test stricter than the merger model's rule. With completions every other cycle an engine waited up to 26 cycles for its creation (4.051 cycles a request, 2.051 a fragment).
     - serious
     - The room test counts distinct contexts as the model does, a waiting creation is written speculatively into the free queue slot, and a creation refused in three successive cycles holds its bank's S2 completion unless S3 holds the same context.
     - merger unit testbench (creation wait at most 24 cycles), Murphi model of the merger pipeline, testbench run workload (3.998 cycles a request, 2.001 a fragment, worst creation wait 6 cycles)
   * - C4
     - One engine of the restructured design sustains only 6.07 cycles a request, and three need about 172,000 cells against the size check's limit of 150,000.
     - serious
     - ``N_ENGINES`` is fixed at 2 (about 138,000 cells).
     - synthesis report by unit, split unit testbench, testbench run workload

   * - C5
     - In rewrite mode the engine ran a scan, a list-write and an issue walk in turn with two flushes, so the cuts run measured 13.5 cycles a request against its bound of 5.
     - serious
     - The scan walk is chained into a second walk of the same request with no flush, in which each list fragment writes its list entries, then its CID entry, and queues its record, and each record waits only for its own list writes.
     - split unit testbench (rewrite throughput check, 4.56 cycles a request at two engines), testbench run cuts (5.018 cycles a request)

   * - C6
     - After placement the east read port's gather from the eight store macros into ``dsr_rdata`` missed setup by 249 ps at SS with ideal clocks, on 1,155 endpoints, because the macros' derated clock-to-output leaves too little of the period for 173 um and an eight-way select.
     - serious
     - Each facing pair of banks captures the read data in a register in its channel, and the four pair registers are gathered into ``dsr_rdata`` a cycle later. The port's latency becomes exactly four cycles, within the five of the requirements.
     - descriptor store unit testbench (latency check), request path unit testbench, testbench runs workload and dsr_full, placement of the new netlist

   * - C7
     - With C6 in place, the placement on the same outline missed setup by 155 ps at SS with ideal clocks on 105 endpoints, all on the split engines' read data, which took the same eight-way gather across the store into each engine's data register.
     - serious
     - Each engine's read data is registered per facing pair in the channel and gathered a cycle later, with its valid and tag delayed to match. The engines match read data by tag, so an engine read returns in t + 4 at the earliest. The split unit testbench shows one more cycle as the most the engines can absorb (3.56 cycles a request at t + 4, 4.08 at t + 6).
     - descriptor store unit testbench (latency check), split and request path unit testbenches, testbench runs workload and cuts (3.998 and 5.013 cycles a request)

Before C6 the workload measured 4.002 cycles a request and 2.001 a fragment, at the floor of four beats a request. With C6 the signoff bench's workload run measures 4.000 and 1.998, which meet the goals with no margin.

Review of the changes
---------------------

The changes C1 to C4 were read against the requirements and the specification by a reader who had no part in them, working concrete cases through each new mechanism. The findings follow.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - V1
     - As first described, rewrite mode ran three walks with two flushes. A request of 3, 3, 5 and 5 KiB descriptors at a cut every 8 KiB could not start the next request before cycle 12, so two engines gave at least 6 cycles a request against the bound of 5.
     - serious
     - Fixed by C5, and the specification now describes the chained walk.
     - testbench run cuts
   * - V2
     - Protocol models states that at a queue depth of two a creation can wait as long as one request's completion stream lasts, while the merger testbench holds every creation to 24 cycles. Working the rules through shows that the head context cannot stay undrained that long.
     - minor
     - Open. The model of the merger pipeline checks three contexts in one bank at depth two (a creation refused at most five times), but no constant wait bound at depth two, which stays stated from measurement.
     - merger unit testbench (24-cycle bound), testbench run workload (worst wait 6 cycles)
   * - V3
     - The floorplan script places the descriptor store and the submission FIFO flush against the east edge, so 140 of the 142 ``dsr_`` pins and 295 of the 514 ``sq_`` pins fall back to M6 beside the macros, and the 512-bit bus crosses the FIFO macros on M6, where the specification shows a channel between the FIFO and the pins.
     - minor
     - Open. M6 has about 1,500 tracks over that span, so no routing failure can be shown before global routing.
     - floorplan check in CI, global route of the placed design
