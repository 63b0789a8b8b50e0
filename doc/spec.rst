Foggia-BRG specification
========================

Foggia-BRG is the CXL.mem interleave bridge of a dual-port memory expander.
The link layers of the two x8 CXL ports enter on the west edge, and the four
DDR5 channel controllers, which we call the members, sit on the east edge.
A read or write from either port is decoded by the host-programmed HDM
decoder, tracked as a 64-byte line and issued to one member. The member's
response leaves through the port that asked. A request that meets a line
already in flight waits behind it, so a read after a write to that line
returns the written data.

The block is one flat level, ``foggia_brg``, on ASAP7 with the M8 and M9
masks removed. It has about 50,000 cells and 24 SRAM macros. The ports and
registers are specified in *Foggia-BRG interface*. This document covers how
the block works inside and how it is laid out.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - core_clk
     - 1.111 ns (900 MHz) at SS, 0.63 V, 100 C, setup uncertainty 33 ps,
       hold uncertainty 8 ps
   * - fabric_clk
     - 2.5 ns (400 MHz), asynchronous to core_clk
   * - Modes
     - ``func`` and ``shift`` (scan shift at 100 MHz on both clocks), full
       scan and clock gating
   * - Port budgets (input and output delay)
     - CXL 500 ps, members 65% of the period, AHB 1.25 ns, every port 5 ns
       in shift
   * - Issue latency
     - At most 7 core cycles from the port inputs to issue at a member,
       without contention
   * - Throughput
     - Two requests accepted per cycle without bank conflicts, one line
       returned every two cycles per port
   * - Threshold voltage
     - SLVT at most 32% of cells, LVT unrestricted
   * - Outline
     - Rectangle 1.4 times taller than wide at 50% utilization
   * - Power grid
     - At most 30% of the M6 and M7 tracks over the core, nothing above M7,
       supply fed on M7
   * - Static IR drop
     - 3% per rail with 3, 2 and 3 mW per tag, payload and buffer macro

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Module
     - Count
     - Job
   * - ``brg_ingress``
     - 2
     - Boundary registers, Req and RwD queues, M2S credit return, Req and RwD
       selection, HDM decode, answers that need no member
   * - ``brg_tracker``, ``brg_tracker_bank``
     - 1, NUM_BANKS
     - Bank arbitration, lookup, allocation, wait links, completion, member
       issue queues
   * - ``brg_write_buffer``
     - 2
     - One per port, two 64x256 macros (beat 0 and beat 1), free list
   * - ``brg_read_buffer``
     - 2
     - One per port, two 64x256 macros, free list
   * - ``brg_member_if``
     - 4
     - Member request and response channels, write data fetch, response
       steering to the read-return buffers
   * - ``brg_egress``
     - 2
     - NDR and DRS merge, S2M credit counters, boundary registers
   * - ``brg_core_ctrl``
     - 1
     - Core side of the commit, the core decoder copy, error pending flags,
       credit snapshots
   * - ``brg_regs``
     - 1
     - AHB-Lite slave on fabric_clk with the decoder, error and credit
       registers
   * - Wrappers
     -
     - ``brg_sram_tag``, ``brg_sram_payload``, ``brg_sram_buffer``,
       ``brg_clock_gate`` (ICG with test enable), ``brg_sync`` (two-flop
       synchronizer), ``brg_reset_sync``

The macros are instantiated only inside the ``brg_sram_*`` wrappers.

Pipeline and latency
--------------------

A message is valid at the port inputs in cycle 0 and is captured by the
boundary flops at the end of that cycle. From there it moves through the
stages below.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - Port
     - Message at the pins, captured at the end of the cycle
   * - 1
     - I1
     - Req or RwD selected (the queue is bypassed when empty), HDM decode,
       bank index, RwD beat 0 written to the write buffer
   * - 2
     - T0
     - Bank arbitration, read address to the bank's tag array
   * - 3
     - T1
     - Tag compare, hit or allocate, tag and payload writes, push to the
       member issue queue
   * - 4
     - M0
     - Issue queue head to the member output skid buffer (reads), write
       buffer read of beat 0 (writes)
   * - 5
     - M1
     - Read request valid at the member, write beat 0 into the output skid
       buffer
   * - 6
     - M2
     - Write request (beat 0) valid at the member

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Request, no contention
     - Cycles to issue
   * - Read
     - 5
   * - Write
     - 6
   * - Write whose beat-0 buffer read loses a cycle to the next RwD's beat-0
       write
     - 7

The write buffer gives its beat-0 write priority over the member side's
read, because the link decides when beats arrive. A write can therefore lose
one cycle in M0 even with no other contention, and that 7-cycle case uses
the whole latency target. The route from T1 to the member outputs gets no
retiming register and must close in one cycle.

A port's messages enter T0 in the order in which they arrived at its pins,
across its Req and RwD channels. A Req and an RwD header that arrive in the
same cycle may enter in either order. The two ports are not ordered against
each other except through the tracker, per line.

