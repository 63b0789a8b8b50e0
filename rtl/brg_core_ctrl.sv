// Core side of the three handshakes with the register slave. A commit or
// decommit stops the M2S credits, waits until both ingresses and the tracker
// are empty, then loads or clears the core's decoder copy and answers the
// request. Error events collect in pending flags that are sent in batches,
// and the credit counts are sent whenever the last batch has been taken.
module brg_core_ctrl (
  input  logic                                core_clk,
  input  logic                                rst_n,

  // decoder commit
  input  logic                                commit_request,
  input  brg_pkg::decoder_t                   commit_decoder,
  input  logic [23:0]                         commit_limit,
  input  logic                                commit_wrap,
  output logic                                commit_ack,
  output brg_pkg::decoder_t                   decoder_next,
  output logic                                range_load,
  output logic [23:0]                         range_base,
  output logic [23:0]                         range_limit,
  output logic                                range_wrap,
  output logic                                hold,
  output logic                                credit_enable,
  input  logic                                tracker_empty,
  input  logic [1:0]                          ingress_busy,

  // error events
  input  logic [1:0][brg_pkg::ERR_BITS-1:0]   ingress_error,
  input  logic [1:0][brg_pkg::HPA_W-1:0]      ingress_error_hpa,
  input  logic [3:0]                          member_read_error,
  input  logic [3:0]                          member_write_error,
  output logic                                error_request,
  output logic [brg_pkg::ERR_BITS-1:0]        error_flags,
  output logic [brg_pkg::HPA_W-1:0]           error_address,
  input  logic                                error_ack,

  // credit counts, per port {RwD at host, Req at host, DRS held, NDR held}
  input  logic [1:0][25:0]                    credit_count,
  output logic                                credit_request,
  output logic [1:0][25:0]                    credit_snapshot,
  input  logic                                credit_ack
);

  import brg_pkg::*;

  // synchronizers
  logic commit_request_sync;
  logic error_ack_sync;
  logic credit_ack_sync;

  brg_sync commit_request_sync_stage (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(commit_request),
    .q(commit_request_sync)
  );

  brg_sync error_ack_sync_stage (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(error_ack),
    .q(error_ack_sync)
  );

  brg_sync credit_ack_sync_stage (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(credit_ack),
    .q(credit_ack_sync)
  );

  // commit and decommit
  // The drain ends when the tracker was empty in the last cycle and neither
  // ingress has held a message in this cycle or the last. Nothing can enter
  // the tracker while the ingresses are empty, so the tracker's flag is only
  // needed a cycle late, which keeps it off the load enables.
  typedef enum logic [1:0] {
    IDLE,
    COMMIT_DRAIN,
    DECOMMIT_DRAIN
  } commit_state_t;

  commit_state_t     commit_state;
  brg_pkg::decoder_t decoder;
  logic              drained;
  logic              drained_previous;
  logic              quiet;

  assign drained = tracker_empty && ingress_busy == 2'b00;
  assign quiet = drained_previous && ingress_busy == 2'b00;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      commit_state <= IDLE;
      commit_ack <= 1'b0;
      hold <= 1'b0;
      drained_previous <= 1'b0;
    end else begin
      drained_previous <= hold && drained;
      case (commit_state)
        IDLE: begin
          if (commit_request_sync && !commit_ack) begin
            commit_state <= COMMIT_DRAIN;
            hold <= 1'b1;
          end else if (!commit_request_sync && commit_ack) begin
            commit_state <= DECOMMIT_DRAIN;
            hold <= 1'b1;
          end
        end
        COMMIT_DRAIN: begin
          if (!commit_request_sync) begin
            commit_state <= IDLE;
            hold <= 1'b0;
          end else if (quiet) begin
            commit_state <= IDLE;
            hold <= 1'b0;
            commit_ack <= 1'b1;
          end
        end
        DECOMMIT_DRAIN: begin
          if (quiet) begin
            commit_state <= IDLE;
            hold <= 1'b0;
            commit_ack <= 1'b0;
          end
        end
        default: commit_state <= IDLE;
      endcase
    end
  end

  // ingress range copies
  // Each ingress keeps its own base, limit and wrap flag, loaded on the same
  // edge as the decoder copy here, so its range check starts from local
  // flops. A decommit clears them, which puts the limit at the base and makes
  // every address miss.
  logic range_commit;

  assign range_commit = commit_state == COMMIT_DRAIN && commit_request_sync;
  assign range_load = quiet && (range_commit || commit_state == DECOMMIT_DRAIN);
  assign range_base = range_commit ? commit_decoder.base : '0;
  assign range_limit = range_commit ? commit_limit : '0;
  assign range_wrap = range_commit && commit_wrap;

  // decoder copy
  // The tracker registers its own copy from the next value, so its copy changes on the same edge
  // as ours and as the ingress range copies. A message captured on that edge is decoded in I1 with
  // the new range and reaches T0 a cycle later, where the tracker forms its member.
  always_comb begin
    decoder_next = decoder;
    if (range_load && range_commit) begin
      decoder_next = commit_decoder;
    end else if (range_load) begin
      decoder_next.committed = 1'b0;
    end
    if (!rst_n) begin
      decoder_next = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    decoder <= decoder_next;
  end

  // credits after reset
  // No credit goes out until the request synchronizer has settled and, when
  // a commit is pending, the decoder has been loaded.
  localparam int SETTLE_CYCLES = 4;

  logic [2:0] settle_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      credit_enable <= 1'b0;
    end else begin
      if (settle_count != 3'(SETTLE_CYCLES)) begin
        settle_count <= settle_count + 1'b1;
      end else if (!commit_request_sync || commit_ack) begin
        credit_enable <= 1'b1;
      end
    end
  end

  // error events
  logic [ERR_BITS-1:0] events;
  logic [HPA_W-1:0]    event_address;
  logic [ERR_BITS-1:0] pending;
  logic [ERR_BITS-1:0] pending_kept;
  logic [HPA_W-1:0]    pending_address;
  logic                error_send;

  always_comb begin
    events = ingress_error[0] | ingress_error[1];
    events[ERR_MEMBER_READ] = |member_read_error;
    events[ERR_MEMBER_WRITE] = |member_write_error;
  end

  assign event_address = ingress_error[0][2:0] != '0 ? ingress_error_hpa[0] : ingress_error_hpa[1];
  assign error_send = !error_request && !error_ack_sync && pending != '0;
  assign pending_kept = error_send ? '0 : pending;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= '0;
      error_request <= 1'b0;
    end else begin
      pending <= pending_kept | events;
      if (error_send) begin
        error_request <= 1'b1;
      end else if (error_ack_sync) begin
        error_request <= 1'b0;
      end
    end
  end

  // first address of a batch, and the batch in flight
  always_ff @(posedge core_clk) begin
    if (events[2:0] != '0 && pending_kept[2:0] == '0) begin
      pending_address <= event_address;
    end
    if (error_send) begin
      error_flags <= pending;
      error_address <= pending_address;
    end
  end

  // credit shadow handshake
  // The snapshot holds through a core reset, because the slave may still take it on a request
  // it synchronized before the reset. The slave shows zero counts while the core is in reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_request <= 1'b0;
    end else if (!credit_request && !credit_ack_sync) begin
      credit_request <= 1'b1;
    end else if (credit_request && credit_ack_sync) begin
      credit_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && !credit_request && !credit_ack_sync) begin
      credit_snapshot <= credit_count;
    end
  end

endmodule
