Protocol models
===============

The tracker's ordering and replay rules and the decoder commit handshake are checked with two Murphi
models before their RTL is final. Both are explicit-state models for rumur (Debian package ``rumur``).
Each is kept at the smallest size at which requests collide. ``model/murphi/run.sh`` (the
Makefile's ``model`` target) translates each model, compiles the verifier with ``cc -O2 -mcx16`` and
runs it with four threads. The script fails on a translation or compile error, a violated invariant or
assertion, a liveness failure, or a run longer than five minutes. Outputs go to ``build/model/``.

Each rule the models depend on has a switch constant at the top of its model. The script runs every
model once as specified, where it must pass. It then runs it once per rule with that rule switched
off, and that run must stop on the error named in the table. So each check is seen to fail on a bad
design, and each counterexample is kept as a regression that the testbench can copy.

Pipeline model
--------------

``tracker_pipeline.m`` steps the tracker one core clock per ``clock`` rule, with T0 and T1 as the
architecture plan's Tracker section describes them. Member and host actions are separate rules between
clock edges. The model contains:

- two ports, each with a T0 register, a T1 register (with the tag row read in T0) and a replay register
  for the T0 request that a replay sends back
- lines A and B in bank 0 set 0, and line C in a set of its own, placed in bank 0 (bank conflicts) or
  in bank 1 (two banks in parallel), two ways per set
- per entry the valid, waiting, woken and parked state, the tag array with stale tags left by freed
  entries and the parked bit, the previous cycle's allocation for the T1 bypass, and the deferred
  payload write of a same-set pair
- per bank the single payload port, a two-entry completion queue, the pair's bank block, and the park
  write and wakeup check that follow a park
- response room for the completions that the banks offer, as an input of each clock
- one member issue queue (1-way interleave, the worst case for pushes), its two-push limit and the
  registered almost-full flag at eight entries less four
- the priority bit for bank conflicts and same-set pairs, and the replay priority and set reservation

The two ports send a fixed number of requests in all, in any order and to any line, with any idle
cycles in between. The member takes and completes queued requests in any order and at any time. The
tracker treats reads and writes alike, so every request is modelled as a read of the line followed by
a write of a new value.

Response room is set by the constant ``RESPONSE_ROOM``. At 0 it is always high, so nothing parks,
and these runs send six requests. At 1 any completion that a bank offers can find no room, in any
cycle and for as long as the model chooses, and these runs send four requests. At 2 port 0 never has
room, as when its link withholds S2M credits for good, while port 1 always has room. These runs also
send four requests and record the port of each entry. The checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Rule
   * - One owner per line
     - invariant
     - At most one issued entry and one waiter per line. A parked entry is not counted, because its
       line is done at the member
   * - Waiter is woken
     - invariant
     - A waiter has its head in the other way and not parked, or a wakeup check on it is due (after a
       free or after a park write)
   * - Data
     - assertion
     - A request reads the value of the last request allocated before it on its line, and an idle line
       holds the last allocated write
   * - Port order
     - assertion
     - Each port's requests allocate in the order the port sent them
   * - Issue limit
     - assertion
     - At most two issue queue pushes per cycle
   * - Payload port
     - assertion
     - At most one payload write per bank per cycle, park writes included, and no allocation overwrites
       a row whose completion read is pending
   * - Park and grant
     - assertion
     - No queue head parks in a cycle in which it is granted
   * - Starvation
     - assertion
     - A replayed request is overtaken in its set by the other port at most twice
   * - Deadlock
     - liveness
     - From every state the tracker can drain to empty. With no room for port 0, from every state
       each entry of port 0 can park and each entry of port 1 be freed, and requests stay in a port
       only while some set has both ways parked

Parking
~~~~~~~

In each clock a bank does one of the following with its completions: it grants nothing, grants its
queue head, parks its queue head, or grants its lowest or its highest parked entry. Granting nothing
stands for a head whose port has no room, and its payload read still takes the payload port. The
seven-cycle wait is not counted. A head can park in any cycle in which it has no room, and a parked
entry is granted only in a cycle in which it has room. Whether the head or a parked entry goes first
is a free choice as well, which covers every order of taking turns.

A park in cycle n takes the head's payload read, removes the head from the queue and marks the entry
parked. In cycle n+1 the park write takes the payload port. The bank is kept out of T0 in both cycles,
for port grants and wakeups alike, and only in the cycles of a park that happens. The parked bit is in
the tag row from cycle n+2, so a row read in T0 from then on leaves the entry out of the compare,
while the entry stays valid and holds its way. The wakeup check on the other way runs in cycle n+2.

For example, line B in way 0 of set 0 completes with a waiter for B in way 1. B parks in cycle 10,
its park write takes cycle 11, and the check in cycle 12 wakes the waiter, which is then issued as
after a free. A request for B that T0 grants in cycle 12 or later misses the parked entry and hits
the woken one. The parked entry still holds the other way, so the request replays until that entry is
granted. A granted parked entry is freed, and the wakeup check runs in the next cycle as for any
completion.

Message model
-------------

``bridge_messages.m`` works at the level of messages, with every component stepping on its own. It has
two host ports with one M2S credit each and one S2M credit each. The ingress queue is one slot per
port, and a message that arrives at a full slot is an error. The tracker has one set of two ways over
lines A and B and one member. A response that matches no outstanding request is an error, and so is a
read that returns data other than the last accepted write. The decoder commit is modelled across both
clock domains. The fabric side has COMMIT, COMMITTED, the decoder fields, the holding register
(written in two steps, so that a load between them sees a mix), the request and a two-flop
acknowledge synchronizer. The core side has its two-flop request synchronizer, the acknowledge,
the drain states and its decoder copy. A fabric reset, a core reset and software writes can occur at
any step. The checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Rule
   * - COMMITTED means the setting is loaded
     - invariant
     - While COMMIT and COMMITTED are set and the core acknowledges, the core holds exactly the fields
       that were copied for this commit
   * - No mix
     - assertion
     - The core never loads a holding register that is half written
   * - No late load
     - assertion
     - The core never loads after it has seen its request fall
   * - No line without a decoder
     - invariant
     - Tracker entries exist only while a decoder is loaded
   * - Reload after core reset
     - assertion
     - No decode miss between a core reset and the reload of a commit that stands
   * - Commit and decommit complete, hosts are served
     - liveness
     - From every state COMMITTED can follow COMMIT, the decoder can be unloaded after a clear, and every
       host request can be answered

The fabric reset length is modelled as a condition on its release: the core must have seen the
request fall and left any commit drain. Two core synchronizer stages and one cycle fit well inside
the specified minimum of 20 ns.

Results
-------

Both models pass as specified. Each rule switched off gives its counterexample.

.. list-table::
   :header-rows: 1

   * - Run
     - Switched off
     - Result
   * - ``messages``
     - nothing
     - pass, 3,871,400 states, 47 s
   * - ``pipeline_one_bank``
     - nothing, line C in bank 0, room always high, six requests
     - pass, 960,979 states, 114 s
   * - ``pipeline_two_banks``
     - nothing, line C in bank 1, room always high, six requests
     - pass, 1,052,921 states, 118 s
   * - ``pipeline_parking_one_bank``
     - nothing, line C in bank 0, room can drop, four requests
     - pass, 118,745 states, 17 s
   * - ``pipeline_parking_two_banks``
     - nothing, line C in bank 1, room can drop, four requests
     - pass, 117,657 states, 32 s
   * - ``pipeline_withheld_one_bank``
     - nothing, line C in bank 0, no room for port 0, four requests
     - pass, 236,614 states, 20 s
   * - ``pipeline_withheld_two_banks``
     - nothing, line C in bank 1, no room for port 0, four requests
     - pass, 216,852 states, 26 s
   * - ``pipeline_replay_alone``
     - replay returns the port's T0 request (DR1)
     - port order
   * - ``pipeline_wakeup_no_slot``
     - wakeup takes a port slot (DR3)
     - more than two issue queue pushes
   * - ``pipeline_pair_no_block``
     - same-set pair blocks its bank (DR4)
     - two payload writes in one cycle
   * - ``pipeline_free_at_completion``
     - entry kept valid until its payload read
     - payload row overwritten before its completion read
   * - ``pipeline_no_bypass``
     - T1 bypass of the previous allocation
     - one owner per line
   * - ``pipeline_no_reservation``
     - set reservation after a replay
     - replayed request overtaken too often
   * - ``pipeline_no_parking``
     - a head without room parks (no room for port 0)
     - tracker drains (liveness)
   * - ``pipeline_park_with_room``
     - a head parks only in a cycle without room (no room for port 0)
     - completion parked and granted in one cycle
   * - ``pipeline_parked_compared``
     - parked bit keeps the entry out of the line compare
     - waiter is woken
   * - ``pipeline_park_no_wake``
     - waiter woken at park
     - waiter is woken
   * - ``pipeline_park_no_block``
     - bank out of T0 in the cycle of a park
     - two payload writes in one cycle
   * - ``pipeline_park_write_no_block``
     - bank out of T0 in the cycle of the park write
     - waiter is woken
   * - ``messages_copy_at_set``
     - holding register written only between handshakes
     - mix of two settings
   * - ``messages_request_abandoned``
     - request held until acknowledged
     - mix of two settings
   * - ``messages_no_settle``
     - acknowledge synchronizer settled after fabric reset
     - COMMITTED with the old setting
   * - ``messages_drain_kept``
     - core abandons a commit drain when the request falls
     - load after the request fell
   * - ``messages_short_reset``
     - fabric reset long enough for the core to see it
     - mix of two settings
   * - ``messages_early_credits``
     - no M2S credit until the decoder is reloaded
     - decode miss after a core reset

The runs from ``pipeline_replay_alone`` to ``pipeline_no_reservation`` keep room always high and
send six requests. The parking runs after them send four requests, with room that can drop unless
the table says there is none for port 0. The whole script took 10.5 minutes on four threads.

Counterexamples
---------------

Each trace is one that a run found, kept short by the breadth-first search. With four threads a later
run can report a different trace for the same rule. Pipeline steps are one clock each unless a member
action is named. Each one is a directed testbench case.

``pipeline_replay_alone`` (DR1). Port 0 sends B then A, and port 1 sends C, A, C. The two A requests
meet as a same-set pair, and port 0's A allocates the last free way. Port 1's A finds the set full and
replays. Its C, already in T0, goes on to T1 and allocates ahead of it.

``pipeline_wakeup_no_slot`` (DR3). C is allocated in bank 1 and a second C waits behind it. The head
completes and is freed, and the waiter is woken. In the cycle its wakeup reaches T1, a same-set pair of
A and B misses in bank 0, so three pushes reach the issue queue together.

``pipeline_pair_no_block`` (DR4). A same-set pair of A and A allocates a head and a waiter, and the
waiter's payload write moves to the next cycle. C (bank 0, other set) is granted in the cycle after the
pair and allocates in T1 just as the deferred write happens.

``pipeline_free_at_completion``. B's completion frees its entry when it arrives, and the completion
read waits in the queue. A, already in T1, allocates the same way and writes its header over B's row
before the read.

``pipeline_no_bypass``. Port 1 sends B twice back to back. The second B reads the tag row in the same
edge as the first one's tag write, so it sees the old tag with the valid bit set. It misses and
allocates a second head for B.

``pipeline_no_reservation``. Port 1 sends B, A, A, and port 0 streams A. Port 1's second A finds the
set full and replays. Its round trip takes two cycles, so it never meets port 0's next A in T0, and
the priority given by the replay is never used. Each freed way goes to port 0's next A (a head, then a
waiter), and port 1's A replays again. Port 1 is starved for as long as port 0 streams.