Without bank conflicts the tracker accepts one request from each port in
every cycle, so both ports together accept at least 1,996 Req messages per
1,000 cycles in the first 500 cycles of a conflict-free read burst from idle
at eight banks, and in the first 250 at six banks (port 0 reads the even
device lines and port 1 the odd ones, in order). Each port returns one DRS
line every two cycles, so both ports together return at least 998 lines per
1,000 cycles in a conflict-free read stream. Reads are accepted faster than
they return, so a longer burst fills the tracker's sets, and accepts then
wait for lines to complete. A bank conflict costs the losing port one
cycle.

Tracker
-------

The tracker holds the lines in flight in NUM_BANKS banks. Each bank has a
64x64 1R1W tag array (64 sets, two ways of 32 bits each, 28 used) and a
128x64 single-port payload array, one row per entry. Valid, waiting and port
bits for each entry are kept in flops beside the bank, so freeing an entry
needs no tag write and a member response can be steered to its port's
read-return buffer without a payload read. The payload row holds the host
tag, port, opcode, meta field and value, LD-ID, write buffer line, poison
bit and wait link.

The device line address (DPA, 34 bits) is split as follows:

* bank = DPA mod NUM_BANKS (DPA[2:0] at eight banks)
* set = DPA[8:3]
* tag = {DPA[33:9], DPA[2:0]}, 28 bits

Set and tag together cover all 34 DPA bits, so the tag stays unique at six
or seven banks. The tracker ID sent to the member is {bank, set, way}, ten
bits, and its bank field stays three bits wide at any allowed bank count.
The member select and the device line address that the tracker sends to the
member come from a copy of the decoder inside the tracker, registered from
the next value of the core's copy. The decoder is loaded only while the
tracker is empty and the ingresses hold, and the tracker's copy, the core's
copy and both ingress range copies change on the same edge. A message
captured on that edge is decoded in I1 with the new range and meets the new
copy in T0, so every request is decoded with one whole setting. For example,
DPA 0x51 at eight banks falls in bank 1, set 10 with tag 1, and way 0 there
has tracker ID 0x094.

Lookup
~~~~~~

In T0 each bank grants at most one row read. Both ports are granted when
they go to different banks, or to one bank and one set, where the single
row read serves both. Two requests to one bank and different sets are a
bank conflict. The port that lost the previous conflict goes first and the
other waits one cycle.

In T1 each request compares its tag with both ways (valid and tag equal).
This merges with the same-line compare between the two ports, used when
both are in one set, and with a bypass against the previous cycle's
allocation in the same bank. The bypass is needed because the tag array
returns the old row when a write and a read of one set share a clock edge.
The outcomes are:

* Miss with a free way: allocate it, write tag and payload, and push the
  request to its member's issue queue.
* Hit on a line in flight that has no waiter, with the other way free:
  allocate the other way as its waiter (state waiting) and issue nothing.
  When both ports bring one line in one cycle, the port with priority
  allocates and the other becomes its waiter.
* Set full, or hit on a line that already has a waiter: no allocation. The
  request returns to T0 as a replay together with its port's request in T0
  behind it, and both re-enter in order. A replay costs the port two
  cycles.

With two ways a line has at most one waiter, and it always sits in the
other way of the set that holds its head. A read that waits behind a write is issued
only after the write has completed at the member, so it returns the written
data.

Completion and wakeup
~~~~~~~~~~~~~~~~~~~~~

A member interface reports each finished line to the tracker, a read once
its beat 1 is in the read-return buffer and a write on its write
completion. Each bank queues its completions. A completion reads the
entry's payload to form the S2M response, and the entry stays valid until
the tracker grants that read. The entry is freed in the cycle of the grant.
The bank reads the payload of the completion it offers (its queue head, or
a parked entry as described below) in every cycle
that its payload port is free, whether or not the tracker grants it, so the
array's enable and address come from the bank's own registers and never
wait on the grant. The tracker grants only banks whose port is free, so a
granted completion always has its read in the same cycle, and a read that
is not granted changes no state. With the enable taken from the grant, the
path from one bank's completion count through the completion arbiter to
another bank's payload enable was the worst setup path of every routed run
(run 023: -81.9 ps at SS from bank 4 to bank 1). The change adds no cycle:
the grant, the read and the free stay in one cycle, so completion latency
is as before. It costs a payload read in each cycle that a completion waits
on the arbiter or on response-queue room. In the cycle after the free, the tracker reads the other way's
waiting bit. This catches a request that became a waiter in T1 in the same
cycle as the free.

If the other way waits on the freed entry, it wakes. Its line address comes
from the tag array through the bank's T0 slot and its header from the
payload array, including the poison bit of a waiting write. It is then
issued like a new allocation. The wakeup takes one of the two port slots in
T0, and that port waits one cycle, as after a bank conflict. The tracker
picks the woken entry among the banks one cycle before it takes the slot
and registers the pick, so the T0 grant only checks the picked member's
queue level again. A wakeup has no latency target, and the woken entry stays
valid while it waits, so a request to the same line that arrives meanwhile
still becomes its waiter.

