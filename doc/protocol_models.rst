Protocol models
===============

Two parts of the completion side keep state that is read and written by
several agents at once: the life cycle of a CID, shared between the split
engines, the SSD, the tile's completion engine and the merger, and the
merger's read, merge and write-back of a request context. Both were
model-checked in Murphi with rumur before their RTL was written, and the RTL
follows the rules that the models fixed. The models are in ``model/murphi``.
``make -C model/murphi`` generates, compiles and runs them, and fails if a
model reports an error or a run exceeds 300 s. ``make -C model/murphi
faults`` runs the fault variants described under Fault runs. Neither target
is part of CI.

Every run uses two verifier threads, and the generated C is compiled with
``-O2 -mcx16``. Fields of a free slot or an idle stage are undefined, so
that they do not multiply the state count. Deadlock detection is the
verifier's default (a state with no transition that changes it is an error).

CID life cycle
--------------

The first model is a message model of one block and its neighbours. Each
actor takes one step at a time, in any order, and a message that its
receiver does not expect in its present state is an assertion failure.

.. list-table:: Actors of the CID life cycle model
   :header-rows: 1

   * - Actor
     - Behaviour in the model
   * - split engine
     - takes a free CID index for a request as it is accepted, writes the
       CID entry with the live ``CID_TAG``, and then issues the submission
       with the tag of that entry. Entry writes and issues go on while
       ENABLE is clear.
   * - SSD
     - holds issued commands and completes them in any order
   * - completion engine
     - queues the SSD's completions and sends one to the block only when it
       holds a credit
   * - completion FIFO
     - two entries (256 in the design), cleared by core reset
   * - ``sntl_cq_in`` and merger
     - drain one FIFO entry, return one credit and look up the CID. The
       completion is accepted if its index is allocated, its entry has been
       written and CID bits 15:10 equal the tag in the entry. It then
       retires the request and frees the CID. Any other completion is
       dropped.
   * - CID store
     - keeps its words through a free and through a core reset
   * - firmware
     - writes ``CID_TAG`` and sets ENABLE after power-on and after each
       reset, and can clear ENABLE once with commands outstanding and write
       a new tag before it sets ENABLE again. After a reset it never writes
       a tag that a command outstanding at the reset carried.
   * - credit grant
     - the full credit count, one credit at a time, once after each reset
       when ENABLE is first set, and not again when ENABLE is set again
   * - core reset
     - can be asserted in any state, clears the block's flops, and fails
       every request held by the block back to the driver

The smallest size at which requests collide is used: two CID indices,
three tag values, FIFO depth 2, three requests, one core reset and one tag
change with ENABLE clear. Three tags are the fewest that always leave
firmware a tag to write. With two, a tag change followed by a reset with
commands outstanding under both tags bars both, and the model deadlocks.
The tags form a scalarset, so the verifier keeps one state for all states
that differ only by a renaming of tags. Each completion carries the
identity of its request and the reset epoch in which it was issued. These
two fields are checking data only and are not sent by the SSD.

.. list-table:: Checks of the CID life cycle model
   :header-rows: 1

   * - Check
     - Kind
   * - no CID index has two owners, and no request holds two CIDs
     - invariant
   * - the SSD never receives a CID that it already holds
     - assertion at issue
   * - a matched completion belongs to the request that owns the CID entry
     - assertion at lookup
   * - a matched completion was issued after the last reset
     - assertion at lookup
   * - a matched CID has been issued, not only allocated or written
     - assertion at lookup
   * - the completion FIFO never receives an entry while full
     - assertion at the FIFO
   * - the completion engine never holds more credits than FIFO entries
     - assertion at credit return
   * - outside reset, credits held, in flight, spent and still to grant add
       up to the FIFO depth once the grant after the reset has started and
       to zero before
     - invariant
   * - from every state the block can reach idle, with every CID free, all
       credits at the completion engine and nothing held by the SSD
     - liveness

Rules fixed by the model
~~~~~~~~~~~~~~~~~~~~~~~~

A completion is matched against the tag that its command was issued with.
The split engine writes the live ``CID_TAG`` into the CID entry in the
cycle in which it forms the CID of the submission, and S1 compares CID
bits 15:10 with that stored tag. Firmware can therefore change
``CID_TAG`` while ENABLE is clear with commands outstanding, and those
commands still complete. A match against the live register would drop
their completions, and their CIDs would never be freed.

A completion is accepted only for an index that is allocated and whose new
entry has been written. An index that an engine holds, or whose entry
write is still queued, counts as unallocated. Its store word is still the
previous owner's, and after a core reset a stale completion can carry that
word's tag.

