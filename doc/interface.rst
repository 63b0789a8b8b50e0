Foggia-BRG interface
====================

The bridge has two CXL.mem ports on the west edge, four member interfaces
on the east edge, and the register bus, clocks, resets and test ports on
the south edge. CXL and member signals are on core_clk and the register bus
is on fabric_clk. The tables name the signals of port 0 (``cxl0_``) and
member 0 (``mem0_``). Port 1 and members 1 to 3 have the same signals under
their own prefix. Port budgets, latency and throughput are given in
*Foggia-BRG specification*, and the reset sequence in its section Resets.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Signal
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - 1.111 ns in func, 10 ns in shift
   * - ``fabric_clk``
     - in
     - 1
     - 2.5 ns in func, 10 ns in shift, asynchronous to core_clk
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``fabric_rst_n``
     - in
     - 1
     - Register reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock gate test enable, 0 in func
   * - ``test_mode``
     - in
     - 1
     - Passes the reset pins straight to the registers, 0 in func
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs, low until the chains are stitched

CXL ports
---------

.. list-table::
   :header-rows: 1
   :widths: 32 8 8 52

   * - Signal
     - Dir
     - Width
     - Description
   * - ``cxl0_m2s_req_valid``
     - in
     - 1
     - One Req message in this cycle
   * - ``cxl0_m2s_req_opcode``
     - in
     - 4
     - Req opcode, see the table below
   * - ``cxl0_m2s_req_snp_type``
     - in
     - 3
     - Not used
   * - ``cxl0_m2s_req_meta_field``
     - in
     - 2
     - Returned in the response
   * - ``cxl0_m2s_req_meta_value``
     - in
     - 2
     - Returned in the response
   * - ``cxl0_m2s_req_tag``
     - in
     - 16
     - Host tag, returned in the response
   * - ``cxl0_m2s_req_addr``
     - in
     - 46
     - HPA[51:6] of the line
   * - ``cxl0_m2s_req_ld_id``
     - in
     - 4
     - Returned in the response
   * - ``cxl0_m2s_req_tc``
     - in
     - 2
     - Not used
   * - ``cxl0_m2s_rwd_valid``
     - in
     - 1
     - RwD header and data beat 0 in this cycle
   * - ``cxl0_m2s_rwd_opcode``, ``_snp_type``, ``_meta_field``,
       ``_meta_value``, ``_tag``, ``_addr``, ``_ld_id``, ``_tc``
     - in
     - 79
     - RwD header, as for Req
   * - ``cxl0_m2s_rwd_poison``
     - in
     - 1
     - Poison of the write, with beat 0
   * - ``cxl0_m2s_rwd_data``
     - in
     - 256
     - Beat 0 with ``rwd_valid``, beat 1 in the next cycle
   * - ``cxl0_m2s_req_crd_rtn``
     - out
     - 1
     - One Req credit returned in this cycle
   * - ``cxl0_m2s_rwd_crd_rtn``
     - out
     - 1
     - One RwD credit returned in this cycle
   * - ``cxl0_s2m_ndr_valid``
     - out
     - 1
     - One NDR message in this cycle
   * - ``cxl0_s2m_ndr_opcode``
     - out
     - 3
     - 0 (Cmp)
   * - ``cxl0_s2m_ndr_meta_field``, ``_meta_value``, ``_tag``, ``_ld_id``
     - out
     - 24
     - Copied from the request
   * - ``cxl0_s2m_drs_valid``
     - out
     - 1
     - DRS header and data beat 0 in this cycle
   * - ``cxl0_s2m_drs_opcode``
     - out
     - 3
     - 0 (MemData)
   * - ``cxl0_s2m_drs_meta_field``, ``_meta_value``, ``_tag``, ``_ld_id``
     - out
     - 24
     - Copied from the request
   * - ``cxl0_s2m_drs_poison``
     - out
     - 1
     - Poison of the line, with beat 0
   * - ``cxl0_s2m_drs_data``
     - out
     - 256
     - Beat 0 with ``drs_valid``, beat 1 in the next cycle
   * - ``cxl0_s2m_ndr_crd_rtn``
     - in
     - 1
     - One NDR credit returned by the link layer in this cycle
   * - ``cxl0_s2m_drs_crd_rtn``
     - in
     - 1
     - One DRS credit returned by the link layer in this cycle

