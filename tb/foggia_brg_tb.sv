`timescale 1ns/1ps
// Self-checking top-level testbench of foggia_brg
module foggia_brg_tb;
  import brg_tb_pkg::*;

  // clocks and resets
  real core_period = 1.111;
  real fabric_period = 2.5;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // levels that the bench procedures set, copied to the pins below
  logic core_reset_level = 1'b0;
  logic fabric_reset_level = 1'b0;
  logic test_mode_level = 1'b0;

  // core edge, counted from the rise of the reset pin, at which the core starts work
  int unsigned start_edge = 3;

  // CXL ports
  logic         req_valid [2];
  logic         req_valid_pin [2];
  logic [3:0]   req_opcode [2];
  logic [3:0]   req_opcode_pin [2];
  logic [2:0]   req_snp_type [2];
  logic [2:0]   req_snp_type_pin [2];
  logic [1:0]   req_meta_field [2];
  logic [1:0]   req_meta_field_pin [2];
  logic [1:0]   req_meta_value [2];
  logic [1:0]   req_meta_value_pin [2];
  logic [15:0]  req_tag [2];
  logic [15:0]  req_tag_pin [2];
  logic [51:6]  req_addr [2];
  logic [51:6]  req_addr_pin [2];
  logic [3:0]   req_ld_id [2];
  logic [3:0]   req_ld_id_pin [2];
  logic [1:0]   req_tc [2];
  logic [1:0]   req_tc_pin [2];
  logic         rwd_valid [2];
  logic         rwd_valid_pin [2];
  logic [3:0]   rwd_opcode [2];
  logic [3:0]   rwd_opcode_pin [2];
  logic [2:0]   rwd_snp_type [2];
  logic [2:0]   rwd_snp_type_pin [2];
  logic [1:0]   rwd_meta_field [2];
  logic [1:0]   rwd_meta_field_pin [2];
  logic [1:0]   rwd_meta_value [2];
  logic [1:0]   rwd_meta_value_pin [2];
  logic [15:0]  rwd_tag [2];
  logic [15:0]  rwd_tag_pin [2];
  logic [51:6]  rwd_addr [2];
  logic [51:6]  rwd_addr_pin [2];
  logic [3:0]   rwd_ld_id [2];
  logic [3:0]   rwd_ld_id_pin [2];
  logic [1:0]   rwd_tc [2];
  logic [1:0]   rwd_tc_pin [2];
  logic         rwd_poison [2];
  logic         rwd_poison_pin [2];
  logic [255:0] rwd_data [2];
  logic [255:0] rwd_data_pin [2];
  logic         req_crd [2];
  logic         rwd_crd [2];
  logic         ndr_valid [2];
  logic [2:0]   ndr_opcode [2];
  logic [1:0]   ndr_meta_field [2];
  logic [1:0]   ndr_meta_value [2];
  logic [15:0]  ndr_tag [2];
  logic [3:0]   ndr_ld_id [2];
  logic         drs_valid [2];
  logic [2:0]   drs_opcode [2];
  logic [1:0]   drs_meta_field [2];
  logic [1:0]   drs_meta_value [2];
  logic [15:0]  drs_tag [2];
  logic [3:0]   drs_ld_id [2];
  logic         drs_poison [2];
  logic [255:0] drs_data [2];
  logic         ndr_crd_in [2];
  logic         ndr_crd_in_pin [2];
  logic         drs_crd_in [2];
  logic         drs_crd_in_pin [2];

  // member interfaces
  logic         mreq_valid [4];
  logic         mreq_ready [4];
  logic         mreq_ready_pin [4];
  logic         mreq_write [4];
  logic [33:0]  mreq_addr [4];
  logic [9:0]   mreq_id [4];
  logic [255:0] mreq_data [4];
  logic         mreq_poison [4];
  logic         mreq_last [4];
  logic         mrsp_valid [4];
  logic         mrsp_valid_pin [4];
  logic         mrsp_ready [4];
  logic [9:0]   mrsp_id [4];
  logic [9:0]   mrsp_id_pin [4];
  logic         mrsp_write [4];
  logic         mrsp_write_pin [4];
  logic [255:0] mrsp_data [4];
  logic [255:0] mrsp_data_pin [4];
  logic         mrsp_error [4];
  logic         mrsp_error_pin [4];
  logic         mrsp_last [4];
  logic         mrsp_last_pin [4];

  // register bus
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  foggia_brg dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cxl0_m2s_req_valid(req_valid_pin[0]),
    .cxl0_m2s_req_opcode(req_opcode_pin[0]),
    .cxl0_m2s_req_snp_type(req_snp_type_pin[0]),
    .cxl0_m2s_req_meta_field(req_meta_field_pin[0]),
    .cxl0_m2s_req_meta_value(req_meta_value_pin[0]),
    .cxl0_m2s_req_tag(req_tag_pin[0]),
    .cxl0_m2s_req_addr(req_addr_pin[0]),
    .cxl0_m2s_req_ld_id(req_ld_id_pin[0]),
    .cxl0_m2s_req_tc(req_tc_pin[0]),
    .cxl0_m2s_rwd_valid(rwd_valid_pin[0]),
    .cxl0_m2s_rwd_opcode(rwd_opcode_pin[0]),
    .cxl0_m2s_rwd_snp_type(rwd_snp_type_pin[0]),
    .cxl0_m2s_rwd_meta_field(rwd_meta_field_pin[0]),
    .cxl0_m2s_rwd_meta_value(rwd_meta_value_pin[0]),
    .cxl0_m2s_rwd_tag(rwd_tag_pin[0]),
    .cxl0_m2s_rwd_addr(rwd_addr_pin[0]),
    .cxl0_m2s_rwd_ld_id(rwd_ld_id_pin[0]),
    .cxl0_m2s_rwd_tc(rwd_tc_pin[0]),
    .cxl0_m2s_rwd_poison(rwd_poison_pin[0]),
    .cxl0_m2s_rwd_data(rwd_data_pin[0]),
    .cxl0_m2s_req_crd_rtn(req_crd[0]),
    .cxl0_m2s_rwd_crd_rtn(rwd_crd[0]),
    .cxl0_s2m_ndr_valid(ndr_valid[0]),
    .cxl0_s2m_ndr_opcode(ndr_opcode[0]),
    .cxl0_s2m_ndr_meta_field(ndr_meta_field[0]),
    .cxl0_s2m_ndr_meta_value(ndr_meta_value[0]),
    .cxl0_s2m_ndr_tag(ndr_tag[0]),
    .cxl0_s2m_ndr_ld_id(ndr_ld_id[0]),
    .cxl0_s2m_drs_valid(drs_valid[0]),
    .cxl0_s2m_drs_opcode(drs_opcode[0]),
    .cxl0_s2m_drs_meta_field(drs_meta_field[0]),
    .cxl0_s2m_drs_meta_value(drs_meta_value[0]),
    .cxl0_s2m_drs_tag(drs_tag[0]),
    .cxl0_s2m_drs_ld_id(drs_ld_id[0]),
    .cxl0_s2m_drs_poison(drs_poison[0]),
    .cxl0_s2m_drs_data(drs_data[0]),
    .cxl0_s2m_ndr_crd_rtn(ndr_crd_in_pin[0]),
    .cxl0_s2m_drs_crd_rtn(drs_crd_in_pin[0]),
    .cxl1_m2s_req_valid(req_valid_pin[1]),
    .cxl1_m2s_req_opcode(req_opcode_pin[1]),
    .cxl1_m2s_req_snp_type(req_snp_type_pin[1]),
    .cxl1_m2s_req_meta_field(req_meta_field_pin[1]),
    .cxl1_m2s_req_meta_value(req_meta_value_pin[1]),
    .cxl1_m2s_req_tag(req_tag_pin[1]),
    .cxl1_m2s_req_addr(req_addr_pin[1]),
    .cxl1_m2s_req_ld_id(req_ld_id_pin[1]),
    .cxl1_m2s_req_tc(req_tc_pin[1]),
    .cxl1_m2s_rwd_valid(rwd_valid_pin[1]),
    .cxl1_m2s_rwd_opcode(rwd_opcode_pin[1]),
    .cxl1_m2s_rwd_snp_type(rwd_snp_type_pin[1]),
    .cxl1_m2s_rwd_meta_field(rwd_meta_field_pin[1]),
    .cxl1_m2s_rwd_meta_value(rwd_meta_value_pin[1]),
    .cxl1_m2s_rwd_tag(rwd_tag_pin[1]),
    .cxl1_m2s_rwd_addr(rwd_addr_pin[1]),
    .cxl1_m2s_rwd_ld_id(rwd_ld_id_pin[1]),
    .cxl1_m2s_rwd_tc(rwd_tc_pin[1]),
    .cxl1_m2s_rwd_poison(rwd_poison_pin[1]),
    .cxl1_m2s_rwd_data(rwd_data_pin[1]),
    .cxl1_m2s_req_crd_rtn(req_crd[1]),
    .cxl1_m2s_rwd_crd_rtn(rwd_crd[1]),
    .cxl1_s2m_ndr_valid(ndr_valid[1]),
    .cxl1_s2m_ndr_opcode(ndr_opcode[1]),
    .cxl1_s2m_ndr_meta_field(ndr_meta_field[1]),
    .cxl1_s2m_ndr_meta_value(ndr_meta_value[1]),
    .cxl1_s2m_ndr_tag(ndr_tag[1]),
    .cxl1_s2m_ndr_ld_id(ndr_ld_id[1]),
    .cxl1_s2m_drs_valid(drs_valid[1]),
    .cxl1_s2m_drs_opcode(drs_opcode[1]),
    .cxl1_s2m_drs_meta_field(drs_meta_field[1]),
    .cxl1_s2m_drs_meta_value(drs_meta_value[1]),
    .cxl1_s2m_drs_tag(drs_tag[1]),
    .cxl1_s2m_drs_ld_id(drs_ld_id[1]),
    .cxl1_s2m_drs_poison(drs_poison[1]),
    .cxl1_s2m_drs_data(drs_data[1]),
    .cxl1_s2m_ndr_crd_rtn(ndr_crd_in_pin[1]),
    .cxl1_s2m_drs_crd_rtn(drs_crd_in_pin[1]),
    .mem0_req_valid(mreq_valid[0]),
    .mem0_req_ready(mreq_ready_pin[0]),
    .mem0_req_write(mreq_write[0]),
    .mem0_req_addr(mreq_addr[0]),
    .mem0_req_id(mreq_id[0]),
    .mem0_req_data(mreq_data[0]),
    .mem0_req_poison(mreq_poison[0]),
    .mem0_req_last(mreq_last[0]),
    .mem0_rsp_valid(mrsp_valid_pin[0]),
    .mem0_rsp_ready(mrsp_ready[0]),
    .mem0_rsp_id(mrsp_id_pin[0]),
    .mem0_rsp_write(mrsp_write_pin[0]),
    .mem0_rsp_data(mrsp_data_pin[0]),
    .mem0_rsp_error(mrsp_error_pin[0]),
    .mem0_rsp_last(mrsp_last_pin[0]),
    .mem1_req_valid(mreq_valid[1]),
    .mem1_req_ready(mreq_ready_pin[1]),
    .mem1_req_write(mreq_write[1]),
    .mem1_req_addr(mreq_addr[1]),
    .mem1_req_id(mreq_id[1]),
    .mem1_req_data(mreq_data[1]),
    .mem1_req_poison(mreq_poison[1]),
    .mem1_req_last(mreq_last[1]),
    .mem1_rsp_valid(mrsp_valid_pin[1]),
    .mem1_rsp_ready(mrsp_ready[1]),
    .mem1_rsp_id(mrsp_id_pin[1]),
    .mem1_rsp_write(mrsp_write_pin[1]),
    .mem1_rsp_data(mrsp_data_pin[1]),
    .mem1_rsp_error(mrsp_error_pin[1]),
    .mem1_rsp_last(mrsp_last_pin[1]),
    .mem2_req_valid(mreq_valid[2]),
    .mem2_req_ready(mreq_ready_pin[2]),
    .mem2_req_write(mreq_write[2]),
    .mem2_req_addr(mreq_addr[2]),
    .mem2_req_id(mreq_id[2]),
    .mem2_req_data(mreq_data[2]),
    .mem2_req_poison(mreq_poison[2]),
    .mem2_req_last(mreq_last[2]),
    .mem2_rsp_valid(mrsp_valid_pin[2]),
    .mem2_rsp_ready(mrsp_ready[2]),
    .mem2_rsp_id(mrsp_id_pin[2]),
    .mem2_rsp_write(mrsp_write_pin[2]),
    .mem2_rsp_data(mrsp_data_pin[2]),
    .mem2_rsp_error(mrsp_error_pin[2]),
    .mem2_rsp_last(mrsp_last_pin[2]),
    .mem3_req_valid(mreq_valid[3]),
    .mem3_req_ready(mreq_ready_pin[3]),
    .mem3_req_write(mreq_write[3]),
    .mem3_req_addr(mreq_addr[3]),
    .mem3_req_id(mreq_id[3]),
    .mem3_req_data(mreq_data[3]),
    .mem3_req_poison(mreq_poison[3]),
    .mem3_req_last(mreq_last[3]),
    .mem3_rsp_valid(mrsp_valid_pin[3]),
    .mem3_rsp_ready(mrsp_ready[3]),
    .mem3_rsp_id(mrsp_id_pin[3]),
    .mem3_rsp_write(mrsp_write_pin[3]),
    .mem3_rsp_data(mrsp_data_pin[3]),
    .mem3_rsp_error(mrsp_error_pin[3]),
    .mem3_rsp_last(mrsp_last_pin[3]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // run control and reporting
  string test_name = "directed";
  int unsigned seed = 1;
  real watchdog_ns = 100000.0;
  int errors = 0;
  string first_error = "";
  string failed_tests = "";
  int unsigned cycle = 0;
  int unsigned fabric_cycle = 0;
  int num_banks = 8;



  // messages from the link layer
  typedef struct packed {
    logic        rwd;
    logic [3:0]  opcode;
    logic [1:0]  meta_field;
    logic [1:0]  meta_value;
    logic [15:0] tag;
    logic [45:0] addr;
    logic [3:0]  ld_id;
    logic        poison;
    logic [31:0] serial;
    logic [31:0] expect_word;
    logic        expect_set;
    logic [31:0] not_before;
    logic        probe;
  } message_t;

  // a message in flight, with every decoder that may have routed it
  typedef struct packed {
    message_t         msg;
    logic [31:0]      sent;
    logic [1:0]       kind;
    logic [2:0]       count;
    decoder_t [3:0]   cand;
    logic [3:0][31:0] snap;
    logic [31:0]      prior;
  } host_t;

  // a write and where it landed
  typedef struct packed {
    logic             port;
    logic             poison;
    logic [45:0]      addr;
    logic [31:0]      sent;
    logic [2:0]       count;
    logic [3:0]       hits;
    key_t [3:0]       keys;
    logic [3:0][33:0] dpas;
    key_t             key;
    logic [31:0]      version;
    logic [1:0]       beats;
    logic             done;
    logic             closed;
  } write_t;

  // member storage and per-line accounting
  typedef struct packed {
    logic [511:0]     data;
    logic             poison;
    logic [31:0]      version;
    logic [15:0]      host_reads;
    logic [15:0]      member_reads;
    logic [15:0]      member_done;
    logic             inject;
    logic             busy;
    logic [1:0][31:0] last_serial;
  } line_t;

  // last two writes of a port to a host line, for same-port order
  typedef struct packed {
    logic [31:0] serial;
    logic [31:0] at;
    logic [31:0] previous;
  } latest_t;

  typedef struct packed {
    logic [9:0]  id;
    logic        write;
    key_t        key;
    logic [31:0] ready_at;
    logic [31:0] serial;
  } pending_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic        poison;
    logic        zero;
    logic [31:0] word;
    logic [31:0] at;
  } logged_t;

  host_t    host [logic [16:0]];
  write_t   writes [logic [31:0]];
  line_t    lines [key_t];
  logged_t  responses [logic [16:0]];
  logic     spec_tags [logic [16:0]];
  logic     id_busy [logic [9:0]];
  logic     hold_key [key_t];
  latest_t  latest_write [logic [46:0]];
  int       probe_sent [key_t];
  int       probe_latency [key_t];
  key_t     member_log [4][$];

  // decoder the core is known to use, and those that a change in flight may give
  decoder_t decoder_now = '0;
  decoder_t decoder_next [$];

  // link layer state
  message_t req_queue [2][$];
  message_t rwd_queue [2][$];
  int  req_credits [2];
  int  rwd_credits [2];
  int  ndr_held [2];
  int  drs_held [2];
  logic ndr_pulse [2];
  logic drs_pulse [2];
  int  s2m_target [2] = '{8, 8};
  // per-channel targets that override s2m_target when not negative (0 withholds that channel's credits)
  int  ndr_target [2] = '{-1, -1};
  int  drs_target [2] = '{-1, -1};
  // DRS credits only in cycles that are a multiple of drs_period (0 for every cycle), and their count
  int  drs_period [2] = '{0, 0};
  int unsigned drs_given [2];
  int  send_gap_pct = 0;
  logic rwd_second [2];
  logic [255:0] rwd_second_data [2];
  logic drs_open [2];
  logic [511:0] drs_line [2];
  logic [15:0] drs_tag_held [2];
  logic [1:0] drs_field_held [2];
  logic [1:0] drs_value_held [2];
  logic [3:0] drs_ld_id_held [2];
  logic [2:0] drs_opcode_held [2];
  logic drs_poison_held [2];
  logic [14:0] tag_counter [2];
  logic [11:0] spec_counter [2];
  int unsigned serial_counter = 1;

  // member model state
  pending_t pending [4][$];
  int  ready_pct [4] = '{100, 100, 100, 100};
  int  latency_min = 1;
  int  latency_max = 8;
  int  gap_pct = 0;
  int  error_pct = 0;
  logic in_order = 1'b0;
  logic hold_member [4];
  logic rsp_presenting [4];
  logic rsp_beat1_due [4];
  pending_t rsp_current [4];
  logic [511:0] rsp_line [4];
  logic rsp_err [4];
  logic write_open [4];
  logic [9:0] write_id [4];
  logic [33:0] write_addr [4];
  logic write_poison [4];
  logic [31:0] write_serial [4];
  logic held_valid [4];
  logic [302:0] held_request [4];

  // statistics
  int unsigned drs_lines [2];
  int unsigned req_accepts [2];
  int unsigned member_requests = 0;
  int unsigned member_read_lines = 0;
  int unsigned last_progress = 0;
  int max_latency = 0;
  int latency_count = 0;

  // expected error register contents
  logic [4:0] expected_errors = '0;
  logic errors_loose = 1'b0;
  logic [45:0] error_addresses [$];

  // reset windows
  logic core_reset_active = 1'b1;
  logic core_released = 1'b0;
  int unsigned core_assert_cycle = 0;
  int unsigned core_release_cycle = 0;
  logic fabric_reset_active = 1'b1;
  logic fabric_released = 1'b0;
  int unsigned fabric_assert_cycle = 0;
  int unsigned fabric_release_cycle = 0;




























  // AHB-Lite master
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] id;
  } transfer_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic        resp;
    logic        first_resp;
    logic [7:0]  waits;
    logic        aborted;
  } result_t;

  transfer_t ahb_queue [$];
  result_t   ahb_results [logic [31:0]];
  real       ahb_done_at [logic [31:0]];
  transfer_t address_phase;
  transfer_t data_phase;
  logic      address_valid = 1'b0;
  logic      data_valid = 1'b0;
  int        data_waits = 0;
  int        ahb_stall = 0;
  logic      data_first_resp = 1'b0;
  int unsigned ahb_next_id = 1;












  // decoder programming
  logic commit_set = 1'b0;



























  // serial sequence with outcomes from the reference model
  logic [175:0] sequence_rows [0:63];


  // opcode table from the reference model
  logic [23:0] opcode_rows [0:31];


  // decoder mapping from the reference model
  logic [187:0] decode_rows [0:511];





  // random traffic over a pool of lines that share banks and sets
  logic [33:0] hot_lines [$];






















  decoder_t decoder_a;
  decoder_t decoder_b;
  decoder_t decoder_c;


  // traffic in the background until told to stop
  logic traffic_stop = 1'b0;

  // decoder load: the settings that a request may be decoded with, and the reads in flight
  logic        load_watch = 1'b0;
  string       load_case = "";
  int          load_k = 0;
  decoder_t    load_settings [$];
  logic [45:0] load_read_addr [$];
  int          load_read_port [$];
  int          load_mixes = 0;
  string       load_names [$];

  // CREDIT reads of a burst
  logic [31:0] burst_value [$];
  real         burst_at [$];
  int          burst_port [$];
  real         ahb_last_at = -1.0;

  // credit counts of the link model, per port in the CREDIT register layout, from the time they took effect
  logic        credit_history_on = 1'b0;
  real         credit_history_at [$];
  logic [31:0] credit_history [2][$];
  real         core_assert_time = 0.0;
  real         core_release_time = 0.0;
  real         fabric_assert_time = 0.0;
  real         fabric_release_time = 0.0;

  // A second copy of the core control and the register slave, outside the design, wired to each
  // other as in foggia_brg, whose credit crossing a test watches at their ports: credit_snapshot of
  // the core side, and the rise of credit_ack, the fabric edge that takes the snapshot into the
  // shadows. Outputs that the test does not use are left open, so that only the crossing's ports
  // tie the copy to the RTL.
  logic                                 copy_core_reset_level = 1'b0;
  logic                                 copy_fabric_reset_level = 1'b0;
  logic                                 copy_core_rst_n = 1'b0;
  logic                                 copy_fabric_rst_n = 1'b0;
  logic                                 copy_core_rst_sync_n;
  logic                                 copy_fabric_rst_sync_n;
  logic                                 copy_core_rst_fabric_n;
  logic                                 copy_commit_request;
  brg_pkg::decoder_t                    copy_commit_decoder;
  logic [23:0]                          copy_commit_limit;
  logic                                 copy_commit_wrap;
  logic                                 copy_commit_ack;
  logic                                 copy_error_request;
  logic [brg_pkg::ERR_BITS-1:0]         copy_error_flags;
  logic [brg_pkg::HPA_W-1:0]            copy_error_address;
  logic                                 copy_error_ack;
  logic [1:0][25:0]                     copy_credit_count = '0;
  logic [1:0][25:0]                     copy_credit_goal = '0;
  logic                                 copy_credit_request;
  logic [1:0][25:0]                     copy_credit_snapshot;
  logic                                 copy_credit_ack;
  logic                                 copy_watch = 1'b0;
  real                                  copy_snapshot_changed = -1.0;
  real                                  copy_min_gap = 1.0e9;
  real                                  copy_last_load = -1.0;
  int                                   copy_loads = 0;
  int                                   copy_close_loads = 0;

  // bench procedures
  class Bench;

    static function automatic void fail(string message);
      errors++;
      if (errors == 1) first_error = message;
      if (errors <= 40) $display("ERROR cycle %0d (%0t ps): %s", cycle, $time, message);
    endfunction

    static task automatic finish_bench();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in test %s%s; first: %s", errors, test_name, failed_tests, first_error);
      end
      $finish;
    endtask

    static function automatic int random_pct();
      return int'($urandom_range(99, 0));
    endfunction


    // line state, created with its initial data on first use
    static function automatic void touch(key_t key);
      line_t line;
      if (lines.exists(key)) return;
      line = '0;
      line.data = initial_data(key);
      lines[key] = line;
    endfunction

    static function automatic logic same_decoder(decoder_t a, decoder_t b);
      if (!a.committed && !b.committed) return 1'b1;
      return a == b;
    endfunction

    static function automatic void note_error(int bit_index, logic [45:0] addr);
      if (bit_index < 0) return;
      expected_errors[bit_index] = 1'b1;
      if (bit_index <= UNSUPPORTED_OPCODE) error_addresses.push_back(addr);
    endfunction

    // candidate decoders of one message
    static function automatic void add_candidate(ref host_t entry, input decoder_t decoder);
      route_t path;
      key_t key;
      for (int index = 0; index < int'(entry.count); index++) begin
        if (same_decoder(entry.cand[index], decoder)) return;
      end
      if (entry.count == 3'd4) begin
        fail("bench: more than four candidate decoders for one message");
        return;
      end
      entry.cand[entry.count] = decoder;
      path = route(decoder, entry.msg.addr);
      key = key_of(path);
      if (!entry.msg.rwd && entry.kind == 2'(KIND_DRS) && path.hit) begin
        touch(key);
        entry.snap[entry.count] = lines[key].version;
        lines[key].host_reads += 16'd1;
      end
      if (entry.msg.rwd && entry.msg.opcode == MEM_WR) begin
        write_t record;
        record = writes[entry.msg.serial];
        record.hits[record.count] = path.hit;
        record.keys[record.count] = key;
        record.dpas[record.count] = path.dpa;
        record.count += 3'd1;
        writes[entry.msg.serial] = record;
      end
      entry.count += 3'd1;
    endfunction

    // a decoder change has started: anything not yet answered may take either route
    static function automatic void decoder_change(decoder_t decoder);
      host_t entry;
      decoder_next.push_back(decoder);
      foreach (host[index]) begin
        entry = host[index];
        add_candidate(entry, decoder);
        host[index] = entry;
      end
    endfunction

    static function automatic void decoder_settled(decoder_t decoder);
      decoder_now = decoder;
      decoder_next.delete();
    endfunction

    // a message has left the link layer
    static function automatic void message_sent(int port, message_t msg);
      host_t entry;
      logic [16:0] index;
      index = {1'(port), msg.tag};
      entry = '0;
      entry.msg = msg;
      entry.sent = cycle;
      entry.kind = msg.rwd ? 2'(KIND_NDR) : 2'(req_kind(msg.opcode));
      if (msg.rwd && msg.opcode == MEM_WR) begin
        write_t record;
        latest_t latest;
        record = '0;
        record.port = 1'(port);
        record.poison = msg.poison;
        record.addr = msg.addr;
        record.sent = cycle;
        writes[msg.serial] = record;
        latest = latest_write.exists({1'(port), msg.addr}) ? latest_write[{1'(port), msg.addr}] : '0;
        latest.previous = latest.at < cycle ? latest.serial : latest.previous;
        latest.serial = msg.serial;
        latest.at = cycle;
        latest_write[{1'(port), msg.addr}] = latest;
      end
      if (!msg.rwd && latest_write.exists({1'(port), msg.addr})) begin
        latest_t latest;
        latest = latest_write[{1'(port), msg.addr}];
        entry.prior = latest.at < cycle ? latest.serial : latest.previous;
      end
      add_candidate(entry, decoder_now);
      foreach (decoder_next[index_next]) add_candidate(entry, decoder_next[index_next]);
      if (msg.probe) begin
        route_t path;
        path = route(decoder_now, msg.addr);
        probe_sent[key_of(path)] = int'(cycle);
      end
      if (entry.kind == 2'(KIND_NONE)) begin
        spec_tags[index] = 1'b1;
        return;
      end
      if (host.exists(index)) fail($sformatf("bench: tag %h of port %0d reused while in flight", msg.tag, port));
      host[index] = entry;
    endfunction

    static function automatic void log_response(logic [16:0] index, int kind, logic poison, logic zero, logic [31:0] word);
      logged_t record;
      record.kind = 2'(kind);
      record.poison = poison;
      record.zero = zero;
      record.word = word;
      record.at = cycle;
      responses[index] = record;
      last_progress = cycle;
    endfunction

    // NDR check
    static function automatic void check_ndr(int port);
      logic [16:0] index;
      host_t entry;
      logic may_miss;
      index = {1'(port), ndr_tag[port]};
      if (!host.exists(index)) begin
        fail($sformatf("port %0d NDR with tag %h that is not in flight", port, ndr_tag[port]));
        return;
      end
      entry = host[index];
      if (entry.kind != 2'(KIND_NDR)) fail($sformatf("port %0d NDR for read tag %h", port, ndr_tag[port]));
      if (ndr_opcode[port] != 3'd0) fail($sformatf("port %0d NDR opcode %0d, expected Cmp", port, ndr_opcode[port]));
      if (ndr_meta_field[port] != entry.msg.meta_field || ndr_meta_value[port] != entry.msg.meta_value ||
          ndr_ld_id[port] != entry.msg.ld_id) begin
        fail($sformatf("port %0d NDR tag %h echoes meta %0d/%0d ld_id %0d, expected %0d/%0d %0d", port, ndr_tag[port],
                       ndr_meta_field[port], ndr_meta_value[port], ndr_ld_id[port],
                       entry.msg.meta_field, entry.msg.meta_value, entry.msg.ld_id));
      end
      may_miss = 1'b0;
      for (int index_c = 0; index_c < int'(entry.count); index_c++) begin
        if (!route(entry.cand[index_c], entry.msg.addr).hit) may_miss = 1'b1;
      end
      if (entry.msg.rwd && entry.msg.opcode == MEM_WR) begin
        write_t record;
        record = writes[entry.msg.serial];
        if (record.done) begin
          // answered after the member's completion
        end else if (record.beats != 2'd0) begin
          fail($sformatf("port %0d NDR tag %h before the member completed the write", port, ndr_tag[port]));
        end else if (!may_miss) begin
          fail($sformatf("port %0d NDR tag %h for a mapped write that never reached a member (addr %h)",
                         port, ndr_tag[port], entry.msg.addr));
        end else begin
          note_error(WRITE_DECODE, entry.msg.addr);
        end
        record.closed = 1'b1;
        writes[entry.msg.serial] = record;
      end else if (entry.msg.rwd) begin
        note_error(UNSUPPORTED_OPCODE, entry.msg.addr);
      end else begin
        note_error(req_error(entry.msg.opcode, 1'b1), entry.msg.addr);
      end
      log_response(index, KIND_NDR, 1'b0, 1'b0, 32'd0);
      host.delete(index);
    endfunction

    // DRS check, once both beats are in
    static function automatic void check_drs(int port);
      logic [16:0] index;
      host_t entry;
      logic [511:0] data;
      logic may_miss;
      logic found;
      key_t key;
      logic [31:0] version;
      logic version_poison;
      logic expected_poison;
      int which;
      index = {1'(port), drs_tag_held[port]};
      data = drs_line[port];
      if (!host.exists(index)) begin
        fail($sformatf("port %0d DRS with tag %h that is not in flight", port, drs_tag_held[port]));
        return;
      end
      entry = host[index];
      if (entry.kind != 2'(KIND_DRS)) fail($sformatf("port %0d DRS for non-read tag %h", port, drs_tag_held[port]));
      if (drs_opcode_held[port] != 3'd0) fail($sformatf("port %0d DRS opcode %0d, expected MemData", port, drs_opcode_held[port]));
      if (drs_field_held[port] != entry.msg.meta_field || drs_value_held[port] != entry.msg.meta_value ||
          drs_ld_id_held[port] != entry.msg.ld_id) begin
        fail($sformatf("port %0d DRS tag %h echoes meta %0d/%0d ld_id %0d, expected %0d/%0d %0d", port,
                       drs_tag_held[port], drs_field_held[port], drs_value_held[port], drs_ld_id_held[port],
                       entry.msg.meta_field, entry.msg.meta_value, entry.msg.ld_id));
      end
      may_miss = 1'b0;
      for (int index_c = 0; index_c < int'(entry.count); index_c++) begin
        if (!route(entry.cand[index_c], entry.msg.addr).hit) may_miss = 1'b1;
      end
      log_response(index, KIND_DRS, drs_poison_held[port], data == '0, data[31:0]);

      // release the line counts of every candidate
      for (int index_c = 0; index_c < int'(entry.count); index_c++) begin
        route_t path;
        key_t key_c;
        path = route(entry.cand[index_c], entry.msg.addr);
        key_c = key_of(path);
        if (path.hit) lines[key_c].host_reads -= 16'd1;
      end
      host.delete(index);

      if (data == '0 && drs_poison_held[port]) begin
        if (!may_miss) fail($sformatf("port %0d DRS tag %h is a decode miss for mapped address %h", port,
                                      drs_tag_held[port], entry.msg.addr));
        note_error(READ_DECODE, entry.msg.addr);
        return;
      end

      // which write, or the initial contents, the data comes from
      if (data[31]) begin
        key = key_of_initial(data);
        version = 32'd0;
        version_poison = 1'b0;
        if (data != initial_data(key)) begin
          fail($sformatf("port %0d DRS tag %h data corrupt (initial line, word0 %h)", port, drs_tag_held[port], data[31:0]));
          return;
        end
      end else begin
        if (!writes.exists(data[31:0]) || data != write_data(data[31:0])) begin
          fail($sformatf("port %0d DRS tag %h (addr %h, sent cycle %0d) data corrupt or from no write (word0 %h, beat1 word0 %h, poison %0d)",
                         port, drs_tag_held[port], entry.msg.addr, entry.sent, data[31:0], data[287:256],
                         drs_poison_held[port]));
          return;
        end
        key = writes[data[31:0]].key;
        version = writes[data[31:0]].version;
        version_poison = writes[data[31:0]].poison;
        if (version == 32'd0) begin
          fail($sformatf("port %0d DRS tag %h returns write %0d that never reached a member", port,
                         drs_tag_held[port], data[31:0]));
          return;
        end
      end
      found = 1'b0;
      which = 0;
      for (int index_c = 0; index_c < int'(entry.count); index_c++) begin
        route_t path;
        path = route(entry.cand[index_c], entry.msg.addr);
        if (!found && path.hit && key_of(path) == key) begin
          found = 1'b1;
          which = index_c;
        end
      end
      if (!found) begin
        fail($sformatf("port %0d DRS tag %h for addr %h returns member %0d line %h, not this line", port,
                       drs_tag_held[port], entry.msg.addr, key[35:34], key[33:0]));
        return;
      end
      if (version < entry.snap[which]) begin
        fail($sformatf("port %0d DRS tag %h stale: version %0d, but version %0d was at the member before the read was sent",
                       port, drs_tag_held[port], version, entry.snap[which]));
      end
      if (entry.prior != 0 && writes.exists(entry.prior) && writes[entry.prior].key == key &&
          writes[entry.prior].version > version) begin
        fail($sformatf("port %0d DRS tag %h returns data older than write %0d sent before it on the same port",
                              port, drs_tag_held[port], entry.prior));
      end
      if (!data[31] && writes[data[31:0]].port == 1'(port) && writes[data[31:0]].sent > entry.sent) begin
        fail($sformatf("port %0d DRS tag %h (addr %h, sent cycle %0d) returns write %0d sent after it on the same port (cycle %0d)",
                       port, drs_tag_held[port], entry.msg.addr, entry.sent, data[31:0], writes[data[31:0]].sent));
      end
      if (entry.msg.expect_set && data[31:0] != entry.msg.expect_word) begin
        fail($sformatf("port %0d DRS tag %h returns word %h, expected %h", port, drs_tag_held[port], data[31:0],
                       entry.msg.expect_word));
      end
      if (lines[key].member_done == 16'd0) begin
        fail($sformatf("port %0d DRS tag %h before any member returned member %0d line %h", port,
                       drs_tag_held[port], key[35:34], key[33:0]));
      end else begin
        lines[key].member_done -= 16'd1;
        lines[key].member_reads -= 16'd1;
      end
      expected_poison = version_poison | lines[key].inject;
      lines[key].inject = 1'b0;
      if (drs_poison_held[port] != expected_poison) begin
        fail($sformatf("port %0d DRS tag %h poison %0d, expected %0d", port, drs_tag_held[port],
                       drs_poison_held[port], expected_poison));
      end
    endfunction

    // link layer, receive side
    static function automatic void sample_port(int port);
      if (req_crd[port]) begin
        req_credits[port]++;
        if (req_credits[port] > REQ_CREDITS) fail($sformatf("port %0d Req credits at the host exceed %0d", port, REQ_CREDITS));
      end
      if (rwd_crd[port]) begin
        rwd_credits[port]++;
        if (rwd_credits[port] > RWD_CREDITS) fail($sformatf("port %0d RwD credits at the host exceed %0d", port, RWD_CREDITS));
      end

      if (drs_open[port]) begin
        if (ndr_valid[port] || drs_valid[port]) fail($sformatf("port %0d S2M valid in the cycle of DRS beat 1", port));
        drs_line[port][511:256] = drs_data[port];
        drs_open[port] = 1'b0;
        check_drs(port);
      end else begin
        if (ndr_valid[port] && drs_valid[port]) fail($sformatf("port %0d NDR and DRS in one cycle", port));
        if (ndr_valid[port]) begin
          if (ndr_held[port] == 0) fail($sformatf("port %0d NDR sent without an NDR credit", port));
          else ndr_held[port]--;
          check_ndr(port);
        end
        if (drs_valid[port]) begin
          if (drs_held[port] == 0) fail($sformatf("port %0d DRS sent without a DRS credit", port));
          else drs_held[port]--;
          drs_open[port] = 1'b1;
          drs_line[port][255:0] = drs_data[port];
          drs_tag_held[port] = drs_tag[port];
          drs_field_held[port] = drs_meta_field[port];
          drs_value_held[port] = drs_meta_value[port];
          drs_ld_id_held[port] = drs_ld_id[port];
          drs_opcode_held[port] = drs_opcode[port];
          drs_poison_held[port] = drs_poison[port];
          drs_lines[port]++;
        end
      end

      // a credit pulse is usable from the cycle after it is seen
      if (ndr_pulse[port]) ndr_held[port]++;
      if (drs_pulse[port]) drs_held[port]++;
    endfunction

    // link layer, send side
    static function automatic void drive_port(int port);
      logic [255:0] filler;
      filler = {8{cycle * 32'h9e3779b9 + 32'(port)}};
      ndr_pulse[port] = ndr_held[port] < (ndr_target[port] >= 0 ? ndr_target[port] : s2m_target[port]);
      drs_pulse[port] = drs_held[port] < (drs_target[port] >= 0 ? drs_target[port] : s2m_target[port])
                        && (drs_period[port] == 0 || cycle % drs_period[port] == 0);
      if (drs_pulse[port]) drs_given[port]++;
      ndr_crd_in[port] <= ndr_pulse[port];
      drs_crd_in[port] <= drs_pulse[port];

      if (req_queue[port].size() != 0 && req_queue[port][0].not_before <= cycle && req_credits[port] > 0 &&
          !(send_gap_pct != 0 && random_pct() < send_gap_pct)) begin
        message_t msg;
        msg = req_queue[port].pop_front();
        req_credits[port]--;
        req_accepts[port]++;
        req_valid[port] <= 1'b1;
        req_opcode[port] <= msg.opcode;
        req_meta_field[port] <= msg.meta_field;
        req_meta_value[port] <= msg.meta_value;
        req_tag[port] <= msg.tag;
        req_addr[port] <= msg.addr;
        req_ld_id[port] <= msg.ld_id;
        req_snp_type[port] <= filler[2:0];
        req_tc[port] <= filler[4:3];
        message_sent(port, msg);
      end else begin
        req_valid[port] <= 1'b0;
        req_opcode[port] <= filler[3:0];
        req_meta_field[port] <= filler[5:4];
        req_meta_value[port] <= filler[7:6];
        req_tag[port] <= filler[23:8];
        req_addr[port] <= filler[69:24];
        req_ld_id[port] <= filler[73:70];
        req_snp_type[port] <= filler[76:74];
        req_tc[port] <= filler[78:77];
      end

      if (rwd_second[port]) begin
        rwd_second[port] = 1'b0;
        rwd_valid[port] <= 1'b0;
        rwd_data[port] <= rwd_second_data[port];
        rwd_opcode[port] <= filler[3:0];
        rwd_tag[port] <= filler[23:8];
        rwd_addr[port] <= filler[69:24];
        rwd_poison[port] <= filler[80];
      end else if (rwd_queue[port].size() != 0 && rwd_queue[port][0].not_before <= cycle && rwd_credits[port] > 0 &&
                   !(send_gap_pct != 0 && random_pct() < send_gap_pct)) begin
        message_t msg;
        logic [511:0] line;
        msg = rwd_queue[port].pop_front();
        line = write_data(msg.serial);
        rwd_credits[port]--;
        rwd_valid[port] <= 1'b1;
        rwd_opcode[port] <= msg.opcode;
        rwd_meta_field[port] <= msg.meta_field;
        rwd_meta_value[port] <= msg.meta_value;
        rwd_tag[port] <= msg.tag;
        rwd_addr[port] <= msg.addr;
        rwd_ld_id[port] <= msg.ld_id;
        rwd_poison[port] <= msg.poison;
        rwd_snp_type[port] <= filler[2:0];
        rwd_tc[port] <= filler[4:3];
        rwd_data[port] <= line[255:0];
        rwd_second[port] = 1'b1;
        rwd_second_data[port] = line[511:256];
        message_sent(port, msg);
      end else begin
        rwd_valid[port] <= 1'b0;
        rwd_opcode[port] <= filler[3:0];
        rwd_meta_field[port] <= filler[5:4];
        rwd_meta_value[port] <= filler[7:6];
        rwd_tag[port] <= filler[23:8];
        rwd_addr[port] <= filler[69:24];
        rwd_ld_id[port] <= filler[73:70];
        rwd_poison[port] <= filler[81];
        rwd_snp_type[port] <= filler[84:82];
        rwd_tc[port] <= filler[86:85];
        rwd_data[port] <= ~filler;
      end
    endfunction

    // member side: a line and a tracker ID taken by one request
    static function automatic void claim(int member, key_t key, logic [9:0] id, logic [3:0][33:0] dpas, int dpa_count);
      logic matched;
      if (lines[key].busy) fail($sformatf("member %0d gets a second request to line %h while one is in flight", member, key[33:0]));
      lines[key].busy = 1'b1;
      if (id_busy.exists(id)) fail($sformatf("member %0d request reuses tracker ID %h while it is in flight", member, id));
      id_busy[id] = 1'b1;
      matched = dpa_count == 0;
      for (int index = 0; index < dpa_count; index++) begin
        if (32'(id[9:7]) == 32'(dpas[index] % 34'(num_banks)) && id[6:1] == dpas[index][8:3]) matched = 1'b1;
      end
      if (!matched) fail($sformatf("member %0d tracker ID %h does not name the bank and set of line %h", member, id, key[33:0]));
    endfunction

    static function automatic void release_line(key_t key, logic [9:0] id);
      lines[key].busy = 1'b0;
      id_busy.delete(id);
    endfunction

    static function automatic int member_latency();
      return int'($urandom_range(latency_max, latency_min));
    endfunction

    static function automatic void member_request(int member);
      key_t key;
      pending_t item;
      logic [3:0][33:0] dpas;
      int dpa_count;
      member_requests++;
      last_progress = cycle;
      key = {2'(member), mreq_addr[member]};
      if (load_watch && !write_open[member]) check_load_route(member, mreq_write[member], mreq_addr[member], mreq_data[member][31:0]);
      if (write_open[member]) begin
        if (!mreq_write[member] || !mreq_last[member] || mreq_id[member] != write_id[member] ||
            mreq_addr[member] != write_addr[member] || mreq_poison[member] != write_poison[member]) begin
          fail($sformatf("member %0d write beat 1 (write %0d last %0d id %h addr %h) does not follow its beat 0 (id %h addr %h)",
                         member, mreq_write[member], mreq_last[member], mreq_id[member], mreq_addr[member],
                         write_id[member], write_addr[member]));
        end
        write_open[member] = 1'b0;
        key = {2'(member), write_addr[member]};
        if (writes.exists(write_serial[member])) begin
          logic [511:0] line;
          write_t record;
          line = write_data(write_serial[member]);
          if (mreq_data[member] != line[511:256]) fail($sformatf("member %0d write beat 1 data corrupt (write %0d)", member, write_serial[member]));
          touch(key);
          lines[key].data = line;
          lines[key].poison = write_poison[member];
          lines[key].version += 32'd1;
          record = writes[write_serial[member]];
          record.key = key;
          record.version = lines[key].version;
          record.beats = 2'd2;
          writes[write_serial[member]] = record;
        end
        item.id = write_id[member];
        item.write = 1'b1;
        item.key = key;
        item.ready_at = cycle + 32'(member_latency());
        item.serial = write_serial[member];
        pending[member].push_back(item);
      end else if (mreq_write[member]) begin
        logic [31:0] serial;
        logic [511:0] line;
        write_t record;
        int which;
        if (mreq_last[member]) fail($sformatf("member %0d write beat 0 has last set", member));
        serial = mreq_data[member][31:0];
        line = write_data(serial);
        write_open[member] = 1'b1;
        write_id[member] = mreq_id[member];
        write_addr[member] = mreq_addr[member];
        write_poison[member] = mreq_poison[member];
        write_serial[member] = serial;
        touch(key);
        if (!writes.exists(serial) || mreq_data[member] != line[255:0]) begin
          fail($sformatf("member %0d write beat 0 to line %h carries data of no host write (word0 %h)", member,
                         mreq_addr[member], serial));
          write_serial[member] = 32'hffff_ffff;
          claim(member, key, mreq_id[member], dpas, 0);
          return;
        end
        record = writes[serial];
        if (record.closed || record.beats != 2'd0) fail($sformatf("member %0d gets write %0d again or after its NDR", member, serial));
        which = -1;
        for (int index = 0; index < int'(record.count); index++) begin
          if (which < 0 && record.hits[index] && record.keys[index] == key) which = index;
        end
        if (which < 0) begin
          fail($sformatf("member %0d gets write %0d (addr %h) at line %h, not where it maps (member %0d line %h)", member,
                         serial, record.addr, key[33:0], record.keys[0][35:34], record.keys[0][33:0]));
          dpa_count = 0;
        end else begin
          dpas[0] = record.dpas[which];
          dpa_count = 1;
        end
        if (mreq_poison[member] != record.poison) fail($sformatf("member %0d write %0d poison %0d, expected %0d", member,
                                                                 serial, mreq_poison[member], record.poison));
        if (serial <= lines[key].last_serial[record.port]) begin
          fail($sformatf("member %0d: writes of port %0d to line %h arrive out of order (%0d after %0d)", member,
                         record.port, key[33:0], serial, lines[key].last_serial[record.port]));
        end
        lines[key].last_serial[record.port] = serial;
        record.beats = 2'd1;
        writes[serial] = record;
        claim(member, key, mreq_id[member], dpas, dpa_count);
      end else begin
        if (!mreq_last[member]) fail($sformatf("member %0d read request without last", member));
        touch(key);
        if (lines[key].member_reads >= lines[key].host_reads) begin
          fail($sformatf("member %0d read of line %h that no host read in flight maps to", member, mreq_addr[member]));
        end
        lines[key].member_reads += 16'd1;
        dpa_count = 0;
        if (decoder_next.size() == 0 && decoder_now.committed) begin
          for (int way = 0; way < 4; way++) begin
            logic [33:0] dpa;
            if (dpa_of_key(decoder_now, key, way, dpa) != 0) begin
              dpas[dpa_count] = dpa;
              dpa_count++;
            end
          end
        end
        claim(member, key, mreq_id[member], dpas, dpa_count);
        item.id = mreq_id[member];
        item.write = 1'b0;
        item.key = key;
        item.ready_at = cycle + 32'(member_latency());
        item.serial = 32'd0;
        pending[member].push_back(item);
      end
    endfunction

    // member side, a response transfer has been taken
    static function automatic void member_response_taken(int member);
      last_progress = cycle;
      rsp_presenting[member] = 1'b0;
      if (rsp_current[member].write) begin
        if (writes.exists(rsp_current[member].serial)) writes[rsp_current[member].serial].done = 1'b1;
        release_line(rsp_current[member].key, rsp_current[member].id);
      end else if (!mrsp_last[member]) begin
        rsp_beat1_due[member] = 1'b1;
      end else begin
        lines[rsp_current[member].key].member_done += 16'd1;
        member_read_lines++;
        release_line(rsp_current[member].key, rsp_current[member].id);
      end
    endfunction

    static function automatic void sample_member(int member);
      logic [302:0] request_now;
      request_now = {mreq_write[member], mreq_addr[member], mreq_id[member], mreq_data[member], mreq_poison[member],
                     mreq_last[member]};
      if (held_valid[member]) begin
        if (!mreq_valid[member]) fail($sformatf("member %0d req_valid dropped before ready", member));
        else if (request_now != held_request[member]) fail($sformatf("member %0d request changed while waiting for ready", member));
      end
      held_valid[member] = 1'b0;
      if (mreq_valid[member]) begin
        if (!write_open[member]) begin
          key_t key;
          key = {2'(member), mreq_addr[member]};
          if (probe_sent.exists(key)) begin
            int latency;
            latency = int'(cycle) - 1 - probe_sent[key];
            probe_sent.delete(key);
            probe_latency[key] = latency;
            latency_count++;
            if (latency > max_latency) max_latency = latency;
          end
        end
        if (mreq_ready[member]) begin
          if (!write_open[member]) member_log[member].push_back({2'(member), mreq_addr[member]});
          member_request(member);
        end else begin
          held_valid[member] = 1'b1;
          held_request[member] = request_now;
        end
      end
      if (rsp_presenting[member] && mrsp_ready[member]) member_response_taken(member);
    endfunction

    static function automatic void drive_member(int member);
      int eligible;
      int pick;
      mreq_ready[member] <= ready_pct[member] >= 100 || random_pct() < ready_pct[member];
      if (rsp_presenting[member]) return;
      if (rsp_beat1_due[member]) begin
        if (gap_pct != 0 && random_pct() < gap_pct) begin
          mrsp_valid[member] <= 1'b0;
          return;
        end
        rsp_beat1_due[member] = 1'b0;
        rsp_presenting[member] = 1'b1;
        mrsp_valid[member] <= 1'b1;
        mrsp_id[member] <= rsp_current[member].id;
        mrsp_write[member] <= 1'b0;
        mrsp_data[member] <= rsp_line[member][511:256];
        mrsp_error[member] <= rsp_err[member];
        mrsp_last[member] <= 1'b1;
        return;
      end

      eligible = 0;
      foreach (pending[member][index]) begin
        if (pending[member][index].ready_at <= cycle && !hold_member[member] && !hold_key.exists(pending[member][index].key)) begin
          eligible++;
        end else if (in_order) begin
          break;
        end
      end
      if (eligible == 0 || (gap_pct != 0 && random_pct() < gap_pct)) begin
        mrsp_valid[member] <= 1'b0;
        mrsp_id[member] <= 10'(cycle);
        mrsp_write[member] <= cycle[0];
        mrsp_last[member] <= cycle[1];
        mrsp_error[member] <= cycle[2];
        return;
      end
      pick = in_order ? 0 : int'($urandom_range(eligible - 1, 0));
      foreach (pending[member][index]) begin
        if (pending[member][index].ready_at <= cycle && !hold_member[member] && !hold_key.exists(pending[member][index].key)) begin
          if (pick == 0) begin
            rsp_current[member] = pending[member][index];
            pending[member].delete(index);
            break;
          end
          pick--;
        end
      end

      rsp_presenting[member] = 1'b1;
      mrsp_valid[member] <= 1'b1;
      mrsp_id[member] <= rsp_current[member].id;
      if (rsp_current[member].write) begin
        rsp_err[member] = error_pct != 0 && random_pct() < error_pct;
        if (rsp_err[member]) note_error(MEMBER_WRITE, '0);
        mrsp_write[member] <= 1'b1;
        mrsp_last[member] <= 1'b1;
        mrsp_error[member] <= rsp_err[member];
        mrsp_data[member] <= ~rsp_line[member][255:0];
      end else begin
        key_t key;
        key = rsp_current[member].key;
        rsp_line[member] = lines[key].data;
        rsp_err[member] = lines[key].poison;
        if (!rsp_err[member] && error_pct != 0 && lines[key].host_reads == 16'd1 && decoder_next.size() == 0 &&
            random_pct() < error_pct) begin
          rsp_err[member] = 1'b1;
          lines[key].inject = 1'b1;
        end
        if (rsp_err[member]) note_error(MEMBER_READ, '0);
        mrsp_write[member] <= 1'b0;
        mrsp_last[member] <= 1'b0;
        mrsp_error[member] <= rsp_err[member];
        mrsp_data[member] <= rsp_line[member][255:0];
      end
    endfunction

    // inputs while the core side is in reset
    static function automatic void drive_core_idle();
      for (int port = 0; port < 2; port++) begin
        req_valid[port] <= 1'b0;
        rwd_valid[port] <= 1'b0;
        ndr_crd_in[port] <= 1'b0;
        drs_crd_in[port] <= 1'b0;
        ndr_pulse[port] = 1'b0;
        drs_pulse[port] = 1'b0;
      end
      for (int member = 0; member < 4; member++) begin
        mreq_ready[member] <= 1'b0;
        mrsp_valid[member] <= 1'b0;
      end
    endfunction

    static function automatic void check_core_outputs_low();
      for (int port = 0; port < 2; port++) begin
        if (req_crd[port] || rwd_crd[port]) fail($sformatf("port %0d returns an M2S credit during core reset", port));
        if (ndr_valid[port] || drs_valid[port]) fail($sformatf("port %0d S2M valid during core reset", port));
      end
      for (int member = 0; member < 4; member++) begin
        if (mreq_valid[member]) fail($sformatf("member %0d req_valid during core reset", member));
        if (mrsp_ready[member]) fail($sformatf("member %0d rsp_ready during core reset", member));
      end
    endfunction

    // the link layer and the members are reset with the core
    static function automatic void reset_core_models();
      foreach (lines[key]) begin
        lines[key].host_reads = '0;
        lines[key].member_reads = '0;
        lines[key].member_done = '0;
        lines[key].inject = 1'b0;
        lines[key].busy = 1'b0;
      end
      foreach (writes[serial]) writes[serial].closed = 1'b1;
      host.delete();
      id_busy.delete();
      probe_sent.delete();
      probe_latency.delete();
      for (int port = 0; port < 2; port++) begin
        req_queue[port].delete();
        rwd_queue[port].delete();
        req_credits[port] = 0;
        rwd_credits[port] = 0;
        ndr_held[port] = 0;
        drs_held[port] = 0;
        ndr_pulse[port] = 1'b0;
        drs_pulse[port] = 1'b0;
        rwd_second[port] = 1'b0;
        drs_open[port] = 1'b0;
      end
      for (int member = 0; member < 4; member++) begin
        pending[member].delete();
        rsp_presenting[member] = 1'b0;
        rsp_beat1_due[member] = 1'b0;
        write_open[member] = 1'b0;
        held_valid[member] = 1'b0;
      end
      errors_loose = 1'b1;
    endfunction

    static function automatic void abort_ahb();
      result_t result;
      result = '0;
      result.aborted = 1'b1;
      if (address_valid) ahb_results[address_phase.id] = result;
      if (data_valid) ahb_results[data_phase.id] = result;
      foreach (ahb_queue[index]) ahb_results[ahb_queue[index].id] = result;
      ahb_queue.delete();
      address_valid = 1'b0;
      data_valid = 1'b0;
    endfunction

    static function automatic int ahb_issue(logic write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2);
      transfer_t transfer;
      transfer.write = write;
      transfer.addr = addr;
      transfer.size = size;
      transfer.wdata = wdata;
      transfer.id = ahb_next_id++;
      ahb_queue.push_back(transfer);
      return int'(transfer.id);
    endfunction

    static task automatic ahb_wait(int id, output result_t result);
      while (!ahb_results.exists(id)) @(posedge fabric_clk);
      result = ahb_results[id];
      ahb_results.delete(id);
      ahb_last_at = ahb_done_at.exists(id) ? ahb_done_at[id] : -1.0;
      ahb_done_at.delete(id);
    endtask

    // one transfer that must complete with OKAY and no wait state
    static task automatic ahb_okay(int id, string what, output logic [31:0] rdata);
      result_t result;
      ahb_wait(id, result);
      rdata = result.rdata;
      if (result.aborted) fail($sformatf("AHB %s aborted by a fabric reset", what));
      else if (result.resp) fail($sformatf("AHB %s got ERROR", what));
      else if (result.waits != 0) fail($sformatf("AHB %s took %0d wait states", what, result.waits));
    endtask

    static task automatic ahb_error(int id, string what);
      result_t result;
      ahb_wait(id, result);
      if (result.aborted) fail($sformatf("AHB %s aborted by a fabric reset", what));
      else if (!result.resp || !result.first_resp || result.waits != 1) begin
        fail($sformatf("AHB %s: expected the two-cycle ERROR response, saw hresp %0d/%0d after %0d wait states",
                       what, result.first_resp, result.resp, result.waits));
      end
    endtask

    static task automatic reg_write(logic [11:0] addr, logic [31:0] data);
      logic [31:0] unused;
      ahb_okay(ahb_issue(1'b1, addr, data), $sformatf("write %h", addr), unused);
    endtask

    static task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
      ahb_okay(ahb_issue(1'b0, addr, '0), $sformatf("read %h", addr), data);
    endtask

    static task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) != (expected & mask)) fail($sformatf("register %h (%s) reads %h, expected %h", addr, what, data & mask,
                                                           expected & mask));
    endtask

    static task automatic fabric_cycles(int count);
      repeat (count) @(posedge fabric_clk);
    endtask

    static task automatic core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    static task automatic program_decoder(decoder_t decoder);
      reg_write(HDM_BASE, 32'(decoder.base));
      reg_write(HDM_SIZE, 32'(decoder.size));
      reg_write(HDM_INTERLEAVE, {25'd0, decoder.granularity, 2'd0, decoder.ways});
      reg_write(HDM_TARGET, {18'd0, decoder.targets[7:6], 2'd0, decoder.targets[5:4], 2'd0, decoder.targets[3:2], 2'd0,
                             decoder.targets[1:0]});
    endtask

    static task automatic wait_committed(logic value, string what);
      logic [31:0] data;
      for (int poll = 0; poll < 300; poll++) begin
        reg_read(HDM_CTRL, data);
        if (data[1] == value) return;
      end
      fail($sformatf("COMMITTED did not become %0d (%s)", value, what));
    endtask

    static task automatic decommit();
      decoder_change('0);
      reg_write(HDM_CTRL, 32'd0);
      commit_set = 1'b0;
      wait_committed(1'b0, "decommit");
      decoder_settled('0);
    endtask

    static task automatic commit(decoder_t decoder);
      decoder.committed = 1'b1;
      if (commit_set) decommit();
      program_decoder(decoder);
      decoder_change(decoder);
      reg_write(HDM_CTRL, 32'd1);
      commit_set = 1'b1;
      wait_committed(1'b1, "commit");
      decoder_settled(decoder);
    endtask

    // Resets are moved 50 ps off any clock edge, because a reset that falls on an edge races the flops.
    static task automatic step_off_edges();
      for (int step = 0; step < 20; step++) begin
        if ($realtime - core_edge_time >= 0.05 && $realtime - fabric_edge_time >= 0.05 &&
            core_edge_time + core_period / 2.0 - $realtime >= 0.05 &&
            fabric_edge_time + fabric_period / 2.0 - $realtime >= 0.05) break;
        #0.05;
      end
    endtask

    static task automatic assert_core_reset();
      step_off_edges();
      core_reset_level = 1'b0;
      core_reset_active = 1'b1;
      core_released = 1'b0;
      core_assert_cycle = cycle;
      core_assert_time = $realtime;
      reset_core_models();
      drive_core_idle();
    endtask

    static task automatic release_core_reset();
      step_off_edges();
      core_reset_level = 1'b1;
      core_released = 1'b1;
      core_release_cycle = cycle;
      core_release_time = $realtime;
    endtask

    static task automatic assert_fabric_reset();
      step_off_edges();
      fabric_reset_level = 1'b0;
      fabric_reset_active = 1'b1;
      fabric_released = 1'b0;
      fabric_assert_cycle = fabric_cycle;
      fabric_assert_time = $realtime;
      abort_ahb();
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      commit_set = 1'b0;
      expected_errors = '0;
      error_addresses.delete();
      errors_loose = 1'b1;
    endtask

    static task automatic release_fabric_reset();
      step_off_edges();
      fabric_reset_level = 1'b1;
      fabric_released = 1'b1;
      fabric_release_cycle = fabric_cycle;
      fabric_release_time = $realtime;
    endtask

    // the specified minimum length, 20 ns
    static task automatic pulse_core_reset();
      assert_core_reset();
      #20.0;
      release_core_reset();
    endtask

    static task automatic pulse_fabric_reset();
      assert_fabric_reset();
      #20.0;
      release_fabric_reset();
    endtask

    static task automatic pulse_both_resets();
      assert_core_reset();
      assert_fabric_reset();
      #20.0;
      release_core_reset();
      release_fabric_reset();
    endtask

    static task automatic wait_core_out_of_reset();
      while (core_reset_active) @(posedge core_clk);
    endtask

    // M2S credits are back once the link holds its full count
    static task automatic wait_credits();
      for (int count = 0; count < 400; count++) begin
        if (req_credits[0] == REQ_CREDITS && req_credits[1] == REQ_CREDITS && rwd_credits[0] == RWD_CREDITS &&
            rwd_credits[1] == RWD_CREDITS) return;
        @(posedge core_clk);
      end
      fail($sformatf("M2S credits not all returned: req %0d/%0d rwd %0d/%0d", req_credits[0], req_credits[1],
                     rwd_credits[0], rwd_credits[1]));
    endtask

    static function automatic logic idle();
      if (host.size() != 0) return 1'b0;
      for (int port = 0; port < 2; port++) begin
        if (req_queue[port].size() != 0 || rwd_queue[port].size() != 0 || rwd_second[port] || drs_open[port]) return 1'b0;
      end
      for (int member = 0; member < 4; member++) begin
        if (pending[member].size() != 0 || rsp_presenting[member] || rsp_beat1_due[member] || write_open[member]) return 1'b0;
      end
      return 1'b1;
    endfunction

    // everything answered, no member work left, all credits home
    static task automatic wait_quiet(string what, int limit = 20000);
      int count;
      count = 0;
      while (!idle()) begin
        @(posedge core_clk);
        count++;
        if (count > limit) begin
          fail($sformatf("%s: not drained after %0d cycles, %0d messages in flight", what, limit, host.size()));
          foreach (host[index]) begin
            $display("  in flight: port %0d tag %h rwd %0d opcode %h addr %h sent %0d", index[16], index[15:0],
                     host[index].msg.rwd, host[index].msg.opcode, host[index].msg.addr, host[index].sent);
          end
          finish_bench();
        end
      end
      core_cycles(40);
      for (int member = 0; member < 4; member++) begin
        if (write_open[member] || held_valid[member]) fail($sformatf("%s: member %0d request left hanging", what, member));
      end
      foreach (lines[key]) begin
        if (lines[key].member_reads != 0 || lines[key].member_done != 0 || lines[key].busy) begin
          fail($sformatf("%s: member %0d line %h has unmatched member reads", what, key[35:34], key[33:0]));
        end
      end
      if (!core_reset_active) wait_credits();
    endtask

    // error registers against the events seen, then cleared
    static task automatic check_errors(string what, output logic [31:0] status);
      logic [31:0] low;
      logic [31:0] high;
      logic [45:0] logged;
      logic listed;
      fabric_cycles(40);
      reg_read(ERR_STATUS, status);
      if (!errors_loose) begin
        if (status[4:0] != expected_errors) fail($sformatf("%s: ERR_STATUS %h, expected %h", what, status, expected_errors));
        if (status[31:5] != '0) fail($sformatf("%s: ERR_STATUS reserved bits set (%h)", what, status));
        if (status[2:0] != '0) begin
          reg_read(ERR_ADDR_LO, low);
          reg_read(ERR_ADDR_HI, high);
          logged = {high[13:0], low};
          listed = 1'b0;
          foreach (error_addresses[index]) if (error_addresses[index] == logged) listed = 1'b1;
          if (!listed) fail($sformatf("%s: ERR_ADDR %h is none of the %0d failing addresses", what, logged,
                                      error_addresses.size()));
          if (high[31:14] != '0) fail($sformatf("%s: ERR_ADDR_HI reserved bits set (%h)", what, high));
        end
      end
      reg_write(ERR_STATUS, 32'h1f);
      reg_expect(ERR_STATUS, 32'd0, 32'hffff_ffff, "ERR_STATUS after clearing");
      expected_errors = '0;
      error_addresses.delete();
      errors_loose = 1'b0;
    endtask

    static task automatic quiet_and_check(string what);
      logic [31:0] status;
      wait_quiet(what);
      check_errors(what, status);
    endtask

    // message builders
    static function automatic logic [15:0] new_tag(int port);
      logic [15:0] tag;
      do begin
        tag = {1'b0, tag_counter[port]};
        tag_counter[port] = tag_counter[port] == 15'h4fff ? 15'd0 : tag_counter[port] + 15'd1;
      end while (host.exists({1'(port), tag}));
      return tag;
    endfunction

    static function automatic message_t make_message(int port, logic rwd, logic [3:0] opcode, logic [45:0] addr);
      message_t msg;
      msg = '0;
      msg.rwd = rwd;
      msg.opcode = opcode;
      msg.addr = addr;
      msg.meta_field = 2'($urandom);
      msg.meta_value = 2'($urandom);
      msg.ld_id = 4'($urandom);
      if (!rwd && opcode == MEM_SPEC_RD) begin
        msg.tag = {4'h7, spec_counter[port]};
        spec_counter[port]++;
      end else begin
        msg.tag = new_tag(port);
      end
      if (rwd) msg.serial = serial_counter++;
      return msg;
    endfunction

    static function automatic void enqueue(int port, message_t msg);
      if (msg.rwd) rwd_queue[port].push_back(msg);
      else req_queue[port].push_back(msg);
    endfunction

    static function automatic logic [31:0] send_write(int port, logic [45:0] addr, logic poison = 1'b0, logic [31:0] not_before = 0,
                                               logic probe = 1'b0);
      message_t msg;
      msg = make_message(port, 1'b1, MEM_WR, addr);
      msg.poison = poison;
      msg.not_before = not_before;
      msg.probe = probe;
      enqueue(port, msg);
      return msg.serial;
    endfunction

    static function automatic logic [15:0] send_read(int port, logic [45:0] addr, logic [31:0] not_before = 0, logic probe = 1'b0,
                                              logic expect_set = 1'b0, logic [31:0] expect_word = 0);
      message_t msg;
      msg = make_message(port, 1'b0, $urandom_range(1, 0) != 0 ? MEM_RD : MEM_RD_DATA, addr);
      msg.not_before = not_before;
      msg.probe = probe;
      msg.expect_set = expect_set;
      msg.expect_word = expect_word;
      enqueue(port, msg);
      return msg.tag;
    endfunction

    // host line of a device line address under the decoder now committed
    static function automatic logic [45:0] hpa_of(logic [33:0] dpa);
      return 46'(dpa) + {decoder_now.base, 22'd0};
    endfunction

    static function automatic decoder_t make_decoder(logic [23:0] base, logic [12:0] size, logic [1:0] ways, logic [2:0] granularity,
                                              logic [7:0] targets);
      decoder_t decoder;
      decoder.committed = 1'b1;
      decoder.base = base;
      decoder.size = size;
      decoder.ways = ways;
      decoder.granularity = granularity;
      decoder.targets = targets;
      return decoder;
    endfunction

    static function automatic void members_plain();
      for (int member = 0; member < 4; member++) begin
        ready_pct[member] = 100;
        hold_member[member] = 1'b0;
      end
      latency_min = 1;
      latency_max = 8;
      gap_pct = 0;
      error_pct = 0;
      in_order = 1'b0;
      send_gap_pct = 0;
      s2m_target = '{8, 8};
      ndr_target = '{-1, -1};
      drs_target = '{-1, -1};
      drs_period = '{0, 0};
      hold_key.delete();
    endfunction

    // registers, field masks, ERROR responses and back-to-back transfers
    static task automatic test_registers();
      logic [31:0] data;
      int ids [10];
      result_t result;
      reg_read(BRG_ID, data);
      if (data[31:8] != 24'h425201) fail($sformatf("BRG_ID reads %h", data));
      if (data[7:0] < 8'd6 || data[7:0] > 8'd8) fail($sformatf("BRG_ID bank count %0d outside 6 to 8", data[7:0]));
      else num_banks = int'(data[7:0]);

      // values after reset
      reg_expect(HDM_CTRL, 32'd0, 32'hffff_ffff, "HDM_CTRL after reset");
      reg_expect(HDM_BASE, 32'd0, 32'hffff_ffff, "HDM_BASE after reset");
      reg_expect(HDM_SIZE, 32'd0, 32'hffff_ffff, "HDM_SIZE after reset");
      reg_expect(HDM_INTERLEAVE, 32'd0, 32'hffff_ffff, "HDM_INTERLEAVE after reset");
      reg_expect(HDM_TARGET, 32'd0, 32'hffff_ffff, "HDM_TARGET after reset");
      reg_expect(ERR_STATUS, 32'd0, 32'hffff_ffff, "ERR_STATUS after reset");

      // field widths and stored codes
      reg_write(HDM_BASE, 32'hffff_ffff);
      reg_expect(HDM_BASE, 32'h00ff_ffff, 32'hffff_ffff, "HDM_BASE field");
      reg_write(HDM_SIZE, 32'hffff_ffff);
      reg_expect(HDM_SIZE, 32'h0000_1fff, 32'hffff_ffff, "HDM_SIZE field");
      reg_write(HDM_INTERLEAVE, 32'hffff_ffff);
      reg_expect(HDM_INTERLEAVE, 32'h0000_0062, 32'hffff_ffff, "HDM_INTERLEAVE codes 3 and 7");
      reg_write(HDM_INTERLEAVE, 32'h0000_0031);
      reg_expect(HDM_INTERLEAVE, 32'h0000_0031, 32'hffff_ffff, "HDM_INTERLEAVE field");
      reg_write(HDM_TARGET, 32'h1234_5678);
      reg_expect(HDM_TARGET, 32'h0000_1230, 32'hffff_ffff, "HDM_TARGET field");
      reg_write(HDM_CTRL, 32'h0000_0002);
      reg_expect(HDM_CTRL, 32'd0, 32'hffff_ffff, "HDM_CTRL with COMMITTED written");
      reg_write(ERR_STATUS, 32'hffff_ffff);
      reg_expect(ERR_STATUS, 32'd0, 32'hffff_ffff, "ERR_STATUS after W1C of nothing");

      // unmapped offsets, sizes other than word, misaligned words
      ahb_error(ahb_issue(1'b0, 12'h004, '0), "read of unmapped 004");
      ahb_error(ahb_issue(1'b1, 12'h024, 32'hffff_ffff), "write of unmapped 024");
      ahb_error(ahb_issue(1'b0, 12'hffc, '0), "read of unmapped ffc");
      ahb_error(ahb_issue(1'b1, 12'h3f0, 32'h1), "write of unmapped 3f0");
      ahb_error(ahb_issue(1'b0, BRG_ID, '0, 3'd0), "byte read of BRG_ID");
      ahb_error(ahb_issue(1'b1, HDM_BASE, 32'h0, 3'd1), "halfword write of HDM_BASE");
      ahb_error(ahb_issue(1'b1, 12'h016, 32'h0), "misaligned write at 016");
      reg_expect(HDM_BASE, 32'h00ff_ffff, 32'hffff_ffff, "HDM_BASE after refused writes");

      // back to back, read after write, an ERROR in the middle
      ids[0] = ahb_issue(1'b1, HDM_BASE, 32'h0012_3456);
      ids[1] = ahb_issue(1'b0, HDM_BASE, '0);
      ids[2] = ahb_issue(1'b1, HDM_SIZE, 32'h0000_0777);
      ids[3] = ahb_issue(1'b0, HDM_SIZE, '0);
      ids[4] = ahb_issue(1'b0, HDM_BASE, '0);
      ids[5] = ahb_issue(1'b0, HDM_INTERLEAVE, '0);
      ids[6] = ahb_issue(1'b0, 12'h008, '0);
      ids[7] = ahb_issue(1'b0, HDM_TARGET, '0);
      ids[8] = ahb_issue(1'b1, HDM_TARGET, 32'h0000_2103);
      ids[9] = ahb_issue(1'b0, HDM_TARGET, '0);
      ahb_okay(ids[0], "back-to-back write BASE", data);
      ahb_okay(ids[1], "read BASE after write", data);
      if (data != 32'h0012_3456) fail($sformatf("read after write of HDM_BASE returns %h", data));
      ahb_okay(ids[2], "back-to-back write SIZE", data);
      ahb_okay(ids[3], "read SIZE after write", data);
      if (data != 32'h0000_0777) fail($sformatf("read after write of HDM_SIZE returns %h", data));
      ahb_okay(ids[4], "back-to-back read BASE", data);
      if (data != 32'h0012_3456) fail($sformatf("back-to-back read of HDM_BASE returns %h", data));
      ahb_okay(ids[5], "back-to-back read INTERLEAVE", data);
      if (data != 32'h0000_0031) fail($sformatf("back-to-back read of HDM_INTERLEAVE returns %h", data));
      ahb_error(ids[6], "back-to-back read of unmapped 008");
      ahb_okay(ids[7], "read TARGET after ERROR", data);
      if (data != 32'h0000_1230) fail($sformatf("read of HDM_TARGET after ERROR returns %h", data));
      ahb_okay(ids[8], "write TARGET", data);
      ahb_okay(ids[9], "read TARGET after write", data);
      if (data != 32'h0000_2103) fail($sformatf("read after write of HDM_TARGET returns %h", data));
      program_decoder('0);
    endtask

    static task automatic test_sequence();
      decoder_t decoder;
      logic [31:0] status;
      logic [31:0] low;
      logic [31:0] high;
      for (int index = 0; index < 64; index++) sequence_rows[index] = {4'hd, 172'd0};
      $readmemh("tests/cases/sequence.hex", sequence_rows);
      if (sequence_rows[0][175:172] != 4'hf) begin
        fail("tests/cases/sequence.hex missing or without its decoder row");
        return;
      end
      decoder = decoder_of(32'(sequence_rows[0][159:112]), 32'(sequence_rows[0][111:96]), sequence_rows[0][95:64],
                           sequence_rows[0][39:8], 1'b1);
      commit(decoder);
      check_errors("sequence start", status);
      for (int index = 1; index < 64; index++) begin
        logic [175:0] row;
        int port;
        message_t msg;
        route_t path;
        logic [16:0] key;
        row = sequence_rows[index];
        if (row[175:172] == 4'he) begin
          wait_quiet("sequence end");
          fabric_cycles(40);
          reg_read(ERR_STATUS, status);
          if (status[7:0] != row[7:0]) fail($sformatf("sequence: ERR_STATUS %h, model %h", status, row[7:0]));
          reg_read(ERR_ADDR_LO, low);
          reg_read(ERR_ADDR_HI, high);
          if ({high[13:0], low} != row[157:112]) fail($sformatf("sequence: ERR_ADDR %h, model %h", {high[13:0], low},
                                                                   row[157:112]));
          check_errors("sequence", status);
          return;
        end
        if (row[175:172] > 4'h1) begin
          fail($sformatf("tests/cases/sequence.hex row %0d unreadable", index));
          return;
        end
        port = int'(row[168]);
        msg = make_message(port, row[172], row[167:164], row[157:112]);
        if (msg.tag[15:12] != 4'h7) msg.tag = 16'h5000 | row[111:96];
        msg.poison = row[160];
        if (msg.rwd) msg.serial = row[95:64];
        path = route(decoder_now, msg.addr);
        if (row[48] && (path.member != row[45:44] || path.line != row[41:8])) begin
          fail($sformatf("bench decode of %h differs from the reference model", msg.addr));
        end
        key = {1'(port), msg.tag};
        enqueue(port, msg);
        wait_quiet($sformatf("sequence row %0d", index));
        if (row[63:60] == 4'(KIND_NONE)) begin
          if (responses.exists(key)) fail($sformatf("sequence row %0d: response to a message that gets none", index));
        end else if (!responses.exists(key)) begin
          fail($sformatf("sequence row %0d: no response", index));
        end else begin
          logged_t seen;
          seen = responses[key];
          if (32'(seen.kind) != 32'(row[63:60])) fail($sformatf("sequence row %0d: response kind %0d, model %0d", index,
                                                               seen.kind, row[63:60]));
          if (row[63:60] == 4'(KIND_DRS) && (seen.poison != row[56] || seen.zero != row[52] || seen.word != row[95:64])) begin
            fail($sformatf("sequence row %0d: DRS poison %0d zero %0d word %h, model %0d %0d %h", index, seen.poison,
                           seen.zero, seen.word, row[56], row[52], row[95:64]));
          end
        end
      end
      fail("tests/cases/sequence.hex has no end row");
    endtask

    static task automatic test_opcodes();
      logic [31:0] status;
      for (int index = 0; index < 32; index++) opcode_rows[index] = '1;
      $readmemh("tests/cases/opcodes.hex", opcode_rows);
      commit(make_decoder(24'h20, 13'd8, 2'd2, 3'd0, 8'b00_01_10_11));
      for (int index = 0; index < 32; index++) begin
        logic [23:0] row;
        logic rwd;
        int kind;
        int error_bit;
        message_t msg;
        int unsigned requests_before;
        logic [16:0] key;
        row = opcode_rows[index];
        if (row[23:20] > 4'h1) begin
          fail($sformatf("tests/cases/opcodes.hex row %0d unreadable", index));
          return;
        end
        rwd = row[20];
        kind = rwd ? KIND_NDR : req_kind(row[19:16]);
        error_bit = rwd ? rwd_error(row[19:16], 1'b1) : req_error(row[19:16], 1'b1);
        if (kind != int'(row[15:12]) || (error_bit < 0 ? 8'd0 : 8'(1 << error_bit)) != row[7:0]) begin
          fail($sformatf("bench opcode table differs from the reference model at channel %0d opcode %h", rwd, row[19:16]));
        end
        msg = make_message(index & 1, rwd, row[19:16], hpa_of(34'(1000 + 3 * index)));
        key = {1'(index & 1), msg.tag};
        requests_before = member_requests;
        enqueue(index & 1, msg);
        wait_quiet($sformatf("opcode %0d/%h", rwd, row[19:16]));
        if ((member_requests != requests_before) != row[8]) fail($sformatf("channel %0d opcode %h: member access %0d, expected %0d",
                                                                  rwd, row[19:16], member_requests != requests_before, row[8]));
        if (kind == KIND_NONE && responses.exists(key)) fail($sformatf("opcode %h answered, expected no response", row[19:16]));
        if (kind != KIND_NONE && !responses.exists(key)) fail($sformatf("channel %0d opcode %h not answered", rwd, row[19:16]));
        check_errors($sformatf("channel %0d opcode %h", rwd, row[19:16]), status);
        if (status[7:0] != row[7:0]) fail($sformatf("channel %0d opcode %h: ERR_STATUS %h, model %h", rwd, row[19:16],
                                                   status[7:0], row[7:0]));
      end
    endtask

    static task automatic test_decode();
      int first;
      int last;
      int groups;
      logic [31:0] status;
      for (int index = 0; index < 512; index++) decode_rows[index] = '1;
      $readmemh("tests/cases/decode.hex", decode_rows);
      if (decode_rows[0] == '1) begin
        fail("tests/cases/decode.hex missing");
        return;
      end
      first = 0;
      groups = 0;
      while (first < 512 && decode_rows[first] != '1) begin
        decoder_t decoder;
        logic [31:0] serials [logic [45:0]];
        logic [31:0] row_serial [int];
        logic [15:0] row_tag [int];
        last = first;
        while (last + 1 < 512 && decode_rows[last + 1] != '1 && decode_rows[last + 1][187:128] == decode_rows[first][187:128]) last++;
        decoder.committed = decode_rows[first][184];
        decoder.base = decode_rows[first][183:160];
        decoder.size = decode_rows[first][156:144];
        decoder.ways = decode_rows[first][141:140];
        decoder.granularity = decode_rows[first][138:136];
        decoder.targets = decode_rows[first][135:128];
        if (decoder.committed) begin
          commit(decoder);
        end else begin
          if (commit_set) decommit();
          program_decoder(decoder);
        end

        // writes, then reads of the same lines
        for (int index = first; index <= last; index++) begin
          logic [187:0] row;
          route_t path;
          row = decode_rows[index];
          path = route(decoder, row[125:80]);
          if (path.hit != row[76] || (path.hit && (path.member != row[73:72] || path.line != row[69:36] ||
                                                   path.dpa != row[33:0]))) begin
            fail($sformatf("bench decode of %h differs from the reference model", row[125:80]));
          end
          row_serial[index] = send_write(index & 1, row[125:80]);
          serials[row[125:80]] = row_serial[index];
        end
        wait_quiet("decode writes");
        for (int index = first; index <= last; index++) begin
          logic [187:0] row;
          write_t record;
          row = decode_rows[index];
          record = writes[row_serial[index]];
          if (row[76] && (record.version == 0 || record.key != {row[73:72], row[69:36]})) begin
            fail($sformatf("write to %h did not reach member %0d line %h", row[125:80], row[73:72], row[69:36]));
          end
          if (!row[76] && record.beats != 0) fail($sformatf("write to unmapped %h reached a member", row[125:80]));
          row_tag[index] = send_read(index & 1, row[125:80], 0, 1'b0, row[76], serials[row[125:80]]);
        end
        wait_quiet("decode reads");
        for (int index = first; index <= last; index++) begin
          logged_t seen;
          seen = responses[{1'(index & 1), row_tag[index]}];
          if (!decode_rows[index][76] && (!seen.poison || !seen.zero)) begin
            fail($sformatf("read of unmapped %h: poison %0d zero data %0d", decode_rows[index][125:80], seen.poison, seen.zero));
          end
        end
        check_errors("decode", status);
        groups++;
        first = last + 1;
      end
      if (groups < 20) fail($sformatf("tests/cases/decode.hex gave only %0d decoder settings", groups));
    endtask

    // credit registers and zero S2M credits
    static task automatic test_credits();
      logic [31:0] data;
      commit(make_decoder(24'h3, 13'd2, 2'd1, 3'd1, 8'b00_01_10_11));
      wait_quiet("credits");
      fabric_cycles(30);
      for (int port = 0; port < 2; port++) begin
        reg_read(port == 0 ? CREDIT_P0 : CREDIT_P1, data);
        if (data[7:0] != 8'(ndr_held[port]) || data[15:8] != 8'(drs_held[port]) || data[20:16] != 5'(REQ_CREDITS) ||
            data[28:24] != 5'(RWD_CREDITS)) begin
          fail($sformatf("CREDIT_P%0d reads %h, expected NDR %0d DRS %0d Req %0d RwD %0d", port, data, ndr_held[port],
                         drs_held[port], REQ_CREDITS, RWD_CREDITS));
        end
      end

      // with no S2M credits left, responses must wait
      s2m_target = '{0, 0};
      for (int index = 0; index < 12; index++) begin
        for (int port = 0; port < 2; port++) begin
          logic [15:0] unused;
          unused = send_read(port, hpa_of(34'(2000 + 40 * index + port)));
          enqueue(port, make_message(port, 1'b0, MEM_INV, hpa_of(34'(3000 + 40 * index + port))));
        end
      end
      core_cycles(400);
      if (ndr_held[0] != 0 || drs_held[0] != 0 || ndr_held[1] != 0 || drs_held[1] != 0) fail("S2M credits not used up");
      if (host.size() == 0) fail("every response went out with no S2M credits left");
      fabric_cycles(30);
      for (int port = 0; port < 2; port++) begin
        reg_read(port == 0 ? CREDIT_P0 : CREDIT_P1, data);
        if (data[15:0] != 16'd0) fail($sformatf("CREDIT_P%0d reads %h with no S2M credits held", port, data));
      end
      s2m_target = '{8, 8};
      quiet_and_check("zero S2M credits");
    endtask

    // member errors and stored poison
    static task automatic test_member_errors();
      logic [31:0] serial;
      logic [15:0] tag;
      error_pct = 100;
      tag = send_read(0, hpa_of(34'd5000));
      serial = send_write(1, hpa_of(34'd5001));
      wait_quiet("member errors");
      if (!responses[{1'b0, tag}].poison) fail("read with member rsp_error returned without poison");
      error_pct = 0;
      quiet_and_check("member errors");
      serial = send_write(0, hpa_of(34'd5002), 1'b1);
      wait_quiet("poisoned write");
      tag = send_read(1, hpa_of(34'd5002), 0, 1'b0, 1'b1, serial);
      wait_quiet("read of poisoned line");
      if (!responses[{1'b1, tag}].poison) fail("read of a line written with poison returned without poison");
      serial = send_write(0, hpa_of(34'd5002));
      wait_quiet("clean write");
      tag = send_read(1, hpa_of(34'd5002), 0, 1'b0, 1'b1, serial);
      wait_quiet("read of clean line");
      if (responses[{1'b1, tag}].poison) fail("read of a rewritten line still poisoned");
      quiet_and_check("stored poison");
    endtask

    static task automatic test_directed();
      test_registers();
      test_sequence();
      test_opcodes();
      test_decode();
      test_credits();
      test_member_errors();
    endtask

    static function automatic void make_hot_lines(int count);
      int banks [3];
      int sets [2];
      hot_lines.delete();
      foreach (banks[index]) banks[index] = int'($urandom_range(7, 0));
      foreach (sets[index]) sets[index] = int'($urandom_range(63, 0));
      for (int index = 0; index < count; index++) begin
        hot_lines.push_back(34'(banks[$urandom_range(2, 0)] + 8 * sets[$urandom_range(1, 0)] + 512 * $urandom_range(3, 0)));
      end
    endfunction

    static function automatic logic [45:0] pick_addr();
      int choice;
      logic [33:0] span;
      choice = random_pct();
      span = {decoder_now.size, 22'd0};
      if (span > 34'h10_0000) span = 34'h10_0000;
      if (choice < 55 && hot_lines.size() != 0) return hpa_of(hot_lines[$urandom_range(hot_lines.size() - 1, 0)]);
      if (choice < 94 && span != 0) return hpa_of(34'($urandom_range(32'(span) - 1, 0)));
      if (decoder_now.base != 0 && choice[0]) return {decoder_now.base, 22'd0} - 46'($urandom_range(64, 1));
      return {decoder_now.base + 24'(decoder_now.size), 22'd0} + 46'($urandom_range(64, 0));
    endfunction

    static function automatic message_t random_message(int port);
      int choice;
      message_t msg;
      logic [3:0] unsupported [5];
      unsupported = '{4'h3, 4'h4, 4'h5, 4'hc, 4'hf};
      choice = random_pct();
      if (choice < 45) begin
        msg = make_message(port, 1'b0, choice[0] ? MEM_RD : MEM_RD_DATA, pick_addr());
      end else if (choice < 86) begin
        msg = make_message(port, 1'b1, MEM_WR, pick_addr());
        msg.poison = random_pct() < 5;
      end else if (choice < 92) begin
        msg = make_message(port, 1'b0, choice[0] ? MEM_INV : (choice[1] ? MEM_INV_NT : MEM_CLN_EVCT), pick_addr());
      end else if (choice < 94) begin
        msg = make_message(port, 1'b0, MEM_SPEC_RD, pick_addr());
      end else if (choice < 97) begin
        msg = make_message(port, 1'b0, unsupported[$urandom_range(4, 0)], pick_addr());
      end else begin
        msg = make_message(port, 1'b1, 4'($urandom_range(15, 2)), pick_addr());
      end
      return msg;
    endfunction

    static task automatic random_traffic(int count, int starve_at = -1);
      int sent;
      sent = 0;
      while (sent < count) begin
        for (int port = 0; port < 2; port++) begin
          if (req_queue[port].size() + rwd_queue[port].size() < 4 && sent < count) begin
            enqueue(port, random_message(port));
            sent++;
            if (sent == starve_at) begin
              int saved0;
              int saved1;
              saved0 = s2m_target[0];
              saved1 = s2m_target[1];
              s2m_target = '{0, 0};
              core_cycles(150);
              s2m_target = '{saved0, saved1};
            end
          end
        end
        core_cycles(1);
      end
    endtask

    static function automatic decoder_t random_decoder();
      logic [7:0] targets;
      int order [4];
      order = '{0, 1, 2, 3};
      order.shuffle();
      targets = {2'(order[3]), 2'(order[2]), 2'(order[1]), 2'(order[0])};
      return make_decoder(24'($urandom_range(1023, 0)), 13'($urandom_range(32, 1)), 2'($urandom_range(2, 0)),
                          3'($urandom_range(6, 0)), targets);
    endfunction

    static function automatic void members_random();
      for (int member = 0; member < 4; member++) ready_pct[member] = int'($urandom_range(100, 35));
      latency_min = int'($urandom_range(4, 0));
      latency_max = latency_min + int'($urandom_range(40, 0));
      gap_pct = int'($urandom_range(30, 0));
      error_pct = int'($urandom_range(3, 0));
      in_order = random_pct() < 20;
      send_gap_pct = int'($urandom_range(40, 0));
      s2m_target[0] = int'($urandom_range(12, 1));
      s2m_target[1] = int'($urandom_range(12, 1));
    endfunction

    static task automatic test_random();
      for (int epoch = 0; epoch < 3; epoch++) begin
        decoder_t decoder;
        decoder = random_decoder();
        members_plain();
        commit(decoder);
        members_random();
        make_hot_lines(24);
        random_traffic(700, 300);
        quiet_and_check($sformatf("random epoch %0d", epoch));
      end
    endtask

    // design review cases
    static task automatic wait_until(int unsigned when);
      while (cycle < when) @(posedge core_clk);
    endtask

    static task automatic wait_member_has(key_t key, string what);
      for (int count = 0; count < 2000; count++) begin
        // Read the line only inside the exists test. Under && the simulator reads it first anyway, and that read
        // inserts an empty line, which the member model would later return as data.
        if (lines.exists(key)) begin
          if (lines[key].busy) return;
        end
        @(posedge core_clk);
      end
      fail($sformatf("%s: member never received line %h", what, key[33:0]));
    endtask

    static function automatic key_t key_at(logic [45:0] addr);
      return key_of(route(decoder_now, addr));
    endfunction

    // W, W, W, R from one port to one line
    static task automatic test_dr1();
      commit(make_decoder(24'h1, 13'd16, 2'd2, 3'd0, 8'b11_10_01_00));
      for (int variant = 0; variant < 8; variant++) begin
        logic [45:0] addr;
        logic [31:0] serial;
        logic [31:0] unused;
        logic [15:0] tag;
        int unsigned start;
        members_plain();
        if (variant < 4) begin
          latency_min = 20;
          latency_max = 30;
        end else begin
          for (int member = 0; member < 4; member++) ready_pct[member] = 40;
        end
        addr = hpa_of(34'(7000 + 64 * variant));
        start = cycle + 4;
        unused = send_write(0, addr, 1'b0, start);
        unused = send_write(0, addr, 1'b0, start);
        serial = send_write(0, addr, 1'b0, start);
        tag = send_read(0, addr, start + 5 + 32'(variant % 4), 1'b0, 1'b1, serial);
        wait_quiet("DR1");
      end
      members_plain();
    endtask

    // a completion in every cycle around a same-line lookup from the other port
    static task automatic test_dr2();
      commit(make_decoder(24'h2, 13'd4, 2'd0, 3'd0, 8'd0));
      latency_min = 1;
      latency_max = 2;
      for (int offset = 0; offset < 16; offset++) begin
        logic [45:0] addr;
        logic [31:0] serial;
        logic [15:0] tag;
        key_t key;
        int unsigned start;
        addr = hpa_of(34'(9000 + 8 * offset));
        key = key_at(addr);
        hold_key[key] = 1'b1;
        serial = send_write(0, addr);
        wait_member_has(key, "DR2");
        core_cycles(3);
        start = cycle;
        tag = send_read(1, addr, start + 32'(offset), 1'b0, 1'b1, serial);
        wait_until(start + 8);
        hold_key.delete(key);
        wait_quiet("DR2");
      end
    endtask

    // one member takes every issue while wakeups and both ports compete
    static task automatic test_dr3();
      // one way, then four ways with every line on way 0
      for (int variant = 0; variant < 2; variant++) begin
        int stride;
        commit(make_decoder(24'h2, 13'd4, variant == 0 ? 2'd0 : 2'd2, 3'd0, 8'b11_10_01_00));
        latency_min = 2;
        latency_max = 6;
        stride = variant == 0 ? 1 : 16;
        for (int index = 0; index < 48; index++) begin
          logic [31:0] unused;
          logic [15:0] tag;
          unused = send_write(0, hpa_of(34'(11008 + stride * index)));
          tag = send_read(0, hpa_of(34'(11008 + stride * index)));
          tag = send_read(1, hpa_of(34'(11008 + stride * index)));
          tag = send_read(1, hpa_of(34'(13008 + stride * index)));
        end
        wait_quiet("DR3");
      end
    endtask

    // same-set pair, then at once another request to that bank
    static task automatic test_dr4();
      commit(make_decoder(24'h2, 13'd4, 2'd0, 3'd0, 8'd0));
      for (int variant = 0; variant < 12; variant++) begin
        logic [33:0] base;
        int unsigned start;
        message_t msg;
        base = 34'(15000 + 4096 * variant);
        start = cycle + 6;
        for (int port = 0; port < 2; port++) begin
          msg = make_message(port, variant[0], variant[0] ? MEM_WR : MEM_RD, hpa_of(base + 34'(512 * port)));
          msg.not_before = start;
          enqueue(port, msg);
          msg = make_message(port, variant[1], variant[1] ? MEM_WR : MEM_RD, hpa_of(base + 34'(8 + 8 * port)));
          msg.not_before = start + 32'(variant / 4);
          enqueue(port, msg);
          msg = make_message(port, 1'b0, MEM_RD, hpa_of(base + 34'(512 * port)));
          msg.not_before = start + 32'(variant / 4);
          enqueue(port, msg);
        end
        wait_quiet("DR4");
      end
    endtask

    // more than 64 writes to unmapped addresses, then normal work
    static task automatic test_dr8();
      logic [31:0] unused;
      if (commit_set) decommit();
      for (int index = 0; index < 80; index++) begin
        unused = send_write(0, 46'($urandom));
        unused = send_write(1, 46'($urandom));
      end
      wait_quiet("DR8 unmapped writes");
      commit(make_decoder(24'h5, 13'd2, 2'd1, 3'd2, 8'b00_01_10_11));
      for (int index = 0; index < 40; index++) begin
        logic [31:0] serial;
        logic [15:0] tag;
        serial = send_write(index & 1, hpa_of(34'(100 * index)));
        tag = send_read(index & 1, hpa_of(34'(100 * index)));
      end
      quiet_and_check("DR8");
    endtask

    // two error events in consecutive cycles
    static task automatic test_dr9_events();
      logic [31:0] status;
      logic [31:0] low;
      logic [31:0] high;
      logic [45:0] first_addr;
      commit(make_decoder(24'h10, 13'd2, 2'd0, 3'd0, 8'd0));
      check_errors("DR9 start", status);
      for (int variant = 0; variant < 3; variant++) begin
        int unsigned start;
        message_t msg;
        start = cycle + 6;
        first_addr = {24'h20, 22'(variant * 77)};
        msg = make_message(0, 1'b0, MEM_RD, first_addr);
        msg.not_before = start;
        enqueue(0, msg);
        msg = make_message(variant == 1 ? 1 : 0, variant != 0, variant != 0 ? MEM_WR : MEM_RD, first_addr + 46'd5);
        msg.not_before = variant == 1 ? start : start + 1;
        enqueue(variant == 1 ? 1 : 0, msg);
        wait_quiet("DR9");
        fabric_cycles(40);
        reg_read(ERR_STATUS, status);
        if (status[4:0] != (variant == 0 ? 5'b00001 : 5'b00011)) fail($sformatf("DR9 variant %0d: ERR_STATUS %h", variant, status));
        if (variant != 1) begin
          reg_read(ERR_ADDR_LO, low);
          reg_read(ERR_ADDR_HI, high);
          if ({high[13:0], low} != first_addr) fail($sformatf("DR9 variant %0d: ERR_ADDR %h, first failing address %h",
                                                              variant, {high[13:0], low}, first_addr));
        end
        check_errors("DR9", status);
      end
    endtask

    // a freed entry reused before its completion reads the payload
    static task automatic test_issue1();
      commit(make_decoder(24'h2, 13'd4, 2'd0, 3'd0, 8'd0));
      latency_min = 1;
      latency_max = 2;
      for (int variant = 0; variant < 10; variant++) begin
        logic [33:0] base;
        key_t key_x;
        key_t key_y;
        logic [15:0] tag;
        int unsigned start;
        base = 34'(4096 * (variant + 1));
        key_x = key_at(hpa_of(base));
        key_y = key_at(hpa_of(base + 34'd512));
        hold_key[key_x] = 1'b1;
        hold_key[key_y] = 1'b1;
        tag = send_read(0, hpa_of(base));
        tag = send_read(1, hpa_of(base + 34'd512));
        wait_member_has(key_x, "issue 1");
        wait_member_has(key_y, "issue 1");
        start = cycle + 12;
        tag = send_read(0, hpa_of(base + 34'd8), start + 32'(variant) - 5);
        tag = send_read(1, hpa_of(base + 34'd1024), start + 32'(variant) - 4);
        tag = send_read(0, hpa_of(base + 34'd1536), start + 32'(variant) - 3);
        wait_until(start);
        hold_key.delete(key_x);
        core_cycles(30);
        hold_key.delete(key_y);
        wait_quiet("issue 1");
      end
    endtask

    // one port streaming to one set must not starve the other
    static task automatic test_issue3();
      int unsigned enqueued;
      logic [15:0] tags0 [3];
      logic [15:0] tags1 [40];
      commit(make_decoder(24'h2, 13'd4, 2'd0, 3'd0, 8'd0));
      latency_min = 8;
      latency_max = 12;
      for (int index = 0; index < 40; index++) tags1[index] = send_read(1, hpa_of(34'(20000 + 512 * index)));
      core_cycles(12);
      enqueued = cycle;
      for (int index = 0; index < 3; index++) tags0[index] = send_read(0, hpa_of(34'(20000 + 512 * (100 + index))));
      wait_quiet("issue 3");
      for (int index = 0; index < 3; index++) begin
        int overtaken;
        int unsigned done;
        done = responses[{1'b0, tags0[index]}].at;
        overtaken = 0;
        foreach (tags1[other]) begin
          logged_t seen;
          seen = responses[{1'b1, tags1[other]}];
          if (seen.at > enqueued && seen.at < done) overtaken++;
        end
        if (overtaken > 12) fail($sformatf("issue 3: port 0 read %0d waited for %0d port 1 reads to the same set", index, overtaken));
      end
    endtask

    // a poisoned write that waits behind a read keeps its poison
    static task automatic test_issue4();
      logic [45:0] addr;
      key_t key;
      logic [31:0] serial;
      logic [31:0] first;
      logic [15:0] tag;
      commit(make_decoder(24'h2, 13'd4, 2'd0, 3'd0, 8'd0));
      for (int variant = 0; variant < 2; variant++) begin
        addr = hpa_of(34'(30000 + 64 * variant));
        key = key_at(addr);
        hold_key[key] = 1'b1;
        if (variant == 0) tag = send_read(0, addr);
        else first = send_write(0, addr);
        wait_member_has(key, "issue 4");
        serial = send_write(1, addr, 1'b1);
        core_cycles(30);
        hold_key.delete(key);
        wait_quiet("issue 4");
        if (!writes[serial].beats[1]) fail("issue 4: waiting poisoned write never reached the member");
        tag = send_read(0, addr, 0, 1'b0, 1'b1, serial);
        wait_quiet("issue 4 read back");
        if (!responses[{1'b0, tag}].poison) fail("issue 4: read after a waiting poisoned write returned without poison");
      end
      quiet_and_check("issue 4");
    endtask

    // issue latency of a probed request, -1 if it never reached a member
    static function automatic int latency_at(logic [45:0] addr);
      key_t key;
      key = key_at(addr);
      if (!probe_latency.exists(key)) return -1;
      return probe_latency[key];
    endfunction

    static function automatic message_t probed(int port, logic write, logic [45:0] addr, logic [31:0] not_before);
      message_t msg;
      msg = make_message(port, write, write ? MEM_WR : MEM_RD, addr);
      msg.not_before = not_before;
      msg.probe = 1'b1;
      return msg;
    endfunction

    // same-set pairs and bank conflicts in every bank, timed at the members
    static task automatic test_bank_pairs();
      int lone [2];
      int loser;
      // Four ways at 16 KB put DPA bit 9 into the way, so two lines of one set go to different members.
      commit(make_decoder(24'h2, 13'd4, 2'd2, 3'd6, 8'b11_10_01_00));
      latency_min = 1;
      latency_max = 3;
      for (int write = 0; write < 2; write++) begin
        enqueue(write, probed(write, 1'(write), hpa_of(34'd600 + 34'(write)), 0));
        wait_quiet("lone request");
        lone[write] = latency_at(hpa_of(34'd600 + 34'(write)));
        if (lone[write] < 0 || lone[write] > 5 + write) fail($sformatf("lone %s issued after %0d cycles", write ? "write" : "read",
                                                                       lone[write]));
      end

      for (int bank = 0; bank < 8; bank++) begin
        loser = -1;
        // same-set pairs follow conflicts won by either port, so both ports allocate second
        for (int variant = 0; variant < 12; variant++) begin
          logic [33:0] dpa [3];
          logic write [3];
          int latency [3];
          int expected [3];
          int unsigned start;
          logic same_set;
          same_set = !(variant == 3 || variant == 5 || variant == 8 || variant == 10);
          dpa[0] = 34'(bank + 8 * (3 + 4 * variant + bank) + 2048 * (bank + 1));
          dpa[1] = same_set ? dpa[0] + 34'd512 : dpa[0] + 34'd8 + 34'd512;
          dpa[2] = dpa[0] + 34'd16 + 34'd1024;
          write[0] = variant == 1 || variant == 5 || variant == 8 || variant == 9;
          write[1] = variant == 1 || variant == 2 || variant == 5;
          write[2] = 1'b0;
          start = cycle + 4;
          for (int port = 0; port < 2; port++) enqueue(port, probed(port, write[port], hpa_of(dpa[port]), start));
          if (variant == 7) enqueue(0, probed(0, 1'b0, hpa_of(dpa[2]), start + 1));
          wait_quiet("bank pair");
          for (int index = 0; index < 3; index++) begin
            latency[index] = latency_at(hpa_of(dpa[index]));
            expected[index] = lone[int'(write[index])];
          end

          // a conflict delays exactly one port by one cycle, and the loser goes first next time
          if (!same_set) begin
            int late;
            late = latency[0] == expected[0] + 1 ? 0 : 1;
            if (loser >= 0 && late == loser) fail($sformatf("bank %0d conflict: port %0d lost again after losing the previous one",
                                                             bank, loser));
            loser = late;
            expected[late]++;
          end
          for (int index = 0; index < (variant == 7 ? 3 : 2); index++) begin
            // the request right behind a same-set pair waits out the deferred payload write
            if (index == 2) expected[index]++;
            if (latency[index] != expected[index]) begin
              fail($sformatf("bank %0d %s case %0d: request %0d (%s) issued after %0d cycles, expected %0d", bank,
                             same_set ? "same-set" : "conflict", variant, index, write[index] ? "write" : "read",
                             latency[index], expected[index]));
            end
          end
        end
      end
      quiet_and_check("bank pairs");
    endtask

    // a waiter in every set of every bank, behind a head in either way
    static task automatic test_bank_waiters();
      logic [45:0] first [512];
      logic [45:0] second [512];
      logic [31:0] serial [512];
      logic [15:0] tag [512];
      int issued;
      commit(make_decoder(24'h2, 13'd4, 2'd2, 3'd0, 8'b11_10_01_00));
      latency_min = 1;
      latency_max = 3;

      // writes hold one way of each set, and reads of the same lines wait in the other
      for (int index = 0; index < 512; index++) begin
        first[index] = hpa_of(34'(index + 512 * 37));
        hold_key[key_at(first[index])] = 1'b1;
        serial[index] = send_write(0, first[index]);
      end
      for (int index = 0; index < 512; index++) wait_member_has(key_at(first[index]), "write heads");
      for (int index = 0; index < 512; index++) tag[index] = send_read(1, first[index], 0, 1'b0, 1'b1, serial[index]);
      while (req_queue[1].size() != 0) @(posedge core_clk);
      core_cycles(24);
      issued = 0;
      for (int index = 0; index < 512; index++) if (lines[key_at(first[index])].member_reads != 0) issued++;
      if (issued != 0) fail($sformatf("%0d reads issued while writes to their lines were in flight", issued));

      // One bank at a time, so completion reads hold off the wakeup reads and woken entries pile up.
      for (int bank = 0; bank < 8; bank++) begin
        for (int index = bank; index < 512; index += 8) hold_key.delete(key_at(first[index]));
        core_cycles(150);
      end
      wait_quiet("read waiters");

      // Reads hold both ways, the first way frees, and a request to the second line waits in it.
      // A waiting write keeps its write buffer line, so only 64 of the waiters are writes.
      for (int index = 0; index < 512; index++) begin
        first[index] = hpa_of(34'(index + 512 * 38));
        second[index] = hpa_of(34'(index + 512 * 39));
        hold_key[key_at(first[index])] = 1'b1;
        hold_key[key_at(second[index])] = 1'b1;
        tag[index] = send_read(0, first[index]);
      end
      for (int index = 0; index < 512; index++) wait_member_has(key_at(first[index]), "first read heads");
      for (int index = 0; index < 512; index++) tag[index] = send_read(1, second[index]);
      for (int index = 0; index < 512; index++) wait_member_has(key_at(second[index]), "second read heads");
      for (int index = 0; index < 512; index++) hold_key.delete(key_at(first[index]));
      while (host.size() > 512) @(posedge core_clk);
      core_cycles(4);
      for (int index = 0; index < 512; index++) begin
        if (index % 8 == (index / 8) % 8) serial[index] = send_write((index / 64) % 2, second[index]);
        else tag[index] = send_read(index % 2, second[index]);
      end
      while (req_queue[0].size() + req_queue[1].size() + rwd_queue[0].size() + rwd_queue[1].size() != 0) @(posedge core_clk);
      core_cycles(24);
      issued = 0;
      for (int index = 0; index < 512; index++) begin
        if (index % 8 == (index / 8) % 8) begin
          if (writes[serial[index]].beats != 2'd0) issued++;
        end else if (lines[key_at(second[index])].member_reads > 1) begin
          issued++;
        end
      end
      if (issued != 0) fail($sformatf("%0d waiters issued while their lines were in flight", issued));
      hold_key.delete();
      wait_quiet("waiters behind the second way");
      for (int index = 0; index < 512; index++) begin
        if (index % 8 == (index / 8) % 8) tag[index] = send_read(1, second[index], 0, 1'b0, 1'b1, serial[index]);
      end
      quiet_and_check("bank waiters");
    endtask

    // completions from all four members to one bank in the same cycle
    static task automatic test_completion_burst();
      // Four ways at 512 B put the way in DPA bits 4 and 3, inside the set, so one bank reaches every member.
      commit(make_decoder(24'h2, 13'd4, 2'd2, 3'd1, 8'b11_10_01_00));
      latency_min = 1;
      latency_max = 1;
      for (int bank = 0; bank < 8; bank++) begin
        for (int variant = 0; variant < 4; variant++) begin
          logic [45:0] addr [4];
          key_t key [4];
          logic [31:0] serial;
          logic [15:0] tag;
          for (int member = 0; member < 4; member++) begin
            addr[member] = hpa_of(34'(bank + 8 * (member + 4 * (variant + 1)) + 512 * bank));
            key[member] = key_at(addr[member]);
            if (key[member][35:34] != 2'(member)) fail("completion burst: line not on the intended member");
            hold_key[key[member]] = 1'b1;
            if (variant == 1 || (variant == 2 && member % 2 == 0)) tag = send_read(member & 1, addr[member]);
            else serial = send_write(member & 1, addr[member]);
          end
          for (int member = 0; member < 4; member++) wait_member_has(key[member], "completion burst");
          core_cycles(4 + variant);
          for (int member = 0; member < 4; member++) hold_key.delete(key[member]);
          wait_quiet("completion burst");
        end
      end
      quiet_and_check("completion burst");
    endtask

    // both ingress queues filled while the only member is stalled, then drained in order
    static task automatic test_queue_fill();
      commit(make_decoder(24'h2, 13'd4, 2'd0, 3'd0, 8'd0));
      latency_min = 1;
      latency_max = 3;
      for (int variant = 0; variant < 4; variant++) begin
        int sent [2][$];
        int next [2];
        sent[0].delete();
        sent[1].delete();
        for (int member = 0; member < 4; member++) member_log[member].delete();
        ready_pct[0] = 0;
        for (int index = 0; index < 40; index++) begin
          for (int port = 0; port < 2; port++) begin
            logic [33:0] dpa;
            message_t msg;
            dpa = 34'(70000 + 2 * index + port);
            sent[port].push_back(int'(dpa));
            msg = make_message(port, variant[0], variant[0] ? MEM_WR : MEM_RD, hpa_of(dpa));
            // every tag bit high in one pass and low in the other, through every queue slot
            msg.tag = variant[1] ? 16'(index) : 16'hffc0 | 16'(index);
            enqueue(port, msg);
          end
        end
        core_cycles(300);
        for (int port = 0; port < 2; port++) begin
          if ((variant[0] ? rwd_credits[port] : req_credits[port]) != 0) begin
            fail($sformatf("port %0d holds %0d credits with its queue backed up", port,
                           variant[0] ? rwd_credits[port] : req_credits[port]));
          end
        end
        ready_pct[0] = 100;
        wait_quiet("queue fill");
        next = '{0, 0};
        foreach (member_log[0][index]) begin
          int dpa;
          int port;
          dpa = int'(member_log[0][index][33:0]);
          port = dpa % 2;
          if (dpa < 70000 || dpa >= 70080) continue;
          if (next[port] >= 40 || sent[port][next[port]] != dpa) begin
            fail($sformatf("port %0d: member 0 gets line %0d, expected line %0d next", port, dpa,
                           next[port] < 40 ? sent[port][next[port]] : -1));
          end
          next[port]++;
        end
        if (next[0] != 40 || next[1] != 40) fail($sformatf("queue fill: member 0 got %0d and %0d requests, expected 40 each",
                                                           next[0], next[1]));
      end
      members_plain();
      quiet_and_check("queue fill");
    endtask

    // The first M2S credit after a decoder change has crossed must wait for the drain. Credits
    // returned in the first 24 cycles after the register write may still precede the crossing.
    static task automatic watch_credit_pause(string what);
      int unsigned start;
      start = cycle;
      core_cycles(24);
      for (int count = 0; count < 20000; count++) begin
        @(posedge core_clk);
        if (req_crd[0] || req_crd[1] || rwd_crd[0] || rwd_crd[1]) begin
          for (int member = 0; member < 4; member++) begin
            if (pending[member].size() != 0 || rsp_presenting[member] || rsp_beat1_due[member] || write_open[member]) begin
              fail($sformatf("%s: M2S credit returned %0d cycles after the change while member %0d still had work", what,
                             cycle - start, member));
              return;
            end
          end
          if (cycle - start < 40) fail($sformatf("%s: M2S credits paused for only %0d cycles under load", what, cycle - start));
          return;
        end
      end
      fail($sformatf("%s: M2S credits never resumed", what));
    endtask

    // decommit and commit under sustained traffic with messages queued in both ingresses
    static task automatic test_commit_traffic();
      decoder_t first;
      decoder_t second;
      first = make_decoder(24'h6, 13'd8, 2'd2, 3'd0, 8'b00_01_10_11);
      second = make_decoder(24'h6, 13'd8, 2'd1, 3'd2, 8'b10_11_00_01);
      for (int round = 0; round < 2; round++) begin
        int id;
        result_t result;
        members_plain();
        commit(round == 0 ? first : second);
        for (int member = 0; member < 4; member++) ready_pct[member] = 50;
        latency_min = 10;
        latency_max = 40;
        make_hot_lines(16);
        traffic_stop = 1'b0;
        fork
          background_traffic();
        join_none
        core_cycles(300);

        // decommit, so the core drains and then answers decode misses
        decoder_change('0);
        id = ahb_issue(1'b1, HDM_CTRL, 32'd0);
        ahb_wait(id, result);
        commit_set = 1'b0;
        watch_credit_pause("decommit");
        decoder_settled('0);
        core_cycles(200);

        // Commit the other setting. The decode misses now need no member, so S2M credits are
        // withheld for a while to keep both ingresses backed up through the drain.
        program_decoder(round == 0 ? second : first);
        s2m_target = '{0, 0};
        core_cycles(100);
        decoder_change(round == 0 ? second : first);
        id = ahb_issue(1'b1, HDM_CTRL, 32'd1);
        ahb_wait(id, result);
        commit_set = 1'b1;
        fork
          watch_credit_pause("commit");
          wait_committed(1'b1, "commit under traffic");
          begin
            core_cycles(150);
            s2m_target = '{8, 8};
          end
        join
        decoder_settled(round == 0 ? second : first);
        core_cycles(300);
        traffic_stop = 1'b1;
        members_plain();
        quiet_and_check("commit under traffic");
        probe_decoder("after a commit under traffic");
      end
    endtask

    // core and fabric resets longer than the minimum, in half-cycle steps
    static task automatic test_reset_lengths();
      decoder_t decoder;
      decoder = make_decoder(24'h2, 13'd4, 2'd2, 3'd0, 8'b11_10_01_00);
      commit(decoder);
      for (int step = 0; step < 6; step++) begin
        logic [31:0] serial;
        logic [15:0] tag;

        // Answers of finished lines are queued for want of S2M credits when the reset hits. The
        // bridge still holds eight credits of each kind, so each port gets 16 reads and 16 writes.
        s2m_target = '{0, 0};
        for (int index = 0; index < 32; index++) begin
          serial = send_write(index & 1, hpa_of(34'(4000 + 64 * index + step)));
          tag = send_read(index & 1, hpa_of(34'(4032 + 64 * index + step)));
        end
        core_cycles(150);
        assert_core_reset();
        #(20.0 + step * core_period / 2.0);
        release_core_reset();
        s2m_target = '{8, 8};
        wait_core_out_of_reset();
        wait_credits();
        for (int port = 0; port < 2; port++) begin
          serial = send_write(port, hpa_of(34'(800 + 2 * step + port)));
          tag = send_read(1 - port, hpa_of(34'(800 + 2 * step + port)));
        end
        quiet_and_check("after a longer core reset");

        assert_fabric_reset();
        #(20.0 + step * fabric_period / 2.0);
        release_fabric_reset();
        decoder_change('0);
        core_cycles(100);
        decoder_settled('0);
        reg_expect(HDM_CTRL, 32'd0, 32'hffff_ffff, "HDM_CTRL after a longer fabric reset");
        commit(decoder);
        probe_decoder("after a longer fabric reset");
      end
      quiet_and_check("reset lengths");
    endtask

    static task automatic test_hazards();
      test_bank_pairs();
      test_bank_waiters();
      test_completion_burst();
      test_queue_fill();
      test_commit_traffic();
      test_reset_lengths();
    endtask

    static task automatic test_review();
      test_dr1();
      test_dr2();
      test_dr3();
      test_dr4();
      test_dr8();
      test_dr9_events();
      test_issue1();
      test_issue3();
      test_issue4();
      quiet_and_check("review");
    endtask

    // writes and reads that must land where the decoder now in use maps them
    static task automatic probe_decoder(string what);
      logic [31:0] serials [8];
      logic [15:0] tag;
      for (int index = 0; index < 8; index++) begin
        serials[index] = send_write(index & 1, hpa_of(34'(index * 4099 + int'($urandom_range(255, 0)))));
      end
      wait_quiet(what);
      for (int index = 0; index < 8; index++) begin
        if (decoder_now.committed && writes[serials[index]].version == 0) fail($sformatf("%s: write %0d did not reach a member", what, index));
        tag = send_read(1 - (index & 1), writes[serials[index]].addr, 0, 1'b0, decoder_now.committed, serials[index]);
      end
      wait_quiet(what);
    endtask

    // resets in each cycle of the commit handshake, and during drains
    static task automatic test_commit();
      int id;
      result_t result;
      decoder_a = make_decoder(24'h4, 13'd8, 2'd2, 3'd0, 8'b00_01_10_11);
      decoder_b = make_decoder(24'h4, 13'd8, 2'd1, 3'd3, 8'b01_00_11_10);
      decoder_c = make_decoder(24'h4, 13'd8, 2'd0, 3'd6, 8'b00_00_00_10);

      // fabric reset alone in each fabric cycle of a commit
      for (int delay = 0; delay < 12; delay++) begin
        commit(decoder_a);
        decommit();
        program_decoder(decoder_b);
        decoder_change(decoder_b);
        id = ahb_issue(1'b1, HDM_CTRL, 32'd1);
        ahb_wait(id, result);
        fabric_cycles(delay);
        pulse_fabric_reset();
        decoder_change('0);
        core_cycles(100);
        decoder_settled('0);
        reg_expect(HDM_CTRL, 32'd0, 32'hffff_ffff, "HDM_CTRL after fabric reset");
        reg_expect(HDM_BASE, 32'd0, 32'hffff_ffff, "HDM_BASE after fabric reset");
        probe_decoder("decoder after fabric reset in a commit");
        commit(decoder_c);
        probe_decoder("commit after fabric reset");
      end

      // core reset alone in each core cycle of a commit
      for (int delay = 0; delay < 24; delay++) begin
        commit(decoder_a);
        decommit();
        program_decoder(decoder_b);
        decoder_change(decoder_b);
        id = ahb_issue(1'b1, HDM_CTRL, 32'd1);
        ahb_wait(id, result);
        commit_set = 1'b1;
        core_cycles(delay);
        pulse_core_reset();
        wait_core_out_of_reset();
        wait_committed(1'b1, "commit after core reset");
        decoder_settled(decoder_b);
        wait_credits();
        probe_decoder("decoder after core reset in a commit");
      end

      // both resets together in a commit
      for (int delay = 0; delay < 8; delay++) begin
        commit(decoder_a);
        decommit();
        program_decoder(decoder_b);
        decoder_change(decoder_b);
        id = ahb_issue(1'b1, HDM_CTRL, 32'd1);
        ahb_wait(id, result);
        fabric_cycles(delay);
        pulse_both_resets();
        wait_core_out_of_reset();
        wait_credits();
        decoder_settled('0);
        probe_decoder("decoder after both resets");
        commit(decoder_c);
        probe_decoder("commit after both resets");
      end

      // a fabric reset while a drain is held up by the members, then a new commit at once
      for (int variant = 0; variant < 8; variant++) begin
        logic [15:0] tag;
        commit(decoder_a);
        for (int member = 0; member < 4; member++) hold_member[member] = 1'b1;
        for (int index = 0; index < 12; index++) tag = send_read(index & 1, hpa_of(34'(index * 37)));
        core_cycles(30);
        decoder_change('0);
        id = ahb_issue(1'b1, HDM_CTRL, 32'd0);
        commit_set = 1'b0;
        ahb_wait(id, result);
        fabric_cycles(2 + variant);
        if (variant[0]) begin
          program_decoder(decoder_b);
          decoder_change(decoder_b);
          reg_write(HDM_CTRL, 32'd1);
        end
        fabric_cycles(variant);
        pulse_fabric_reset();
        decoder_change('0);
        program_decoder(decoder_c);
        decoder_change(decoder_c);
        reg_write(HDM_CTRL, 32'd1);
        commit_set = 1'b1;
        core_cycles(3 * variant);
        for (int member = 0; member < 4; member++) hold_member[member] = 1'b0;
        wait_committed(1'b1, "commit after a drain and a fabric reset");
        decoder_settled(decoder_c);
        wait_quiet("drain with fabric reset");
        probe_decoder("decoder after a drain and a fabric reset");
      end
      quiet_and_check("commit");
    endtask

    static task automatic background_traffic();
      while (!traffic_stop) begin
        for (int port = 0; port < 2; port++) begin
          if (!core_reset_active && req_queue[port].size() + rwd_queue[port].size() < 4) enqueue(port, random_message(port));
        end
        @(posedge core_clk);
      end
    endtask

    static task automatic run_then_stop(int low, int high);
      traffic_stop = 1'b0;
      fork
        background_traffic();
      join_none
      core_cycles(int'($urandom_range(high, low)));
      traffic_stop = 1'b1;
      #(0.001 * $urandom_range(1100, 1));
    endtask

    // each reset alone and both, at the minimum length, from random states
    static task automatic test_resets();
      decoder_t decoder;
      logic [31:0] status;
      logic [31:0] data;
      decoder = random_decoder();
      decoder.size = 13'd16;
      commit(decoder);
      for (int round = 0; round < 3; round++) begin
        logic [45:0] addr;
        logic [31:0] serial;
        logic [15:0] tag;
        members_random();
        error_pct = 0;
        make_hot_lines(16);

        // core reset alone in mid-traffic, then a write and a read in the first cycles credits allow
        run_then_stop(150, 600);
        assert_core_reset();
        fork
          begin
            #20.0;
            release_core_reset();
          end
        join_none
        fabric_cycles(1);
        reg_read(BRG_ID, data);
        if (data[31:8] != 24'h425201) fail("BRG_ID read during core reset");
        wait_core_out_of_reset();
        addr = hpa_of(34'(40000 + round));
        serial = send_write(0, addr);
        tag = send_read(0, addr, 0, 1'b0, 1'b0);
        wait_quiet("core reset alone");
        tag = send_read(1, addr, 0, 1'b0, 1'b1, serial);
        quiet_and_check("after core reset alone");

        // fabric reset alone in mid-traffic, then a register access in its first cycle
        run_then_stop(150, 600);
        pulse_fabric_reset();
        decoder_change('0);
        reg_read(BRG_ID, data);
        if (data[31:8] != 24'h425201) fail($sformatf("BRG_ID reads %h in the first cycle after fabric reset", data));
        reg_write(HDM_BASE, 32'h0000_0abc);
        reg_expect(HDM_BASE, 32'h0000_0abc, 32'hffff_ffff, "HDM_BASE written after fabric reset");
        wait_quiet("fabric reset alone");
        core_cycles(100);
        decoder_settled('0);
        probe_decoder("requests after fabric reset");
        quiet_and_check("after fabric reset alone");
        commit(decoder);

        // both resets together
        run_then_stop(150, 600);
        pulse_both_resets();
        wait_core_out_of_reset();
        wait_quiet("both resets");
        decoder_settled('0);
        commit(decoder);
        probe_decoder("after both resets");
        quiet_and_check("after both resets");

        // overlapping resets, core first
        run_then_stop(100, 300);
        assert_core_reset();
        #(0.001 * $urandom_range(15000, 1000));
        assert_fabric_reset();
        decoder_change('0);
        #20.0;
        release_core_reset();
        #(0.001 * $urandom_range(6000, 0));
        release_fabric_reset();
        wait_core_out_of_reset();
        wait_quiet("overlapping resets");
        decoder_settled('0);
        commit(decoder);
        probe_decoder("after overlapping resets");
        quiet_and_check("after overlapping resets");
      end

      // no false error bits after one-sided resets that follow an odd number of errors
      members_plain();
      commit(decoder);
      for (int count = 1; count <= 3; count += 2) begin
        logic [15:0] tag;
        for (int index = 0; index < count; index++) tag = send_read(index & 1, {decoder.base + 24'(decoder.size), 22'(index)});
        quiet_and_check("odd number of errors");
        if (count == 1) begin
          pulse_core_reset();
          wait_core_out_of_reset();
        end else begin
          pulse_fabric_reset();
          commit_set = 1'b0;
        end
        fabric_cycles(60);
        reg_expect(ERR_STATUS, 32'd0, 32'hffff_ffff, "ERR_STATUS after a one-sided reset");
        if (count == 3) begin
          decoder_change('0);
          core_cycles(100);
          decoder_settled('0);
          commit(decoder);
        end
      end

      // core reset in each cycle of an error crossing
      for (int delay = 0; delay < 12; delay++) begin
        logic [15:0] tag;
        int unsigned seen;
        seen = drs_lines[0];
        tag = send_read(0, {decoder.base + 24'(decoder.size), 22'(delay)});
        while (drs_lines[0] == seen) @(posedge core_clk);
        core_cycles(delay);
        pulse_core_reset();
        wait_core_out_of_reset();
        fabric_cycles(60);
        reg_read(ERR_STATUS, status);
        if (status[31:1] != '0) fail($sformatf("ERR_STATUS %h after a core reset during an error crossing", status));
        reg_write(ERR_STATUS, 32'h1f);
        reg_expect(ERR_STATUS, 32'd0, 32'hffff_ffff, "ERR_STATUS cleared after a core reset");
        wait_credits();
      end
      expected_errors = '0;
      error_addresses.delete();
      errors_loose = 1'b0;
      probe_decoder("after the reset cases");
      quiet_and_check("resets");
      test_reset_bypass(decoder);
    endtask

    // core edges from the release of a minimum-length core reset to the first Req credit
    static task automatic credit_edges_after_core_reset(output int edges);
      pulse_core_reset();
      do begin
        @(negedge core_clk);
      end while (!req_crd[0] && cycle - core_release_cycle < 200);
      edges = int'(cycle - core_release_cycle);
      if (!req_crd[0]) fail("no Req credit within 200 cycles of a core reset");
    endtask

    // In test_mode the reset pins skip the synchronizers, so a domain works from the first
    // edge after its pin rises instead of the third. The rest of the bench keeps test_mode low.
    static task automatic test_reset_bypass(decoder_t decoder);
      int synchronized;
      int bypassed;
      credit_edges_after_core_reset(synchronized);
      wait_credits();
      test_mode_level = 1'b1;
      start_edge = 1;
      credit_edges_after_core_reset(bypassed);
      if (bypassed != synchronized - 2) begin
        fail($sformatf("first Req credit %0d edges after a core reset in test_mode, expected %0d (%0d in func)", bypassed,
                       synchronized - 2, synchronized));
      end
      wait_credits();
      probe_decoder("test_mode after a core reset");

      // fabric reset in test_mode clears the registers and the core decommits
      pulse_fabric_reset();
      decoder_change('0);
      reg_expect(HDM_CTRL, 32'd0, 32'hffff_ffff, "HDM_CTRL after a fabric reset in test_mode");
      reg_expect(HDM_BASE, 32'd0, 32'hffff_ffff, "HDM_BASE after a fabric reset in test_mode");
      core_cycles(100);
      decoder_settled('0);
      probe_decoder("test_mode after a fabric reset");
      quiet_and_check("test_mode after a fabric reset");
      commit(decoder);
      probe_decoder("commit in test_mode");
      test_mode_level = 1'b0;
      start_edge = 3;
      quiet_and_check("test_mode");
    endtask

    // conflict-free reads at full rate from both ports
    static task automatic stream_reads(int lines_each, int unsigned not_before);
      for (int index = 0; index < lines_each; index++) begin
        logic [15:0] tag;
        tag = send_read(0, hpa_of(34'(2 * index)), not_before);
        tag = send_read(1, hpa_of(34'(2 * index + 1)), not_before);
      end
    endtask

    static task automatic test_workload();
      int unsigned start;
      int unsigned lines_before;
      int window;
      int figure;
      members_plain();
      latency_min = 2;
      latency_max = 6;
      s2m_target = '{64, 64};
      commit(make_decoder(24'h1, 13'd16, 2'd2, 3'd0, 8'b11_10_01_00));
      start = cycle + 4;
      stream_reads(2400, start);
      wait_until(start + 300);
      lines_before = drs_lines[0] + drs_lines[1];
      window = 4000;
      core_cycles(window);
      figure = int'(drs_lines[0] + drs_lines[1] - lines_before) * 1000 / window;
      $display("FIGURE read_lines_per_kcycle %0d", figure);
      wait_quiet("workload");
      $display("FIGURE cycles %0d", cycle);
    endtask

    // issue latency without contention
    static task automatic test_latency();
      int unsigned start;
      members_plain();
      latency_min = 1;
      latency_max = 3;
      s2m_target = '{64, 64};
      commit(make_decoder(24'h1, 13'd16, 2'd2, 3'd0, 8'b11_10_01_00));

      // lone reads and writes from each port
      for (int index = 0; index < 8; index++) begin
        logic [31:0] serial;
        logic [15:0] tag;
        tag = send_read(index & 1, hpa_of(34'(50000 + 16 * index)), 0, 1'b1);
        wait_quiet("latency read");
        serial = send_write(index & 1, hpa_of(34'(51000 + 16 * index)), 1'b0, 0, 1'b1);
        wait_quiet("latency write");
      end

      // back-to-back RwD from one port, then from both to their own banks and members
      for (int variant = 0; variant < 3; variant++) begin
        start = cycle + 4;
        for (int index = 0; index < 12; index++) begin
          logic [31:0] serial;
          logic [33:0] spread;
          spread = 34'(16 * index + 4 * (index % 2) + (index / 2) % 2 + 256 * variant);
          if (variant != 1) serial = send_write(0, hpa_of(34'd52000 + spread), 1'b0, start, 1'b1);
          if (variant != 0) serial = send_write(1, hpa_of(34'd54010 + spread), 1'b0, start, 1'b1);
        end
        wait_quiet("latency back-to-back writes");
      end
      $display("FIGURE issue_latency_cycles %0d", max_latency);
      if (latency_count < 8 + 8 + 48) fail($sformatf("issue latency measured on only %0d requests", latency_count));
    endtask

    // M2S Req accepts in a burst of conflict-free reads
    static task automatic test_accepts();
      int unsigned start;
      int unsigned accepts_before;
      int window;
      members_plain();
      latency_min = 1;
      latency_max = 3;
      s2m_target = '{64, 64};
      commit(make_decoder(24'h1, 13'd16, 2'd2, 3'd0, 8'b11_10_01_00));

      start = cycle + 4;
      stream_reads(540, start);
      wait_until(start);
      accepts_before = req_accepts[0] + req_accepts[1];
      window = 500;
      core_cycles(window);
      $display("FIGURE accepts_per_kcycle %0d", int'(req_accepts[0] + req_accepts[1] - accepts_before) * 1000 / window);
      wait_quiet("accepts");
    endtask

    // decoder_load, credit_stall and credit_shadows
    // decoder_load runs with +verilator+error+limit, so that a tracker assertion on a mixed decode
    // does not stop the run before the member ports show the mix. The bench may have twelve runs,
    // so credit_stall and credit_shadows share one (+test=credit_stall,credit_shadows).

    // a clean start for the next test of a list
    static task automatic between_tests();
      traffic_stop = 1'b1;
      load_watch = 1'b0;
      credit_history_on = 1'b0;
      members_plain();
      pulse_both_resets();
      wait_core_out_of_reset();
      decoder_settled('0);
      wait_credits();
      fabric_cycles(4);
    endtask

    // decoder load: each request is decoded with one whole setting

    static function automatic string load_routes(logic [45:0] hpa);
      string text;
      text = "";
      foreach (load_settings[index]) begin
        route_t path;
        path = route(load_settings[index], hpa);
        text = {text, index == 0 ? "" : ", ", load_names[index], ": ",
                path.hit ? $sformatf("member %0d at %h", path.member, path.line) : "miss"};
      end
      return text;
    endfunction

    // Every member request while the watch is on must carry the member and the member line address
    // that one of the settings in load_settings gives its host line, both from that one setting.
    static function automatic void check_load_route(int member, logic write, logic [33:0] addr, logic [31:0] word0);
      route_t path;
      if (write) begin
        logic [45:0] hpa;
        if (!writes.exists(word0)) return;
        hpa = writes[word0].addr;
        foreach (load_settings[index]) begin
          path = route(load_settings[index], hpa);
          if (path.hit && path.member == 2'(member) && path.line == addr) return;
        end
        load_mixes++;
        fail($sformatf("decoder_load (%s, k = %0d): port %0d MemWr to HPA line %h (DPA %h) reached member %0d at member line %h, from no one whole setting (%s)",
                       load_case, load_k, writes[word0].port, hpa, route(load_settings[0], hpa).dpa, member, addr,
                       load_routes(hpa)));
      end else begin
        int best;
        foreach (load_read_addr[index]) begin
          foreach (load_settings[which]) begin
            path = route(load_settings[which], load_read_addr[index]);
            if (path.hit && path.member == 2'(member) && path.line == addr) return;
          end
        end
        best = -1;
        foreach (load_read_addr[index]) begin
          foreach (load_settings[which]) begin
            if (best < 0 && route(load_settings[which], load_read_addr[index]).line == addr) best = index;
          end
        end
        load_mixes++;
        if (best >= 0) begin
          fail($sformatf("decoder_load (%s, k = %0d): port %0d MemRd to HPA line %h (DPA %h) reached member %0d at member line %h, from no one whole setting (%s)",
                         load_case, load_k, load_read_port[best], load_read_addr[best],
                         route(load_settings[0], load_read_addr[best]).dpa, member, addr, load_routes(load_read_addr[best])));
        end else begin
          fail($sformatf("decoder_load (%s, k = %0d): a MemRd reached member %0d at member line %h, where no read in flight goes under one whole setting",
                         load_case, load_k, member, addr));
        end
      end
    endfunction

    static function automatic logic [33:0] load_dpa(decoder_t decoder);
      logic [63:0] span;
      span = 64'(decoder.size) << 22;
      return 34'({$urandom, $urandom} % span);
    endfunction

    // one MemWr and one MemRd from each port, to random lines of the range, k core cycles from now
    static task automatic load_traffic(decoder_t decoder, int k);
      int unsigned from;
      from = cycle;
      load_read_addr.delete();
      load_read_port.delete();
      for (int port = 0; port < 2; port++) begin
        logic [45:0] write_addr;
        logic [45:0] read_addr;
        write_addr = 46'(load_dpa(decoder)) + {decoder.base, 22'd0};
        read_addr = 46'(load_dpa(decoder)) + {decoder.base, 22'd0};
        void'(send_write(port, write_addr, 1'b0, from + 32'(k)));
        void'(send_read(port, read_addr, from + 32'(k)));
        load_read_addr.push_back(read_addr);
        load_read_port.push_back(port);
      end
    endtask

    // a random phase of fabric_clk against core_clk
    static task automatic load_phase();
      fabric_slip = real'($urandom_range(2499, 0)) / 1000.0;
      fabric_cycles(2);
      core_cycles(int'($urandom_range(3, 0)));
    endtask

    // register writes back to back, one per fabric cycle
    static task automatic write_burst(logic [11:0] addrs [$], logic [31:0] values [$]);
      int ids [$];
      logic [31:0] unused;
      foreach (addrs[index]) ids.push_back(ahb_issue(1'b1, addrs[index], values[index]));
      foreach (ids[index]) ahb_okay(ids[index], $sformatf("write %h", addrs[index]), unused);
    endtask

    static function automatic logic [31:0] target_word(decoder_t decoder);
      return {18'd0, decoder.targets[7:6], 2'd0, decoder.targets[5:4], 2'd0, decoder.targets[3:2], 2'd0, decoder.targets[1:0]};
    endfunction

    // One commit of B with the traffic k core cycles after the COMMIT write: after A committed and
    // idle (COMMIT cleared and set again), after a core reset with COMMIT clear, or after a fabric
    // reset with A committed before it. The host holds all its M2S credits when the commit starts.
    static task automatic load_round(decoder_t a, decoder_t b, int which, int k);
      logic [11:0] addrs [$];
      logic [31:0] values [$];
      if (which == 1) begin
        if (commit_set) decommit();
        pulse_core_reset();
        wait_core_out_of_reset();
      end else if (!commit_set || decoder_now != a) begin
        // A again, its writes back to back
        decoder_change('0);
        decoder_change(a);
        addrs = '{HDM_CTRL, HDM_BASE, HDM_SIZE, HDM_INTERLEAVE, HDM_TARGET, HDM_CTRL};
        values = '{32'd0, 32'(a.base), 32'(a.size), {25'd0, a.granularity, 2'd0, a.ways}, target_word(a), 32'd1};
        write_burst(addrs, values);
        commit_set = 1'b1;
        wait_committed(1'b1, "decoder_load commit of A");
        decoder_settled(a);
      end
      wait_credits();
      if (which == 2) begin
        pulse_fabric_reset();
        decoder_change('0);
      end
      load_phase();
      load_k = k;
      addrs = '{HDM_BASE, HDM_SIZE, HDM_INTERLEAVE, HDM_TARGET};
      values = '{32'(b.base), 32'(b.size), {25'd0, b.granularity, 2'd0, b.ways}, target_word(b)};
      if (which == 0) begin
        load_case = "A committed, then B";
        load_settings = '{a, b};
        load_names = '{"A", "B"};
        decoder_change('0);
        addrs.push_back(HDM_CTRL);
        values.push_back(32'd0);
        commit_set = 1'b0;
      end else if (which == 1) begin
        load_case = "first commit after a core reset";
        load_settings = '{b};
        load_names = '{"B"};
      end else begin
        load_case = "first commit after a fabric reset";
        load_settings = '{a, b};
        load_names = '{"A", "B"};
      end
      write_burst(addrs, values);
      decoder_change(b);
      reg_write(HDM_CTRL, 32'd1);
      commit_set = 1'b1;
      load_traffic(b, k);
      wait_committed(1'b1, {"decoder_load: ", load_case});
      decoder_settled(b);
      wait_quiet({"decoder_load: ", load_case});
    endtask

    static task automatic test_decoder_load();
      decoder_t a;
      decoder_t b;
      int requests_before;
      int rounds;
      watchdog_ns = $realtime + 300000.0;
      a = decoder_of(32'hfd52f9, 32'h57c, 32'h40, 32'h3013, 1'b1);
      b = decoder_of(32'hfd52f9, 32'h57c, 32'h02, 32'h2031, 1'b1);
      members_plain();
      load_mixes = 0;
      rounds = 0;
      requests_before = int'(member_requests);
      load_watch = 1'b1;
      // k from 0 to 69 at random phases, then twice more k up to 23, where an idle bridge loads, at new phases
      for (int which = 0; which < 3; which++) begin
        for (int pass = 0; pass < 3; pass++) begin
          for (int k = 0; k < (pass == 0 ? 70 : 24); k++) begin
            load_round(a, b, which, k);
            rounds++;
          end
        end
      end
      load_watch = 1'b0;
      $display("decoder_load: %0d commits with traffic around them, %0d member requests, %0d of them from mixed settings",
               rounds, int'(member_requests) - requests_before, load_mixes);
      quiet_and_check("decoder_load");
    endtask

    // credit stall: one port's S2M credits hold only that port

    static function automatic logic [45:0] stall_hpa(logic [33:0] dpa);
      return 46'(dpa) + {24'h10, 22'd0};
    endfunction

    // The stuck port's 8 requests to member 0 wait for S2M credits that its link withholds, and the
    // other port's 100 reads to members 1 to 3, in sets the stuck lines do not use, must all be answered.
    static task automatic stall_other_port(string what, int stuck, logic stuck_writes, int bound);
      int other;
      logic [15:0] tags [$];
      int unsigned start;
      int left;
      int sent;
      logic [33:0] dpa;
      other = 1 - stuck;
      if (stuck_writes) ndr_target[stuck] = 0;
      else drs_target[stuck] = 0;
      pulse_core_reset();
      wait_core_out_of_reset();
      wait_credits();
      for (int index = 0; index < 8; index++) begin
        // way 0 (member 0) needs DPA[3:2] = 0, so banks 0 to 3 and even sets
        dpa = 34'(8 * (40 + 2 * (index / 4)) + index % 4);
        if (stuck_writes) void'(send_write(stuck, stall_hpa(dpa)));
        else void'(send_read(stuck, stall_hpa(dpa)));
      end
      core_cycles(300);
      left = 0;
      foreach (host[index]) if (index[16] == 1'(stuck)) left++;
      if (left != 8) fail($sformatf("%s: bench: %0d of port %0d's 8 requests wait for their S2M credits, expected 8", what, left, stuck));
      start = cycle;
      sent = 0;
      dpa = '0;
      while (sent < 100) begin
        if (dpa[3:2] != 2'd0 && dpa[8:3] != 6'd40 && dpa[8:3] != 6'd42) begin
          tags.push_back(send_read(other, stall_hpa(dpa)));
          sent++;
        end
        dpa++;
      end
      do begin
        @(posedge core_clk);
        left = 0;
        foreach (tags[index]) if (host.exists({1'(other), tags[index]})) left++;
      end while (left != 0 && cycle - start < bound);
      if (left != 0) begin
        fail($sformatf("%s: %0d of port %0d's 100 MemRd to members 1 to 3 unanswered %0d cycles after the first (bound %0d) while port %0d's 8 %s to member 0 wait for %s credits",
                       what, left, other, cycle - start, bound, stuck, stuck_writes ? "MemWr" : "MemRd",
                       stuck_writes ? "NDR" : "DRS"));
      end else begin
        $display("%s: port %0d's 100 reads answered within %0d cycles", what, other, cycle - start);
      end
      left = 0;
      foreach (host[index]) if (index[16] == 1'(stuck)) left++;
      if (left != 8) fail($sformatf("%s: bench: %0d of port %0d's 8 requests still wait for their credits, expected 8", what, left, stuck));
      ndr_target[stuck] = -1;
      drs_target[stuck] = -1;
      wait_quiet(what);
    endtask

    static function automatic int in_flight(int port);
      int count;
      count = 0;
      foreach (host[index]) if (index[16] == 1'(port)) count++;
      return count;
    endfunction

    // waits until every tag is answered or bound cycles have passed since start
    static task automatic wait_answered(int port, logic [15:0] tags [$], int unsigned start, int bound, output int left);
      do begin
        @(posedge core_clk);
        left = req_queue[port].size();
        foreach (tags[index]) if (host.exists({1'(port), tags[index]})) left++;
      end while (left != 0 && int'(cycle) - int'(start) < bound);
    endtask

    // A port 1 read to line X waits behind port 0's write to X while port 0's link withholds NDR
    // credits. Ten earlier writes fill port 0's response and egress queues, so X's completion parks.
    // X is done at the member then, so the read must wake at the park and return X's data, and a
    // later read of X must not wait for port 0's credits.
    static task automatic parked_write_waiter(string what, int bound, int again_bound);
      logic [33:0] dpa;
      logic [31:0] serial;
      logic [31:0] filler;
      logic [15:0] tags [$];
      key_t key;
      int unsigned start;
      int left;
      ndr_target[0] = 0;
      pulse_core_reset();
      wait_core_out_of_reset();
      wait_credits();

      for (int index = 0; index < 10; index++) filler = send_write(0, stall_hpa(34'(8 * (20 + index) + index % 8)));
      core_cycles(150);
      if (in_flight(0) != 10) fail($sformatf("%s: bench: %0d of port 0's 10 writes wait for NDR credits, expected 10", what, in_flight(0)));

      // X in bank 4, set 50
      dpa = 34'(8 * 50 + 4);
      key = key_at(stall_hpa(dpa));
      hold_key[key] = 1'b1;
      serial = send_write(0, stall_hpa(dpa));
      wait_member_has(key, what);
      tags.push_back(send_read(1, stall_hpa(dpa), 0, 1'b0, 1'b1, serial));
      core_cycles(40);
      if (lines[key].member_reads != 0) fail($sformatf("%s: port 1's MemRd of X reached the member while port 0's MemWr to X was there", what));

      // the write completes at the member and parks
      hold_key.delete(key);
      start = cycle;
      wait_answered(1, tags, start, bound, left);
      if (left != 0) begin
        fail($sformatf("%s: port 1's MemRd of X (DPA %h) waiting behind port 0's MemWr to X unanswered %0d cycles after the write completed at the member (bound %0d), while port 0's link withholds NDR credits",
                       what, dpa, cycle - start, bound));
      end else begin
        $display("%s: port 1's read behind the parked write answered %0d cycles after the write completed", what, cycle - start);
      end

      // X stays parked, and a new request to it is served at once
      tags.delete();
      tags.push_back(send_read(1, stall_hpa(dpa), 0, 1'b0, 1'b1, serial));
      start = cycle;
      wait_answered(1, tags, start, again_bound, left);
      if (left != 0) begin
        fail($sformatf("%s: port 1's second MemRd of X unanswered after %0d cycles (bound %0d) while port 0's write to X waits for its NDR credit",
                       what, cycle - start, again_bound));
      end else begin
        $display("%s: port 1's second read of X answered in %0d cycles", what, cycle - start);
      end
      if (in_flight(0) != 11) fail($sformatf("%s: bench: %0d of port 0's 11 writes wait for NDR credits, expected 11", what, in_flight(0)));
      ndr_target[0] = -1;
      wait_quiet(what);
    endtask

    // port 1's 100 reads, in sets that port 0's trickled reads do not use
    static function automatic void other_sets(int unsigned not_before, ref logic [15:0] tags [$]);
      logic [33:0] dpa;
      tags.delete();
      dpa = '0;
      while (tags.size() < 100) begin
        if (dpa[8:3] < 6'd8 || dpa[8:3] > 6'd14) tags.push_back(send_read(1, stall_hpa(dpa), not_before));
        dpa++;
      end
    endfunction

    // Port 0 keeps seven reads in flight in each bank, in sets 8 to 14, while its link returns one DRS
    // credit every period cycles. A slot whose read is answered is read again at the next line.
    static function automatic void refill_slots(ref logic [15:0] slot_tag [56], ref int slot_round [56], input logic first);
      logic queued [logic [15:0]];
      foreach (req_queue[0][index]) queued[req_queue[0][index].tag] = 1'b1;
      for (int slot = 0; slot < 56; slot++) begin
        if (first || (!host.exists({1'b0, slot_tag[slot]}) && !queued.exists(slot_tag[slot]))) begin
          if (!first) slot_round[slot]++;
          slot_tag[slot] = send_read(0, stall_hpa(34'(slot % 8 + 8 * (8 + slot / 8) + 512 * slot_round[slot])));
        end
      end
    endfunction

    // At most six of port 0's responses fit in its response and egress queues, so every bank must
    // park. Port 1's 100 reads in other sets must be answered within bound cycles.
    static task automatic trickled_credits(string what, int period, int bound, int watch);
      logic [15:0] slot_tag [56];
      int slot_round [56];
      logic [15:0] tags [$];
      int unsigned start;
      int unsigned given;
      int unsigned sent;
      int left;
      drs_period[0] = period;
      pulse_core_reset();
      wait_core_out_of_reset();
      wait_credits();
      foreach (slot_round[slot]) slot_round[slot] = 0;
      refill_slots(slot_tag, slot_round, 1'b1);
      repeat (150) begin
        @(posedge core_clk);
        refill_slots(slot_tag, slot_round, 1'b0);
      end

      start = cycle + 2;
      sent = drs_lines[0];
      other_sets(start, tags);
      do begin
        @(posedge core_clk);
        refill_slots(slot_tag, slot_round, 1'b0);
        left = req_queue[1].size();
        foreach (tags[index]) if (host.exists({1'b1, tags[index]})) left++;
      end while (left != 0 && int'(cycle) - int'(start) < bound);
      if (left != 0) begin
        fail($sformatf("%s: %0d of port 1's 100 MemRd unanswered %0d cycles after the first (bound %0d) while port 0's link returns one DRS credit every %0d cycles and port 0 keeps 56 reads in flight",
                       what, left, cycle - start, bound, period));
      end else begin
        $display("%s: port 1's 100 reads answered within %0d cycles, port 0 sent %0d DRS lines meanwhile", what, cycle - start,
                 drs_lines[0] - sent);
      end

      // single credits must keep releasing parked lines
      given = drs_given[0];
      sent = drs_lines[0];
      core_cycles(watch);
      given = drs_given[0] - given;
      sent = drs_lines[0] - sent;
      if (sent + 1 < given) begin
        fail($sformatf("%s: port 0 sent %0d DRS for %0d DRS credits in %0d cycles with %0d reads waiting", what, sent, given, watch,
                       in_flight(0)));
      end
      drs_period[0] = 0;
      wait_quiet(what);
    endtask

    // Writes of lines, held at their members and released in one cycle. The ports alternate.
    static task automatic intake_burst(string what, logic [33:0] dpas [$]);
      key_t keys [$];
      logic [31:0] serial;
      int errors_before;
      errors_before = errors;
      foreach (dpas[index]) begin
        keys.push_back(key_at(hpa_of(dpas[index])));
        hold_key[keys[index]] = 1'b1;
        serial = send_write(index % 2, hpa_of(dpas[index]));
      end
      foreach (keys[index]) wait_member_has(keys[index], what);
      core_cycles(4);
      foreach (keys[index]) hold_key.delete(keys[index]);
      wait_quiet(what);
      if (errors != errors_before) $display("%s: %0d errors in this burst", what, errors - errors_before);
    endtask

    // Each bank takes one completion per cycle from the members' holding queues, the members taking
    // turns. Four ways at 512 B put the member in DPA bits 4 and 3, so member m owns the sets m + 4j.
    static function automatic void intake_lines(ref logic [33:0] dpas [$], input int bank, input int member, input int count,
                                                input int round);
      for (int index = 0; index < count; index++) dpas.push_back(34'(bank + 8 * (member + 4 * index) + 512 * (round + 1)));
    endfunction

    // In every bank: all four members with two completions each, so the holding queues fill; then
    // members 1 and 3 alone, for another bank, beside the emptied queues of members 0 and 2; then
    // member 0 alone, and member 2 alone, for the bank, beside members 1 and 3 for the other one.
    static task automatic completion_intake(string what);
      int round;
      commit(make_decoder(24'h2, 13'd4, 2'd2, 3'd1, 8'b11_10_01_00));
      latency_min = 1;
      latency_max = 1;
      round = 0;
      for (int bank = 0; bank < 8; bank++) begin
        int other;
        logic [33:0] dpas [$];
        other = (bank + 3) % 8;
        dpas.delete();
        for (int member = 0; member < 4; member++) intake_lines(dpas, bank, member, 2, round);
        intake_burst($sformatf("%s, bank %0d, four members", what, bank), dpas);
        round++;
        dpas.delete();
        for (int member = 1; member < 4; member += 2) intake_lines(dpas, other, member, 4, round);
        intake_burst($sformatf("%s, bank %0d, members 1 and 3 for bank %0d", what, bank, other), dpas);
        round++;
        for (int lone = 0; lone < 4; lone += 2) begin
          dpas.delete();
          intake_lines(dpas, bank, lone, 4, round);
          for (int member = 1; member < 4; member += 2) intake_lines(dpas, other, member, 4, round);
          intake_burst($sformatf("%s, bank %0d, member %0d alone", what, bank, lone), dpas);
          round++;
        end
      end
      $display("%s: %0d bursts of held member completions in eight banks", what, round);
    endtask

    static task automatic test_credit_stall();
      int unsigned start;
      int unsigned last_change;
      int unsigned peak;
      int unsigned drs_before;
      watchdog_ns = $realtime + 100000.0;
      members_plain();
      latency_min = 2;
      latency_max = 6;
      commit(decoder_of(32'h10, 32'd64, 32'h02, 32'h1230, 1'b1));
      wait_quiet("credit_stall start");
      stall_other_port("credit_stall case 1", 0, 1'b0, 1000);
      stall_other_port("credit_stall case 2", 1, 1'b1, 1000);

      // With no DRS credit, port 0's read lines must be taken from the members until 64 wait in its
      // read-return buffer.
      drs_target[0] = 0;
      pulse_core_reset();
      wait_core_out_of_reset();
      wait_credits();
      member_read_lines = 0;
      drs_before = drs_lines[0];
      for (int index = 0; index < 80; index++) void'(send_read(0, stall_hpa(34'(4096 + index))));
      start = cycle;
      last_change = cycle;
      peak = 0;
      while (member_read_lines < 64 && cycle - last_change < 1000 && cycle - start < 5000) begin
        @(posedge core_clk);
        if (member_read_lines != peak) begin
          peak = member_read_lines;
          last_change = cycle;
        end
      end
      core_cycles(50);
      peak = member_read_lines;
      if (drs_lines[0] != drs_before) fail("credit_stall case 3: bench: port 0 sent a DRS with no DRS credit");
      if (peak < 64) begin
        fail($sformatf("credit_stall case 3: only %0d of port 0's 80 read lines had their last beat taken at the member ports while port 0 held no DRS credit and sent no DRS; its read-return buffer holds 64 lines, so rsp_ready must not fall for them before 64 wait",
                       peak));
      end else begin
        $display("credit_stall case 3: %0d of port 0's read lines taken at the members with no DRS credit", peak);
      end
      drs_target[0] = -1;
      wait_quiet("credit_stall case 3");

      parked_write_waiter("credit_stall case 4", 60, 40);
      trickled_credits("credit_stall case 5", 6, 300, 300);
      trickled_credits("credit_stall case 6", 200, 250, 2000);
      completion_intake("credit_stall case 7");
      quiet_and_check("credit_stall");
    endtask

    // credit shadows: the CREDIT registers read a count at most 16 fabric cycles old, 0 in a core reset

    static function automatic logic [31:0] credit_value(int port);
      return {3'd0, 5'(rwd_credits[port]), 3'd0, 5'(req_credits[port]), 8'(drs_held[port]), 8'(ndr_held[port])};
    endfunction

    static function automatic void note_credit_counts();
      logic [31:0] now0;
      logic [31:0] now1;
      int last;
      now0 = credit_value(0);
      now1 = credit_value(1);
      last = credit_history_at.size() - 1;
      if (last >= 0 && credit_history[0][last] == now0 && credit_history[1][last] == now1) return;
      credit_history_at.push_back($realtime);
      credit_history[0].push_back(now0);
      credit_history[1].push_back(now1);
    endfunction

    static function automatic void start_credit_history();
      credit_history_at.delete();
      credit_history[0].delete();
      credit_history[1].delete();
      credit_history_on = 1'b1;
      note_credit_counts();
    endfunction

    // Each field of a CREDIT value must be one that the link model's count held at some moment in the
    // last 16 fabric cycles. The model sees an M2S credit a cycle after the bridge counts it and an
    // S2M credit a cycle or so before, so the fields are matched one by one, with a margin of three
    // core cycles on either side.
    static function automatic logic recent_count(int port, logic [31:0] value, real at);
      real earliest;
      real latest;
      logic [3:0] found;
      earliest = at - 16.0 * fabric_period - 3.0 * core_period;
      latest = at + 3.0 * core_period;
      found = '0;
      for (int index = credit_history_at.size() - 1; index >= 0; index--) begin
        real stop;
        logic [31:0] held;
        stop = index + 1 < credit_history_at.size() ? credit_history_at[index + 1] : 1.0e12;
        if (stop < earliest) break;
        if (credit_history_at[index] > latest) continue;
        held = credit_history[port][index];
        if (held[7:0] == value[7:0]) found[0] = 1'b1;
        if (held[15:8] == value[15:8]) found[1] = 1'b1;
        if (held[20:16] == value[20:16]) found[2] = 1'b1;
        if (held[28:24] == value[28:24]) found[3] = 1'b1;
      end
      return found == 4'hf && value[31:29] == 3'd0 && value[23:21] == 3'd0;
    endfunction

    static function automatic string counts_then(int port, real at);
      string text;
      int shown;
      text = "";
      shown = 0;
      for (int index = credit_history_at.size() - 1; index >= 0 && shown < 4; index--) begin
        if (credit_history_at[index] > at + 3.0 * core_period) continue;
        text = {$sformatf("%h", credit_history[port][index]), shown == 0 ? "" : " ", text};
        shown++;
        if (credit_history_at[index] < at - 16.0 * fabric_period) break;
      end
      return text;
    endfunction

    // CREDIT reads back to back, one per fabric cycle, with the time each was sampled
    static task automatic credit_reads(int count, logic both);
      int ids [$];
      burst_value.delete();
      burst_at.delete();
      burst_port.delete();
      for (int index = 0; index < count; index++) begin
        ids.push_back(ahb_issue(1'b0, both && index % 2 == 1 ? CREDIT_P1 : CREDIT_P0, '0));
        burst_port.push_back(both && index % 2 == 1 ? 1 : 0);
      end
      foreach (ids[index]) begin
        result_t result;
        ahb_wait(ids[index], result);
        if (result.aborted || result.resp || result.waits != 0) fail($sformatf("AHB read of CREDIT_P%0d: aborted %0d, ERROR %0d, %0d wait states",
                                                                             burst_port[index], result.aborted, result.resp, result.waits));
        burst_value.push_back(result.rdata);
        burst_at.push_back(ahb_last_at);
      end
    endtask

    static function automatic void copy_shadow_load();
      copy_loads++;
      copy_last_load = $realtime;
      if (copy_watch && copy_snapshot_changed >= 0.0) copy_gap($realtime - copy_snapshot_changed);
    endfunction

    static function automatic void copy_snapshot_change();
      copy_snapshot_changed = $realtime;
      if (copy_watch && copy_last_load == $realtime) copy_gap(0.0);
    endfunction

    static function automatic void copy_gap(real gap);
      if (gap < copy_min_gap) copy_min_gap = gap;
      if (gap < core_period) begin
        copy_close_loads++;
        if (copy_close_loads <= 3) $display("credit_shadows (c): the fabric loads the copy's CREDIT shadows at %0.3f ns, %0.0f ps after its credit_snapshot changed",
                                         $realtime, gap * 1000.0);
      end
    endfunction

    static task automatic test_credit_shadows();
      int bad [2];
      string first [2];
      int resets;
      int close_resets;
      real step;
      watchdog_ns = $realtime + 200000.0;

      // (a) every credit held, then a 200 ns core reset with both registers read back to back
      members_plain();
      s2m_target = '{255, 255};
      for (int count = 0; count < 2000; count++) begin
        if (ndr_held[0] == 255 && drs_held[0] == 255 && ndr_held[1] == 255 && drs_held[1] == 255) break;
        @(posedge core_clk);
      end
      wait_credits();
      fabric_cycles(40);
      reg_expect(CREDIT_P0, 32'h1010ffff, 32'hffff_ffff, "CREDIT_P0 with every credit held");
      reg_expect(CREDIT_P1, 32'h1010ffff, 32'hffff_ffff, "CREDIT_P1 with every credit held");
      start_credit_history();
      core_cycles(4);
      assert_core_reset();
      fork
        begin
          #200.0;
          release_core_reset();
        end
      join_none
      credit_reads(240, 1'b1);
      bad = '{0, 0};
      foreach (burst_value[index]) begin
        int port;
        real at;
        logic [31:0] value;
        port = burst_port[index];
        at = burst_at[index];
        value = burst_value[index];
        // the counters clear on the first core edge of the reset, so 16 fabric cycles and two core cycles on
        if (at >= core_assert_time + 16.0 * fabric_period + 2.0 * core_period && at <= core_release_time) begin
          if (value != 32'd0) begin
            if (bad[port] == 0) first[port] = $sformatf("credit_shadows (a): CREDIT_P%0d reads %h %0.1f ns after core_rst_n fell, with the core in reset until %0.1f ns; expected 0, the cleared counts, from 16 fabric cycles after the assertion until the reset ends",
                                                        port, value, at - core_assert_time, core_release_time - core_assert_time);
            bad[port]++;
          end
        end else if (!recent_count(port, value, at)) begin
          if (bad[port] == 0) first[port] = $sformatf("credit_shadows (a): CREDIT_P%0d reads %h %0.1f ns after core_rst_n fell (released at %0.1f ns), not a count of the last 16 fabric cycles (%s)",
                                                      port, value, at - core_assert_time, core_release_time - core_assert_time,
                                                      counts_then(port, at));
          bad[port]++;
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (bad[port] != 0) fail($sformatf("%s (%0d of %0d reads of CREDIT_P%0d wrong)", first[port], bad[port], burst_value.size() / 2, port));
      end
      credit_history_on = 1'b0;

      // (b) port 0's bridge holds 10 NDR credits and gets 30 more during a 60 ns fabric reset,
      // and again from 40, 70 and 100
      members_plain();
      ndr_target[0] = 10;
      pulse_core_reset();
      wait_core_out_of_reset();
      wait_credits();
      for (int count = 0; count < 200 && ndr_held[0] != 10; count++) @(posedge core_clk);
      fabric_cycles(40);
      start_credit_history();
      for (int variant = 0; variant < 4; variant++) begin
        logic loaded;
        logic [31:0] data;
        fabric_cycles(int'($urandom_range(9, 0)));
        #(real'($urandom_range(2500, 0)) / 1000.0);
        reg_read(CREDIT_P0, data);
        if (data[7:0] != 8'(10 + 30 * variant)) fail($sformatf("credit_shadows (b): CREDIT_P0 reads %h before fabric reset %0d, expected %0d NDR credits",
                                                             data, variant, 10 + 30 * variant));
        assert_fabric_reset();
        ndr_target[0] = 40 + 30 * variant;
        #60.0;
        release_fabric_reset();
        credit_reads(60, 1'b0);
        loaded = 1'b0;
        bad[0] = 0;
        foreach (burst_value[index]) begin
          real at;
          logic [31:0] value;
          at = burst_at[index];
          value = burst_value[index];
          if (!loaded && value == 32'd0) begin
            if (at > fabric_release_time + 32.0 * fabric_period) begin
              if (bad[0] == 0) first[0] = $sformatf("credit_shadows (b), fabric reset %0d: CREDIT_P0 still reads 0 %0.1f ns after fabric_rst_n rose",
                                                    variant, at - fabric_release_time);
              bad[0]++;
            end
            continue;
          end
          loaded = 1'b1;
          if (!recent_count(0, value, at)) begin
            if (bad[0] == 0) first[0] = $sformatf("credit_shadows (b), fabric reset %0d: CREDIT_P0 reads %h %0.1f ns after fabric_rst_n rose, not a count of the last 16 fabric cycles (%s); the link returned %0d NDR credits during the 60 ns reset, %0d held from then on",
                                                  variant, value, at - fabric_release_time, counts_then(0, at), 30,
                                                  40 + 30 * variant);
            bad[0]++;
          end
        end
        if (bad[0] != 0) fail($sformatf("%s (%0d of %0d reads wrong)", first[0], bad[0], burst_value.size()));
        decoder_change('0);
        decoder_settled('0);
      end
      credit_history_on = 1'b0;
      members_plain();

      // (c) the crossing in the copy: a 20 ns core reset swept over 25 ns of the handshake in 37 ps steps
      copy_credit_goal[0] = {5'd16, 5'd16, 8'd255, 8'd255};
      copy_credit_goal[1] = {5'd16, 5'd16, 8'd200, 8'd100};
      copy_fabric_reset_level = 1'b1;
      copy_core_reset_level = 1'b1;
      copy_watch = 1'b0;
      copy_loads = 0;
      for (int count = 0; count < 400 && copy_loads < 4; count++) #1.0;
      if (copy_loads < 4) fail("credit_shadows (c): the copy's credit handshake does not run");
      copy_watch = 1'b1;
      copy_close_loads = 0;
      copy_min_gap = 1.0e9;
      resets = 676;
      step = 0.037;
      close_resets = 0;
      for (int index = 0; index < resets; index++) begin
        int close_before;
        int loads_before;
        close_before = copy_close_loads;
        @(posedge copy_credit_request);
        #(step * index);
        copy_core_reset_level = 1'b0;
        #20.0;
        copy_core_reset_level = 1'b1;
        loads_before = copy_loads;
        for (int count = 0; count < 300 && copy_loads < loads_before + 2; count++) #1.0;
        if (copy_loads < loads_before + 2) begin
          fail($sformatf("credit_shadows (c): the copy's credit handshake did not resume within 300 ns of core reset %0d", index));
          break;
        end
        if (copy_close_loads != close_before) close_resets++;
      end
      copy_watch = 1'b0;
      if (close_resets != 0) begin
        fail($sformatf("credit_shadows (c): in %0d of %0d core resets swept over %0.1f ns of the credit handshake, the fabric loaded the CREDIT shadows less than one core period after credit_snapshot changed (%0d such loads, the closest %0.0f ps after the change); the snapshot must not change while the fabric can still take it",
                       close_resets, resets, step * resets, copy_close_loads, copy_min_gap * 1000.0));
      end else begin
        $display("credit_shadows (c): %0d core resets, no shadow load within a core period of a snapshot change (closest %0.0f ps)",
                 resets, copy_min_gap * 1000.0);
      end
      copy_core_reset_level = 1'b0;
      copy_fabric_reset_level = 1'b0;
      quiet_and_check("credit_shadows");
    endtask

  endclass

  // the credit crossing copy; its resets stay asserted unless a test releases them
  always @(posedge copy_core_reset_level or negedge copy_core_reset_level) copy_core_rst_n = copy_core_reset_level;
  always @(posedge copy_fabric_reset_level or negedge copy_fabric_reset_level) copy_fabric_rst_n = copy_fabric_reset_level;

  brg_reset_sync copy_core_reset_sync (
    .clk(core_clk),
    .async_rst_n(copy_core_rst_n),
    .test_mode(1'b0),
    .rst_n(copy_core_rst_sync_n)
  );

  brg_reset_sync copy_fabric_reset_sync (
    .clk(fabric_clk),
    .async_rst_n(copy_fabric_rst_n),
    .test_mode(1'b0),
    .rst_n(copy_fabric_rst_sync_n)
  );

  brg_reset_sync copy_core_reset_fabric_sync (
    .clk(fabric_clk),
    .async_rst_n(copy_core_rst_n),
    .test_mode(1'b0),
    .rst_n(copy_core_rst_fabric_n)
  );

  brg_regs copy_regs (
    .fabric_clk(fabric_clk),
    .rst_n(copy_fabric_rst_sync_n),
    .core_rst_n(copy_core_rst_fabric_n),
    .hsel(1'b0),
    .haddr(12'h000),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .commit_request(copy_commit_request),
    .commit_decoder(copy_commit_decoder),
    .commit_limit(copy_commit_limit),
    .commit_wrap(copy_commit_wrap),
    .commit_ack(copy_commit_ack),
    .error_request(copy_error_request),
    .error_flags(copy_error_flags),
    .error_address(copy_error_address),
    .error_ack(copy_error_ack),
    .credit_request(copy_credit_request),
    .credit_snapshot(copy_credit_snapshot),
    .credit_ack(copy_credit_ack)
  );

  brg_core_ctrl copy_core_ctrl (
    .core_clk(core_clk),
    .rst_n(copy_core_rst_sync_n),
    .commit_request(copy_commit_request),
    .commit_decoder(copy_commit_decoder),
    .commit_limit(copy_commit_limit),
    .commit_wrap(copy_commit_wrap),
    .commit_ack(copy_commit_ack),
    .tracker_empty(1'b1),
    .ingress_busy(2'b00),
    .ingress_error('0),
    .ingress_error_hpa('0),
    .member_read_error(4'd0),
    .member_write_error(4'd0),
    .error_request(copy_error_request),
    .error_flags(copy_error_flags),
    .error_address(copy_error_address),
    .error_ack(copy_error_ack),
    .credit_count(copy_credit_count),
    .credit_request(copy_credit_request),
    .credit_snapshot(copy_credit_snapshot),
    .credit_ack(copy_credit_ack)
  );

  // The copy's counters clear with its core reset, like the design's, and count back up by one
  // per cycle and field to the goal that the test sets.
  function automatic logic [25:0] copy_count_step(logic [25:0] count, logic [25:0] goal);
    logic [25:0] next;
    next = count;
    if (next[7:0] < goal[7:0]) next[7:0] = next[7:0] + 8'd1;
    if (next[15:8] < goal[15:8]) next[15:8] = next[15:8] + 8'd1;
    if (next[20:16] < goal[20:16]) next[20:16] = next[20:16] + 5'd1;
    if (next[25:21] < goal[25:21]) next[25:21] = next[25:21] + 5'd1;
    return next;
  endfunction

  always @(posedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      copy_credit_count[port] <= !copy_core_rst_sync_n ? 26'd0 : copy_count_step(copy_credit_count[port], copy_credit_goal[port]);
    end
  end

  always @(copy_credit_snapshot) Bench::copy_snapshot_change();

  always @(posedge copy_credit_ack) Bench::copy_shadow_load();

  // clocks
  initial begin
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period - core_period / 2.0) core_clk = 1'b0;
    end
  end

  // The reset and test_mode pins are written here by edge-triggered processes. In this
  // simulator a write made inside a class task wakes edge triggers but not combinational
  // logic, such as the test_mode bypass of the reset synchronizers.
  always @(posedge core_reset_level or negedge core_reset_level) core_rst_n = core_reset_level;
  always @(posedge fabric_reset_level or negedge fabric_reset_level) fabric_rst_n = fabric_reset_level;
  always @(posedge test_mode_level or negedge test_mode_level) test_mode = test_mode_level;

  // last clock edges, so that resets are asserted away from them
  real core_edge_time = 0.0;
  real fabric_edge_time = 0.0;

  always @(posedge core_clk or negedge core_clk) core_edge_time = $realtime;
  always @(posedge fabric_clk or negedge fabric_clk) fabric_edge_time = $realtime;

  // A test may stretch one low phase of fabric_clk by fabric_slip to move the phase between the clocks.
  real fabric_slip = 0.0;

  initial begin
    #0.37;
    forever begin
      #(fabric_period / 2.0 + fabric_slip) fabric_clk = 1'b1;
      fabric_slip = 0.0;
      #(fabric_period / 2.0) fabric_clk = 1'b0;
    end
  end

  // core cycle: sample at the rising edge, drive at the falling edge
  always @(posedge core_clk) begin
    cycle++;
    if (cycle >= core_assert_cycle + 2 && (!core_released || cycle <= core_release_cycle + start_edge)) begin
      Bench::check_core_outputs_low();
    end
    if (core_reset_active) begin
      if (core_released && cycle >= core_release_cycle + 2) core_reset_active = 1'b0;
    end else begin
      for (int port = 0; port < 2; port++) Bench::sample_port(port);
      for (int member = 0; member < 4; member++) Bench::sample_member(member);
      if (host.size() != 0 && cycle - last_progress > 6000) begin
        Bench::fail($sformatf("no progress for 6000 cycles with %0d messages in flight", host.size()));
        foreach (host[index]) begin
          $display("  in flight: port %0d tag %h rwd %0d opcode %h addr %h sent %0d", index[16], index[15:0],
                   host[index].msg.rwd, host[index].msg.opcode, host[index].msg.addr, host[index].sent);
        end
        Bench::finish_bench();
      end
    end
    if (credit_history_on) Bench::note_credit_counts();
    if (errors > 40) Bench::finish_bench();
    @(negedge core_clk);
    if (core_reset_active) begin
      Bench::drive_core_idle();
    end else begin
      for (int port = 0; port < 2; port++) Bench::drive_port(port);
      for (int member = 0; member < 4; member++) Bench::drive_member(member);
    end

    // This simulator does not order combinational logic after a write made inside
    // a class function, so every input pin that the class functions drive is copied
    // here in the module's own process, once the drives above have landed. In a
    // gate-level run the logic behind a port was otherwise left stale until the
    // next clock edge.
    #0.001;
    mreq_ready_pin = mreq_ready;
    req_valid_pin = req_valid;
    req_opcode_pin = req_opcode;
    req_snp_type_pin = req_snp_type;
    req_meta_field_pin = req_meta_field;
    req_meta_value_pin = req_meta_value;
    req_tag_pin = req_tag;
    req_addr_pin = req_addr;
    req_ld_id_pin = req_ld_id;
    req_tc_pin = req_tc;
    rwd_valid_pin = rwd_valid;
    rwd_opcode_pin = rwd_opcode;
    rwd_snp_type_pin = rwd_snp_type;
    rwd_meta_field_pin = rwd_meta_field;
    rwd_meta_value_pin = rwd_meta_value;
    rwd_tag_pin = rwd_tag;
    rwd_addr_pin = rwd_addr;
    rwd_ld_id_pin = rwd_ld_id;
    rwd_tc_pin = rwd_tc;
    rwd_poison_pin = rwd_poison;
    rwd_data_pin = rwd_data;
    ndr_crd_in_pin = ndr_crd_in;
    drs_crd_in_pin = drs_crd_in;
    mrsp_valid_pin = mrsp_valid;
    mrsp_id_pin = mrsp_id;
    mrsp_write_pin = mrsp_write;
    mrsp_data_pin = mrsp_data;
    mrsp_error_pin = mrsp_error;
    mrsp_last_pin = mrsp_last;
  end

  always @(posedge fabric_clk) begin
    fabric_cycle++;

    // the slave answers OKAY with hreadyout high while its reset acts
    if (fabric_reset_active) begin
      if (fabric_cycle >= fabric_assert_cycle + 2 && (!ahb_hreadyout || ahb_hresp)) begin
        Bench::fail("AHB hreadyout low or hresp high during fabric reset");
      end
      if (fabric_released && fabric_cycle >= fabric_release_cycle + 2) fabric_reset_active = 1'b0;
    end
    if (!fabric_reset_active) begin
      if (ahb_hreadyout) begin
        ahb_stall = 0;
        if (data_valid) begin
          result_t result;
          result.rdata = ahb_hrdata;
          result.resp = ahb_hresp;
          result.first_resp = data_waits == 0 ? ahb_hresp : data_first_resp;
          result.waits = 8'(data_waits);
          result.aborted = 1'b0;
          ahb_results[data_phase.id] = result;
          ahb_done_at[data_phase.id] = $realtime;
        end
        data_valid = address_valid;
        data_phase = address_phase;
        data_waits = 0;
        address_valid = 1'b0;
        if (ahb_queue.size() != 0) begin
          address_phase = ahb_queue.pop_front();
          address_valid = 1'b1;
        end
      end else begin
        if (data_valid) begin
          if (data_waits == 0) data_first_resp = ahb_hresp;
          data_waits++;
        end
        if (address_valid || data_valid || ahb_queue.size() != 0) begin
          ahb_stall++;
          if (ahb_stall > 200) begin
            Bench::fail("AHB hreadyout low for 200 fabric cycles");
            Bench::finish_bench();
          end
        end
        // the master cancels its next transfer after the first ERROR cycle
        if (ahb_hresp && address_valid) begin
          ahb_queue.push_front(address_phase);
          address_valid = 1'b0;
        end
      end
    end
    @(negedge fabric_clk);
    ahb_hsel <= address_valid;
    ahb_htrans <= address_valid ? 2'b10 : 2'b00;
    ahb_haddr <= address_valid ? address_phase.addr : 12'(fabric_cycle * 7);
    ahb_hwrite <= address_valid ? address_phase.write : fabric_cycle[0];
    ahb_hsize <= address_valid ? address_phase.size : 3'd2;
    ahb_hburst <= 3'd0;
    ahb_hprot <= 4'b0011;
    ahb_hwdata <= data_valid && data_phase.write ? data_phase.wdata : fabric_cycle * 32'h01000193;
  end

  // run selection and watchdog
  initial begin
    real period;
    int unsigned limit_us;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    seed = $urandom(seed);
    for (int port = 0; port < 2; port++) begin
      req_credits[port] = 0;
      rwd_credits[port] = 0;
      ndr_held[port] = 0;
      drs_held[port] = 0;
      rwd_second[port] = 1'b0;
      drs_open[port] = 1'b0;
      tag_counter[port] = '0;
      spec_counter[port] = '0;
      drs_lines[port] = 0;
      drs_given[port] = 0;
      req_accepts[port] = 0;
    end
    for (int member = 0; member < 4; member++) begin
      hold_member[member] = 1'b0;
      rsp_presenting[member] = 1'b0;
      rsp_beat1_due[member] = 1'b0;
      write_open[member] = 1'b0;
      held_valid[member] = 1'b0;
    end
    Bench::drive_core_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;

    // power-on reset of both domains at the minimum length
    core_reset_active = 1'b1;
    core_assert_cycle = 0;
    #20.0;
    Bench::release_core_reset();
    Bench::release_fabric_reset();
    Bench::wait_core_out_of_reset();
    Bench::wait_credits();
    Bench::members_plain();

    // +test= names one test, or several with commas between them, run in turn
    begin
      string names [$];
      int from;
      from = 0;
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index == test_name.len() || test_name[index] == ",") begin
          names.push_back(test_name.substr(from, index - 1));
          from = index + 1;
        end
      end
      foreach (names[index]) begin
        int errors_before;
        errors_before = errors;
        if (index > 0) Bench::between_tests();
        case (names[index])
          "directed": Bench::test_directed();
          "random": Bench::test_random();
          "review": Bench::test_review();
          "hazards": Bench::test_hazards();
          "commit": Bench::test_commit();
          "resets": Bench::test_resets();
          "workload": Bench::test_workload();
          "latency": Bench::test_latency();
          "accepts": Bench::test_accepts();
          "decoder_load": Bench::test_decoder_load();
          "credit_stall": Bench::test_credit_stall();
          "credit_shadows": Bench::test_credit_shadows();
          default: Bench::fail($sformatf("unknown test %s", names[index]));
        endcase
        if (names.size() > 1) begin
          if (errors == errors_before) begin
            $display("TEST %s passed", names[index]);
          end else begin
            $display("TEST %s failed with %0d errors", names[index], errors - errors_before);
            failed_tests = {failed_tests, failed_tests == "" ? " (failed: " : ", ", names[index]};
          end
        end
      end
      if (failed_tests != "") failed_tests = {failed_tests, ")"};
    end
    Bench::finish_bench();
  end

  initial begin
    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
    Bench::fail($sformatf("watchdog: run did not finish in %0.0f us of simulated time", watchdog_ns / 1000.0));
    Bench::finish_bench();
  end

endmodule