The completion engine holds its credit count for the block at zero for as
long as the block's core reset is asserted, and discards the completions it
holds or receives for the block over the same interval. It stops discarding
when the reset is released. It must not wait for the first new credit,
because a request issued right after enable can complete before that credit
arrives, and its completion would then be lost and its CID never freed.

The minimum length of the core reset covers the latency of the
``cq_credit`` path and of the ``cq_`` completion path, so that no credit
pulse and no completion is in flight when the block leaves reset. A credit
that lands after the completion engine has zeroed its count, or a
completion that lands in the emptied FIFO, leaves the two sides with
different credit counts.

Firmware is not assumed to drain the NVMe queue pair before it sets
enable. Completions of commands issued before a reset then reach the block
after it is enabled. After a core reset, firmware must write a
``CID_TAG`` that differs from every tag carried by a command outstanding at
the reset. Otherwise an index reused under that tag gives a CID that the
SSD may still hold, and the stale completion can match the new entry. The
model bars those tags for every later write of ``CID_TAG``, including a
change made with ENABLE clear after the reset.

Left out of the CID model
~~~~~~~~~~~~~~~~~~~~~~~~~

The model does not contain the CID store's banks, the merger pipeline, the
free-list prefetch queues or the counters. Accepting a request and
allocating its CID are one step, so a CID is allocated only while ENABLE
is set. The entry write is one step, although the RTL takes the tag as the
write enters the CID write queue, which is the cycle in which the
submission's CID is formed. The FIFO entry, the lookup and the CID free
are one atomic step, so the cycle in which the CID is returned to the free
list, and the window of recent frees that S0 compares, are not checked
here. The submission path to the SSD has no latency and no back-pressure.
Only one reset and one tag change are taken, so tags reused across several
resets are not checked, and the ring and its reset are not modelled.

Merger pipeline
---------------

The second model is cycle accurate. One firing of the rule ``clock`` is one
clock edge. Between edges, the SSD may place a completion in the S2
register and a split engine may request a context, which together give
every arrival pattern of one completion a cycle. The response sink is ready
or not in each cycle.

.. list-table:: Merger pipeline stages
   :header-rows: 1

   * - Stage
     - Operation
   * - S0
     - completion taken from the skid buffer, allocation check
   * - S1
     - CID store read, with priority over the split engines' CID writes,
       and compare of the entry's tag with CID bits 15:10
   * - S2
     - CID entry registered, giving the context index c, admission check.
       A completion that failed a check leaves S2 without entering S3.
   * - S3
     - write-queue lookup for c, capture of the queued value on a hit,
       otherwise read of context bank c[0]
   * - S4
     - captured value or SRAM read data registered
   * - S5
     - merge with forwarding, response or write-back

The S5 input is taken, newest first, from the S5 result of the previous
cycle if it was for c, from the S5 result of two cycles before if it was
for c, and otherwise from the S4 register. The merge decrements the
outstanding fragment count and keeps the first failing status in arrival
order. When the count reaches zero, the response is pushed into the
response queue, the context is freed, and nothing is written back.
Otherwise the result overwrites the queue entry for c if there is one, or
is appended to the bank's queue.

Each bank's write queue holds two entries and is shared, in FIFO order, by
merger write-backs and by the split engines' creation writes, which have the
lower priority. The head entry is written to the SRAM in a cycle with no
read of that bank. A split engine releases the submissions of a request
only after its creation write has reached the SRAM.

The smallest size at which requests collide is used: two contexts in bank 0
and one in bank 1, at most three fragments outstanding over all requests,
three status values (GOOD and two different errors), a write queue of two
entries per bank, a response queue of three entries and a sink that can
stall.

Admission rule
~~~~~~~~~~~~~~

Let c be the context of the completion in S2 and b its bank. Two counts are
formed from the registers at the start of the cycle:

* W(b), the number of distinct contexts of bank b that are held in S2, S3,
  S4 or S5 and have no entry in the write queue of bank b;
* R, the number of distinct contexts held in S2, S3, S4 or S5;
* D(b), one if the head of bank b drains in this cycle and none of S2, S3
  and S4 holds the head's context, and zero otherwise.