``pipeline_no_parking``. Port 1 sends A and B, which take both ways of set 0. A completes and is
freed, and port 0's A allocates the free way. Port 1 sends A again, which will replay while the set is
full. From this state port 1's lines can never all be freed. Port 0's A completes and stays at the head of bank 0's
completion queue without room, port 1's B completes behind it and is never granted, and port 1's A
replays for good.

``pipeline_park_with_room``. Port 1's B completes and, with the rule off, parks in a cycle in which
port 1 has room. The head is granted and parked together, so its response would be formed at the
grant and again when the parked entry is granted.

``pipeline_parked_compared``. Port 0's A completes and parks. Port 1's A is granted in T0 after the
park write, hits the parked entry and becomes its waiter in the other way. The wakeup check after the
park write has already run, so the waiter waits until the parked entry is granted, which needs port
0's room.

``pipeline_park_no_wake``. Port 1 sends B twice, and the second B waits behind the first. The first
completes and parks, and without the wakeup at park its waiter waits until port 1 has room again.

``pipeline_park_no_block``. Port 0's A completes and parks in the cycle in which T0 grants port 1's
A. In the next cycle port 1's A allocates as the waiter, and its payload write meets the park write.

``pipeline_park_write_no_block``. C is allocated in bank 1, completes and parks. Port 1's next C is
granted in T0 in the cycle of the park write and reads the tag row before the parked bit is in. It
hits the parked entry and becomes its waiter in the cycle of the wakeup check, which reads the
waiting bits from before that cycle and misses it. The trace starts with a same-set pair of A in
bank 0, which takes no part.

