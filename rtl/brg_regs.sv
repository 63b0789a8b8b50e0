// Register slave on the AHB-Lite bus, clocked by fabric_clk. Every access
// completes with zero wait states from the captured address phase, and
// anything we do not map gets the two-cycle ERROR response. The decoder is
// handed to the core through a holding register on a four-phase handshake,
// and error flags and credit counts come back on handshakes of the same kind.
module brg_regs #(
  parameter int NUM_BANKS = 8
) (
  input  logic                         fabric_clk,
  input  logic                         rst_n,
  input  logic                         core_rst_n,

  // AHB-Lite
  input  logic                         hsel,
  input  logic [11:0]                  haddr,
  input  logic [1:0]                   htrans,
  input  logic                         hwrite,
  input  logic [2:0]                   hsize,
  input  logic [31:0]                  hwdata,
  input  logic                         hready,
  output logic [31:0]                  hrdata,
  output logic                         hreadyout,
  output logic                         hresp,

  // decoder commit
  output logic                         commit_request,
  output brg_pkg::decoder_t            commit_decoder,
  output logic [23:0]                  commit_limit,
  output logic                         commit_wrap,
  input  logic                         commit_ack,

  // error events
  input  logic                         error_request,
  input  logic [brg_pkg::ERR_BITS-1:0] error_flags,
  input  logic [brg_pkg::HPA_W-1:0]    error_address,
  output logic                         error_ack,

  // credit shadows
  input  logic                         credit_request,
  input  logic [1:0][25:0]             credit_snapshot,
  output logic                         credit_ack
);

  import brg_pkg::*;

  typedef enum logic [3:0] {
    REG_ID,
    REG_CTRL,
    REG_BASE,
    REG_SIZE,
    REG_INTERLEAVE,
    REG_TARGET,
    REG_ERR_STATUS,
    REG_ERR_ADDR_LO,
    REG_ERR_ADDR_HI,
    REG_CREDIT_P0,
    REG_CREDIT_P1
  } register_t;

  // address phase
  register_t address_register;
  logic      address_mapped;
  logic      transfer;
  logic      transfer_bad;

  always_comb begin
    address_mapped = 1'b1;
    address_register = REG_ID;
    case (haddr[11:2])
      10'h000: address_register = REG_ID;
      10'h004: address_register = REG_CTRL;
      10'h005: address_register = REG_BASE;
      10'h006: address_register = REG_SIZE;
      10'h007: address_register = REG_INTERLEAVE;
      10'h008: address_register = REG_TARGET;
      10'h00C: address_register = REG_ERR_STATUS;
      10'h00D: address_register = REG_ERR_ADDR_LO;
      10'h00E: address_register = REG_ERR_ADDR_HI;
      10'h010: address_register = REG_CREDIT_P0;
      10'h011: address_register = REG_CREDIT_P1;
      default: address_mapped = 1'b0;
    endcase
  end

  assign transfer = hsel && htrans[1] && hready;
  assign transfer_bad = !address_mapped || hsize != 3'b010 || haddr[1:0] != 2'b00;

  // data phase
  logic      data_valid;
  logic      data_write;
  register_t data_register;
  logic      error_first;
  logic      error_second;
  logic      write_strobe;

  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_register <= REG_ID;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      if (hready) begin
        data_valid <= transfer && !transfer_bad;
        data_write <= hwrite;
        data_register <= address_register;
      end
      error_first <= transfer && transfer_bad;
      error_second <= error_first;
    end
  end

  assign write_strobe = data_valid && data_write;
  assign hreadyout = !error_first;
  assign hresp = error_first || error_second;

  // decoder fields and COMMIT
  logic        commit;
  logic        committed;
  logic [23:0] base;
  logic [12:0] size;
  logic [1:0]  ways;
  logic [2:0]  granularity;
  logic [7:0]  targets;

  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
      base <= '0;
      size <= '0;
      ways <= '0;
      granularity <= '0;
      targets <= '0;
    end else if (write_strobe) begin
      case (data_register)
        REG_CTRL: commit <= hwdata[0];
        REG_BASE: base <= hwdata[23:0];
        REG_SIZE: size <= hwdata[12:0];
        REG_INTERLEAVE: begin
          ways <= hwdata[1:0] == 2'd3 ? 2'd2 : hwdata[1:0];
          granularity <= hwdata[6:4] == 3'd7 ? 3'd6 : hwdata[6:4];
        end
        REG_TARGET: targets <= {hwdata[13:12], hwdata[9:8], hwdata[5:4], hwdata[1:0]};
        default: ;
      endcase
    end
  end

  // commit handshake
  // The request is never withdrawn before the acknowledge, so every
  // acknowledge that the fabric sees answers its own request. Clearing COMMIT
  // while the request is up marks it stale, and it drops once acknowledged.
  // COMMITTED falls with COMMIT, so it never reports a decoder that software
  // has already released.
  localparam int ACK_SETTLE_CYCLES = 2;

  logic       commit_ack_sync;
  logic [1:0] ack_settle_count;
  logic       ack_settled;
  logic       commit_cleared;
  logic       request_stale;
  logic       holding_load;
  logic       holding_loaded;
  logic       request_raise;
  logic       request_drop;

  brg_sync commit_ack_sync_stage (
    .clk(fabric_clk),
    .rst_n(rst_n),
    .d(commit_ack),
    .q(commit_ack_sync)
  );

  // After a fabric reset the synchronizer reads 0 until it has sampled the
  // live acknowledge, which can still be high for the last commit.
  assign ack_settled = ack_settle_count == 2'(ACK_SETTLE_CYCLES);

  assign commit_cleared = write_strobe && data_register == REG_CTRL && !hwdata[0];
  assign holding_load = commit && !commit_request && !commit_ack_sync && ack_settled && !holding_loaded;
  assign request_raise = commit && holding_loaded;
  assign request_drop = commit_request && commit_ack_sync && (request_stale || !commit);

  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      ack_settle_count <= '0;
      commit_request <= 1'b0;
      request_stale <= 1'b0;
      holding_loaded <= 1'b0;
      committed <= 1'b0;
    end else begin
      if (!ack_settled) begin
        ack_settle_count <= ack_settle_count + 1'b1;
      end
      holding_loaded <= holding_load;
      if (request_raise) begin
        commit_request <= 1'b1;
      end else if (request_drop) begin
        commit_request <= 1'b0;
      end
      request_stale <= commit_request && !request_drop && (request_stale || !commit);
      committed <= commit_request && commit_ack_sync && !request_stale && commit && !commit_cleared;
    end
  end

  // holding register, kept through a fabric reset
  // It is written only while the request and the synchronized acknowledge
  // are both low, one cycle before the request rises, so the core never
  // loads it in the middle of a copy. The range limit (base plus size, with
  // its carry) is added here, which keeps the adder off the crossing.
  logic [23:0] hold_base;
  logic [12:0] hold_size;
  logic [1:0]  hold_ways;
  logic [2:0]  hold_granularity;
  logic [7:0]  hold_targets;

  always_ff @(posedge fabric_clk) begin
    if (holding_load) begin
      hold_base <= base;
      hold_size <= size;
      hold_ways <= ways;
      hold_granularity <= granularity;
      hold_targets <= targets;
      {commit_wrap, commit_limit} <= {1'b0, base} + 25'(size);
    end
  end

  assign commit_decoder = {1'b1, hold_base, hold_size, hold_ways, hold_granularity, hold_targets};

  // error status and first address
  logic                error_request_sync;
  logic                error_accept;
  logic [ERR_BITS-1:0] error_status;
  logic [ERR_BITS-1:0] error_status_cleared;
  logic [HPA_W-1:0]    error_logged;

  brg_sync error_request_sync_stage (
    .clk(fabric_clk),
    .rst_n(rst_n),
    .d(error_request),
    .q(error_request_sync)
  );

  assign error_accept = error_request_sync && !error_ack;
  assign error_status_cleared = error_status & ~(write_strobe && data_register == REG_ERR_STATUS ? hwdata[ERR_BITS-1:0] : '0);

  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      error_ack <= 1'b0;
      error_status <= '0;
      error_logged <= '0;
    end else begin
      if (error_accept) begin
        error_ack <= 1'b1;
      end else if (!error_request_sync) begin
        error_ack <= 1'b0;
      end
      error_status <= error_status_cleared | (error_accept ? error_flags : '0);
      if (error_accept && error_flags[2:0] != '0 && error_status_cleared[2:0] == '0) begin
        error_logged <= error_address;
      end
    end
  end

  // credit shadows
  // The shadows read zero while the core is in reset, and no snapshot is taken then. After a
  // fabric reset the first snapshot offered can date from before the reset, so we acknowledge it
  // without loading it and take the next one.
  logic             credit_request_sync;
  logic             credit_fresh;
  logic [1:0][25:0] credit_shadow;

  brg_sync credit_request_sync_stage (
    .clk(fabric_clk),
    .rst_n(rst_n),
    .d(credit_request),
    .q(credit_request_sync)
  );

  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      credit_ack <= 1'b0;
      credit_fresh <= 1'b0;
      credit_shadow <= '0;
    end else begin
      if (credit_request_sync && !credit_ack) begin
        credit_ack <= 1'b1;
        credit_fresh <= 1'b1;
        if (credit_fresh && core_rst_n) begin
          credit_shadow <= credit_snapshot;
        end
      end else if (!credit_request_sync) begin
        credit_ack <= 1'b0;
      end
      if (!core_rst_n) begin
        credit_shadow <= '0;
      end
    end
  end

  // read data
  always_comb begin
    hrdata = '0;
    case (data_register)
      REG_ID: hrdata = {16'h4252, 8'h01, 8'(NUM_BANKS)};
      REG_CTRL: hrdata[1:0] = {committed, commit};
      REG_BASE: hrdata[23:0] = base;
      REG_SIZE: hrdata[12:0] = size;
      REG_INTERLEAVE: hrdata[6:0] = {granularity, 2'b00, ways};
      REG_TARGET: hrdata[13:0] = {targets[7:6], 2'b00, targets[5:4], 2'b00, targets[3:2], 2'b00, targets[1:0]};
      REG_ERR_STATUS: hrdata[ERR_BITS-1:0] = error_status;
      REG_ERR_ADDR_LO: hrdata = error_logged[31:0];
      REG_ERR_ADDR_HI: hrdata[13:0] = error_logged[45:32];
      REG_CREDIT_P0: hrdata[28:0] = {credit_shadow[0][25:21], 3'b000, credit_shadow[0][20:16], credit_shadow[0][15:0]};
      REG_CREDIT_P1: hrdata[28:0] = {credit_shadow[1][25:21], 3'b000, credit_shadow[1][20:16], credit_shadow[1][15:0]};
      default: ;
    endcase
  end

endmodule
