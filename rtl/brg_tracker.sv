// Tracker of every line in flight, NUM_BANKS banks of 64 sets by two ways.
// In T0 we pick, per bank, the port requests or the wakeup that read its tag row, and in T1 each
// request allocates and issues, allocates as a waiter, or replays together with its port's next request.
// Member completions queue per bank and read the payload to form the host response, and a waiter
// woken by that free issues through T0 and T1 like a new request. Two issues per cycle at most.
// A completion whose port's response queue stays full parks in its bank, so a port whose link
// withholds S2M credits never holds up the other port's responses.
module brg_tracker
  import brg_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  decoder_t                 decoder_next,
  input  logic [1:0]               req_valid,
  output logic [1:0]               req_ready,
  input  track_req_t               req [2],
  output logic [3:0]               issue_valid,
  input  logic [3:0]               issue_ready,
  output issue_t                   issue [4],
  input  logic [3:0]               cmp_valid,
  output logic [3:0]               cmp_ready,
  input  completion_t              cmp [4],
  output logic [1:0]               rsp_valid,
  input  logic [1:0]               rsp_ready,
  output response_t                rsp [2],
  input  logic [ID_W-1:0]          lookup_id [4],
  output logic [3:0]               lookup_port,
  output logic                     empty
);

  localparam int TAG_W = 28;
  localparam int RESPONSE_DEPTH = 4;

  typedef struct packed {
    logic [13:0]           spare;
    logic                  parked_has_next;
    logic [6:0]            parked_next;
    logic                  parked_error;
    logic [LINE_W-1:0]     parked_line;
    logic [1:0]            member;
    logic                  port;
    logic                  write;
    logic                  poison;
    logic [LINE_W-1:0]     wbuf_line;
    logic [3:0]            ld_id;
    logic [1:0]            meta_value;
    logic [1:0]            meta_field;
    logic [HOST_TAG_W-1:0] host_tag;
  } payload_t;

  typedef struct packed {
    track_req_t request;
    logic [1:0] member;
    logic [2:0] bank;
  } t0_entry_t;

  // A woken waiter carries its set in request.dpa[8:3], and its tag comes from the array in T1.
  typedef struct packed {
    logic             wake;
    logic [2:0]       bank;
    logic             way;
    logic             port;
    logic [1:0]       member;
    logic [DPA_W-1:0] line;
    track_req_t       request;
  } slot_t;

  // First candidate after the last one served, one-hot. The lowest set bit comes from x & -x,
  // which maps to a short carry chain at eight banks.
  function automatic logic [NUM_BANKS-1:0] round_robin(logic [NUM_BANKS-1:0] candidates, logic [2:0] last);
    logic [NUM_BANKS-1:0] above;
    logic [NUM_BANKS-1:0] masked;
    above = ~((NUM_BANKS'(2) << last) - NUM_BANKS'(1));
    masked = candidates & above;
    if (masked != '0) begin
      return masked & (~masked + NUM_BANKS'(1));
    end
    return candidates & (~candidates + NUM_BANKS'(1));
  endfunction

  function automatic logic [2:0] bank_index(logic [NUM_BANKS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      index = index | (onehot[bank] ? 3'(bank) : 3'd0);
    end
    return index;
  endfunction

  // Our copy of the decoder, in the form that the member select and the line address need, is
  // registered from the core's next value, so it changes on the same edge as the core's copy and
  // the ingress ranges. A request decoded with the new range meets the new copy here.
  logic [7:0]       way_select;
  logic [1:0]       way_bits;
  logic [7:0]       targets;
  logic [DPA_W-1:0] low_mask;

  always_ff @(posedge core_clk) begin
    for (int code = 0; code < 8; code++) begin
      way_select[code] <= decoder_next.granularity == 3'(code);
    end
    way_bits <= decoder_next.ways;
    targets <= decoder_next.targets;
    low_mask <= (34'd1 << ({2'b00, decoder_next.granularity} + 5'd2)) - 34'd1;
  end

  function automatic logic [1:0] member_of(logic [DPA_W-1:0] dpa);
    logic [1:0] way;
    way = '0;
    for (int code = 0; code < 8; code++) begin
      way = way | (way_select[code] ? dpa[code + 2 +: 2] : 2'b00);
    end
    case (way_bits)
      2'd1: way[1] = 1'b0;
      2'd2: way = way;
      default: way = 2'd0;
    endcase
    return targets[{way, 1'b0} +: 2];
  endfunction

  function automatic logic [DPA_W-1:0] member_line(logic [DPA_W-1:0] dpa);
    return (dpa & low_mask) | ((dpa >> way_bits) & ~low_mask);
  endfunction

  // bank signals
  logic                 bank_tag_read [NUM_BANKS];
  logic [5:0]           bank_tag_read_set [NUM_BANKS];
  logic                 bank_wake_take [NUM_BANKS];
  logic [1:0]           bank_lookup_request [NUM_BANKS];
  logic [1:0]           bank_port_read [NUM_BANKS];
  logic [1:0]           bank_allocate [NUM_BANKS];
  logic [1:0]           bank_allocate_waiter [NUM_BANKS];
  logic [1:0]           bank_allocate_way [NUM_BANKS];
  logic [TAG_W-1:0]     bank_wake_tag [NUM_BANKS];
  logic                 bank_completion_push [NUM_BANKS];
  completion_t [NUM_BANKS-1:0] bank_completion;
  logic [NUM_BANKS-1:0] bank_completion_full;
  logic                 bank_completion_head_valid [NUM_BANKS];
  logic                 bank_completion_head_port [NUM_BANKS];
  logic                 bank_completion_head_error [NUM_BANKS];
  logic [LINE_W-1:0]    bank_completion_head_rbuf_line [NUM_BANKS];
  logic                 bank_completion_head_parked [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_park_pending;
  logic                 bank_completion_grant [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_payload_free;
  logic [NUM_BANKS-1:0] bank_deferred_next;
  logic [63:0]          bank_payload_read_data [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_wake_valid;
  logic [6:0]           bank_wake_entry [NUM_BANKS];
  logic [63:0]          bank_wake_payload [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_allocation_block;
  logic [NUM_BANKS-1:0] bank_allocation_block_next;
  logic [NUM_BANKS-1:0] bank_busy;
  logic [3:0]           bank_lookup_port [NUM_BANKS];

  // T0 entries per port
  logic [2:0]               t0_valid [2];
  t0_entry_t [1:0]          replay_entry;
  logic [1:0]               replay;
  logic [1:0]               pop;
  logic [1:0]               head_valid;
  track_req_t [1:0]         head_request;
  logic [2:0]               head_bank [2];
  logic [5:0]               head_set [2];
  logic [1:0]               head_member [2];

  for (genvar port = 0; port < 2; port++) begin : t0_port
    track_req_t      request;
    t0_entry_t       incoming;
    t0_entry_t [2:0] entry;
    t0_entry_t [2:0] next_entry;
    logic [2:0]      next_valid;

    assign req_ready[port] = rst_n && !t0_valid[port][1];
    assign request = req[port];
    assign incoming = {request, member_of(request.dpa), 3'(request.dpa % NUM_BANKS)};

    // A replay puts the returning request back at the head, in front of the one that followed it.
    always_comb begin
      next_entry = entry;
      next_valid = t0_valid[port];
      if (replay[port]) begin
        next_entry[0] = replay_entry[port];
        next_entry[1] = entry[0];
        next_entry[2] = entry[1];
        next_valid = {t0_valid[port][1], t0_valid[port][0], 1'b1};
      end else if (pop[port]) begin
        next_entry[0] = entry[1];
        next_entry[1] = entry[2];
        next_valid = {1'b0, t0_valid[port][2:1]};
      end
      if (req_valid[port] && req_ready[port]) begin
        if (!next_valid[0]) begin
          next_entry[0] = incoming;
          next_valid[0] = 1'b1;
        end else if (!next_valid[1]) begin
          next_entry[1] = incoming;
          next_valid[1] = 1'b1;
        end else begin
          next_entry[2] = incoming;
          next_valid[2] = 1'b1;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      entry <= next_entry;
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        t0_valid[port] <= '0;
      end else begin
        t0_valid[port] <= next_valid;
      end
    end

    assign head_valid[port] = t0_valid[port][0];
    assign head_request[port] = entry[0].request;
    assign head_bank[port] = entry[0].bank;
    assign head_set[port] = entry[0].request.dpa[8:3];
    assign head_member[port] = entry[0].member;

    always_ff @(posedge core_clk) begin
      if (rst_n) begin
        assert (!(replay[port] && t0_valid[port][2]));
      end
    end
  end

  // Wakeup pick. We choose among the banks' woken waiters one cycle ahead and register the choice,
  // so the T0 grant only checks the chosen member's queue level again.
  logic [3:0]           issue_almost_full;
  logic [NUM_BANKS-1:0] wake_candidate;
  logic                 wake_found;
  logic [NUM_BANKS-1:0] wake_found_onehot;
  logic                 wake_pick;
  logic                 wake_ready;
  logic [2:0]           wake_bank;
  logic [2:0]           wake_last;
  payload_t             wake_header;
  logic [6:0]           wake_entry;

  payload_t [NUM_BANKS-1:0] bank_wake_header;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_wake_header[bank] = payload_t'(bank_wake_payload[bank]);
      wake_candidate[bank] = bank_wake_valid[bank]
                             && !bank_wake_take[bank]
                             && !issue_almost_full[bank_wake_header[bank].member];
    end
    wake_found_onehot = round_robin(wake_candidate, wake_last);
    wake_found = wake_candidate != '0;
  end

  always_ff @(posedge core_clk) begin
    payload_t   header;
    logic [6:0] entry;
    header = '0;
    entry = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      header = header | (wake_found_onehot[bank] ? bank_wake_header[bank] : '0);
      entry = entry | (wake_found_onehot[bank] ? bank_wake_entry[bank] : 7'd0);
    end
    wake_bank <= bank_index(wake_found_onehot);
    wake_header <= header;
    wake_entry <= entry;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wake_ready <= 1'b0;
    end else begin
      wake_ready <= wake_found;
    end
  end

  assign wake_pick = wake_ready && !issue_almost_full[wake_header.member];

  // T0 port grants
  logic [NUM_BANKS-1:0] pair_block;
  logic [NUM_BANKS-1:0] pair_block_next;
  logic                 conflict_priority;
  logic                 wake_turn;
  logic [1:0]           eligible;
  logic [1:0]           member_room;
  logic [1:0]           take;
  logic [1:0]           grant;
  logic                 wake_slot;
  logic                 same_bank;
  logic                 conflict;
  logic                 pair;

  // A replay reserves its bank and set, and the other port gets no grant there until it allocates.
  logic [1:0] reserve_valid;
  logic [1:0] reserve_valid_next;
  logic [2:0] reserve_bank [2];
  logic [5:0] reserve_set [2];
  logic       reserve_turn;
  logic [1:0] reserved;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      reserved[port] = reserve_valid[1 - port]
                       && reserve_bank[1 - port] == head_bank[port]
                       && reserve_set[1 - port] == head_set[port];
    end
  end

  // The wakeup takes a port's slot so the tracker never issues more than two a cycle.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      eligible[port] = head_valid[port]
                       && !pair_block[head_bank[port]]
                       && !bank_allocation_block[head_bank[port]]
                       && !(wake_pick && wake_bank == head_bank[port])
                       && !reserved[port];
      member_room[port] = !issue_almost_full[head_member[port]];
    end

    if (!eligible[1]) begin
      wake_slot = 1'b1;
    end else if (!eligible[0]) begin
      wake_slot = 1'b0;
    end else begin
      wake_slot = wake_turn;
    end

    for (int port = 0; port < 2; port++) begin
      take[port] = eligible[port] && !(wake_pick && wake_slot == 1'(port));
    end

    same_bank = head_bank[0] == head_bank[1];
    conflict = take[0] && take[1] && same_bank && head_set[0] != head_set[1];
    grant[0] = take[0] && !(conflict && conflict_priority);
    grant[1] = take[1] && !(conflict && !conflict_priority);
    pair = grant[0] && grant[1] && same_bank;

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_wake_take[bank] = wake_pick && wake_bank == 3'(bank);
      bank_tag_read[bank] = 1'b0;
      bank_tag_read_set[bank] = head_set[1];
      if (bank_wake_take[bank]) begin
        bank_tag_read[bank] = 1'b1;
        bank_tag_read_set[bank] = wake_entry[6:1];
      end else if (grant[0] && head_bank[0] == 3'(bank)) begin
        bank_tag_read[bank] = 1'b1;
        bank_tag_read_set[bank] = head_set[0];
      end else if (grant[1] && head_bank[1] == 3'(bank)) begin
        bank_tag_read[bank] = 1'b1;
      end
      pair_block_next[bank] = pair && head_bank[0] == 3'(bank);
      for (int port = 0; port < 2; port++) begin
        bank_lookup_request[bank][port] = pop[port] && head_bank[port] == 3'(bank);
        bank_port_read[bank][port] = grant[port] && head_bank[port] == 3'(bank);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bank_allocation_block <= '0;
    end else begin
      bank_allocation_block <= bank_allocation_block_next;
    end
  end

  // A bank's payload port is free for a completion read when no lookup of its own sits in T1, no
  // deferred pair write is due and no park was armed in the cycle before, whose payload write may
  // come now. We keep that flag here, next to the completion arbiter, from this cycle's T0 lookups
  // and the banks' pair decisions, so the grant starts from a local flop.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bank_payload_free <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        bank_payload_free[bank] <= !bank_deferred_next[bank]
                                   && bank_lookup_request[bank] == 2'b00
                                   && !bank_park_pending[bank];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pair_block <= '0;
      conflict_priority <= 1'b0;
      wake_turn <= 1'b0;
      wake_last <= '0;
    end else begin
      pair_block <= pair_block_next;
      if (conflict) begin
        conflict_priority <= !conflict_priority;
      end
      if (wake_pick && eligible == 2'b11) begin
        wake_turn <= !wake_turn;
      end
      if (wake_pick) begin
        wake_last <= wake_bank;
      end
    end
  end

  // T0 to T1
  slot_t [1:0] slot;
  logic [1:0]  slot_valid;
  slot_t [1:0] slot_next;
  logic [1:0]  slot_valid_next;

  // The grant only reads the tag row. A request whose member queue is nearly full
  // stays in T0, and its row read is wasted, which keeps the queue level off the
  // grant's path to the tag arrays.
  assign pop = grant & member_room & ~replay;

  for (genvar port = 0; port < 2; port++) begin : slot_load
    slot_t value;
    logic  wake;

    assign wake = wake_pick && wake_slot == 1'(port);

    always_comb begin
      value.wake = wake;
      value.bank = head_bank[port];
      value.way = 1'b0;
      value.port = 1'(port);
      value.member = head_member[port];
      value.line = member_line(head_request[port].dpa);
      value.request = head_request[port];
      if (wake) begin
        value.bank = wake_bank;
        value.request.dpa[8:3] = wake_entry[6:1];
        value.way = wake_entry[0];
        value.port = wake_header.port;
        value.member = wake_header.member;
        value.request.write = wake_header.write;
        value.request.poison = wake_header.poison;
        value.request.wbuf_line = wake_header.wbuf_line;
      end
    end

    assign slot_next[port] = value;
    assign slot_valid_next[port] = pop[port] || wake;
  end

  always_ff @(posedge core_clk) begin
    slot <= slot_next;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  // T1 pair order. A port that holds the reservation of the pair's set goes first, else the port
  // that lost the last bank conflict. Both are worked out here from the next reservation state.
  logic [1:0] holds_next;
  logic       lookup_first;
  logic       lookup_same_line;
  logic [2:0] reserve_bank_next [2];
  logic [5:0] reserve_set_next [2];

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      holds_next[port] = reserve_valid_next[port]
                         && reserve_bank_next[port] == slot_next[port].bank
                         && reserve_set_next[port] == slot_next[port].request.dpa[8:3];
    end
  end

  always_ff @(posedge core_clk) begin
    if (holds_next == 2'b01) begin
      lookup_first <= 1'b0;
    end else if (holds_next == 2'b10) begin
      lookup_first <= 1'b1;
    end else begin
      lookup_first <= conflict_priority;
    end
    lookup_same_line <= slot_next[0].request.dpa == slot_next[1].request.dpa;
  end

  // T1 lookup in the banks
  logic [TAG_W-1:0]   lookup_tag [2];
  logic [63:0]        lookup_payload [2];
  logic [TAG_W-1:0]   last_tag [2];
  logic [63:0]        deferred_payload;

  for (genvar port = 0; port < 2; port++) begin : lookup_load
    slot_t    current;
    payload_t header;

    assign current = slot[port];

    always_comb begin
      header = '0;
      header.member = current.member;
      header.port = current.port;
      header.write = current.request.write;
      header.poison = current.request.poison;
      header.wbuf_line = current.request.wbuf_line;
      header.ld_id = current.request.ld_id;
      header.meta_value = current.request.meta_value;
      header.meta_field = current.request.meta_field;
      header.host_tag = current.request.host_tag;
    end

    assign lookup_tag[port] = {current.request.dpa[33:9], current.request.dpa[2:0]};
    assign lookup_payload[port] = header;
  end

  // Every bank bypasses last cycle's tag writes from these copies, and only one same-set pair can
  // defer its second payload write in a cycle, so the banks share both.
  always_ff @(posedge core_clk) begin
    last_tag[0] <= lookup_tag[0];
    last_tag[1] <= lookup_tag[1];
    deferred_payload <= lookup_payload[!lookup_first];
  end

  // T1 outcome
  logic [1:0]       slot_allocate;
  logic [1:0]       slot_waiter;
  logic [1:0]       slot_way;
  logic [1:0]       slot_issue;
  logic [TAG_W-1:0] wake_tag;
  issue_t [1:0]     issue_entry;

  always_comb begin
    slot_allocate = '0;
    slot_waiter = '0;
    slot_way = '0;
    wake_tag = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      slot_allocate = slot_allocate | bank_allocate[bank];
      slot_waiter = slot_waiter | bank_allocate_waiter[bank];
      slot_way = slot_way | bank_allocate_way[bank];
      wake_tag = wake_tag | bank_wake_tag[bank];
    end

    for (int port = 0; port < 2; port++) begin
      replay[port] = slot_valid[port] && !slot[port].wake && !slot_allocate[port];
      slot_issue[port] = slot_valid[port] && (slot[port].wake || (slot_allocate[port] && !slot_waiter[port]));
      replay_entry[port] = {slot[port].request, slot[port].member, slot[port].bank};
    end
  end

  for (genvar port = 0; port < 2; port++) begin : issue_load
    slot_t            current;
    logic [DPA_W-1:0] dpa;
    issue_t           value;

    assign current = slot[port];

    always_comb begin
      dpa = {wake_tag[27:3], current.request.dpa[8:3], wake_tag[2:0]};
      value.write = current.request.write;
      value.addr = current.wake ? member_line(dpa) : current.line;
      value.id = {current.bank, current.request.dpa[8:3], current.wake ? current.way : slot_way[port]};
      value.poison = current.request.poison;
      value.port = current.port;
      value.wbuf_line = current.request.wbuf_line;
    end

    assign issue_entry[port] = value;
  end

  // reservation update
  logic [1:0] reserve_keep;
  logic [1:0] reserve_claim;
  logic [1:0] reserve_taken;
  logic [1:0] reserve_handoff;
  logic       claim_tie;

  // One reservation per set, and two replays into one set in one cycle take it in turn.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      reserve_keep[port] = reserve_valid[port] && !(slot_valid[port] && !slot[port].wake && !replay[port]);
    end
    for (int port = 0; port < 2; port++) begin
      reserve_taken[port] = reserve_keep[1 - port]
                            && reserve_bank[1 - port] == slot[port].bank
                            && reserve_set[1 - port] == slot[port].request.dpa[8:3];
      reserve_claim[port] = replay[port] && !reserve_valid[port] && !reserve_taken[port];
    end
    claim_tie = reserve_claim == 2'b11
                && slot[0].bank == slot[1].bank
                && slot[0].request.dpa[8:3] == slot[1].request.dpa[8:3];
    for (int port = 0; port < 2; port++) begin
      reserve_handoff[port] = head_valid[port] && reserved[port] && !reserve_keep[1 - port] && !replay[port];
      reserve_valid_next[port] = reserve_keep[port]
                                 || reserve_handoff[port]
                                 || (reserve_claim[port] && !(claim_tie && reserve_turn != 1'(port)));
    end
  end

  // A released reservation passes to the other port if its head was held back by it, because the
  // holder's next request would otherwise replay into the set first and claim it again.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      reserve_bank_next[port] = reserve_bank[port];
      reserve_set_next[port] = reserve_set[port];
      if (reserve_handoff[port]) begin
        reserve_bank_next[port] = head_bank[port];
        reserve_set_next[port] = head_set[port];
      end else if (reserve_claim[port]) begin
        reserve_bank_next[port] = slot[port].bank;
        reserve_set_next[port] = slot[port].request.dpa[8:3];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      reserve_bank[port] <= reserve_bank_next[port];
      reserve_set[port] <= reserve_set_next[port];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reserve_valid <= '0;
      reserve_turn <= 1'b0;
    end else begin
      reserve_valid <= reserve_valid_next;
      if (claim_tie) begin
        reserve_turn <= !reserve_turn;
      end
    end
  end

  // member issue queues
  for (genvar member = 0; member < MEMBERS; member++) begin : member_queue
    logic [1:0] push_valid;

    always_comb begin
      for (int port = 0; port < 2; port++) begin
        push_valid[port] = slot_issue[port] && slot[port].member == 2'(member);
      end
    end

    brg_issue_queue queue (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push_valid  (push_valid),
      .push_entry  (issue_entry),
      .head_valid  (issue_valid[member]),
      .head_ready  (issue_ready[member]),
      .head        (issue[member]),
      .almost_full (issue_almost_full[member])
    );
  end

  // Completion intake. Each member has a two-entry holding queue whose ready comes from its count
  // alone, and each bank takes at most one head per cycle, the members taking turns.
  logic [MEMBERS-1:0]        hold_valid;
  completion_t [MEMBERS-1:0] hold;
  logic [MEMBERS-1:0]        hold_taken;
  logic [1:0]                member_turn;

  always_comb begin
    hold_taken = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_completion_push[bank] = 1'b0;
      bank_completion[bank] = hold[0];
      for (int offset = 0; offset < MEMBERS; offset++) begin
        if (!bank_completion_push[bank]
            && hold_valid[2'(member_turn + 2'(offset))]
            && hold[2'(member_turn + 2'(offset))].id[9:7] == 3'(bank)
            && !bank_completion_full[bank]) begin
          bank_completion_push[bank] = 1'b1;
          bank_completion[bank] = hold[2'(member_turn + 2'(offset))];
          hold_taken[2'(member_turn + 2'(offset))] = 1'b1;
        end
      end
    end
  end

  for (genvar member = 0; member < MEMBERS; member++) begin : completion_hold
    completion_t stored [2];
    logic [1:0]  count;
    logic        push;

    assign push = cmp_valid[member] && cmp_ready[member];
    assign hold_valid[member] = count != '0;
    assign hold[member] = stored[0];

    always_ff @(posedge core_clk) begin
      if (hold_taken[member]) begin
        stored[0] <= stored[1];
      end
      if (push && (count == 2'd0 || (count == 2'd1 && hold_taken[member]))) begin
        stored[0] <= cmp[member];
      end
      if (push && (count == 2'd2 || (count == 2'd1 && !hold_taken[member]))) begin
        stored[1] <= cmp[member];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        count <= '0;
        cmp_ready[member] <= 1'b0;
      end else begin
        count <= count + 2'(push) - 2'(hold_taken[member]);
        cmp_ready[member] <= count + 2'(push) - 2'(hold_taken[member]) <= 2'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (rst_n) begin
        assert (!(push && count == 2'd2 && !hold_taken[member]));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      member_turn <= '0;
    end else begin
      member_turn <= member_turn + 1'b1;
    end
  end

  // port of a member response's entry
  logic [6:0] lookup_entry [4];

  always_comb begin
    lookup_port = '0;
    for (int member = 0; member < MEMBERS; member++) begin
      lookup_entry[member] = lookup_id[member][6:0];
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (lookup_id[member][9:7] == 3'(bank)) begin
          lookup_port[member] = bank_lookup_port[bank][member];
        end
      end
    end
  end

  // completion payload reads, one per port and cycle
  logic [NUM_BANKS-1:0] read_candidate [2];
  logic [1:0]           read_grant;
  logic [NUM_BANKS-1:0] read_onehot [2];
  logic [2:0]           read_bank [2];
  logic [2:0]           read_last [2];
  logic [1:0]           response_room;
  logic [1:0]           pending_valid;
  logic [2:0]           pending_bank [2];
  logic [1:0]           pending_error;
  logic [1:0]           pending_parked;
  logic [LINE_W-1:0]    pending_rbuf_line [2];
  logic [2:0]           response_count [2];

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      response_room[port] = 32'(response_count[port]) + 32'(pending_valid[port]) < RESPONSE_DEPTH;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        read_candidate[port][bank] = bank_completion_head_valid[bank]
                                     && bank_completion_head_port[bank] == 1'(port)
                                     && bank_payload_free[bank]
                                     && response_room[port];
      end
      read_onehot[port] = round_robin(read_candidate[port], read_last[port]);
      read_grant[port] = read_candidate[port] != '0;
      read_bank[port] = bank_index(read_onehot[port]);
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_completion_grant[bank] = read_onehot[0][bank] || read_onehot[1][bank];
    end
  end

  // A port whose response queue has had no room for seven cycles is stalled, and the banks park
  // its completions instead of holding them at their queue heads.
  logic [2:0] no_room_count [2];
  logic [1:0] response_stalled;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      no_room_count[0] <= '0;
      no_room_count[1] <= '0;
      response_stalled <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (response_room[port]) begin
          no_room_count[port] <= '0;
        end else if (no_room_count[port] != 3'd7) begin
          no_room_count[port] <= no_room_count[port] + 1'b1;
        end
        response_stalled[port] <= !response_room[port] && no_room_count[port] >= 3'd6;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      pending_bank[port] <= read_bank[port];
      pending_error[port] <= bank_completion_head_error[read_bank[port]];
      pending_parked[port] <= bank_completion_head_parked[read_bank[port]];
      pending_rbuf_line[port] <= bank_completion_head_rbuf_line[read_bank[port]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
      read_last[0] <= '0;
      read_last[1] <= '0;
    end else begin
      pending_valid <= read_grant;
      for (int port = 0; port < 2; port++) begin
        if (read_grant[port]) begin
          read_last[port] <= read_bank[port];
        end
      end
    end
  end

  // response queues
  for (genvar port = 0; port < 2; port++) begin : response_queue
    payload_t   payload;
    response_t  incoming;
    response_t  stored [RESPONSE_DEPTH];
    logic [1:0] read_pointer;
    logic [1:0] write_pointer;
    logic       pop_response;

    always_comb begin
      payload = payload_t'(bank_payload_read_data[pending_bank[port]]);
      incoming.drs = !payload.write;
      incoming.host_tag = payload.host_tag;
      incoming.meta_field = payload.meta_field;
      incoming.meta_value = payload.meta_value;
      incoming.ld_id = payload.ld_id;
      incoming.poison = !payload.write && (pending_parked[port] ? payload.parked_error : pending_error[port]);
      incoming.zero_data = 1'b0;
      incoming.rbuf_line = pending_parked[port] ? payload.parked_line : pending_rbuf_line[port];
    end

    for (genvar index = 0; index < RESPONSE_DEPTH; index++) begin : entry
      logic      gated_clock;
      response_t value;

      brg_clock_gate gate (
        .clock       (core_clk),
        .enable      (pending_valid[port] && write_pointer == 2'(index)),
        .test_enable (scan_en),
        .gated_clock (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        value <= incoming;
      end

      assign stored[index] = value;
    end

    assign rsp_valid[port] = response_count[port] != '0;
    assign rsp[port] = stored[read_pointer];
    assign pop_response = rsp_valid[port] && rsp_ready[port];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        response_count[port] <= '0;
      end else begin
        if (pop_response) begin
          read_pointer <= read_pointer + 1'b1;
        end
        if (pending_valid[port]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        response_count[port] <= response_count[port] + 3'(pending_valid[port]) - 3'(pop_response);
      end
    end

    always_ff @(posedge core_clk) begin
      if (rst_n) begin
        assert (!(pending_valid[port] && response_count[port] == 3'(RESPONSE_DEPTH) && !pop_response));
      end
    end
  end

  // banks
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : bank_slice
    brg_tracker_bank tracker_bank (
      .core_clk                  (core_clk),
      .rst_n                     (rst_n),
      .scan_en                   (scan_en),
      .tag_read                  (bank_tag_read[bank]),
      .tag_read_set              (bank_tag_read_set[bank]),
      .lookup_request            (bank_lookup_request[bank]),
      .port_set                  (head_set),
      .port_read                 (bank_port_read[bank]),
      .wake_take                 (bank_wake_take[bank]),
      .lookup_tag                (lookup_tag),
      .lookup_first              (lookup_first),
      .lookup_same_line          (lookup_same_line),
      .lookup_payload            (lookup_payload),
      .last_tag                  (last_tag),
      .deferred_payload          (deferred_payload),
      .allocate                  (bank_allocate[bank]),
      .allocate_waiter           (bank_allocate_waiter[bank]),
      .allocate_way              (bank_allocate_way[bank]),
      .wake_tag                  (bank_wake_tag[bank]),
      .completion_push           (bank_completion_push[bank]),
      .completion_entry          (bank_completion[bank].id[6:0]),
      .completion_port           (bank_completion[bank].port),
      .completion_error          (bank_completion[bank].error),
      .completion_rbuf_line      (bank_completion[bank].rbuf_line),
      .completion_full           (bank_completion_full[bank]),
      .completion_head_valid     (bank_completion_head_valid[bank]),
      .completion_head_port      (bank_completion_head_port[bank]),
      .completion_head_error     (bank_completion_head_error[bank]),
      .completion_head_rbuf_line (bank_completion_head_rbuf_line[bank]),
      .completion_head_parked    (bank_completion_head_parked[bank]),
      .completion_grant          (bank_completion_grant[bank]),
      .response_room             (response_room),
      .response_stalled          (response_stalled),
      .park_pending              (bank_park_pending[bank]),
      .deferred_next             (bank_deferred_next[bank]),
      .payload_read_data         (bank_payload_read_data[bank]),
      .wake_valid                (bank_wake_valid[bank]),
      .wake_entry                (bank_wake_entry[bank]),
      .wake_payload              (bank_wake_payload[bank]),
      .allocation_block_next     (bank_allocation_block_next[bank]),
      .lookup_entry              (lookup_entry),
      .lookup_port               (bank_lookup_port[bank]),
      .entry_busy                (bank_busy[bank])
    );
  end

  assign empty = t0_valid[0] == '0 && t0_valid[1] == '0 && slot_valid == '0 && bank_busy == '0;

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      for (int member = 0; member < MEMBERS; member++) begin
        assert (!hold_valid[member] || 32'(hold[member].id[9:7]) < NUM_BANKS);
      end
    end
  end

endmodule