Messages
~~~~~~~~

A Req message takes one cycle. An RwD message takes two. Its header, poison
bit and beat 0 (bytes 0 to 31 of the line) come with ``rwd_valid``, and beat
1 is on ``rwd_data`` in the next cycle while ``rwd_valid`` is low. The next
RwD can start in the cycle after beat 1. Req and RwD messages can arrive in
the same cycle. The host sends a message only when it holds a credit for
its channel.

A DRS leaves the same way, with the header, poison bit and beat 0 in the
cycle of ``drs_valid`` and beat 1 in the next cycle. Each port sends at most
one S2M item per cycle, an NDR, a DRS beat 0 or a DRS beat 1. Data is passed
through unchanged, so beat 0 at a port is beat 0 at the member. A response
carries the tag, LD-ID, meta field and meta value of its request. The
bridge does not check host tags.

Opcodes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - Req opcode
     - Handling
   * - 0x1, 0x2
     - MemRd, MemRdData
     - Tracked read. One DRS line (MemData) when the member returns it.
   * - 0x0, 0x9, 0xA
     - MemInv, MemInvNT, MemClnEvct
     - Meta update. NDR Cmp from the ingress without decode or member
       access, not ordered against lines in flight.
   * - 0x8
     - MemSpecRd
     - Hint. Consumed without decode or response, credit returned.
   * - Others
     - Unsupported
     - NDR Cmp from the ingress, UNSUPPORTED_OPCODE set, address logged.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - RwD opcode
     - Handling
   * - 0x1
     - MemWr
     - Tracked write. NDR Cmp after the member's write completion.
   * - Others
     - Unsupported (MemWrPtl included, since the member interface has no
       byte enables)
     - Data dropped, NDR Cmp from the ingress, UNSUPPORTED_OPCODE set,
       address logged.

The opcode is checked before the address, so an unsupported opcode is not
also reported as a decode miss.

Special responses
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Response
     - ERR_STATUS bit
   * - Read, decode miss
     - DRS with poison set and zero data, no member access, address logged
     - READ_DECODE
   * - Write, decode miss
     - NDR Cmp, data dropped, address logged
     - WRITE_DECODE
   * - Read, member ``rsp_error``
     - DRS with poison set and the data as returned
     - MEMBER_READ
   * - Write, member ``rsp_error``
     - Normal NDR Cmp
     - MEMBER_WRITE

A poisoned write (``rwd_poison``) is passed to the member as
``req_poison`` on both beats, also when the write waited behind another
request. Member errors log no address.

Credits
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 30 28

   * - Channel
     - Returned on
     - Count
     - Stands for
     - After core reset
   * - M2S Req
     - ``m2s_req_crd_rtn``
     - 16
     - A Req queue slot
     - 16 credits, see below
   * - M2S RwD
     - ``m2s_rwd_crd_rtn``
     - 16
     - An RwD header slot and a write buffer line together
     - 16 credits, see below
   * - S2M NDR
     - ``s2m_ndr_crd_rtn``
     - Up to 255
     - One NDR
     - The bridge holds none
   * - S2M DRS
     - ``s2m_drs_crd_rtn``
     - Up to 255
     - One DRS line (both beats)
     - The bridge holds none

A credit is one cycle of the return signal high, so a signal high in n
consecutive cycles returns n credits. At most one credit per channel is
returned in a cycle. After a core reset the bridge returns no M2S credit
until its decoder state is settled (the hold in *Foggia-BRG specification*,
section Resets), then returns 16 on each channel, one per cycle. A Req
credit comes back when its message has left the Req queue. An RwD credit
comes back when a header slot and a write buffer line are both free and
not already promised, and a write buffer line is freed when the member has
taken beat 1 or when a dropped write's NDR is queued.

The bridge sends an NDR only while it holds an NDR credit and a DRS line
only while it holds a DRS credit. Its S2M counters are 8 bits, so the link
layer must not hold more than 255 credits outstanding on either channel.

Address decode
~~~~~~~~~~~~~~