``messages_copy_at_set``. Software sets COMMIT and clears it while the copy is under way, so the
request that follows is already stale. Software sets COMMIT again while that request is up, and the
new fields are copied at once. The core, which sees the stale request, loads the holding register
halfway through the copy.

``messages_request_abandoned``. The request rises, and software changes the fields, clears COMMIT
(which drops the request) and sets it again. The fabric sees its acknowledge low and copies the new
fields, while the core, still seeing the first request, loads the holding register halfway through
the copy.

``messages_no_settle``. A fabric reset hits just as the core loads setting A. After the release,
software commits again. The acknowledge synchronizer still reads 0 from the reset, so the fabric
raises a new request. The core's acknowledge for A then arrives and sets COMMITTED.

``messages_drain_kept``. A fabric reset drops the request while the core drains for a commit. The core
finishes the drain and loads anyway, although its request has fallen and the holding register is free
to change.

``messages_short_reset``. The fabric leaves reset before the core has seen the request fall. Software
commits new fields, and the copy runs while the core loads for the old request.

``messages_early_credits``. A core reset occurs while COMMIT stands. After release, credits are
returned before the decoder is reloaded, and the first read gets a decode miss.

Rules the models add
--------------------

The following rules were not in the architecture plan. The models need them, and the RTL and the
specification must follow them.

