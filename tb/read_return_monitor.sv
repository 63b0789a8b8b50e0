// Idle DRS cycles of each port by reason, and where the port's read lines are held

module read_return_monitor (
  input logic core_clk
);

  import brg_pkg::*;

  // idle reasons, judged at the egress decision two or three cycles before the pins
  typedef enum int {
    IDLE_NDR,
    IDLE_CREDIT,
    IDLE_RESPONSE_UPSTREAM,
    IDLE_INCOMPLETE_ONLY,
    IDLE_BUFFER_EMPTY,
    IDLE_UNEXPLAINED,
    IDLE_REASONS
  } idle_reason_t;

  // where a port's read lines are
  typedef enum int {
    AT_BEFORE_MEMBER,
    AT_MEMBER_LATENCY,
    AT_MEMBER_READY_BEHIND_OTHER,
    AT_MEMBER_READY,
    AT_MEMBER_PINS,
    AT_MEMBER_INTERFACE,
    AT_BUFFER_INCOMPLETE,
    AT_BUFFER_COMPLETE,
    AT_MEMBER_COMPLETION,
    AT_TRACKER_HOLD,
    AT_BANK_COMPLETION,
    AT_PAYLOAD_READ,
    AT_RESPONSE_QUEUE,
    AT_EGRESS_QUEUE,
    LOCATIONS
  } location_t;

  // read-return slot of one member in an even cycle
  typedef enum int {
    MEMBER_GRANTED,
    MEMBER_LOST,
    MEMBER_BUFFER_NOT_READY,
    MEMBER_NO_COMPLETION_ROOM,
    MEMBER_LANDING,
    MEMBER_READY_LOW,
    MEMBER_NOTHING_PRESENTED,
    MEMBER_STATES
  } member_state_t;

  // read-return slot of one port in an even cycle
  typedef enum int {
    SLOT_WRITTEN,
    SLOT_BUFFER_NOT_READY,
    SLOT_NO_REQUEST,
    SLOT_STATES
  } slot_state_t;

  // members seen from a port's unused slot
  typedef enum int {
    SEEN_LINE_FOR_OTHER,
    SEEN_LINE_NO_ROOM,
    SEEN_LANDING_OWN,
    SEEN_LANDING_OTHER,
    SEEN_READY_LOW,
    SEEN_NOTHING_PRESENTED,
    SEEN_STATES
  } seen_t;

  typedef int unsigned counts_t [LOCATIONS];

  localparam int WINDOW_OFFSET_DEFAULT = 300;
  localparam int WINDOW_LENGTH_DEFAULT = 4000;

  string idle_names [IDLE_REASONS] = '{"ndr_slot", "no_drs_credit", "response_upstream", "incomplete_line_only",
                                       "buffer_empty", "unexplained"};
  string location_names [LOCATIONS] = '{"before_member", "member_latency", "member_ready_behind_other",
                                        "member_ready", "member_pins", "member_interface", "buffer_incomplete",
                                        "buffer_complete", "member_completion", "tracker_hold", "bank_completion",
                                        "payload_read", "response_queue", "egress_queue"};
  string member_names [MEMBER_STATES] = '{"granted", "lost_to_other_member", "buffer_not_ready",
                                          "no_completion_room", "line_landing", "ready_low", "nothing_presented"};
  string slot_names [SLOT_STATES] = '{"written", "buffer_not_ready", "no_request"};
  string seen_names [SEEN_STATES] = '{"line_for_other_port", "line_no_completion_room", "landing_own_port",
                                      "landing_other_port", "ready_low", "nothing_presented"};

  // run control
  bit          enabled;
  int          window_offset;
  int          window_length;
  int unsigned cycle;
  int unsigned first_request;
  bit          started;

  initial begin
    enabled = $test$plusargs("count_idle") != 0;
    if (!$value$plusargs("count_idle_offset=%d", window_offset)) window_offset = WINDOW_OFFSET_DEFAULT;
    if (!$value$plusargs("count_idle_length=%d", window_length)) window_length = WINDOW_LENGTH_DEFAULT;
    cycle = 0;
    started = 1'b0;
  end

  // design signals gathered per port and member
  logic        drs_pin [2];
  logic        drs_used [2];
  logic        chosen_valid [2];
  response_t   chosen [2];
  logic        trk_head_valid [2];
  response_t   trk_head [2];
  logic        local_head_valid [2];
  response_t   local_head [2];
  logic [7:0]  drs_credit_count [2];
  logic [1:0]  egress_queue_count [2];
  logic        host_read [2];
  logic        beat0_write [2];
  logic        beat1_write [2];
  logic [5:0]  write_line [2];
  logic [5:0]  beat1_line [2];
  logic        beat0_read [2];
  logic        beat1_read [2];
  logic [5:0]  read_line [2];

  logic        issue_pop [4];
  issue_t      issue_head [4];
  logic        request_taken [4];
  logic        request_write [4];
  logic [9:0]  request_id [4];
  logic        response_taken [4];
  logic        response_write [4];
  logic [9:0]  response_id [4];
  logic        response_pin_valid [4];
  logic        response_ready [4];
  logic        member_beat0_write [4];
  logic        member_return_port [4];
  logic        member_read_done [4];
  logic        member_line_port [4];
  logic        member_done_port [4];
  logic        member_line_waiting [4];
  logic        member_offer_room [4];
  logic [1:0]  member_response_count [4];
  logic        member_input_read [4];
  logic [1:0]  member_request [4];

  assign drs_pin[0] = foggia_brg.cxl0_s2m_drs_valid;
  assign drs_pin[1] = foggia_brg.cxl1_s2m_drs_valid;
  assign host_read[0] = foggia_brg.cxl0_m2s_req_valid && foggia_brg.cxl0_m2s_req_opcode inside {REQ_MEM_RD, REQ_MEM_RD_DATA};
  assign host_read[1] = foggia_brg.cxl1_m2s_req_valid && foggia_brg.cxl1_m2s_req_opcode inside {REQ_MEM_RD, REQ_MEM_RD_DATA};

  assign drs_used[0] = egress0.drs_used;
  assign drs_used[1] = egress1.drs_used;
  assign chosen_valid[0] = egress0.chosen_valid;
  assign chosen_valid[1] = egress1.chosen_valid;
  assign chosen[0] = egress0.chosen;
  assign chosen[1] = egress1.chosen;
  assign trk_head_valid[0] = egress0.trk_head_valid;
  assign trk_head_valid[1] = egress1.trk_head_valid;
  assign trk_head[0] = egress0.trk_head;
  assign trk_head[1] = egress1.trk_head;
  assign local_head_valid[0] = egress0.local_head_valid;
  assign local_head_valid[1] = egress1.local_head_valid;
  assign local_head[0] = egress0.local_head;
  assign local_head[1] = egress1.local_head;
  assign drs_credit_count[0] = egress0.drs_credits;
  assign drs_credit_count[1] = egress1.drs_credits;
  assign egress_queue_count[0] = egress0.trk_queue.count;
  assign egress_queue_count[1] = egress1.trk_queue.count;

  assign beat0_write[0] = read_buffer0.beat0_write;
  assign beat0_write[1] = read_buffer1.beat0_write;
  assign beat1_write[0] = read_buffer0.beat1_write;
  assign beat1_write[1] = read_buffer1.beat1_write;
  assign write_line[0] = read_buffer0.grant_line;
  assign write_line[1] = read_buffer1.grant_line;
  assign beat1_line[0] = read_buffer0.beat1_line;
  assign beat1_line[1] = read_buffer1.beat1_line;
  assign beat0_read[0] = read_buffer0.beat0_read;
  assign beat0_read[1] = read_buffer1.beat0_read;
  assign beat1_read[0] = read_buffer0.beat1_read;
  assign beat1_read[1] = read_buffer1.beat1_read;
  assign read_line[0] = read_buffer0.read_line;
  assign read_line[1] = read_buffer1.read_line;

  assign request_taken[0] = foggia_brg.mem0_req_valid && foggia_brg.mem0_req_ready;
  assign request_taken[1] = foggia_brg.mem1_req_valid && foggia_brg.mem1_req_ready;
  assign request_taken[2] = foggia_brg.mem2_req_valid && foggia_brg.mem2_req_ready;
  assign request_taken[3] = foggia_brg.mem3_req_valid && foggia_brg.mem3_req_ready;
  assign request_write[0] = foggia_brg.mem0_req_write;
  assign request_write[1] = foggia_brg.mem1_req_write;
  assign request_write[2] = foggia_brg.mem2_req_write;
  assign request_write[3] = foggia_brg.mem3_req_write;
  assign request_id[0] = foggia_brg.mem0_req_id;
  assign request_id[1] = foggia_brg.mem1_req_id;
  assign request_id[2] = foggia_brg.mem2_req_id;
  assign request_id[3] = foggia_brg.mem3_req_id;
  assign response_pin_valid[0] = foggia_brg.mem0_rsp_valid;
  assign response_pin_valid[1] = foggia_brg.mem1_rsp_valid;
  assign response_pin_valid[2] = foggia_brg.mem2_rsp_valid;
  assign response_pin_valid[3] = foggia_brg.mem3_rsp_valid;
  assign response_ready[0] = foggia_brg.mem0_rsp_ready;
  assign response_ready[1] = foggia_brg.mem1_rsp_ready;
  assign response_ready[2] = foggia_brg.mem2_rsp_ready;
  assign response_ready[3] = foggia_brg.mem3_rsp_ready;
  assign response_write[0] = foggia_brg.mem0_rsp_write;
  assign response_write[1] = foggia_brg.mem1_rsp_write;
  assign response_write[2] = foggia_brg.mem2_rsp_write;
  assign response_write[3] = foggia_brg.mem3_rsp_write;
  assign response_id[0] = foggia_brg.mem0_rsp_id;
  assign response_id[1] = foggia_brg.mem1_rsp_id;
  assign response_id[2] = foggia_brg.mem2_rsp_id;
  assign response_id[3] = foggia_brg.mem3_rsp_id;

  assign member_beat0_write[0] = member0.beat0_write;
  assign member_beat0_write[1] = member1.beat0_write;
  assign member_beat0_write[2] = member2.beat0_write;
  assign member_beat0_write[3] = member3.beat0_write;
  assign member_read_done[0] = member0.read_done;
  assign member_read_done[1] = member1.read_done;
  assign member_read_done[2] = member2.read_done;
  assign member_read_done[3] = member3.read_done;
  assign member_line_port[0] = member0.line_port;
  assign member_line_port[1] = member1.line_port;
  assign member_line_port[2] = member2.line_port;
  assign member_line_port[3] = member3.line_port;
  assign member_done_port[0] = member0.line_to_port;
  assign member_done_port[1] = member1.line_to_port;
  assign member_done_port[2] = member2.line_to_port;
  assign member_done_port[3] = member3.line_to_port;
  assign member_line_waiting[0] = member0.line_waiting;
  assign member_line_waiting[1] = member1.line_waiting;
  assign member_line_waiting[2] = member2.line_waiting;
  assign member_line_waiting[3] = member3.line_waiting;
  assign member_offer_room[0] = member0.offer_room;
  assign member_offer_room[1] = member1.offer_room;
  assign member_offer_room[2] = member2.offer_room;
  assign member_offer_room[3] = member3.offer_room;
  assign member_response_count[0] = member0.response_count;
  assign member_response_count[1] = member1.response_count;
  assign member_response_count[2] = member2.response_count;
  assign member_response_count[3] = member3.response_count;
  assign member_input_read[0] = member0.input_read;
  assign member_input_read[1] = member1.input_read;
  assign member_input_read[2] = member2.input_read;
  assign member_input_read[3] = member3.input_read;

  always_comb begin
    for (int member = 0; member < 4; member++) begin
      issue_pop[member] = foggia_brg.issue_valid[member] && foggia_brg.issue_ready[member];
      issue_head[member] = foggia_brg.issue[member];
      member_return_port[member] = foggia_brg.return_grant[member][1];
      member_request[member] = foggia_brg.return_request[member];
    end
  end

  // shadow state
  typedef enum logic [1:0] {
    LINE_FREE,
    LINE_BEAT0,
    LINE_COMPLETE,
    LINE_READING
  } line_state_t;

  line_state_t buffer_line [2][64];
  logic        port_of_id [1024];
  int          at_member [4][2];
  int          before_member [2];
  logic        landed_port [4][$];
  logic        landing_beat1 [4];
  int          member_completion [2];
  int          tracker_hold [2];
  logic [1:0]  bank_queue [8][$];
  int          shadow_faults;

  initial begin
    foreach (buffer_line[port, line]) buffer_line[port][line] = LINE_FREE;
    foreach (port_of_id[id]) port_of_id[id] = 1'b0;
    foreach (at_member[member, port]) at_member[member][port] = 0;
    foreach (landing_beat1[member]) landing_beat1[member] = 1'b0;
    before_member = '{0, 0};
    member_completion = '{0, 0};
    tracker_hold = '{0, 0};
    shadow_faults = 0;
  end

  // counts over the window
  int unsigned idle_count [2][IDLE_REASONS];
  counts_t     idle_where [2][IDLE_REASONS];
  counts_t     idle_where_total [2];
  counts_t     busy_where [2];
  int unsigned idle_cycles [2];
  int unsigned busy_cycles [2];
  int unsigned window_lines [2];
  int unsigned member_slots [4][MEMBER_STATES];
  int unsigned member_lines [4];
  int unsigned slot_count [2][SLOT_STATES];
  int unsigned seen_sum [2][SEEN_STATES];
  int unsigned seen_any [2][SEEN_STATES];
  int unsigned decision_slots;

  initial begin
    foreach (idle_count[port, reason]) idle_count[port][reason] = 0;
    foreach (idle_where[port, reason, location]) idle_where[port][reason][location] = 0;
    foreach (idle_where_total[port, location]) idle_where_total[port][location] = 0;
    foreach (busy_where[port, location]) busy_where[port][location] = 0;
    foreach (member_slots[member, state]) member_slots[member][state] = 0;
    foreach (slot_count[port, state]) slot_count[port][state] = 0;
    foreach (seen_sum[port, state]) seen_sum[port][state] = 0;
    foreach (seen_any[port, state]) seen_any[port][state] = 0;
    idle_cycles = '{0, 0};
    busy_cycles = '{0, 0};
    window_lines = '{0, 0};
    member_lines = '{0, 0, 0, 0};
    decision_slots = 0;
  end

  // A pin cycle takes its reason from the egress decision that fed it (two cycles back for
  // a header, three for beat 1) and its places from two cycles back, so both cycles of a
  // slot are sampled and no place is hidden by the fixed beat phase.
  logic         history_odd [4];
  idle_reason_t history_reason [2][4];
  counts_t      history_where [2][4];
  logic         pin_last [2];

  // The member model's own queue tells which issued lines are past their latency. We read
  // it just after the falling edge, once the model has driven its pins and before the next
  // rising edge adds this cycle's requests.
  int member_ready [4][2];
  int member_waiting [4][2];

  always @(negedge core_clk) begin
    #0.1;
    foreach (member_ready[member, port]) begin
      member_ready[member][port] = 0;
      member_waiting[member][port] = 0;
    end
    for (int member = 0; member < 4; member++) begin
      for (int index = 0; index < foggia_brg_tb.pending[member].size(); index++) begin
        if (!foggia_brg_tb.pending[member][index].write) begin
          if (foggia_brg_tb.pending[member][index].ready_at <= foggia_brg_tb.cycle) begin
            member_ready[member][port_of_id[foggia_brg_tb.pending[member][index].id]]++;
          end else begin
            member_waiting[member][port_of_id[foggia_brg_tb.pending[member][index].id]]++;
          end
        end
      end
    end
  end

  function automatic void fault(string message);
    shadow_faults++;
    if (shadow_faults <= 10) $display("SHADOW fault at cycle %0d: %s", cycle, message);
  endfunction

  function automatic counts_t locate(int port);
    counts_t where;
    int      member_now;
    foreach (where[location]) where[location] = 0;

    where[AT_BEFORE_MEMBER] = before_member[port];
    for (int line = 0; line < 64; line++) begin
      if (buffer_line[port][line] == LINE_BEAT0) where[AT_BUFFER_INCOMPLETE]++;
      if (buffer_line[port][line] == LINE_COMPLETE) where[AT_BUFFER_COMPLETE]++;
    end
    where[AT_MEMBER_COMPLETION] = member_completion[port];
    where[AT_TRACKER_HOLD] = tracker_hold[port];
    for (int bank = 0; bank < 8; bank++) begin
      foreach (bank_queue[bank][index]) begin
        if (bank_queue[bank][index] == {1'b0, 1'(port)}) where[AT_BANK_COMPLETION]++;
      end
    end
    where[AT_PAYLOAD_READ] = int'(tracker.pending_valid[port]);
    where[AT_RESPONSE_QUEUE] = int'(tracker.response_count[port]);
    where[AT_EGRESS_QUEUE] = int'(egress_queue_count[port]);

    for (int member = 0; member < 4; member++) begin
      int  ready;
      int  waiting;
      bit  other_ahead;
      foreach (landed_port[member][index]) begin
        if (landed_port[member][index] == 1'(port)) where[AT_MEMBER_INTERFACE]++;
      end
      ready = member_ready[member][port];
      waiting = member_waiting[member][port];
      other_ahead = landed_port[member].size() != 0 ? landed_port[member][0] != 1'(port)
                    : response_pin_valid[member] && !response_write[member]
                      && port_of_id[response_id[member]] != 1'(port);
      where[AT_MEMBER_LATENCY] += waiting;
      if (other_ahead) where[AT_MEMBER_READY_BEHIND_OTHER] += ready;
      else where[AT_MEMBER_READY] += ready;
      member_now = at_member[member][port] - ready - waiting;
      if (member_now < 0) fault($sformatf("member %0d has fewer port %0d lines than its queue", member, port));
      else if (member_now > 1) fault($sformatf("member %0d holds %0d port %0d lines outside its queue", member, member_now, port));
      else where[AT_MEMBER_PINS] += member_now;
    end
    return where;
  endfunction

  function automatic idle_reason_t judge(int port, counts_t where);
    logic head_drs;
    head_drs = (trk_head_valid[port] && trk_head[port].drs) || (local_head_valid[port] && local_head[port].drs);
    if (drs_used[port]) return IDLE_REASONS;
    if (chosen_valid[port] && !chosen[port].drs) return IDLE_NDR;
    if (head_drs && drs_credit_count[port] == '0) return IDLE_CREDIT;
    if (head_drs) return IDLE_UNEXPLAINED;
    if (where[AT_BUFFER_COMPLETE] != 0) return IDLE_RESPONSE_UPSTREAM;
    if (where[AT_BUFFER_INCOMPLETE] != 0) return IDLE_INCOMPLETE_ONLY;
    return IDLE_BUFFER_EMPTY;
  endfunction

  function automatic member_state_t member_state(int member);
    int port;
    port = member_line_port[member];
    if (member_request[member] != '0) begin
      if (foggia_brg.return_grant[member] != '0 || member_scheduler.pick[port][member]) return MEMBER_GRANTED;
      if (!foggia_brg.rbuf_line_ready[port]) return MEMBER_BUFFER_NOT_READY;
      return MEMBER_LOST;
    end
    if (member_line_waiting[member]) return MEMBER_NO_COMPLETION_ROOM;
    if (member_response_count[member] != '0 || member_input_read[member]
        || (response_pin_valid[member] && response_ready[member])) return MEMBER_LANDING;
    if (response_pin_valid[member]) return MEMBER_READY_LOW;
    return MEMBER_NOTHING_PRESENTED;
  endfunction

  // per cycle
  always @(posedge core_clk) begin
    int           pin_cycle_in_window;
    bit           in_window;
    counts_t      where [2];
    idle_reason_t reason [2];
    int           decision;
    int           sample;

    cycle++;
    if (enabled && !started && (foggia_brg.cxl0_m2s_req_valid || foggia_brg.cxl1_m2s_req_valid)) begin
      started = 1'b1;
      first_request = cycle;
    end
    in_window = started && cycle >= first_request + window_offset && cycle < first_request + window_offset + window_length;

    if (enabled) begin
      // decision of this cycle
      for (int port = 0; port < 2; port++) begin
        where[port] = locate(port);
        reason[port] = judge(port, where[port]);
      end

      // pins, judged by the decision two or three cycles back
      for (int port = 0; port < 2; port++) begin
        if (in_window) begin
          if (drs_pin[port]) window_lines[port]++;
          decision = history_odd[(cycle - 2) % 4] ? int'((cycle - 3) % 4) : int'((cycle - 2) % 4);
          sample = int'((cycle - 2) % 4);
          if (!drs_pin[port] && !pin_last[port]) begin
            // An idle pin cycle fed by a DRS decision would break the egress timing that
            // this mapping assumes, so it is counted as unexplained.
            if (history_reason[port][decision] == IDLE_REASONS) history_reason[port][decision] = IDLE_UNEXPLAINED;
            idle_cycles[port]++;
            idle_count[port][history_reason[port][decision]]++;
            foreach (where[port][location]) begin
              idle_where[port][history_reason[port][decision]][location] += history_where[port][sample][location];
              idle_where_total[port][location] += history_where[port][sample][location];
            end
          end else begin
            busy_cycles[port]++;
            foreach (where[port][location]) busy_where[port][location] += history_where[port][sample][location];
          end
        end
        pin_last[port] = drs_pin[port];
        history_reason[port][cycle % 4] = reason[port];
        history_where[port][cycle % 4] = where[port];
      end
      history_odd[cycle % 4] = foggia_brg.odd_cycle;

      // read-return slots
      if (in_window && !foggia_brg.odd_cycle) begin
        decision_slots++;
        for (int member = 0; member < 4; member++) member_slots[member][member_state(member)]++;
        for (int port = 0; port < 2; port++) begin
          int seen [SEEN_STATES];
          if (member_scheduler.pick[port] != '0) slot_count[port][SLOT_WRITTEN]++;
          else if (!foggia_brg.rbuf_line_ready[port]) slot_count[port][SLOT_BUFFER_NOT_READY]++;
          else begin
            slot_count[port][SLOT_NO_REQUEST]++;
            foreach (seen[state]) seen[state] = 0;
            for (int member = 0; member < 4; member++) begin
              member_state_t state;
              state = member_state(member);
              if (member_line_waiting[member] && member_line_port[member] != 1'(port)) seen[SEEN_LINE_FOR_OTHER]++;
              else if (state == MEMBER_NO_COMPLETION_ROOM) seen[SEEN_LINE_NO_ROOM]++;
              else if (state == MEMBER_LANDING) begin
                if (landed_port[member].size() != 0 ? landed_port[member][0] == 1'(port)
                    : port_of_id[response_id[member]] == 1'(port)) seen[SEEN_LANDING_OWN]++;
                else seen[SEEN_LANDING_OTHER]++;
              end
              else if (state == MEMBER_READY_LOW) seen[SEEN_READY_LOW]++;
              else if (state == MEMBER_NOTHING_PRESENTED) seen[SEEN_NOTHING_PRESENTED]++;
            end
            foreach (seen[state]) begin
              seen_sum[port][state] += seen[state];
              if (seen[state] != 0) seen_any[port][state]++;
            end
          end
        end
      end
      if (in_window) begin
        for (int member = 0; member < 4; member++) begin
          if (member_beat0_write[member]) member_lines[member]++;
        end
      end

      // host reads accepted
      for (int port = 0; port < 2; port++) begin
        if (host_read[port]) before_member[port]++;
      end

      // issue and member requests
      for (int member = 0; member < 4; member++) begin
        if (issue_pop[member] && !issue_head[member].write) port_of_id[issue_head[member].id] = issue_head[member].port;
        if (request_taken[member] && !request_write[member]) begin
          before_member[port_of_id[request_id[member]]]--;
          at_member[member][port_of_id[request_id[member]]]++;
        end
      end

      // member responses land, and lines leave for the read buffers
      for (int member = 0; member < 4; member++) begin
        if (response_pin_valid[member] && response_ready[member] && !response_write[member]) begin
          if (!landing_beat1[member]) begin
            at_member[member][port_of_id[response_id[member]]]--;
            landed_port[member].push_back(port_of_id[response_id[member]]);
          end
          landing_beat1[member] = !landing_beat1[member];
        end
        if (member_beat0_write[member]) begin
          if (landed_port[member].size() == 0 || landed_port[member][0] != member_return_port[member]) fault($sformatf("member %0d wrote a line it does not hold", member));
          if (landed_port[member].size() != 0) void'(landed_port[member].pop_front());
        end
      end

      // completions
      for (int member = 0; member < 4; member++) begin
        if (member_read_done[member]) member_completion[member_done_port[member]]++;
        if (foggia_brg.cmp_valid[member] && foggia_brg.cmp_ready[member] && !foggia_brg.cmp[member].write) begin
          member_completion[foggia_brg.cmp[member].port]--;
          tracker_hold[foggia_brg.cmp[member].port]++;
        end
        if (tracker.hold_taken[member] && !tracker.hold[member].write) tracker_hold[tracker.hold[member].port]--;
      end
      for (int bank = 0; bank < 8; bank++) begin
        if (tracker.bank_completion_grant[bank]) begin
          if (bank_queue[bank].size() == 0) fault($sformatf("bank %0d granted an empty completion queue", bank));
          else void'(bank_queue[bank].pop_front());
        end
        if (tracker.bank_completion_push[bank]) begin
          bank_queue[bank].push_back({tracker.bank_completion[bank].write, tracker.bank_completion[bank].port});
        end
      end

      // read buffer lines
      for (int port = 0; port < 2; port++) begin
        if (beat0_read[port]) begin
          if (buffer_line[port][read_line[port]] != LINE_COMPLETE) fault($sformatf("port %0d beat 0 read of line %0d", port, read_line[port]));
          buffer_line[port][read_line[port]] = LINE_READING;
        end
        if (beat1_read[port]) begin
          if (buffer_line[port][read_line[port]] != LINE_READING) fault($sformatf("port %0d beat 1 read of line %0d", port, read_line[port]));
          buffer_line[port][read_line[port]] = LINE_FREE;
        end
        if (beat1_write[port]) begin
          if (buffer_line[port][beat1_line[port]] != LINE_BEAT0) fault($sformatf("port %0d beat 1 write of line %0d", port, beat1_line[port]));
          buffer_line[port][beat1_line[port]] = LINE_COMPLETE;
        end
        if (beat0_write[port]) begin
          if (buffer_line[port][write_line[port]] != LINE_FREE) fault($sformatf("port %0d beat 0 write of line %0d", port, write_line[port]));
          buffer_line[port][write_line[port]] = LINE_BEAT0;
        end
      end
    end
  end

  // report
  function automatic string average(int unsigned sum, int unsigned cycles);
    if (cycles == 0) return "-";
    return $sformatf("%0.2f", real'(sum) / real'(cycles));
  endfunction

  function automatic void report();
    string line;
    $display("COUNTS window cycles %0d to %0d, %0d cycles after the first M2S Req at cycle %0d",
             first_request + window_offset, first_request + window_offset + window_length - 1, window_offset,
             first_request);
    for (int port = 0; port < 2; port++) begin
      $display("LINES port%0d %0d", port, window_lines[port]);
    end
    for (int port = 0; port < 2; port++) begin
      for (int reason = 0; reason < IDLE_REASONS; reason++) begin
        $display("IDLE port%0d %s %0d", port, idle_names[reason], idle_count[port][reason]);
      end
      $display("IDLE port%0d total %0d", port, idle_cycles[port]);
      $display("BUSY port%0d total %0d", port, busy_cycles[port]);
    end
    $display("SHADOW faults %0d", shadow_faults);

    // where the lines are
    $display("");
    $display("Lines of each port by place, averaged over its idle and busy DRS cycles");
    line = $sformatf("  %-26s", "place");
    for (int port = 0; port < 2; port++) line = {line, $sformatf(" %12s %12s", $sformatf("port%0d idle", port),
                                                                 $sformatf("port%0d busy", port))};
    $display("%s", line);
    for (int location = 0; location < LOCATIONS; location++) begin
      line = $sformatf("  %-26s", location_names[location]);
      for (int port = 0; port < 2; port++) begin
        line = {line, $sformatf(" %12s %12s", average(idle_where_total[port][location], idle_cycles[port]),
                                average(busy_where[port][location], busy_cycles[port]))};
      end
      $display("%s", line);
    end
    for (int port = 0; port < 2; port++) begin
      for (int reason = 0; reason < IDLE_REASONS; reason++) begin
        if (idle_count[port][reason] == 0) continue;
        line = $sformatf("WHERE port%0d %s", port, idle_names[reason]);
        for (int location = 0; location < LOCATIONS; location++) begin
          line = {line, $sformatf(" %s=%s", location_names[location],
                                  average(idle_where[port][reason][location], idle_count[port][reason]))};
        end
        $display("%s", line);
      end
    end

    // read-return slots
    $display("");
    $display("Read-return buffer write slots (%0d even cycles)", decision_slots);
    for (int port = 0; port < 2; port++) begin
      for (int state = 0; state < SLOT_STATES; state++) begin
        $display("SLOT port%0d %s %0d", port, slot_names[state], slot_count[port][state]);
      end
      for (int state = 0; state < SEEN_STATES; state++) begin
        $display("SEEN port%0d %s members %s in %0d slots", port, seen_names[state],
                 average(seen_sum[port][state], slot_count[port][SLOT_NO_REQUEST]), seen_any[port][state]);
      end
    end
    for (int member = 0; member < 4; member++) begin
      line = $sformatf("MEMBER %0d lines %0d", member, member_lines[member]);
      for (int state = 0; state < MEMBER_STATES; state++) begin
        line = {line, $sformatf(" %s=%0d", member_names[state], member_slots[member][state])};
      end
      $display("%s", line);
    end
  endfunction

  final begin
    if (enabled) report();
  end

endmodule

bind foggia_brg read_return_monitor read_return_monitor (.core_clk(core_clk));