The decoder fields are those of the HDM registers below, as loaded by the
last commit. A Req or RwD address hits when the decoder is committed and
(HPA[51:28] - HDM_BASE) mod 2^24 < HDM_SIZE. For a hit, with g the
granularity code and w the ways code:

* DPA = (HPA[51:6] - HDM_BASE x 2^22) mod 2^34, the device line address
* IG = g + 2 and IW = w
* way = DPA[IG+IW-1 : IG], or 0 for one way
* member = the HDM_TARGET entry of that way
* member line address = {DPA[33 : IG+IW], DPA[IG-1 : 0]}, zero-extended to
  34 bits

For example, take HDM_BASE = 0x000010 (4 GiB), HDM_SIZE = 16, four ways
(w = 2), 1 KB granularity (g = 2) and HDM_TARGET = 0x3210. HPA
0x1_0000_1440 gives DPA 0x51, so IG = 4, the way is DPA[5:4] = 1 and the
line goes to member 1 with member line address 0x11. HDM_SIZE above 4096
makes the DPA wrap at 1 TiB, so two host lines then share one device line,
and the bridge orders them as one line.

Member interfaces
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Signal
     - Dir
     - Width
     - Description
   * - ``mem0_req_valid``
     - out
     - 1
     - Request transfer offered
   * - ``mem0_req_ready``
     - in
     - 1
     - Member takes the transfer, used by the bridge in the same cycle
   * - ``mem0_req_write``
     - out
     - 1
     - 1 for a write
   * - ``mem0_req_addr``
     - out
     - 34
     - Member line address
   * - ``mem0_req_id``
     - out
     - 10
     - Tracker ID
   * - ``mem0_req_data``
     - out
     - 256
     - Write data beat, don't care for a read
   * - ``mem0_req_poison``
     - out
     - 1
     - Poison of a write, don't care for a read
   * - ``mem0_req_last``
     - out
     - 1
     - Last transfer of the request
   * - ``mem0_rsp_valid``
     - in
     - 1
     - Response transfer offered
   * - ``mem0_rsp_ready``
     - out
     - 1
     - Bridge takes the transfer, from a flop
   * - ``mem0_rsp_id``
     - in
     - 10
     - Tracker ID of the request
   * - ``mem0_rsp_write``
     - in
     - 1
     - 1 for a write completion
   * - ``mem0_rsp_data``
     - in
     - 256
     - Read data beat, don't care for a write completion
   * - ``mem0_rsp_error``
     - in
     - 1
     - The member failed the request
   * - ``mem0_rsp_last``
     - in
     - 1
     - Last transfer of the response

Requests
~~~~~~~~

A transfer happens at a core_clk edge where valid and ready are both high.
Once the bridge raises ``req_valid`` it holds it and every request field
until the transfer. A read request is one transfer with ``req_last`` set. A
write request is two transfers, beat 0 and then beat 1 with ``req_last``
set, with the same address, ID and poison on both. Beat 1 may follow on any
later cycle, and no other request comes between the two beats. The member
may drive ``req_ready`` high or low in any cycle, with or without
``req_valid``.

The ID is the tracker ID {bank, set, way}, with the bank in bits [9:7], the
set in [6:1] and the way in [0]. No two requests outstanding at the members
have the same ID, and an ID is used again only after its response has been
taken. At most one request per line is outstanding at the members. Requests
to one member leave in the order of its issue queue, and requests to
different members are not ordered.

Responses
~~~~~~~~~

A read response is two transfers, beat 0 and then beat 1 with
``rsp_last`` set, and a write completion is one transfer with
``rsp_write`` and ``rsp_last`` set. Beat 1 may follow beat 0 in any later
cycle. The member holds ``rsp_valid`` and every response field until the
transfer, and gives the request's ID on each transfer. It returns exactly
one response for each request and may return them in any order across IDs.
No other response comes between the two beats of a read response on one
member. ``rsp_error`` on either beat marks the read as failed.

``rsp_ready`` comes from a flop, and a response beat moves only at an edge
where ``rsp_valid`` and ``rsp_ready`` are both high. The bridge lowers it
when a read arrives for a port whose read-return buffer is full and raises
it when a line of that buffer frees. The responses queued behind that read
at the same member wait as well. The members are reset with ``core_rst_n``
and return no response for a request issued before the reset.

Registers
---------