Each member interface hands its completions to a two-entry holding queue in
the tracker, whose ready comes from the queue's count alone. Each bank takes
at most one completion per cycle from the heads of these queues, and the
members take turns.

The response queues are per port, four responses each, but the bank
completion queues and the holding queues carry both ports. When a port's
link withholds S2M credits, its response queue fills and the completion at
the head of a bank queue cannot be granted. So that the other port's
completions behind it go on, a queue head that has waited seven cycles, or
whose port has had no response room for the last seven cycles, leaves the
queue and parks in its entry, in a cycle in which its port has no room. The
entry stays valid until its response is formed, but a parked bit in its tag
row keeps it out of the line compare, and its waiter is woken as after a
free. This is safe because a parked line is done at the member. A parked
write has written the member, and a parked read's data is in the read-return
buffer.

Parked entries form a list per port in each bank, linked through spare bits
of their payload rows, which also hold a read's read-return line and error
bit. Parking takes the head's payload read and, in the next cycle, the
payload write and the tag write of the parked bit. The bank stays out of T0
from the cycle in which the park is armed, one cycle ahead, to the cycle of
the write, so the payload write meets no allocation and no lookup reads the
tag row before the bit is in. When the port has room again, the bank offers
the list's last parked entry to the completion arbiter, taking turns cycle
by cycle with its queue head. The bank registers each list's readiness from
its port's room in the last cycle, so its offer comes from its own flops and
the arbiter's path is no longer than before. A granted parked entry reads
its row, which gives the response its header, line and error and the list
its next entry, and is freed like any completion. A list is offered at most
every second cycle, and the order between responses to different lines is
free. A port's reads thus wait at the members only when its read- return
buffer is full, and its writes never do. The lists, the parked bit and the
turn logic take about 300 um2 of cells after synthesis at eight banks.

For example, with port 0's DRS credits withheld and eight reads of port 0 in
banks 0 to 3, port 0's response queue holds four responses. Seven cycles
after it fills, the other four completions park from their queue heads, and
port 1's completions behind them in those banks pass.

A parked entry still holds its way until its port's credits return. Two
parked lines of one set make that set full, and the other port's requests to
the set replay until the credits come back (see *Foggia-BRG interface*,
Where requests meet).

Hazards and their rules
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Hazard
     - Rule
   * - Bank conflict
     - Two requests to one bank and different sets. The port that lost the
       previous conflict goes first, the other waits one cycle.
   * - Same-set pair
     - Both are granted on one row read. The second payload write is
       deferred one cycle, so the pair blocks its bank in T0 for the next
       cycle.
   * - Same-edge tag write and read
     - The tag array returns the old row, so T1 compares against the
       previous cycle's allocation in the bank (T1 bypass).
   * - Waiter
     - At most one per line, always in the other way of the set.
   * - Replay order
     - A replayed request takes its port's T0 request back with it, so no
       later request of that port overtakes it.
   * - Replay starvation
     - A port whose request replayed holds priority on that bank and set
       until the request allocates. While it holds it, the other port's
       requests that need a way in that set replay instead of taking a
       freed way. If both ports hold a replayed request in one set, the
       priority alternates. A replayed request is therefore served by the
       second free of a way in its set at the latest.
   * - Freed entry reused before its completion read
     - The entry stays valid until its completion's payload read is
       granted, and is freed in that cycle. The wakeup check is timed from
       the free.
   * - Waiter added in the cycle of a free
     - The wakeup check reads the other way's waiting bit in the cycle
       after the free.
   * - Poison of a waiting write
     - The RwD poison bit is kept in the payload entry and restored at
       wakeup.
   * - Payload port
     - Single port. Priority goes to the write of a parking completion's
       row, then an allocation write (a same-set pair defers its second
       write one cycle), then completion reads, then wakeup reads. The
       bank is kept out of T0 while a park is armed and in the cycle after,
       which holds the cycle of its write. A
       completion read goes out whenever the port is free and the bank
       offers a completion, granted or not, and a wakeup read waits until
       the bank offers none, so neither the payload enable nor its address
       depends on the completion grant.
   * - Completion queue full
     - The bank grants no new allocation in T0 until the queue drains, so
       completions are not starved. The queue always drains, because a
       head that has waited seven cycles parks when its port has no room.
   * - Response queue full on one port
     - The completions of that port park in their entries, so the other
       port's completions behind them go on. A parked entry is out of the
       line compare and wakes its waiter. Parked entries return when their
       port has room.
   * - Park and grant in one cycle
     - A head parks only in a cycle in which its port has no response room,
       and is granted only in one in which it has, so the two never meet.
   * - Issue queue limit
     - Each member's issue queue has eight entries and takes two pushes per
       cycle. The tracker issues at most two requests per cycle in total,
       wakeups included. A registered almost-full flag keeps requests for
       that member in T0 early enough to leave room for the four requests
       that can be in T0 and T1. The T0 grant does not look at the flag: a
       granted request whose member queue is nearly full stays in T0, and
       its tag row read is wasted. Each queue registers its two T1 pushes
       and offers them as its head while its ring of eight is empty, so a
       push reaches the member in the next cycle as before.

