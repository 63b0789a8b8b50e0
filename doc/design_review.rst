Foggia-BRG design review
========================

Before any design work the plan of the block was reviewed by working
concrete cases through it: ordinary traffic, limits, errors, mode changes
and the physical budgets. Each finding below came with a case that fails,
and each fix is now part of *Foggia-BRG specification*. A second review of
the plan added five cases (R2-1 to R2-5), which are fixed in the RTL. A
third review, of the parking of completions that keeps one port's withheld
S2M credits from holding the other port, added seven (R3-1 to R3-7).

Every bench run named in the last column passes on the RTL of the commit
that the README names, and the protocol models pass as described in
*Foggia-BRG protocol models*. One covering item is not met. The read
workload gives 735 DRS lines per 1,000 cycles against the 998 that DR5
protects (see Read-return throughput in *Foggia-BRG specification*). DR6's
ready path and DR12's macro clock offset are held on the final layout by the
sign-off run's slack check and by the project's clock tree check (run 035:
setup met at SS, macros 35.8 to 65.6 ps ahead of their registers at FF).
DR11's floorplan check runs in CI.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Port 0 sends three writes and a read to one line back to back. The
       third write finds a waiter and replays, but the read, already in T0,
       gets past it. The member sees W1, W2, R, W3 and the read returns
       stale data.
     - high
     - A replay takes its port's request in T0 back with it, and both
       re-enter T0 in order. A replay costs the port two cycles.
     - ``+test=review`` (W, W, W, R to one line, R returns W3's data),
       tracker pipeline model
   * - DR2
     - A write frees way 0 in the cycle in which a read of the same line
       from the other port is in T1 and still sees way 0 valid. The read
       waits on a freed entry, is never woken, and its port hangs.
     - high
     - The wakeup check reads the other way's waiting bit in the cycle
       after the free.
     - ``+test=review`` (a completion against a same-line lookup in every
       relative cycle), ``+test=hazards`` (a waiter in every set of every
       bank, released bank by bank), tracker pipeline model
   * - DR3
     - With one-way interleave, a wakeup in one bank and new requests from
       both ports in other banks all go to member 0. Three pushes reach a
       queue that takes two, and one request is lost.
     - high
     - The tracker issues at most two requests per cycle. A wakeup takes
       one port's slot and that port waits one cycle.
     - ``+test=review`` (one-way interleave, wakeups, both ports
       streaming), ``+test=hazards`` (four members completing to one bank
       in one cycle), RTL assertions in the tracker (no push dropped),
       tracker pipeline model
   * - DR4
     - A same-set pair defers its second payload write by a cycle, and T0
       grants a new request to that bank in that cycle. Two writes meet on
       the single-port payload array and one header is lost.
     - high
     - A same-set pair blocks its bank in T0 for the next cycle.
     - ``+test=review`` (a same-set pair followed at once by another
       request to the bank), ``+test=hazards`` (exact issue cycles of
       same-set pairs, conflicts and the request behind a pair in every
       bank), RTL assertions in the tracker (payload port use), tracker
       pipeline model
   * - DR5
     - In the read-return buffer, member writes with priority push the
       egress reads to the other cycle parity. At full rate every macro
       cycle is in use, so each collision costs a DRS slot and the read
       rate falls below 998 lines per 1,000 cycles.
     - high
     - Fixed parity. The egress reads macro A in even and macro B in odd
       cycles, and a member's beat 0 is written to A only in odd cycles,
       waiting one cycle in the skid buffer otherwise.
     - ``+test=workload`` (read lines per 1,000 cycles with 256 B
       interleave and all four members returning)
   * - DR6
     - With ``memm_req_ready`` registered, the bridge learns a cycle late
       whether its beat was taken. It drops or repeats a beat, or sends
       only every other cycle and misses the accept rate at one- and
       two-way interleave.
     - high
     - ``memm_req_ready`` drives the output register's hold enable in the
       same cycle, as the one unregistered member input, inside the 356 ps
       member budget.
     - ``+test=random +seed=N`` (random member ready, lost or repeated
       beats checked), ``+test=accepts``, placed timing of the ready path
   * - DR7
     - A fabric reset during a commit or decommit leaves request and
       acknowledge out of step. The core keeps the old decoder, or loads
       a mix of old and reset fields, while COMMITTED reads 1.
     - high
     - The fields travel in a holding register without reset. The fabric
       raises the request only while its acknowledge is low and sets
       COMMITTED only on an acknowledge rise after its own request. The
       core finishes a decommit before it looks at the request again.
     - ``+test=resets`` (fabric reset in each cycle of a commit, and
       during a decommit drain held up by member back-pressure),
       ``+test=commit``, message-level model
   * - DR8
     - Writes to unmapped addresses hold write buffer lines that are freed
       only when a member takes beat 1. After 64 of them the port gets no
       RwD credit until a core reset.
     - high
     - A write that misses the decoder frees its line when its NDR is
       queued.
     - ``+test=review`` (more than 64 unmapped writes, then a commit and
       normal writes)
   * - DR9
     - Error toggles lose two events in consecutive core cycles, and a
       reset of one side makes the fabric see an event that never
       happened.
     - high
     - A pending flag per error bit, with the first failing address held
       without reset, crosses on a level handshake.
     - ``+test=review`` (two misses in consecutive cycles),
       ``+test=resets`` (each reset alone after an odd number of errors,
       no false bits)
   * - DR10
     - With every AHB output registered, read data can leave a flop no
       earlier than one cycle after the data phase, so zero-wait reads
       return the previous read's data.
     - high
     - ``hrdata``, ``hreadyout`` and ``hresp`` come from the captured
       address phase through the read multiplexer. ERROR is the two-cycle
       AHB-Lite response.
     - ``+test=directed`` (back-to-back reads and writes, read after
       write, unmapped and non-word accesses)
   * - DR11
     - Buffer columns of 33 um for 33.25 um macros with 2 um halos made the
       floorplan overlap, and the south-edge pins were on horizontal layers
       only.
     - medium
     - Column widths are the macro widths from the LEF plus the halos, and
       south pins use M5.
     - CI floorplan check
   * - DR12
     - The early macro clock offset had no corner. At FF it shrinks to
       about 17 ps against a 55 ps derated hold, and short register-to-macro
       paths fail hold.
     - medium
     - At least 35 ps at FF (60 to 65 ps at SS), one delay cell on each
       short-path macro input, register-to-macro setup budgeted with the
       offset.
     - Clock tree stage report (macro and register arrivals at FF and SS),
       sign-off hold at the fast corner
   * - DR13
     - A write's beat-0 buffer read can lose a cycle to the next RwD's
       beat-0 write, so writes issue in 7 cycles without contention, and
       the planned retiming register would make it 8.
     - medium
     - The worst case of 7 is counted, and the route from T1 to the member
       outputs has no retiming register.
     - ``+test=latency`` (issue latency with back-to-back RwD)
   * - R2-1
     - Read X holds bank 0, set 0, way 0, with way 1 busy. Its completion
       frees the entry but loses the payload port to an allocation, and in
       the next cycle a miss to set 0 takes way 0 and overwrites the
       payload row. The completion then answers the new host tag, which is
       answered twice, and X's tag is never answered.
     - high
     - Fixed in the RTL. The entry stays valid until its
       completion's payload read is granted and is freed in that cycle,
       and the wakeup check is timed from the free.
     - Tracker pipeline model, ``+test=review`` (same-set reuse right after
       a delayed completion), RTL assertions in the tracker
   * - R2-2
     - A fabric reset drops the commit request while the core is draining
       for setting A, and the core keeps going. Software writes setting B
       and commits again at once. The fabric rewrites the holding register
       just as the drain ends, and the core loads a mix of A and B while
       COMMITTED reads 1.
     - high
     - Fixed in the RTL. The core abandons a commit drain
       when its synchronized request falls and starts over on the next
       rise. The minimum reset length lets the core see the fall.
     - Message-level model, ``+test=resets`` (fabric reset during a commit
       drain, then a quick second commit), ``+test=commit``
   * - R2-3
     - Port 1 streams reads at a 32 KB stride into one bank and set with
       both ways busy, and port 0 needs the same set. Both replay in step
       and port 1 takes every freed way, since priority only moved after a
       conflict between different sets. Port 0 stops for as long as the
       stream lasts.
     - high
     - Fixed in the RTL. A port whose request replayed
       holds priority on that bank and set until it allocates, and the
       other port's requests there replay meanwhile. The priority
       alternates when both replayed, so a replayed request is served by
       the second free of a way in its set.
     - Tracker pipeline model (bounded wait), ``+test=review`` (the stride
       stream against the other port's request)
   * - R2-4
     - A read of line L is in flight when the host writes L with poison.
       The write waits, its data sits in the write buffer, which holds no
       poison, and the payload entry had no poison bit. It is woken and
       issued as good data, and later reads return it without poison.
     - high
     - Fixed in the RTL. The RwD poison bit is kept in the
       payload entry and restored at wakeup.
     - ``+test=review`` (a poisoned write that waits behind a read,
       ``req_poison`` on both beats)
   * - R2-5
     - With COMMIT set, core_rst_n alone is pulsed. The bridge returns an
       RwD credit in the first cycle after release, and the write reaches
       I1 before the commit request has crossed. It meets no decoder, its
       data is dropped, and reads in that window return poison.
     - high
     - Fixed in the RTL. After a core reset no M2S credit
       is returned until the commit synchronizer has settled and, if the
       request is high, the decoder has been reloaded.
     - ``+test=resets`` (an access in the first cycle after a core reset
       with COMMIT set, no decode-miss bits)
   * - R3-1
     - Port 0 withholds DRS credits. Two reads of port 0 to one set of
       bank 0 complete and park, so both ways stay valid, and a read of
       port 1 to that set replays and holds port 1's later requests with
       it. In the same way, a read of port 1 that waits behind a parked
       write of port 0 waits for port 0's credits, although the write has
       written the member.
     - high
     - A parked bit in the tag row keeps a parked entry out of the line
       compare, and its waiter is woken as after a free, because a parked
       line is done at the member. A set that holds two parked lines stays
       full until the credits return, which *Foggia-BRG interface* states
       under "No S2M credit on a channel".
     - ``+test=credit_stall`` (a read of port 1 behind a parked write of
       port 0 is answered while port 0 withholds its NDR credits)
   * - R3-2
     - The draft read a parked entry's row after its grant, so the payload
       enable would again wait on the completion arbiter, the path that
       was worst in run 023.
     - medium
     - The bank picks the row it offers (queue head or parked entry) from
       its own registers and reads it in every cycle that its payload port
       is free. The arbiter grants only the offered entry.
     - Payload port assertions of the bank in every bench run; setup in
       the next routed run
   * - R3-3
     - Port 0 gets one DRS credit and no more. A parked entry of port 0 is
       offered in the cycle after the credit, is never granted, and, with
       the turn passing only on grants, keeps bank 5's port-1 head from
       being offered.
     - medium
     - A parked list is offered only while its port had room in the last
       cycle, and the queue head and a ready list take turns cycle by
       cycle, whether or not the offer is granted.
     - ``+test=credit_stall`` (port 0 gets single DRS credits far apart
       while port 1 streams)
   * - R3-4
     - Port 0 gets one DRS credit every six cycles, so its response queue
       is never without room for seven cycles and nothing parks, and port
       1's completions behind port-0 heads wait up to 47 cycles with the
       banks blocked. With a count per head cleared on every room instead,
       a bank passes one parked write per eight cycles and the holding
       queues back up.
     - medium
     - A head parks when it has waited seven cycles at its queue head, with
       the count cleared only when the head changes, or at once when its
       port has had no room for the last seven cycles, in both cases in a
       cycle in which its port has no room.
     - ``+test=credit_stall`` (port 0 gets one DRS credit every six cycles
       while port 1 streams)
   * - R3-5
     - A read of a CREDIT shadow early in a 20 ns core reset returns the
       counts from before the reset, and the register slave's view of the
       core reset is not among the crossings.
     - medium
     - The slave sees the core reset through a ``brg_reset_sync`` of its
       own, clears the shadows from the first fabric edge of the reset and
       loads none until it ends. The crossing is in the crossings table.
     - ``+test=credit_shadows`` (reads through a core reset, a fabric reset
       and both, and the snapshot never changing while the slave can take
       it)
   * - R3-6
     - A head that has waited seven cycles parks in the cycle in which its
       port gets room, and is granted in the same cycle, so its entry is
       freed and parked and its response goes out twice.
     - low
     - A head parks only in a cycle in which its port has no room, and is
       granted only in one in which it has.
     - Bank assertion that a parked list's first entry is valid when
       granted, in every bench run
   * - R3-7
     - One parked bit per entry is 1,024 flops, about 370 um2, with the
       set, clear and scan logic on top, against the 800 um2 that the
       outline leaves.
     - low
     - Parked entries are kept in lists linked through spare bits of their
       payload rows, with two list heads per bank. With the other two
       mends the change adds 315 um2 of cells after synthesis, as the
       specification states.
     - Synthesis and placement of run 037 (14,506 um2, 50% at placement)

The first review also checked these points and found them sound: the 10-bit
tracker ID and 28-bit tag at six to eight banks, the T1 bypass for the
same-edge tag read, the one-cycle cost of a bank conflict, the write
buffer's A-then-B rule, a core reset alone, no transfer accepted during
reset, the pin counts against the edges, M6 room for the west-east buses,
the port budgets with boundary flops, and the T1 cycle. Its IR drop
estimate with 40 um feed points meets the limit only if the grid uses
nearly all of its M6 and M7 share.