- A replay reserves its bank and set. Until the replayed request allocates, T0 grants the other port
  no request into that set. Then the reservation passes to a replayed request of the other port for
  that set, if there is one. When both ports replay into one set in one cycle, the port favoured by
  the replay priority gets it. Priority after a replay is not enough on its own (``pipeline_no_reservation``).
- The fabric writes the holding register only while its request is low and its synchronized
  acknowledge is low and settled. A raised request is never withdrawn before the acknowledge rises,
  except by fabric reset. Clearing COMMIT while the request is up is remembered, and the request drops
  after the acknowledge.
- After a fabric reset, the fabric raises no request until its acknowledge synchronizer has sampled the
  live acknowledge.
- If the acknowledge falls while the request is up and acknowledged (a core reset alone), the fabric
  goes back to waiting for the acknowledge and keeps the request high, because the core will load
  again. An earlier version of the model dropped the request there. The core, out of reset, still saw
  the old request and loaded while new fields were being copied.
- Clearing COMMIT clears COMMITTED at once. An earlier version kept COMMITTED until the acknowledge
  fell, and it read 1 after a clear and set while the old setting was loaded.

Decisions
---------

The plan left these points open, and the pipeline model settles them as follows.

- A woken waiter keeps a woken state in its entry until it gets a T0 slot. One wakeup per cycle is
  granted for the whole tracker, lowest tracker ID first, when almost-full is low and its bank is not
  blocked. It takes its bank's T0 slot and one port slot. Its payload read happens in that T0 cycle.
  If an allocation write or a completion read takes the payload port, it keeps both slots and tries
  again in the next cycle.