The register bus is a 32-bit AHB-Lite slave with a 4 KB window.

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Signal
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - Byte offset in the window
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size, word only
   * - ``ahb_hburst``
     - in
     - 3
     - Not used
   * - ``ahb_hprot``
     - in
     - 4
     - Not used
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - Slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR response

A transfer is taken when ``hsel``, ``hready`` and a NONSEQ or SEQ
``htrans`` are seen at a fabric_clk edge. Every access to a mapped word
with ``hsize`` of a word (2) and ``haddr[1:0]`` of 0 completes with zero
wait states and OKAY, also while the core is in reset. A read that follows
a write to the same register returns the written value. Any other transfer
gets the two-cycle AHB-Lite ERROR response and changes nothing. Reserved
bits read 0. Writes to reserved bits and to
read-only registers and fields are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 19 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - BRG_ID
     - RO
     - 0x4252_0108
     - [31:16] 0x4252, [15:8] version 0x01, [7:0] NUM_BANKS (8)
   * - 0x010
     - HDM_CTRL
     - RW
     - 0
     - [0] COMMIT (RW), [1] COMMITTED (RO)
   * - 0x014
     - HDM_BASE
     - RW
     - 0
     - [23:0] HPA[51:28] of the range base (256 MB aligned)
   * - 0x018
     - HDM_SIZE
     - RW
     - 0
     - [12:0] size in 256 MB units, 0 for an empty range. Above 4096 the DPA
       wraps (see Address decode).
   * - 0x01C
     - HDM_INTERLEAVE
     - RW
     - 0
     - [1:0] ways code w (0, 1, 2 for 1, 2, 4 ways, a write of 3 stores 2),
       [6:4] granularity code g (256 B x 2^g, 0 to 6 for 256 B to 16 KB, a
       write of 7 stores 6)
   * - 0x020
     - HDM_TARGET
     - RW
     - 0
     - [1:0] member of way 0, [5:4] way 1, [9:8] way 2, [13:12] way 3. The
       ways in use must name different members.
   * - 0x030
     - ERR_STATUS
     - W1C
     - 0
     - [0] READ_DECODE, [1] WRITE_DECODE, [2] UNSUPPORTED_OPCODE,
       [3] MEMBER_READ, [4] MEMBER_WRITE
   * - 0x034
     - ERR_ADDR_LO
     - RO
     - 0
     - HPA[37:6] of the first logged address
   * - 0x038
     - ERR_ADDR_HI
     - RO
     - 0
     - [13:0] HPA[51:38] of the first logged address
   * - 0x040
     - CREDIT_P0
     - RO
     - 0
     - [7:0] S2M NDR credits held, [15:8] S2M DRS credits held, [20:16] M2S
       Req credits at the host, [28:24] M2S RwD credits at the host
   * - 0x044
     - CREDIT_P1
     - RO
     - 0
     - The same for port 1

Every offset not in the table is unmapped. The BRG_ID reset value is for
eight banks.

Decoder fields can be written at any time and take effect only through a
commit. To change the decoder, software clears COMMIT, writes the fields,
sets COMMIT and waits for COMMITTED to read 1. COMMITTED reads 0 from the
write that clears COMMIT, so it does not show when the core has finished its
decommit. A new commit waits for that decommit to end. Setting COMMIT when it
is already set does nothing. The commit waits until every line in flight has
completed, so its time depends on the traffic. A request that reaches the
pins after COMMITTED reads 1 is decoded with the new setting. After COMMIT
is cleared, requests are decoded with the old setting until the core's
decommit drain ends, and every read and write after that is a decode miss.

An ERR_STATUS bit is set by its event and cleared by writing 1. An event
that arrives in the cycle of the clear leaves the bit set. The error address
is taken with the first READ_DECODE, WRITE_DECODE or UNSUPPORTED_OPCODE
event that reaches ERR_STATUS while bits [2:0] are all clear. The first
event is the one whose message reached the pins first, and between messages
of one cycle the choice is free. An event sets its ERR_STATUS bit within 24
fabric cycles. This is counted for a decode miss or an unsupported opcode
from the cycle in which its message is at the pins, for a member write error
from its write completion at the member pins, and for a member read error
from beat 0 of its DRS at the port. Two events in consecutive core cycles
both set their bits.