Buffers and credits
-------------------

Each port has a write buffer and a read-return buffer, each made of two
64x256 macros that hold beat 0 (macro A) and beat 1 (macro B) of 64 lines.
At full rate each macro is busy in each cycle with one write and one read
per line, so the two streams must use opposite cycles.

In the write buffer the link decides when beats arrive, so writes have
priority. Beat 1 is always written in the cycle after beat 0, so a read that
finds A free in cycle n finds B free in cycle n+1. The member side loses at
most one cycle when the link changes phase. A line is taken when RwD beat 0
arrives and freed when the member has taken beat 1. A write that misses the
decoder or has an unsupported opcode frees its line when its NDR is queued.

In the read-return buffer the phase is fixed. The egress reads A only in
even cycles and B only in odd cycles, and a member's beat 0 is written to A
only in odd cycles, waiting one cycle in the response skid buffer otherwise.
The plan was that the members together could return twice a port's
bandwidth, so that wait would cost no DRS slot. Measured, they cannot, and
the sustained read stream misses its target (see Read-return throughput
below). A line is taken when a member's first response beat for
the port arrives and freed when the egress has sent beat 1. A member
response waits (``rsp_ready`` low) while its port's read-return buffer is
full.

Read-return throughput
~~~~~~~~~~~~~~~~~~~~~~

The bench's sustained read stream (``+test=workload``, in which port 0
reads device lines 0, 2, 4 and so on and port 1 lines 1, 3, 5, in order, at
four ways of 256 B with HDM_TARGET 0x3210, members answering in random order
after 2 to 6 cycles, counted over 4,000 cycles from cycle 300 of the stream)
returns 735 lines per 1,000 cycles against the 998 above. We counted every
idle DRS cycle of the measured window (cycles 403 to 4402, seed 1) with the
bench's read-return monitor (``tb/run_read_counts.sh``).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Idle DRS cycles
     - Port 0
     - Port 1
   * - Complete line in the buffer, its response still in the tracker
     - 614
     - 824
   * - Only a line without beat 1 in the buffer
     - 66
     - 118
   * - Buffer empty
     - 160
     - 332
   * - NDR in the slot, or no DRS credit
     - 0
     - 0
   * - Total idle (busy)
     - 840 (3,160)
     - 1,274 (2,726)

The buffer never fills, so no member waits on it. It holds 1.5 and 1.2
complete lines on average while its port idles. Each idle pair of cycles
is a buffer write slot that no member asked for (420 and 636 of 2,000),
because the phase rule gives each port exactly one write slot per line
time, equal to its DRS rate, so a slot that goes unused is never made up.
Slots go unused for two reasons. A member interface holds one line and
takes the next only every four cycles, so the four members return at most
one line per cycle, the two ports' combined rate. And a member offers only
its oldest line, to that line's port, so when the members' oldest lines are
all for one port, the other port's slot stays empty. Meanwhile 100 to 170
ready lines per port wait at the members.

Four structures were tried at bench level, none of which reached the
target within the area that the frozen outline leaves. Two shared line
slots per member gave 834, the plan's two-entry response skid 730, and
three line slots per member with the busiest member served first 890 at
about 2,300 more cells per member. The fourth attempt went at the counted
cause. A three-beat response skid with the scheduler's grant seen a cycle
earlier lets a member offer a line every two cycles, and gave 798 for
529 um2 more cells after synthesis. A flop line per port in the read-return
buffer, which a second member can fill in the same slot, gave 897 with the
earlier grant but took 1,156 um2, above the 800 um2 that the outline
leaves. Neither is in the design. Reaching the target needs member
interfaces that offer their lines out of order, or write headroom in the
read-return buffer beyond one slot per line time.

M2S Req credits stand for the Req queue slots of a port. An RwD credit
stands for an RwD header slot and a write buffer line together,
and is returned only when both are free and not already promised. S2M
credits from the link layer are counted per channel, one DRS credit per
line. The counts and pulse rules are given in *Foggia-BRG interface*,
section Credits.

Registers and clock crossings
-----------------------------

``brg_regs`` runs on fabric_clk and does not wait on core_clk, so an AHB
access completes with zero wait states, also while the core is in reset.
The core keeps its own copy of the decoder, which changes only when the
tracker is empty. Three things cross between the clocks: the decoder
commit, error events and the credit counts. The register slave also sees
the core reset, through a reset synchronizer of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Crossing
     - Direction
     - Method
   * - Decoder commit
     - fabric to core
     - Level request and acknowledge, each through a two-flop
       synchronizer. The fields travel in a holding register without reset
       that does not change while the request is high.
   * - Error events
     - core to fabric
     - A pending flag per error bit and the first failing address (held
       without reset), sent on a level handshake of the same kind
   * - Credit counts
     - core to fabric
     - A free-running handshake of the same kind loads read-only shadow
       registers
   * - Resets
     - pin to domain
     - ``brg_reset_sync``, asynchronous assertion, synchronous release
   * - Core reset to the credit shadows
     - pin to fabric
     - A ``brg_reset_sync`` on fabric_clk, so the shadows clear at the
       first fabric edge of a core reset and stay clear until two fabric
       edges after its release

