// One tracker bank: a tag row per set, a payload row per entry, entry state and a completion queue.
// A lookup reads its set's tag row in T0 and decides in T1 against both ways, with last cycle's tag
// write bypassed in because the array returns the old row when a read and a write share an edge.
// A completion frees its entry when its payload read is granted, and in the next cycle we wake the
// other way of that set if it was waiting, then read the waiter's header so T0 can issue it.
// A completion whose port has no room for its response leaves the queue and parks in its entry,
// so one port's held responses never hold the other port's.
module brg_tracker_bank (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // T0
  input  logic         tag_read,
  input  logic [5:0]   tag_read_set,
  input  logic [1:0]   lookup_request,
  input  logic [5:0]   port_set [2],
  input  logic [1:0]   port_read,
  input  logic         wake_take,

  // T1
  input  logic [27:0]  lookup_tag [2],
  input  logic         lookup_first,
  input  logic         lookup_same_line,
  input  logic [63:0]  lookup_payload [2],
  input  logic [27:0]  last_tag [2],
  input  logic [63:0]  deferred_payload,
  output logic [1:0]   allocate,
  output logic [1:0]   allocate_waiter,
  output logic [1:0]   allocate_way,
  output logic [27:0]  wake_tag,

  // completions
  input  logic         completion_push,
  input  logic [6:0]   completion_entry,
  input  logic         completion_port,
  input  logic         completion_error,
  input  logic [5:0]   completion_rbuf_line,
  output logic         completion_full,
  output logic         completion_head_valid,
  output logic         completion_head_port,
  output logic         completion_head_error,
  output logic [5:0]   completion_head_rbuf_line,
  output logic         completion_head_parked,
  input  logic         completion_grant,
  input  logic [1:0]   response_room,
  input  logic [1:0]   response_stalled,
  output logic         park_pending,
  output logic         deferred_next,
  output logic [63:0]  payload_read_data,

  // wakeups
  output logic         wake_valid,
  output logic [6:0]   wake_entry,
  output logic [63:0]  wake_payload,
  output logic         allocation_block_next,

  input  logic [6:0]   lookup_entry [4],
  output logic [3:0]   lookup_port,
  output logic         entry_busy
);

  localparam int COMPLETION_DEPTH = 4;
  localparam int TAG_W = 28;

  typedef struct packed {
    logic [6:0] entry;
    logic       port;
    logic       error;
    logic [5:0] rbuf_line;
  } completion_entry_t;

  // A parked entry keeps, from this bit of its payload row up, its read-return line, error,
  // link to the entry parked before it and a flag for that link.
  localparam int PARKED_LSB = 35;

  // parking write, in the cycle after the park
  logic       writeback_valid;
  logic [6:0] park_entry;

  // entry state, indexed by {set, way}
  logic [127:0] valid;
  logic [127:0] port;

  // A set holds at most one waiter, and it is always the other way of the entry it waits on.
  logic [63:0]  waiting;

  // A set holds at most one woken entry, because its waiter can only wake after it has issued.
  logic [63:0]  woken;
  logic [63:0]  woken_way;

  assign entry_busy = |valid;

  // port of a member response's entry
  always_comb begin
    for (int member = 0; member < 4; member++) begin
      lookup_port[member] = port[lookup_entry[member]];
    end
  end

  // T1 row
  logic [1:0]       lookup_valid;
  logic [5:0]       lookup_set;
  logic             wake_lookup;
  logic             wake_lookup_way;
  logic [63:0]      tag_read_data;
  logic [1:0]       bypass_select;
  logic [1:0]       bypass_port;
  logic [TAG_W-1:0] array_tag [2];
  logic [1:0]       array_parked;
  logic [TAG_W-1:0] bypass_tag [2];
  logic [TAG_W-1:0] row_tag [2];
  logic [1:0]       row_valid;

  always_ff @(posedge core_clk) begin
    lookup_set <= tag_read_set;
    wake_lookup_way <= wake_entry[0];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookup_valid <= '0;
      wake_lookup <= 1'b0;
    end else begin
      lookup_valid <= lookup_request;
      wake_lookup <= wake_take;
    end
  end

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      array_tag[way] = tag_read_data[way * 32 +: TAG_W];
      array_parked[way] = tag_read_data[way * 32 + TAG_W];
      bypass_tag[way] = last_tag[bypass_port[way]];
      row_tag[way] = bypass_select[way] ? bypass_tag[way] : array_tag[way];
    end
  end

  assign wake_tag = wake_lookup ? row_tag[wake_lookup_way] : '0;

  // hit or allocate
  logic             first;
  logic             second;
  logic             second_valid;
  logic [1:0]       port_hit [2];
  logic             same_line;
  logic [1:0]       first_hit;
  logic [1:0]       second_hit;
  logic             first_allocate;
  logic             second_allocate;
  logic             first_way;
  logic             second_way;
  logic [1:0]       after_valid;

  // A hit leaves the other way as the only free one, so the free way is also the waiter's way.
  always_comb begin
    first = (lookup_valid == 2'b11) ? lookup_first : lookup_valid[1];
    second = !first;
    second_valid = lookup_valid == 2'b11;
    same_line = lookup_same_line;

    // Both ports compare against the array and the bypass copy, and the registered select picks,
    // so the macro output only sees one comparator before the hit.
    for (int port = 0; port < 2; port++) begin
      for (int way = 0; way < 2; way++) begin
        port_hit[port][way] = row_valid[way]
                              && (bypass_select[way] ? bypass_tag[way] == lookup_tag[port]
                                                     : {array_parked[way], array_tag[way]} == {1'b0, lookup_tag[port]});
      end
    end
    first_hit = port_hit[first];
    first_allocate = lookup_valid[first] && !(&row_valid);
    first_way = row_valid[0];

    after_valid = row_valid;
    if (first_allocate) begin
      after_valid[first_way] = 1'b1;
    end
    for (int way = 0; way < 2; way++) begin
      if (first_allocate && first_way == 1'(way)) begin
        second_hit[way] = same_line;
      end else begin
        second_hit[way] = port_hit[second][way];
      end
    end
    second_allocate = second_valid && !(&after_valid);
    second_way = after_valid[0];

    allocate = '0;
    allocate_waiter = '0;
    allocate_way = '0;
    allocate[first] = first_allocate;
    allocate_waiter[first] = first_allocate && |first_hit;
    allocate_way[first] = first_allocate && first_way;
    allocate[second] = second_allocate;
    allocate_waiter[second] = second_allocate && |second_hit;
    allocate_way[second] = second_allocate && second_way;
  end

  // tag write
  logic [1:0]       write_way;
  logic [1:0]       write_port;
  logic [TAG_W-1:0] write_tag [2];
  logic [63:0]      tag_write_data;
  logic [63:0]      tag_write_mask;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      write_way[way] = (first_allocate && first_way == 1'(way)) || (second_allocate && second_way == 1'(way));
      write_port[way] = (first_allocate && first_way == 1'(way)) ? first : second;
      write_tag[way] = lookup_tag[write_port[way]];
    end
    tag_write_data = {4'b0, write_tag[1], 4'b0, write_tag[0]};
    tag_write_mask = {{32{write_way[1]}}, {32{write_way[0]}}};

    // The parked bit is ORed in, since no allocation writes in the cycle of a park's write, which
    // keeps the allocate decision's path to the array as it was.
    for (int way = 0; way < 2; way++) begin
      tag_write_data[way * 32 + TAG_W] = writeback_valid && park_entry[0] == 1'(way);
      tag_write_mask[way * 32 + TAG_W] = write_way[way] || (writeback_valid && park_entry[0] == 1'(way));
    end
  end

  // The tag array returns the old row when a read and a write of one set share an edge, so the
  // next lookup takes this cycle's tags from the shared copies instead. The set compares use the
  // candidate sets, which are known before the grant picks one.
  logic [5:0] written_set;
  logic [1:0] port_set_written;
  logic       wake_set_written;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      port_set_written[port] = lookup_set == port_set[port];
    end
    wake_set_written = lookup_set == wake_entry[6:1];
  end

  always_ff @(posedge core_clk) begin
    written_set <= lookup_set;
    bypass_port <= write_port;
  end

  // The row's valid bits are read in T0 for both port sets, before the grant picks one, and
  // patched with this cycle's allocation and free in that set.
  logic [1:0] port_row_valid [2];
  logic [1:0] port_row_written [2];
  logic [1:0] port_row_freed [2];
  logic [1:0] row_valid_next;
  logic [6:0] offer_entry;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int way = 0; way < 2; way++) begin
        port_row_valid[port][way] = valid[{port_set[port], 1'(way)}];
        port_row_written[port][way] = write_way[way] && lookup_set == port_set[port];
        port_row_freed[port][way] = completion_grant && offer_entry == {port_set[port], 1'(way)};
      end
    end
    row_valid_next = '0;
    for (int port = 0; port < 2; port++) begin
      if (port_read[port]) begin
        row_valid_next = (port_row_valid[port] | port_row_written[port]) & ~port_row_freed[port];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    row_valid <= row_valid_next;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bypass_select <= '0;
    end else begin
      for (int way = 0; way < 2; way++) begin
        bypass_select[way] <= write_way[way]
                              && ((wake_take && wake_set_written)
                                  || (port_read[0] && port_set_written[0])
                                  || (port_read[1] && port_set_written[1]));
      end
    end
  end

  brg_sram_tag tag_array (
    .core_clk      (core_clk),
    .read_enable   (tag_read),
    .read_address  (tag_read_set),
    .read_data     (tag_read_data),
    .write_enable  (|write_way || writeback_valid),
    .write_address (writeback_valid ? park_entry[6:1] : lookup_set),
    .write_data    (tag_write_data),
    .write_mask    (tag_write_mask)
  );

  // completion queue
  completion_entry_t completion_queue [COMPLETION_DEPTH];
  completion_entry_t completion_new;
  completion_entry_t queue_head;
  logic              queue_valid;
  logic              queue_pop;
  logic [1:0]        completion_read_pointer;
  logic [1:0]        completion_write_pointer;
  logic [2:0]        completion_count;

  assign queue_head = completion_queue[completion_read_pointer];
  assign queue_valid = completion_count != '0;
  assign completion_full = completion_count == 3'(COMPLETION_DEPTH);

  always_comb begin
    completion_new.entry = completion_entry;
    completion_new.port = completion_port;
    completion_new.error = completion_error;
    completion_new.rbuf_line = completion_rbuf_line;
  end

  for (genvar index = 0; index < COMPLETION_DEPTH; index++) begin : completion_slot
    logic              gated_clock;
    completion_entry_t value;

    brg_clock_gate gate (
      .clock       (core_clk),
      .enable      (completion_push && completion_write_pointer == 2'(index)),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= completion_new;
    end

    assign completion_queue[index] = value;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      completion_read_pointer <= '0;
      completion_write_pointer <= '0;
      completion_count <= '0;
    end else begin
      if (queue_pop) begin
        completion_read_pointer <= completion_read_pointer + 1'b1;
      end
      if (completion_push) begin
        completion_write_pointer <= completion_write_pointer + 1'b1;
      end
      completion_count <= completion_count + 3'(completion_push) - 3'(queue_pop);
    end
  end

  // parking
  // A queue head that has waited seven cycles, or whose port has had no response room for the last
  // seven, parks when its port has no room. Its entry stays valid, but a parked bit in its tag row
  // keeps it out of the line compare, and its waiter is woken as after a free, because a parked line
  // is done at the member. Parked entries form a list per port, linked through spare bits of their
  // payload rows, which also hold a read's read-return line and error. Parking takes the head's
  // payload read and a write in the next cycle. T0 keeps the bank out while the park is armed and
  // for one cycle after, so the payload write meets no allocation and no lookup reads the tag row
  // before its parked bit is in. A list is served from its last parked entry, since the order
  // between responses to different lines is free.
  logic       payload_free;
  logic       stuck;
  logic [2:0] head_wait;
  logic [2:0] head_wait_next;
  logic       park;
  logic       park_armed;
  logic       park_armed_next;
  logic       park_armed_last;
  logic       park_port;
  logic       park_error;
  logic [5:0] park_line;
  logic       offer_from_queue;

  assign stuck = queue_valid && !response_room[queue_head.port];
  assign park = stuck && park_armed && payload_free && offer_from_queue;
  assign queue_pop = (completion_grant && offer_from_queue) || park;

  always_comb begin
    head_wait_next = '0;
    if (queue_valid && !queue_pop) begin
      head_wait_next = head_wait == 3'd7 ? 3'd7 : head_wait + 1'b1;
    end
  end

  // The arming leaves out this cycle's grant, which comes late from the middle of the tracker. A
  // granted head had room, so it is not stuck, and a head armed just after a park only parks if
  // its own port has no room.
  assign park_armed_next = stuck && (head_wait >= 3'd6 || response_stalled[queue_head.port]);
  assign park_pending = park_armed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_wait <= '0;
      park_armed <= 1'b0;
      park_armed_last <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      head_wait <= head_wait_next;
      park_armed <= park_armed_next;
      park_armed_last <= park_armed;
      writeback_valid <= park;
    end
  end

  always_ff @(posedge core_clk) begin
    park_entry <= queue_head.entry;
    park_port <= queue_head.port;
    park_error <= queue_head.error;
    park_line <= queue_head.rbuf_line;
  end

  // parked lists
  // The row read by an unpark grant is on the array output in the next cycle, and its link
  // becomes the list's new first entry then, so a list is offered at most every second cycle.
  // A list is ready when its port had room in the last cycle. The flag is registered here from
  // the next list state, so the offer that the completion arbiter sees comes from this bank's
  // flops through a gate or two.
  logic [1:0] list_valid;
  logic [1:0] list_valid_next;
  logic [6:0] list_first [2];
  logic [1:0] list_busy;
  logic [1:0] list_busy_next;
  logic [1:0] list_ready;
  logic       unpark_port;
  logic       unpark_turn;
  logic       unpark_granted;
  logic       offer_turn;
  logic       row_has_next;
  logic [6:0] row_next;

  assign row_has_next = payload_read_data[PARKED_LSB + 14];
  assign row_next = payload_read_data[PARKED_LSB + 7 +: 7];

  assign unpark_port = list_ready == 2'b11 ? unpark_turn : list_ready[1];
  assign unpark_granted = completion_grant && !offer_from_queue;

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      list_busy_next[list] = unpark_granted && unpark_port == 1'(list);
      list_valid_next[list] = list_valid[list];
      if (writeback_valid && park_port == 1'(list)) begin
        list_valid_next[list] = 1'b1;
      end else if (list_busy[list]) begin
        list_valid_next[list] = row_has_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int list = 0; list < 2; list++) begin
      if (writeback_valid && park_port == 1'(list)) begin
        list_first[list] <= park_entry;
      end else if (list_busy[list]) begin
        list_first[list] <= row_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      list_valid <= '0;
      list_busy <= '0;
      list_ready <= '0;
      unpark_turn <= 1'b0;
      offer_turn <= 1'b0;
    end else begin
      list_valid <= list_valid_next;
      list_busy <= list_busy_next;
      list_ready <= list_valid_next & ~list_busy_next & response_room;
      if (unpark_granted) begin
        unpark_turn <= !unpark_port;
      end
      if (queue_valid && list_ready != 2'b00 && !park_armed) begin
        offer_turn <= offer_from_queue;
      end
    end
  end

  // completion offer
  // The queue head and a ready list take turns cycle by cycle, except that an armed park keeps
  // the head offered so that its payload row is the one read.
  assign offer_from_queue = queue_valid && (park_armed || list_ready == 2'b00 || !offer_turn);
  assign offer_entry = offer_from_queue ? queue_head.entry : list_first[unpark_port];
  assign completion_head_valid = queue_valid || list_ready != 2'b00;
  assign completion_head_port = offer_from_queue ? queue_head.port : unpark_port;
  assign completion_head_error = queue_head.error;
  assign completion_head_rbuf_line = queue_head.rbuf_line;
  assign completion_head_parked = !offer_from_queue;

  // wakeup check, pick and header read
  logic       free_check;
  logic [6:0] free_entry;
  logic       wake_check;
  logic       woken_any;
  logic       woken_pending;
  logic [6:0] wake_pick;
  logic       wake_read;
  logic       wake_read_pending;

  always_ff @(posedge core_clk) begin
    free_entry <= writeback_valid ? park_entry : offer_entry;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_check <= 1'b0;
    end else begin
      free_check <= completion_grant || writeback_valid;
    end
  end

  // The check runs the cycle after the free, so a waiter made in T1 beside the free is still seen.
  assign wake_check = free_check && waiting[free_entry[6:1]];

  always_comb begin
    wake_pick = '0;
    for (int set = 63; set >= 0; set--) begin
      if (woken[set]) begin
        wake_pick = {6'(set), woken_way[set]};
      end
    end
  end

  assign woken_any = |woken;

  // payload port
  logic        deferred_valid;
  logic        deferred_way;
  logic [6:0]  deferred_address;
  logic        allocate_now;
  logic        completion_read;
  logic [6:0]  allocate_address;
  logic [63:0] allocate_data;
  logic        payload_enable;
  logic        payload_write;
  logic [6:0]  payload_address;
  logic [63:0] payload_write_data;

  // Reads only go where no lookup sits in T1, so they never wait on the late allocate decision.
  assign payload_free = !deferred_valid && lookup_valid == 2'b00 && !writeback_valid;
  assign deferred_next = first_allocate && second_allocate;

  // The completion head's payload is read in every cycle that the port is free, whether or not
  // the tracker grants it, so the array's enable comes from this bank's flops alone and never
  // waits on the completion grant, which arrives late from the tracker. The tracker grants only
  // banks whose port is free, so a granted completion always has its read in that cycle; a read
  // that loses the grant changes no state. A wakeup read waits while any completion is queued.
  assign completion_read = payload_free && completion_head_valid;
  assign wake_read = payload_free && !completion_head_valid && woken_any && !wake_valid && !wake_read_pending;

  assign allocate_now = first_allocate || second_allocate;
  assign allocate_address = first_allocate ? {lookup_set, first_way} : {lookup_set, second_way};
  assign allocate_data = first_allocate ? lookup_payload[first] : lookup_payload[second];

  always_comb begin
    payload_enable = writeback_valid || deferred_valid || allocate_now || completion_read || wake_read;
    payload_write = writeback_valid || deferred_valid || allocate_now;
    // An allocation never meets a deferred or parking write, so its late decision picks last.
    payload_write_data = payload_read_data;
    payload_write_data[PARKED_LSB +: 15] = {list_valid[park_port], list_first[park_port], park_error, park_line};
    if (deferred_valid) begin
      payload_write_data = deferred_payload;
    end
    if (allocate_now) begin
      payload_write_data = allocate_data;
    end
    if (writeback_valid) begin
      payload_address = park_entry;
    end else if (deferred_valid) begin
      payload_address = deferred_address;
    end else if (completion_head_valid) begin
      payload_address = offer_entry;
    end else begin
      payload_address = wake_pick;
    end
    if (allocate_now) begin
      payload_address = allocate_address;
    end
  end

  // The second write of a same-set pair goes a cycle late, and T0 keeps the bank free for it.
  // Its header waits in one register outside the banks, because only one pair can form per cycle.
  always_ff @(posedge core_clk) begin
    deferred_way <= second_way;
  end

  assign deferred_address = {written_set, deferred_way};

  brg_sram_payload payload_array (
    .core_clk   (core_clk),
    .enable     (payload_enable),
    .write      (payload_write),
    .address    (payload_address),
    .write_data (payload_write_data),
    .read_data  (payload_read_data)
  );

  // wakeup header
  logic wake_clock;

  always_ff @(posedge core_clk) begin
    if (wake_read) begin
      wake_entry <= wake_pick;
    end
  end

  brg_clock_gate wake_gate (
    .clock       (core_clk),
    .enable      (wake_read_pending),
    .test_enable (scan_en),
    .gated_clock (wake_clock)
  );

  always_ff @(posedge wake_clock) begin
    wake_payload <= payload_read_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      deferred_valid <= 1'b0;
      wake_read_pending <= 1'b0;
      wake_valid <= 1'b0;
      woken_pending <= 1'b0;
    end else begin
      deferred_valid <= first_allocate && second_allocate;
      wake_read_pending <= wake_read;
      woken_pending <= woken_any;
      if (wake_read_pending) begin
        wake_valid <= 1'b1;
      end
      if (wake_take) begin
        wake_valid <= 1'b0;
      end
    end
  end

  // Lookups that keep replaying would hold the payload port forever, so a completion that has
  // waited three cycles for it stops new lookups in this bank until it is read.
  logic [1:0] completion_wait;

  logic [1:0] completion_wait_next;
  logic       allocation_block;
  logic       allocation_block_check;

  always_comb begin
    completion_wait_next = completion_wait;
    if (completion_grant || !completion_head_valid) begin
      completion_wait_next = '0;
    end else if (!payload_free && completion_wait != 2'd3) begin
      completion_wait_next = completion_wait + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      completion_wait <= '0;
    end else begin
      completion_wait <= completion_wait_next;
    end
  end

  // The block is worked out a cycle ahead and registered beside the T0 logic, because T0 sits
  // in the middle of the tracker and the banks are spread along its column.
  assign allocation_block = completion_full || woken_pending || completion_wait == 2'd3 || park_armed || park_armed_last;
  assign allocation_block_next = rst_n
                                 && (completion_count + 3'(completion_push) - 3'(queue_pop) == 3'(COMPLETION_DEPTH)
                                     || woken_any
                                     || completion_wait_next == 2'd3
                                     || park_armed_next
                                     || park_armed);

  always_ff @(posedge core_clk) begin
    allocation_block_check <= allocation_block_next;
  end

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (allocation_block_check == allocation_block);
    end
  end

  // entry state
  logic [63:0]  set_select;
  logic [127:0] free_select;
  logic [63:0]  check_select;
  logic [63:0]  pick_select;
  logic         new_waiting;

  always_comb begin
    new_waiting = (first_allocate && |first_hit) || (second_allocate && |second_hit);
    for (int set = 0; set < 64; set++) begin
      set_select[set] = lookup_set == 6'(set);
      check_select[set] = wake_check && free_entry[6:1] == 6'(set);
      pick_select[set] = wake_read && wake_pick[6:1] == 6'(set);
    end
    for (int entry = 0; entry < 128; entry++) begin
      free_select[entry] = completion_grant && offer_entry == 7'(entry);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid <= '0;
      waiting <= '0;
      woken <= '0;
    end else begin
      for (int entry = 0; entry < 128; entry++) begin
        if (set_select[entry / 2] && write_way[entry % 2]) begin
          valid[entry] <= 1'b1;
        end
        if (free_select[entry]) begin
          valid[entry] <= 1'b0;
        end
      end
      for (int set = 0; set < 64; set++) begin
        if (check_select[set]) begin
          waiting[set] <= 1'b0;
          woken[set] <= 1'b1;
        end
        if (set_select[set] && write_way != 2'b00) begin
          waiting[set] <= new_waiting;
        end
        if (pick_select[set]) begin
          woken[set] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < 128; entry++) begin
      if (set_select[entry / 2] && write_way[entry % 2]) begin
        port[entry] <= write_port[entry % 2];
      end
    end
    for (int set = 0; set < 64; set++) begin
      if (check_select[set]) begin
        woken_way[set] <= !free_entry[0];
      end
    end
  end

  // one payload port use per cycle
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (32'(writeback_valid) + 32'(deferred_valid) + 32'(allocate_now) + 32'(completion_read) + 32'(wake_read) <= 1);
      assert (!completion_grant || completion_read);
      assert (!(completion_push && completion_full));
      assert (!writeback_valid || (!deferred_valid && lookup_valid == 2'b00 && park_armed_last));
      assert (!unpark_granted || valid[list_first[unpark_port]]);
      assert (!(writeback_valid && list_busy[park_port]));
      assert (!(deferred_valid && lookup_valid != 2'b00));
      assert (lookup_valid == 2'b00 || row_valid == {valid[{lookup_set, 1'b1}], valid[{lookup_set, 1'b0}]});
      for (int set = 0; set < 64; set++) begin
        assert (!waiting[set] || valid[2 * set +: 2] != 2'b00);
      end
    end
  end

endmodule