The CREDIT registers are shadows of the core's counters. Each field is
counted inside the core, up to 5 core cycles before or after the pins. A
value read is the core's count at some moment in the last 16 fabric cycles.
From 16 fabric cycles after a core reset is asserted until it ends, they
read the cleared counts.

Where requests meet
-------------------

The table gives the outcome wherever two requests, or a request and a
response, can meet on one line or one resource. Where it says the order is
free, a testbench must accept either order, and the order chosen can be
seen at the member, which never has two requests for one line outstanding.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - One line from both ports in one cycle
     - One is issued, the other waits behind it and is issued after the
       first has completed. Which goes first is free. A read returns the
       data of the last write ordered before it.
   * - One line from both ports in different cycles
     - Served in the order they reach the tracker. Seen from the pins the
       order is free unless the second request is sent after the first
       one's response has returned.
   * - One line from one port, back to back
     - Served in arrival order across the Req and RwD channels, so a read
       after a write returns the written data (W1, W2, W3, R returns W3's
       data). A Req and an RwD that arrive in one cycle may be served in
       either order.
   * - One bank, different sets, one cycle
     - Both are served. One port waits one cycle, the one that won the
       previous conflict. Results are unaffected.
   * - One set, different lines, one cycle
     - Both are served on one row read, and the bank takes no request in
       the next cycle. Results are unaffected.
   * - Full set, or a line that already has a waiter
     - The request replays with the port's next request, both in order. It
       is served by the second free of a way in its set at the latest, and
       the other port cannot take that way first.
   * - Completion and new request for the same line
     - The completing entry stays valid until its payload is read, and the
       new request waits behind it. A read returns the completed write's
       data.
   * - Wakeup and two new requests for one member
     - At most two requests are issued per cycle. One port waits one cycle.
   * - Full member issue queue
     - Requests for that member wait in order at the head of their port.
       The other port continues with requests for other members.
   * - Member not ready
     - The request stays on the member pins. Nothing is lost or repeated.
   * - Full Req queue, or no free RwD header slot or write buffer line
     - No credit on that channel until one frees. The host holds its
       messages.
   * - Full read-return buffer
     - ``rsp_ready`` falls at the members for reads of that port, and
       responses queued behind them at the same member also wait.
   * - No S2M credit on a channel
     - Nothing is sent on that channel until a credit arrives. A response
       waiting for its credit can hold up later responses of the other
       type for that port. Nothing is lost. The other port's responses go
       on, but two lines of the waiting port in one tracker set (DPA[8:3]
       and bank) hold that set, and the other port's requests to it wait
       until the credits return. Once the waiting port has 64 lines in its
       read-return buffer, responses queued behind its reads at one member
       wait as well.
   * - Decode miss, unsupported opcode
     - Answered by the ingress without a member access. Not ordered against
       other responses of the port.
   * - Meta update (MemInv, MemInvNT, MemClnEvct)
     - NDR Cmp from the ingress, not ordered against lines in flight. Its
       NDR can leave before the response of an earlier request to the same
       line.
   * - Commit or decommit during traffic
     - The bridge stops returning M2S credits. Messages sent with credits
       the host already holds are decoded with the old setting, and the
       decoder is loaded once the ingresses and the tracker are empty.
       Credits then resume. Each request is decoded with one whole setting.
       For requests in flight around the commit the setting is free.
   * - Decoder fields written while committed
     - No effect until the next commit.
   * - Core reset during traffic
     - Lines in flight are dropped without responses, and the link layer
       and members are reset with the core. Credits restart as described
       under Credits.
   * - Fabric reset during traffic
     - The registers clear and COMMIT falls. Lines in flight complete with
       normal responses, and later requests are decode misses until
       software commits again. Error bits that were crossing at the reset
       can appear again afterwards, and no bit is set without an event.
   * - AHB access during a core reset
     - Completes with zero wait states. The CREDIT shadows show the cleared
       counts.
   * - Member error
     - Read: DRS with poison and the member's data. Write: normal NDR. The
       MEMBER_READ or MEMBER_WRITE bit is set and no address is logged.
   * - Error event during an ERR_STATUS clear
     - The bit stays set.