Toggle-based crossings are not used. Two events in consecutive core cycles
would cancel, and a reset of one side would fake an event.

Decoder commit
~~~~~~~~~~~~~~

A commit runs as follows:

#. Software sets COMMIT. Once the request and its synchronized acknowledge
   are both low, and at least two fabric cycles after a fabric reset so that
   the acknowledge synchronizer has settled, the fabric copies the decoder
   fields into the holding register and raises the request in the next
   cycle. The holding register is never written at any other time.
#. The core sees the request and stops returning M2S credits. Messages
   that the host sends with credits it already holds are still taken and
   decoded with the old setting. The core waits until both ingresses
   (boundary registers, queue heads and queues) and the tracker are empty.
#. The core loads its decoder copy, and each ingress its copy of base, limit
   and wrap, from the holding register on the same edge. The core raises
   the acknowledge and returns credits again.
#. The fabric sets COMMITTED on an acknowledge rise seen after its own
   request rose.

Clearing COMMIT clears COMMITTED in the same cycle and decommits. The fabric
never withdraws a raised request before its acknowledge, except by a fabric
reset. If COMMIT is cleared while the request is still waiting, the request
is marked stale and falls once the acknowledge arrives. The core then drains,
clears its copy and lowers the acknowledge. Once the core has started a
decommit it finishes it before it looks at the request again. If the
acknowledge falls under a raised request (a core reset), the request stays
high and the core reloads after its reset.

If the synchronized request falls while the core is draining for a commit,
the core abandons the commit and starts over on the next rise. We need this
because a drain can take hundreds of cycles, far longer than any reset. Without
it, a fabric reset in mid-drain followed by a quick new commit would let the
fabric rewrite the holding register while the core loads it.

Errors and credit shadows
~~~~~~~~~~~~~~~~~~~~~~~~~

Each error event sets a pending flag in the core. When the handshake is
idle, the core sends all pending flags, and the first failing address if
one of them logs an address, and clears those flags. Events that arrive
while the handshake is busy stay pending for the next transfer. The fabric
ORs the flags into ERR_STATUS. A fabric reset during a transfer can make
that transfer's bits appear again after the reset. They are real events,
and no bit is set without one.

The core snapshots its credit counters, and the free-running handshake
loads them into the CREDIT shadows. One round trip takes about nine fabric
cycles. The age that software can see is bounded in *Foggia-BRG interface*,
section Registers. The register slave sees the core reset through a
``brg_reset_sync`` of its own and clears the shadows while the core is in
reset. The core keeps its snapshot through the reset, because the slave may
still take it on a request that it synchronized before the reset. After a
fabric reset the slave acknowledges the first snapshot without loading it,
because that snapshot can date from before the reset, and loads the next.

Resets
------

Both resets are active low and asserted asynchronously. Each passes through
a ``brg_reset_sync`` and the other registers use the synchronized reset
synchronously, because ASAP7 has no scan flop with an asynchronous reset.
Both clocks must therefore run during a reset. Payload and data registers
have no reset. A register behind a clock gate that has a reset keeps its
gate enabled during reset.

No port accepts a transfer while the logic behind it is in reset or its
reset is being synchronized. Credit returns and all ``valid`` and
``ready`` outputs are low then, and the AHB slave ignores the bus and drives
``hreadyout`` high with an OKAY response. Counting the first clock edge
after the reset pin rises as edge 1, the synchronized reset releases at
edge 2, or at edge 3 when the pin rises just before edge 1 and the
synchronizer's first stage misses it. The domain therefore works from edge
4 at the latest.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Afterwards
   * - core_rst_n alone
     - Lines in flight, all queues, buffer free lists, credit counters,
       error pending flags, the acknowledge and the core's decoder copy.
       The link layer and the members are reset with it. The fabric
       registers keep their values, except the CREDIT shadows, which read
       0 from the first fabric edge of the reset until the first snapshot
       after it.
     - COMMITTED falls when the fabric sees the acknowledge fall. No M2S
       credit is returned until the commit request synchronizer has
       settled, at least 4 core cycles after the synchronized reset
       releases, and, if the request is high, until the decoder has been
       reloaded. COMMITTED then returns. Full credits follow, one per cycle
       per channel.
   * - fabric_rst_n alone
     - All registers of ``brg_regs``, so COMMIT, the decoder fields,
       ERR_STATUS, the error address and the shadows read 0. The holding
       register keeps its value.
     - The core sees the request fall. It abandons a commit drain, or
       drains and decommits. Later requests get decode-miss answers until
       software commits again.
   * - Both
     - Everything above
     - The core comes up without a decoder, returns credits once the
       request synchronizer has settled, and answers all requests as a
       decode miss until software commits.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held asserted for at least 20 ns with both clocks