The head drains when the queue is not empty, S3 does not read bank b and
S5 does not hold the head's context, all of which is known from registers.
The completion moves from S2 to S3 only if the occupancy of the bank's
write queue plus W(b) is at most the queue depth plus D(b), and the
occupancy of the response queue plus R is at most the response queue depth
(three). Otherwise it stays in S2, and S0 to S2 and the skid buffer hold. A
third condition serves the creation writes and is described below.
Contexts are counted, not completions, because writes for one context
coalesce into one queue entry and one request sends one response. A
context that already has a queue entry needs no new slot, since that entry
either stays and takes the write or drains and frees its own slot. The
slot of a draining head is therefore room only when no stage before S5
holds its context, because that context would then have to append again.

The rule never holds a completion whose predecessor in S3 is for the same
context, so completions of one request enter back to back and retire one a
cycle. A hold on the write queue ends when a cycle without a read of the
bank drains an entry. The held completion causes no read itself, so the
bank is idle soon after the completions ahead of it have passed S3. A hold
on the response queue lasts until the response builder takes a response.

A creation write for bank b is appended to the queue only if the
occupancy plus W'(b) is below the depth. W'(b) is W(b) formed over S3, S4
and S5 only, plus one for the S2 completion if it is of bank b, has no
queue entry and is not held for the creation. The S2 completion is counted
whether or not it is admitted, and it is counted again when a later stage
holds the same context, because its admission is known too late for the
creation path. Either only refuses more often than a count of distinct
contexts, and a refusal is the same as the split engine presenting the
write a cycle later.

A refused creation write waits in the merger's creation register. After
``CREATE_PATIENCE`` (2) cycles of waiting it is refused once more and then
becomes urgent, so that it is urgent from its fourth cycle of waiting. An
urgent creation for bank b holds the S2 completion of bank b in S2, which
is the third admission condition, unless S3 holds a completion for the same
context. The held completion is left out of W'(b), so the creation enters
as soon as the completions ahead of it have passed S5 and the queue has
drained. The exception keeps the completions of one request back to back,
and it adds no context to the bank's count.

Creation wait bound
~~~~~~~~~~~~~~~~~~~

The model asserts that a creation write is refused in at most k = 8
cycles, so that it enters the write queue on the ninth clock edge after the
merger takes it. The bound is the smallest that passes at a queue depth of
one, where a bound of 7 fails. The worst case found there has the
completion in S2 held for two cycles by a full response queue, admitted in
the third, followed directly by a second completion of its request, which
passes the urgent hold. Both then take S3 to S5, the write-back takes the
queue slot, and the drain waits one more cycle because S5 holds the head's
context as that request finishes. At a depth of two a creation is refused
at most twice with two contexts in bank 0, and at most five times with
three (a bound of four fails), so the urgent term is exercised at depth one
and in the run with three contexts in bank 0.

The bound holds at the model's size only. A completion directly behind one
of its own request passes the urgent hold, so every further completion of
that request arriving back to back lengthens the wait by one cycle. With
four fragments in flight and a depth of one the model refuses a creation
for more than 8 cycles. At a depth of two only three fragments in flight
are checked, so no constant bound is claimed for the RTL, and the merger
testbench holds every creation to 24 cycles as a measured limit.

Rules fixed by the model
~~~~~~~~~~~~~~~~~~~~~~~~

The following rules are part of the pipeline and the RTL must keep them.

* The queue head is not written to the SRAM in a cycle in which S5
  overwrites it. The SRAM write would take the value from before the
  merge, and the merged value would leave the queue with the entry.
* The value captured from the queue in S3 is registered at the end of S3
  and again at the end of S4, in step with the SRAM read data, so that S5
  always takes the S4 register of its own completion.
* Every reservation (admission and creation) is computed from the
  registered state at the start of the cycle. A creation check that sees
  the queue after the same cycle's write-back counts that write-back's
  context as already queued and overfills the queue.
* The drain of a queue head is held whenever S5 holds the head's context,
  including the cycle in which that request finishes and writes nothing.
  This only delays a drain, and it adds one cycle to the creation wait
  bound.
* A head that drains in the cycle of an admission is counted as room only
  when none of S2, S3 and S4 holds its context. Without that condition the
  model at a queue depth of one overfills the write queue.
* S5 never stalls. Responses leave through a response queue whose space is
  reserved at admission, because a stall in S5 would move the two
  forwarding windows.
* When a context is freed, an older write-back for it may still be queued.
  It drains before the context's next creation write because both share the
  FIFO order, and no completion of the new request can exist before that
  creation write has reached the SRAM. Queue lookups and coalescing
  therefore compare the context index only.