- When a wakeup takes a port slot and both ports could go, the port without priority waits and then
  gets priority, as after a bank conflict.
- A completion read goes out in any cycle in which no write (T1, deferred or park write) uses its
  bank's payload port, and it is granted if its port has room.
- The almost-full flag is registered from the queue count at the end of the cycle and stops every T0
  grant, wakeups included. A full completion queue stops port grants into its bank.
- T0 grants do not wait for the same cycle's T1 outcome. A replay cancels its own port's T0 grant, and
  the bank block of a pair granted in that cycle still holds.
- The wakeup check is kept in the cycle after the free, as specified. With the entry kept valid until
  its payload read, a free never shares a cycle with an allocation in the same bank. A run with the
  check in the same cycle found no failure (198,403 states with C in bank 0, 182,943 with C in bank 1).

What is left out
----------------

- Sizes: three lines, two sets, two ways, one member, and six requests in all with room always high
  or four with parking. Six requests take about two minutes per placement of line C, so longer
  streams were not tried. With parking, five requests took 150 to 250 s per run and one run went past
  five minutes, so the parking runs send four. The starvation bound is checked with a counter, not
  under fairness, so it holds only for these requests.
- Parking is checked with four requests only. The starvation counterexample needs six, so the
  starvation bound and long replay sequences are not checked with parked lines in a set.
- The seven-cycle wait and the seven cycles without room are not counted, and a head parks in any
  cycle without room. The parked lists, their links through the payload rows, their last-in order and
  the limit of one offer every second cycle are not modelled. A bank grants its lowest or its highest
  parked entry, so with line C in bank 0, where a bank can hold four parked entries, the middle two
  are never granted first.
- Room is chosen for each offered completion, not per port, except in the runs without room for
  port 0. The response queues, the completion arbiter across banks (each bank is granted on its own)
  and the holding queues between the members and the banks are not modelled. Only port 0 loses its
  room for good, from the start, and port 1 then always has room.
- Tag writes are not counted against the tag array's write port. The bank is out of T0 in the cycle
  of a park, so no allocation writes a tag row in the cycle of the park write.
- The issue queue is unordered: the member may take any queued request. Per line only one request is
  ever issued, so this loses nothing for ordering. The queue cannot overflow at this size, so only
  the almost-full stall is exercised, not the margin of four.
- The member does not split a request into take and complete: in the pipeline model it performs and
  completes in one step, at any time. Of the S2M response path only the response room is in the
  pipeline model. Its credits, the read-return buffer (which holds a parked read's data and error
  bit) and rsp_ready back-pressure are not.
- Opcodes are not told apart in the pipeline model. The message model has reads and writes but only one
  outstanding request per port, so per-port ordering is left to the pipeline model.
- Decode misses, the ingress queues and the credits are one slot each in the message model. Error
  reporting, credit shadows, the member interfaces and the buffers are not modelled.
- Clock ratios are not modelled. Each side steps on its own, and the reset length is a condition on
  reset release, not a cycle count.
- Three timing changes made in the RTL are not in the pipeline model.
  The wakeup is picked among the banks one cycle before it takes its T0 slot, a T0 grant whose
  member queue is nearly full reads the tag row but leaves the request in T0, and a wakeup's
  payload read waits until its bank's completion queue is empty. Each delays a step, and the
  woken entry stays valid while it waits, so we expect the rules to hold. The model was extended for
  parking but still steps these three as before, so they rest on the bench's ``+test=hazards`` run
  (waiters in every set, completion bursts into one bank, full member queues) and the other bench
  runs.