running, which is 18 core_clk and 8 fabric_clk cycles. The longest thing a
reset has to clear is a handshake with the other side. The table shows the
worst case for each reset alone.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - core_rst_n
     - fabric_rst_n
   * - Registers of the domain cleared (one edge of its clock after the asynchronous
       assertion)
     - 1.1 ns
     - 2.5 ns
   * - Cleared handshake level seen through the other side's synchronizer
       (three edges of the other clock)
     - 7.5 ns
     - 3.3 ns
   * - Total
     - 8.6 ns
     - 5.8 ns

The 20 ns rule leaves more than twice that. It also keeps a cleared
request low for at least 17 ns, or 15 core cycles, after it falls, so the
core has seen the fall and abandoned any commit drain before software can
raise the request again. The drain itself does not have to fit in the reset,
because of that abandon rule. The decoder reload after a core reset does
not have to fit either, because the M2S credits are held until it is done
and the host cannot send anything before then. Synchronizers in the domain
being reset are cleared with it, and those on the other side see
a steady level for the whole reset. The credit snapshot stays steady
through a core reset too, and the slave loads no snapshot while it sees the
core in reset, so no crossing is left half way. When
both resets are asserted together, each domain clears itself, and the
longer of the two cases above applies.

Senders outside the block (the link layers, the members and the AHB
master) must not start a transfer or return a credit before edge 4 of the
reset that covers the port.

Modes and test
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - scan_en, test_mode
     - Clocks
   * - ``func``
     - 0, 0
     - core_clk 1.111 ns, fabric_clk 2.5 ns
   * - ``shift``
     - 1, 1
     - Both at 10 ns

The block has full scan with 16 chains (``scan_in[15:0]`` to
``scan_out[15:0]``). Each chain stays in one clock domain, is ordered by
placement and does not end on a synchronizer's first stage. The chains are
stitched by the flow, and ``scan_out`` is tied low in the RTL until then.
In ``test_mode`` the reset synchronizers pass the raw reset pin straight
through, so scan controls both resets. Clock gates are explicit
``brg_clock_gate`` instances (ICGx1_ASAP7_75t_L) on the wide data registers
with enables, with their test enable on ``scan_en``.

Protocol model findings
-----------------------

The results of the Murphi models of the tracker and of the message protocol,
with the decisions their writer had to make, are given in *Foggia-BRG
protocol models*.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 18 32

   * - Macro
     - Per bank or buffer
     - Count
     - Size (um)
     - Use
   * - fakeregfile_64x64 (1R1W)
     - 1 per bank
     - 8
     - 8.36 x 28.0
     - Tag array, both clock pins on core_clk
   * - fakeram7_128x64
     - 1 per bank
     - 8
     - 16.72 x 21.6
     - Payload array
   * - fakeram7_64x256
     - 2 per buffer
     - 8
     - 33.25 x 46.8
     - Write and read-return buffers

At eight banks the macros take 17,200 um2. The kit ships only a stub model
or the wrong ports for these macros, so we wrote behavioral models for them.
Their Liberty is typical only, so their timing paths are derated by 10% and
figures that rest on them are estimates.

Floorplan
---------

The outline comes from the area estimate. The macros take 17,200 um2 and the
standard cells about 9,000 um2 after scan and repair, so 50% utilization
needs a core of 52,400 um2. At a height of 1.4 times the width this gives

   width = sqrt(52,400 / 1.4) = 193.5 um, height = 270.9 um

which we round up to 195 um by 273 um (53,235 um2, 49.2% utilization).
The outline is fixed at RTL freeze from the measured area with the same
rule.

The netlist is larger than the estimate. Synthesis of the current RTL gives
about 14,200 um2 of standard cells, and global placement sees about
16,000 um2 after the scan swap (run 008), so the same rule gives

   width = sqrt((17,200 + 16,000) / 0.5 / 1.4) = 218 um

Timing repair adds about 1,500 um2 of buffers, so the flow uses 232 um by
324.8 um, which puts global placement near 44%. The macro columns keep
their widths and the logic columns grow in proportion, so the column table
below is drawn for the planned 195 um core.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that declares it in the README. From then
on an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit. The outline follows from the area measured on
the frozen RTL after placement and timing repair (run 012), 17,540 um2 of
standard cells and 17,211 um2 of macros (eight tag arrays of 234.1 um2, eight
payload arrays of 361.2 um2 and eight buffer macros of 1,556.1 um2):

   core area = (17,540 + 17,211) / 0.5 = 69,502 um2

   width = sqrt(69,502 / 1.4) = 222.8 um, height = 311.9 um

The clock tree and hold repair add about 3% of cells on top, which the
placement figure leaves out. From run 024 the layout takes this core of
222.8 um by 311.9 um (die 227.1 um by 316.2 um, 71,820 um2 with the 2.16 um
margin). Runs up to 023 used a core of 232 um by 324.8 um, 46.1% full at
placement. The floorplan check holds the core to the derived size and
placement utilization to 50% within 1.5 points.