Checks of the merger model
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Checks of the merger pipeline model
   :header-rows: 1

   * - Check
     - Kind
   * - the merge input equals the sequential result of all earlier
       completions of the request (count and first error)
     - assertion in S5
   * - for every live context, the newest queued value, or the SRAM word
       when none is queued, equals the sequential result
     - invariant
   * - no write-back of a finished request is queued for a live context, and
       none reaches the SRAM after the context is reallocated
     - invariant and assertion at drain
   * - S3 never reads a word that was not written for the present request
     - assertion in S3
   * - neither the write queues nor the response queue overflow, and the
       write-queue occupancy plus W(b) never exceeds the depth
     - assertions and invariant
   * - a completion directly behind one of its own request is admitted
     - invariant
   * - a creation write is refused in at most 8 cycles
     - assertion at the creation
   * - from every state the pipeline can drain to idle with all contexts
       free
     - liveness

Left out of the merger model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arrival stage, S0 and S1 are not modelled. They only check completions,
and S1 has a fixed latency because the merger's CID read has priority over
the CID write queue, so completions are placed directly in S2 with their
context index. A completion that fails a check leaves S2 without entering
S3, which the model sees as cycles without an arrival. The allocation
answer that S0 uses reflects the free list two cycles earlier, so S0 also
compares the CID with S1 and the index with the three most recent frees,
and that window is covered by the merger testbench only. The cycle in which
a CID is freed is therefore not checked by either model. The CID is
returned to the free list when a matching completion's entry is registered
in S2, not in S0. An admission hold also holds S0 and S1, and a CID freed
in S0 could be reallocated and its entry rewritten by a split engine before
the held completion's CID read is used. The status mapping, chunk release,
response contents and the split engines' own scheduling are outside the
model. One creation is offered at a time, so the arbitration between
engines is not checked. With two contexts in bank 0 the write-queue term of
the admission rule cannot bind at depth 2, because coalescing leaves at
most one entry per live context. The model is therefore also run with a
queue depth of one, and at depth 2 with three contexts in bank 0, where the
term binds. In the second of these runs the model also passes with the
stage condition of D(b) left out, so that condition is shown to be needed
only at depth one.

The following details of the RTL are left to the unit and top-level
testbenches:

* the speculative write of a waiting creation into the free queue slot,
  where only the count waits for the room test, and the matching update
  of the queue-slot flags of S2 to S4;
* the equality flags of S3, S4 and S5 that are registered a stage early
  for the creation count, which the model replaces by exact context
  compares;
* the S2 wait slot that lets S1 move on while S2 is held, and the skid
  buffer, since S0 and S1 are not modelled;
* the coalescing of the count and status fields into an existing entry
  while the rest of the word is kept.

Results
-------

The table gives the final runs of ``make -C model/murphi all`` on two
verifier threads.

.. list-table:: Final model runs
   :header-rows: 1

   * - Target
     - Size
     - States
     - Rules fired
     - Time
     - Result
   * - ``cid_lifecycle``
     - 2 indices, 3 tags, FIFO 2, 3 requests, 1 reset, 1 tag change
     - 1,083,346
     - 4,286,156
     - 23 s
     - no error
   * - ``merger_pipeline``
     - 2 + 1 contexts, 3 fragments, write queues 2, responses 3
     - 672,139
     - 1,943,736
     - 20 s
     - no error
   * - ``merger_pipeline_depth1``
     - as above with write queues of 1
     - 498,369
     - 1,443,720
     - 14 s
     - no error
   * - ``merger_pipeline_bank3``
     - 3 + 1 contexts, otherwise as ``merger_pipeline``
     - 2,734,658
     - 8,130,616
     - 104 s
     - no error

Times are wall-clock times of one run. The ``faults`` target takes about
one minute for all 17 variants.

Fault runs
----------

Each model carries a constant ``FAULT`` that is 0 in the checked design.
The ``faults`` target builds one variant per nonzero value and passes only
if every variant reports an error. A variant that finishes without error,
times out or crashes fails the target.

