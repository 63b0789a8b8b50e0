// Request and response channels of one interleave member. Requests leave from
// an output register backed by a two-entry skid buffer, and the member's ready
// only steers that register. Responses land from the pins in a two-entry skid
// buffer, and a whole line is offered to the read buffer of its port, which
// takes beat 0 in an odd cycle and beat 1 in the next.

module brg_member_if (
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // tracker
  input  logic                      issue_valid,
  output logic                      issue_ready,
  input  brg_pkg::issue_t           issue,
  output logic                      cmp_valid,
  input  logic                      cmp_ready,
  output brg_pkg::completion_t      cmp,
  output logic [9:0]                lookup_id,
  input  logic                      lookup_port,

  // write buffers, one per port
  output logic [1:0]                fetch_request,
  output logic [5:0]                fetch_line,
  output logic [1:0]                fetch_beat1_request,
  output logic [5:0]                fetch_beat1_line,
  input  logic [1:0]                fetch_grant,
  input  logic [255:0]              wbuf_beat0_data [2],
  input  logic [255:0]              wbuf_beat1_data [2],

  // read buffers, one per port
  output logic [1:0]                return_request,
  input  logic [1:0]                return_grant,
  input  logic [5:0]                rbuf_grant_line [2],
  output logic [255:0]              rbuf_data,

  // member pins
  output logic                      mem_req_valid,
  input  logic                      mem_req_ready,
  output logic                      mem_req_write,
  output logic [33:0]               mem_req_addr,
  output logic [9:0]                mem_req_id,
  output logic [255:0]              mem_req_data,
  output logic                      mem_req_poison,
  output logic                      mem_req_last,
  input  logic                      mem_rsp_valid,
  output logic                      mem_rsp_ready,
  input  logic [9:0]                mem_rsp_id,
  input  logic                      mem_rsp_write,
  input  logic [255:0]              mem_rsp_data,
  input  logic                      mem_rsp_error,
  input  logic                      mem_rsp_last,

  // error events
  output logic                      error_read,
  output logic                      error_write
);

  import brg_pkg::*;

  typedef struct packed {
    logic              write;
    logic [DPA_W-1:0]  addr;
    logic [ID_W-1:0]   id;
    logic              poison;
    logic              last;
    logic [BEAT_W-1:0] data;
  } request_beat_t;

  // output stage state
  logic          out_valid;
  request_beat_t out_beat;
  request_beat_t skid_beat [2];
  logic [1:0]    skid_count;
  logic [1:0]    occupancy;

  assign occupancy = 2'(out_valid) + skid_count;

  // write fetch state
  logic              fetch_busy;
  logic              fetch_second;
  logic              arrive_valid;
  logic              arrive_beat;
  logic              arrive_port;
  logic [DPA_W-1:0]  fetch_addr;
  logic [ID_W-1:0]   fetch_id;
  logic              fetch_poison;
  logic              fetch_port;
  logic [LINE_W-1:0] fetch_line_held;

  // Every started read or fetch adds one beat to the output stage, one cycle
  // later for a fetch. We count as if the member took nothing, so the stage
  // can never overflow whatever the member does. The outcome for the next
  // cycle is kept in flops, because the fetch request has to reach the write
  // buffer arbiters early in the cycle.
  logic       write_ready;
  logic       read_ready;
  logic [1:0] beat0_request;
  logic [1:0] beat1_request;
  logic       read_pop;
  logic       write_pop;

  assign issue_ready = issue.write ? write_ready : read_ready;
  assign read_pop = issue_valid && !issue.write && read_ready;
  assign write_pop = issue_valid && issue.write && write_ready;

  // write buffer requests
  // Beat 1 is requested on its own wires, straight from flops, so the issue
  // queue head never reaches the beat 1 arbiters.
  logic fetch_granted;

  always_comb begin
    fetch_request = beat0_request;
    fetch_request[issue.port] = beat0_request[issue.port] || write_pop;
  end

  assign fetch_beat1_request = beat1_request;
  assign fetch_line = fetch_busy ? fetch_line_held : issue.wbuf_line;
  assign fetch_beat1_line = fetch_line_held;
  assign fetch_granted = fetch_grant != '0;

  // next fetch state
  // The member's ready arrives late, so both outcomes are prepared and ready
  // only picks one of them in front of the flops.
  logic       add_beat;
  logic [2:0] pending_beats;
  logic       space_kept;
  logic       space_taken;
  logic       busy_next;
  logic       second_next;
  logic       port_next;
  logic [1:0] port_select;
  logic [5:0] flags_open;
  logic [5:0] flags_kept;
  logic [5:0] flags_taken;
  logic [5:0] flags_next;

  assign add_beat = read_pop || fetch_granted;
  assign pending_beats = 3'(occupancy) + 3'(arrive_valid);
  assign space_kept = add_beat ? pending_beats <= 3'd1 : pending_beats <= 3'd2;
  assign space_taken = add_beat ? pending_beats <= 3'd2 : pending_beats <= 3'd3;

  assign busy_next = fetch_busy ? !(fetch_second && fetch_granted) : write_pop;
  assign second_next = fetch_second ^ fetch_granted;
  assign port_next = write_pop ? issue.port : fetch_port;
  assign port_select = {port_next, !port_next};

  always_comb begin
    flags_open[0] = !busy_next;
    flags_open[1] = !busy_next && !fetch_granted;
    flags_open[3:2] = busy_next && !second_next ? port_select : 2'b00;
    flags_open[5:4] = busy_next && second_next ? port_select : 2'b00;
  end

  assign flags_kept = space_kept ? flags_open : 6'd0;
  assign flags_taken = out_valid && space_taken ? flags_open : flags_kept;
  assign flags_next = mem_req_ready ? flags_taken : flags_kept;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fetch_busy <= 1'b0;
      fetch_second <= 1'b0;
      arrive_valid <= 1'b0;
      write_ready <= 1'b1;
      read_ready <= 1'b1;
      beat0_request <= '0;
      beat1_request <= '0;
    end else begin
      fetch_busy <= busy_next;
      fetch_second <= second_next;
      arrive_valid <= fetch_granted;
      write_ready <= flags_next[0];
      read_ready <= flags_next[1];
      beat0_request <= flags_next[3:2];
      beat1_request <= flags_next[5:4];
    end
  end

  always_ff @(posedge core_clk) begin
    arrive_beat <= fetch_second;
    arrive_port <= fetch_busy ? fetch_port : issue.port;
    // The head is copied in every idle cycle, which keeps the pop off the
    // enables of these flops, and the copy holds once a write has popped.
    if (!fetch_busy) begin
      fetch_addr <= issue.addr;
      fetch_id <= issue.id;
      fetch_poison <= issue.poison;
      fetch_port <= issue.port;
      fetch_line_held <= issue.wbuf_line;
    end
  end

  // beat entering the output stage
  logic          enter_valid;
  request_beat_t enter_beat;
  logic [255:0]  arrive_data;

  always_comb begin
    if (arrive_beat) begin
      arrive_data = wbuf_beat1_data[arrive_port];
    end else begin
      arrive_data = wbuf_beat0_data[arrive_port];
    end
  end

  assign enter_valid = arrive_valid || read_pop;

  always_comb begin
    enter_beat.data = arrive_data;
    if (arrive_valid) begin
      enter_beat.write = 1'b1;
      enter_beat.addr = fetch_addr;
      enter_beat.id = fetch_id;
      enter_beat.poison = fetch_poison;
      enter_beat.last = arrive_beat;
    end else begin
      enter_beat.write = 1'b0;
      enter_beat.addr = issue.addr;
      enter_beat.id = issue.id;
      enter_beat.poison = issue.poison;
      enter_beat.last = 1'b1;
    end
  end

  // Timing exception: mem_req_ready enables the output register's clock gates and
  // steers the skid pointers in the same cycle. A gate's latch is open while the
  // clock is low, so a ready that arrives late in the cycle still reaches the edge
  // that ends it, and the pin drives gates instead of a hold mux per bit.
  // The register is split over sixteen gates. Each gate then clocks its slice
  // without a subtree of its own, so its clock pin is not much earlier than the
  // registers' and the ready keeps most of the member budget.
  localparam int OUT_BITS = $bits(request_beat_t);
  localparam int OUT_GATES = 16;
  localparam int SLICE_BITS = (OUT_BITS + OUT_GATES - 1) / OUT_GATES;

  logic                skid_read_pointer;
  logic                skid_write_pointer;
  logic                out_enable;
  logic [OUT_BITS-1:0] out_next;
  logic [OUT_BITS-1:0] out_bits;

  assign out_enable = !out_valid || mem_req_ready;
  assign out_next = skid_count != '0 ? skid_beat[skid_read_pointer] : enter_beat;

  for (genvar slice = 0; slice < OUT_GATES; slice++) begin : out_slice
    localparam int LOW = slice * SLICE_BITS;
    localparam int HIGH = LOW + SLICE_BITS > OUT_BITS ? OUT_BITS - 1 : LOW + SLICE_BITS - 1;
    logic gated_clock;

    brg_clock_gate gate (
      .enable      (out_enable),
      .test_enable (scan_en),
      .clock       (core_clk),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      out_bits[HIGH:LOW] <= out_next[HIGH:LOW];
    end
  end

  assign out_beat = out_bits;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_count <= '0;
      skid_read_pointer <= 1'b0;
      skid_write_pointer <= 1'b0;
    end else begin
      if (!out_valid || mem_req_ready) begin
        out_valid <= skid_count != '0 || enter_valid;
        if (skid_count != '0) begin
          skid_count <= skid_count - 2'd1 + 2'(enter_valid);
          skid_read_pointer <= !skid_read_pointer;
          skid_write_pointer <= skid_write_pointer ^ enter_valid;
        end
      end else begin
        skid_count <= skid_count + 2'(enter_valid);
        skid_write_pointer <= skid_write_pointer ^ enter_valid;
      end
    end
  end

  // The entering beat is written to the free skid entry even when it goes
  // straight to the output register, which keeps the ready pin out of these
  // clock gates.
  for (genvar entry = 0; entry < 2; entry++) begin : request_skid
    logic gated_clock;

    brg_clock_gate gate (
      .enable      (enter_valid && skid_write_pointer == 1'(entry)),
      .test_enable (scan_en),
      .clock       (core_clk),
      .gated_clock (gated_clock)
    );

    request_beat_t held;

    always_ff @(posedge gated_clock) begin
      held <= enter_beat;
    end

    assign skid_beat[entry] = held;
  end

  assign mem_req_valid = out_valid;
  assign mem_req_write = out_beat.write;
  assign mem_req_addr = out_beat.addr;
  assign mem_req_id = out_beat.id;
  assign mem_req_data = out_beat.data;
  assign mem_req_poison = out_beat.poison;
  assign mem_req_last = out_beat.last;

  // response skid buffer
  // The pins load a skid entry directly, so the entry that the next beat will
  // take is chosen from flops. A write completion leaves its entry in the next
  // cycle and takes no place in the order.
  logic              response_last [2];
  logic              response_error [2];
  logic              response_write [2];
  logic [ID_W-1:0]   response_id [2];
  logic [BEAT_W-1:0] response_data [2];
  logic              response_port [2];
  logic              landed;
  logic              landed_entry;
  logic              land_entry;

  for (genvar entry = 0; entry < 2; entry++) begin : response_skid
    logic gated_clock;

    brg_clock_gate gate (
      .enable      (mem_rsp_ready && land_entry == 1'(entry)),
      .test_enable (scan_en),
      .clock       (core_clk),
      .gated_clock (gated_clock)
    );

    logic [BEAT_W-1:0] data;
    logic [ID_W-1:0]   id;
    logic              write;
    logic              error;
    logic              last;

    always_ff @(posedge gated_clock) begin
      data <= mem_rsp_data;
      id <= mem_rsp_id;
      write <= mem_rsp_write;
      error <= mem_rsp_error;
      last <= mem_rsp_last;
    end

    assign response_data[entry] = data;
    assign response_id[entry] = id;
    assign response_write[entry] = write;
    assign response_error[entry] = error;
    assign response_last[entry] = last;
  end

  // The valid pin is registered alone and qualified by the registered ready
  // afterwards, so no logic sits between a response pin and its flop.
  logic landed_valid;
  logic landed_ready;

  always_ff @(posedge core_clk) begin
    landed_valid <= mem_rsp_valid;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      landed_ready <= 1'b0;
      landed_entry <= 1'b0;
    end else begin
      landed_ready <= mem_rsp_ready;
      if (mem_rsp_ready) begin
        landed_entry <= land_entry;
      end
    end
  end

  assign landed = landed_valid && landed_ready;

  // beat landed at the last edge
  logic            input_read;
  logic            input_done;
  logic [ID_W-1:0] input_id;
  logic            input_error;
  logic            input_last;

  assign input_read = landed && !response_write[landed_entry];
  assign input_done = landed && response_write[landed_entry];
  assign input_error = response_error[landed_entry];
  assign input_last = response_last[landed_entry];

  // The tracker lookup starts from a copy of the pin ID and its answer is
  // registered before any use, because the round trip to the tracker takes
  // the whole cycle. The port of a landed beat is therefore known one cycle
  // after it lands.
  logic id_gated_clock;

  brg_clock_gate id_gate (
    .enable      (mem_rsp_ready),
    .test_enable (scan_en),
    .clock       (core_clk),
    .gated_clock (id_gated_clock)
  );

  always_ff @(posedge id_gated_clock) begin
    input_id <= mem_rsp_id;
  end

  assign lookup_id = input_id;

  logic landed_port;
  logic port_pending;
  logic port_entry;

  always_ff @(posedge core_clk) begin
    landed_port <= lookup_port;
    port_entry <= landed_entry;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_pending <= 1'b0;
    end else begin
      port_pending <= input_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (port_pending) begin
      response_port[port_entry] <= landed_port;
    end
  end

  // beats held for the read buffer, oldest first
  logic [1:0] response_count;
  logic       response_read_pointer;
  logic       beat0_write;
  logic       beat1_write;
  logic       response_pop;

  assign beat0_write = return_grant != '0;
  assign response_pop = beat0_write || beat1_write;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      response_count <= '0;
      response_read_pointer <= 1'b0;
      beat1_write <= 1'b0;
    end else begin
      response_count <= response_count + 2'(input_read) - 2'(response_pop);
      response_read_pointer <= response_read_pointer ^ response_pop;
      beat1_write <= beat0_write;
    end
  end

  assign land_entry = response_read_pointer ^ response_count[0] ^ input_read;
  assign rbuf_data = response_data[response_read_pointer];

  // line offered to the scheduler
  // A line is offered in the cycle before its beat 0 can be written, with beat 1
  // already held, because the member may pause between the two beats.
  logic line_index;
  logic line_waiting;
  logic line_port;

  assign line_index = response_read_pointer ^ beat1_write;
  assign line_port = port_pending && port_entry == line_index ? landed_port : response_port[line_index];

  always_comb begin
    if (beat1_write) begin
      line_waiting = response_count == 2'd2 && input_read;
    end else begin
      line_waiting = response_count == 2'd2 || (response_count == 2'd1 && input_read);
    end
  end

  // completion queue
  localparam int CMP_DEPTH = 4;

  completion_t cmp_entry [CMP_DEPTH];
  logic [2:0]  cmp_count;
  logic [1:0]  cmp_read_pointer;
  logic [1:0]  cmp_write_pointer;
  logic        cmp_pop;
  logic        read_done;
  logic [2:0]  cmp_count_next;
  logic        cmp_room;

  assign cmp_pop = cmp_valid && cmp_ready;
  assign read_done = beat1_write;
  assign cmp_count_next = cmp_count + 3'(read_done) + 3'(input_done) - 3'(cmp_pop);

  // One slot stays free for a line that the scheduler may grant meanwhile. The
  // offer ignores this cycle's pop to keep the tracker's ready off the path to
  // the scheduler.
  logic [2:0] cmp_reserved;
  logic       offer_room;

  assign cmp_room = cmp_count_next + 3'(mem_rsp_ready) + 3'd2 <= 3'(CMP_DEPTH);
  assign cmp_reserved = cmp_count + 3'(read_done) + 3'(input_done);
  assign offer_room = cmp_reserved + 3'(mem_rsp_ready) < 3'(CMP_DEPTH);
  assign return_request[0] = line_waiting && !line_port && offer_room;
  assign return_request[1] = line_waiting && line_port && offer_room;

  // line being written
  logic              line_error;
  logic [LINE_W-1:0] line_rbuf;
  logic              line_to_port;

  always_ff @(posedge core_clk) begin
    if (beat0_write) begin
      line_error <= response_error[response_read_pointer];
      line_rbuf <= rbuf_grant_line[return_grant[1]];
      line_to_port <= return_grant[1];
    end
  end

  completion_t read_cmp;
  completion_t write_cmp;

  always_comb begin
    read_cmp.id = response_id[response_read_pointer];
    read_cmp.port = line_to_port;
    read_cmp.write = 1'b0;
    read_cmp.error = line_error || response_error[response_read_pointer];
    read_cmp.rbuf_line = line_rbuf;
    write_cmp.id = input_id;
    write_cmp.port = 1'b0;
    write_cmp.write = 1'b1;
    write_cmp.error = input_error;
    write_cmp.rbuf_line = '0;
  end

  // A write completion is queued without its port, which is filled in one
  // cycle later from the registered lookup and passed through if the entry
  // leaves in that cycle.
  logic       port_fix_pending;
  logic [1:0] port_fix_index;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_fix_pending <= 1'b0;
    end else begin
      port_fix_pending <= input_done;
    end
  end

  always_ff @(posedge core_clk) begin
    port_fix_index <= cmp_write_pointer + 2'(read_done);
  end

  // entry whose port arrives a cycle late
  completion_t fixed_entry;

  always_comb begin
    fixed_entry = cmp_entry[port_fix_index];
    fixed_entry.port = landed_port;
  end

  always_ff @(posedge core_clk) begin
    if (read_done) begin
      cmp_entry[cmp_write_pointer] <= read_cmp;
    end
    if (input_done) begin
      cmp_entry[cmp_write_pointer + 2'(read_done)] <= write_cmp;
    end
    if (port_fix_pending) begin
      cmp_entry[port_fix_index] <= fixed_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cmp_count <= '0;
      cmp_read_pointer <= '0;
      cmp_write_pointer <= '0;
    end else begin
      cmp_count <= cmp_count_next;
      cmp_read_pointer <= cmp_read_pointer + 2'(cmp_pop);
      cmp_write_pointer <= cmp_write_pointer + 2'(read_done) + 2'(input_done);
    end
  end

  assign cmp_valid = cmp_count != '0;

  always_comb begin
    cmp = cmp_entry[cmp_read_pointer];
    if (port_fix_pending && port_fix_index == cmp_read_pointer) begin
      cmp.port = landed_port;
    end
  end

  // response ready
  // Ready is a flop, so we assume a beat lands whenever it was high and count
  // only the skid pops that are already certain.
  logic [2:0] response_next;
  logic       response_room;

  assign response_next = 3'(response_count) + 3'(input_read) - 3'(response_pop);
  assign response_room = response_next + 3'(mem_rsp_ready) - 3'(beat0_write) + 3'd1 <= 3'd2;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mem_rsp_ready <= 1'b0;
    end else begin
      mem_rsp_ready <= response_room && cmp_room;
    end
  end

  // error events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error_read <= 1'b0;
      error_write <= 1'b0;
    end else begin
      error_read <= read_done && read_cmp.error;
      error_write <= input_done && input_error;
    end
  end

  // invariants
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!enter_valid || occupancy != 2'd3 || !out_valid || mem_req_ready);
      assert (!(arrive_valid && read_pop));
      assert ((fetch_grant & ~(fetch_request | fetch_beat1_request)) == '0);
      assert (!(port_fix_pending && (read_done || input_done) && cmp_write_pointer == port_fix_index));
      assert (response_count + 2'(input_read) <= 2'd2);
      assert (!mem_rsp_ready || !((response_count != '0 && land_entry == response_read_pointer && !response_pop)
                                  || (response_count == 2'd2 && land_entry != response_read_pointer)
                                  || (input_read && land_entry == landed_entry)));
      assert (!input_done || input_last);
      assert (!beat0_write || (response_count != '0 && !response_last[response_read_pointer]));
      assert (!beat0_write || response_port[response_read_pointer] == return_grant[1]);
      assert (!beat1_write || (response_count != '0 && response_last[response_read_pointer]));
      assert (!(return_grant[0] && return_grant[1]));
      assert (!(cmp_count == 3'(CMP_DEPTH) && (read_done || input_done) && !cmp_pop));
      assert (cmp_count_next <= 3'(CMP_DEPTH));
    end
  end

endmodule