Two groups of RTL changes came after the freeze. The tracker banks read
the payload of the completion they offer whenever the payload port is free
instead of on the completion grant, because run 023's slack report had its
worst path (-81.9 ps at SS) end at a payload array's enable through that
grant (see Completion and wakeup). It adds no cells of note and no cycle.
Three defects seen at the ports with legal input were then mended, each
with a bench run that fails without it: the tracker's decoder copy is
registered from the core's next value (Tracker, ``+test=decoder_load``),
completions park when their port has no response room (Completion and
wakeup, ``+test=credit_stall``), and the credit shadows are cleared during
a core reset (Errors and credit shadows, ``+test=credit_shadows``). Together
they add 315 um2 of cells after synthesis (14,191 to 14,506 um2), about half
a point of placement utilization on the frozen outline.

Data flows west to east, so the core is laid out in five columns. A macro
column is the macro width plus a 2 um halo on each side, and the logic
columns take what is left.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - From west (um)
     - Width
     - Contents
   * - 0 to 32
     - 32
     - Port 0 ingress and egress in the north half, port 1 in the south half,
       CXL boundary flops
   * - 32 to 69.3
     - 37.3
     - Read-return buffers, four stacked, port 0 pair north, pins facing
       west to the egress (R0)
   * - 69.3 to 131.7
     - 62.4
     - Tracker, two columns of four banks (tag above payload), pins facing
       a 25 um gap between the macro columns (west column MY, east column R0)
   * - 131.7 to 169
     - 37.3
     - Write buffers, four stacked, port 0 pair north, pins facing east to
       the member interfaces (MY)
   * - 169 to 195
     - 26
     - Member interfaces 0 to 3, north to south, member boundary flops

The tracker column is 2 + 16.72 + 25 + 16.72 + 2 = 62.4 um, and its 25 um
gap holds both inner halos, which leaves 21 um of placement for the bank
logic. The stacks fit the height with room to spare. Four buffer macros with
halos take 203 um and four banks (28.0 plus 21.6 um each, with halos)
take 230 um of the 273 um.

The macros of every column are stacked in two groups at the north and south
edges, two buffer macros or two banks each, so that the middle of the core
is open on M1 to M4 across all five columns. The west-east wires of both
ports pass there. With the banks spread evenly instead, two of them stood in
the open stretch of the buffer column, and global routing overflowed over a
tag array (run 013: 956 overflowed edges, run 014 with the stacked banks: 14).
Within a stack the macros stand one 2 um halo apart, since their pins all
face the logic and nothing is placed between them. On the derived core this
leaves an open middle of 97 um between the tracker stacks, which are the
tallest (two banks of 51.6 um with their gaps). With two halos between
macros it was 82 um, and global routing overflowed on M4 at its ends
(run 024).

CXL pins of port 0 are on the north half of the west edge and port 1 on the
south half, each grouped by channel. Member pins are on the east edge in
member order. AHB, scan, clock and reset pins are on the south edge under
the west column. West and east pins use the horizontal layers M4 and M6,
south pins the vertical layer M5. Pins go on every second track, so an east
or west edge of 273 um offers 2,843 M4 and 2,132 M6 slots.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 15 15

   * - Edge
     - Pins
     - Slots
     - Used
     - Layers
   * - West
     - 1,468
     - 4,975
     - 30%
     - M4, M6
   * - East
     - 2,304
     - 4,975
     - 46%
     - M4, M6
   * - South
     - 131
     - 333 (under the 32 um west column)
     - 39%
     - M5

Macros block M1 to M4, so the long west-east buses cross the macro columns
on M6. These are the RwD data from the ingress to the write buffers and the
member response data to the read-return buffers, with their addresses and
enables, about 1,100 wires. M6 has 4,265 tracks over the core height. If
the grid took its whole 30% share on M6, 2,986 tracks would remain and the
buses would use 37% of them.

Clocks
------

core_clk drives the core registers and both clock pins of each tag array.
Its tree is built on M5 and M6 with BUFx12-class buffers. The macros are
clocked from an earlier branch, at least 35 ps ahead of the registers that
feed them at the fast corner, which is about 60 to 65 ps at SS. We give the
offset at FF because it shrinks with the corner while the macros' 50 ps
hold (55 ps derated) does not. At FF the offset, the launching register's
clock-to-output and the path must add up to at least 63 ps (55 ps hold plus
8 ps uncertainty). Short register-to-macro paths, about 1,200 macro input
pins, therefore get one delay cell each.

The macro outputs gain the offset and the register-to-macro paths lose it.
Paths from one macro to another gain nothing, since both ends are on the
early branch. fabric_clk has a small tree of its own for ``brg_regs`` and its
synchronizers. Clock gates are the ICGs described under Modes and test.

Port registers are balanced to the mean arrival of the tree, because every
port budget counts from that mean. The sign-off window is 5% of the period
(55 ps on core_clk) at every corner. The tree builder leaves the registers at
the far edges late and some gated ones early, up to about 100 ps at SS, so
the clock tree stage moves the driver of each port register's clock net (a
leaf buffer or a clock gate) onto the tree net whose arrival makes up the
offset, allowing for the new wire.