.. list-table:: Fault variants
   :header-rows: 1

   * - Target
     - Fault
     - Detected by
   * - ``cid_lifecycle_fault1``
     - completion engine keeps its credits through a core reset
     - credit invariant
   * - ``cid_lifecycle_fault2``
     - merger ignores the CID tag
     - lookup assertion (a stale completion hits a reallocated index whose
       entry is written but not issued)
   * - ``cid_lifecycle_fault3``
     - reset released with a credit pulse in flight
     - credit invariant
   * - ``cid_lifecycle_fault4``
     - completion engine discards until the first new credit
     - deadlock
   * - ``cid_lifecycle_fault5``
     - merger compares CID bits 15:10 with the live ``CID_TAG``
     - deadlock (completions of commands issued before a tag change are
       dropped and their CIDs are never freed)
   * - ``cid_lifecycle_fault6``
     - an index whose entry write is pending counts as allocated
     - lookup assertion (a stale completion matches the previous owner's
       entry after a reset)
   * - ``cid_lifecycle_fault7``
     - firmware may write a tag of a command outstanding at the reset
     - issue assertion (the SSD receives a CID that it still holds)
   * - ``merger_pipeline_fault1``
     - no forwarding from the S5 result of two cycles before
     - S5 assertion
   * - ``merger_pipeline_depth1_fault2``
     - admission ignores the write queue
     - write-queue invariant
   * - ``merger_pipeline_fault3``
     - head drains in the cycle in which S5 overwrites it
     - sequential-result invariant
   * - ``merger_pipeline_fault4``
     - submissions released before the creation write reaches the SRAM
     - sequential-result invariant
   * - ``merger_pipeline_fault5``
     - admission ignores the response queue
     - response queue assertion
   * - ``merger_pipeline_fault6``
     - admission counts completions instead of contexts
     - back-to-back invariant
   * - ``merger_pipeline_depth1_fault7``
     - a waiting creation never becomes urgent
     - creation wait assertion
   * - ``merger_pipeline_depth1_fault8``
     - the urgent hold also applies behind a completion of the same request
     - back-to-back invariant
   * - ``merger_pipeline_depth1_fault9``
     - a draining head counts as room even when S2, S3 or S4 holds its
       context
     - write-queue invariant
   * - ``merger_pipeline_bank3_fault2``
     - admission ignores the write queue, three contexts in bank 0
     - write-queue invariant

Testbench cases from counterexamples
------------------------------------

The counterexamples met while the models were first written are kept as
directed cases of the top-level testbench. Times are in core clock cycles.

.. list-table:: Directed cases
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - discard window after reset
     - Assert and release core reset with no traffic, set enable, issue two
       requests, and let the completion engine model receive both
       completions before the first ``cq_credit`` pulse.
     - Both completions are delivered once credits arrive, both responses
       are sent, and both CIDs are free afterwards.
   * - credits across reset
     - After enable, let the completion engine hold some credits, assert
       core reset, release it and set enable again.
     - The completion engine never holds more than 256 credits, and the
       block never receives a completion with its FIFO full.
   * - credit in flight at reset
     - Assert core reset for its minimum length in the cycle after a
       ``cq_credit`` pulse and after a ``cq_valid`` beat.
     - Neither lands after release, and after enable the credit count at
       the completion engine rises to exactly 256.
   * - stale completion on a reused index
     - Issue a request on CID index i, assert core reset, set enable with
       a new tag, allocate index i to a new request, then return the old
       completion before the new one.
     - The old completion is dropped and counted, its credit is returned,
       and the new request completes with its own status.
   * - forwarding two cycles back
     - Three-fragment request, two completions in consecutive cycles with
       no other completion between them and the third.
     - The response reports all three fragments, and none of the merges
       reads a stale count.
   * - coalesce into a draining head
     - Three-fragment request with no other traffic, first completion with
       an error status and the second GOOD in the next cycle, then the
       third completion four or more cycles later.
     - One response after the third completion with the first error's
       status, and no extra or missing response.
   * - back-to-back retirement
     - Three-fragment request whose completions arrive in three
       consecutive cycles while the response builder is stalled.
     - All three enter S3 in consecutive cycles, and the response is held
       until the builder is ready.
   * - response queue full
     - Single-fragment requests on different contexts, one more than the
       response queue holds, completing in consecutive cycles with the
       response builder not ready.
     - Admission holds the last completion in S2 until a response is
       taken, and every response is sent once.
   * - creation beside a write-back
     - Two requests on contexts of one bank, the second created while the
       first one's write-back is in S5 and the bank's queue holds one entry
       of a third context.
     - The creation write waits in the split engine, the queue never
       overflows, and the second request's submissions are released only
       after its creation write reaches the SRAM.

The tag change with commands outstanding (fault 5) has its directed case
in the testbench run cid_tag. A stale completion on an index whose new
entry write is still pending (fault 6) has its case in the run
reset_stale, which sweeps the old completions across the new entries'
writes after a core reset. With the merger's pending-entry test removed
from a scratch copy of the RTL, 7 of its 128 cases fail, at offsets 28
to 32 cycles, so the window it hits is a few cycles wide. Fault 7 breaks
a rule for firmware, and fault 9 fails only at a queue depth of one,
which the RTL does not build, so neither gives a case.