A clock gate is clocked ahead of its registers by its own delay and that of
the subtree below it. That matters for the member output register, whose gate
enable comes from ``memm_req_ready`` late in the cycle. With one gate over
all 303 bits the gate's clock came 228 ps ahead of the mean at SS, which left
the ready pin 86 ps. The register is therefore split over sixteen gates of
19 bits, each small enough to clock its slice without a subtree.

Power grid
----------

M1 and M2 carry the standard cell rails, M5 and M6 the core straps and M7
the top straps. Straps on M6 and M7 together cover at most 30% of those
layers' tracks over the core, which over 195 um by 273 um is 2,190 of
their 7,310 tracks. The layout uses 26.2% of M6 and 26.6% of M7 (run 019).

Supply enters through bumps on a 40 um array for each rail, with the VDD
and VSS arrays offset by half a pitch, which gives 48 bumps per rail over
the 232 um by 324.8 um core. Each bump sits on a 16 um square pad that is
joined to every M7 strap of its rail beneath it. The straps of one rail lie
5.04 um apart, so a pad lands on three or four of them, and sign-off feeds each of
those straps every 2 um along the pad (``make power-sources`` writes the
points). With one feed point per bump, on a single 0.544 um strap, the
current crowded into that strap and VDD dropped 4.6% (run 019). With the
pads modeled, the same layout drops 2.3% on VDD and 1.8% on VSS (run 020).
The chip's bump plan must therefore give every bump at least this pad and
these contacts.

The macro power pins on M4 are reached by M5 straps. The macro grid keeps
1 um clear above and below each macro, half the placement halo, so that the
core M5 straps reach the rail of the first row beside a macro. With the
full 2 um that rail got no via stack across a whole buffer column, and it
dropped 7.1% (run 016).

Static IR drop must stay within 3% per rail at full load. At eight banks the
macros draw 64 mW (8 x 3 mW tag, 8 x 2 mW payload, 8 x 3 mW buffer), and the
standard cell power comes from the workload activity. A hand estimate gives
a drop of 2 to 2.4% with 40 um feed points, and it holds only if the grid
uses nearly all of its 30% share. Congestion and IR drop compete for the
same M6 and M7 tracks, so neither can be closed alone.

Timing budgets
--------------

The tracker's T1 cycle is fixed by the architecture. The tag read, the
two-way compare, the merge with the cross-port and bypass compares, and the
hit or allocate decision all fit in one cycle, and back-to-back requests to
one bank depend on that decision.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - T1 at SS, tag read to tag and payload write
     - ps
   * - Period
     - 1,111
   * - Setup uncertainty
     - -33
   * - Tag array clock-to-output, 218 ps plus 10% derate
     - -240
   * - Macro input setup, 50 ps plus 10% derate
     - -55
   * - Left for compare, merge, decision and write enables
     - 783

The early macro clock cancels on this path. The push into the issue queue
ends at a flop instead, and gains the 60 ps offset less the flop's setup. A
hand count of the logic leaves about 150 ps of the 783 ps for the bank's
local wiring. Register-to-macro paths (the T0 read address, the RwD beat-0
write across the core and the member responses into the read-return
buffers) have 1,111 - 33 - 65 - 55 = 958 ps less the launching flop's
clock-to-output.

At the ports, 65% of 1,111 ps is 722 ps, so the member interfaces leave
1,111 - 722 - 33 = 356 ps inside the block. Member outputs come from flops
and inputs go into flops, except ``memm_req_ready``. It must
steer the request output stage in the same cycle, because a sender that
sees ready a cycle late cannot tell whether its beat was taken. It drives
the enables of the sixteen clock gates of the output register (303 flops)
through a small buffer tree inside the 356 ps, less the gates' setup and
their clock's lead over the mean arrival. The response side registers ``memm_rsp_ready`` and
takes the extra beat into a two-entry skid buffer.

The CXL ports leave 1,111 - 500 - 33 = 578 ps for the wire between pin and
boundary flop. On the AHB the address phase is captured in flops, and
``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp`` come from those flops
through the read multiplexer. Both directions have 2,500 - 1,250 - 33 =
1,217 ps.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part, at eight banks
     - Cells
   * - Ingress (2)
     - 9,000
   * - Tracker
     - 18,000
   * - Buffers
     - 4,000
   * - Member interfaces
     - 9,500
   * - Egress
     - 3,000
   * - Registers and crossings
     - 2,000
   * - Total
     - 45,500

About 14,000 to 16,500 of these are flops, and about 1,200 hold cells at
the macro inputs come on top. With full scan each flop is an SDFHx1
(0.36 um2), so the standard cells take about 9,000 um2 after repair.

Each bank adds about 1,750 cells and two macros. NUM_BANKS is set after the
first synthesis, from 6 to 8, to come nearest 50,000 cells. Measured at eight
banks with a count C, this keeps eight banks up to C = 50,875, gives seven up
to 52,625 and six above that. The macro count is then 20 to 24. Fewer banks
raise the bank conflict rate. For two independent uniform streams a conflict
hits about one pair in eight at eight banks and one in six at six banks, each
costing one cycle.
