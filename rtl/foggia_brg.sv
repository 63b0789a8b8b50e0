// Foggia-BRG CXL.mem interleave bridge
module foggia_brg #(
  parameter int NUM_BANKS = 8
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          fabric_clk,
  input  logic          fabric_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  input  logic          cxl0_m2s_req_valid,
  input  logic [3:0]    cxl0_m2s_req_opcode,
  input  logic [2:0]    cxl0_m2s_req_snp_type,
  input  logic [1:0]    cxl0_m2s_req_meta_field,
  input  logic [1:0]    cxl0_m2s_req_meta_value,
  input  logic [15:0]   cxl0_m2s_req_tag,
  input  logic [51:6]   cxl0_m2s_req_addr,
  input  logic [3:0]    cxl0_m2s_req_ld_id,
  input  logic [1:0]    cxl0_m2s_req_tc,
  input  logic          cxl0_m2s_rwd_valid,
  input  logic [3:0]    cxl0_m2s_rwd_opcode,
  input  logic [2:0]    cxl0_m2s_rwd_snp_type,
  input  logic [1:0]    cxl0_m2s_rwd_meta_field,
  input  logic [1:0]    cxl0_m2s_rwd_meta_value,
  input  logic [15:0]   cxl0_m2s_rwd_tag,
  input  logic [51:6]   cxl0_m2s_rwd_addr,
  input  logic [3:0]    cxl0_m2s_rwd_ld_id,
  input  logic [1:0]    cxl0_m2s_rwd_tc,
  input  logic          cxl0_m2s_rwd_poison,
  input  logic [255:0]  cxl0_m2s_rwd_data,
  output logic          cxl0_m2s_req_crd_rtn,
  output logic          cxl0_m2s_rwd_crd_rtn,
  output logic          cxl0_s2m_ndr_valid,
  output logic [2:0]    cxl0_s2m_ndr_opcode,
  output logic [1:0]    cxl0_s2m_ndr_meta_field,
  output logic [1:0]    cxl0_s2m_ndr_meta_value,
  output logic [15:0]   cxl0_s2m_ndr_tag,
  output logic [3:0]    cxl0_s2m_ndr_ld_id,
  output logic          cxl0_s2m_drs_valid,
  output logic [2:0]    cxl0_s2m_drs_opcode,
  output logic [1:0]    cxl0_s2m_drs_meta_field,
  output logic [1:0]    cxl0_s2m_drs_meta_value,
  output logic [15:0]   cxl0_s2m_drs_tag,
  output logic [3:0]    cxl0_s2m_drs_ld_id,
  output logic          cxl0_s2m_drs_poison,
  output logic [255:0]  cxl0_s2m_drs_data,
  input  logic          cxl0_s2m_ndr_crd_rtn,
  input  logic          cxl0_s2m_drs_crd_rtn,
  input  logic          cxl1_m2s_req_valid,
  input  logic [3:0]    cxl1_m2s_req_opcode,
  input  logic [2:0]    cxl1_m2s_req_snp_type,
  input  logic [1:0]    cxl1_m2s_req_meta_field,
  input  logic [1:0]    cxl1_m2s_req_meta_value,
  input  logic [15:0]   cxl1_m2s_req_tag,
  input  logic [51:6]   cxl1_m2s_req_addr,
  input  logic [3:0]    cxl1_m2s_req_ld_id,
  input  logic [1:0]    cxl1_m2s_req_tc,
  input  logic          cxl1_m2s_rwd_valid,
  input  logic [3:0]    cxl1_m2s_rwd_opcode,
  input  logic [2:0]    cxl1_m2s_rwd_snp_type,
  input  logic [1:0]    cxl1_m2s_rwd_meta_field,
  input  logic [1:0]    cxl1_m2s_rwd_meta_value,
  input  logic [15:0]   cxl1_m2s_rwd_tag,
  input  logic [51:6]   cxl1_m2s_rwd_addr,
  input  logic [3:0]    cxl1_m2s_rwd_ld_id,
  input  logic [1:0]    cxl1_m2s_rwd_tc,
  input  logic          cxl1_m2s_rwd_poison,
  input  logic [255:0]  cxl1_m2s_rwd_data,
  output logic          cxl1_m2s_req_crd_rtn,
  output logic          cxl1_m2s_rwd_crd_rtn,
  output logic          cxl1_s2m_ndr_valid,
  output logic [2:0]    cxl1_s2m_ndr_opcode,
  output logic [1:0]    cxl1_s2m_ndr_meta_field,
  output logic [1:0]    cxl1_s2m_ndr_meta_value,
  output logic [15:0]   cxl1_s2m_ndr_tag,
  output logic [3:0]    cxl1_s2m_ndr_ld_id,
  output logic          cxl1_s2m_drs_valid,
  output logic [2:0]    cxl1_s2m_drs_opcode,
  output logic [1:0]    cxl1_s2m_drs_meta_field,
  output logic [1:0]    cxl1_s2m_drs_meta_value,
  output logic [15:0]   cxl1_s2m_drs_tag,
  output logic [3:0]    cxl1_s2m_drs_ld_id,
  output logic          cxl1_s2m_drs_poison,
  output logic [255:0]  cxl1_s2m_drs_data,
  input  logic          cxl1_s2m_ndr_crd_rtn,
  input  logic          cxl1_s2m_drs_crd_rtn,
  output logic          mem0_req_valid,
  input  logic          mem0_req_ready,
  output logic          mem0_req_write,
  output logic [33:0]   mem0_req_addr,
  output logic [9:0]    mem0_req_id,
  output logic [255:0]  mem0_req_data,
  output logic          mem0_req_poison,
  output logic          mem0_req_last,
  input  logic          mem0_rsp_valid,
  output logic          mem0_rsp_ready,
  input  logic [9:0]    mem0_rsp_id,
  input  logic          mem0_rsp_write,
  input  logic [255:0]  mem0_rsp_data,
  input  logic          mem0_rsp_error,
  input  logic          mem0_rsp_last,
  output logic          mem1_req_valid,
  input  logic          mem1_req_ready,
  output logic          mem1_req_write,
  output logic [33:0]   mem1_req_addr,
  output logic [9:0]    mem1_req_id,
  output logic [255:0]  mem1_req_data,
  output logic          mem1_req_poison,
  output logic          mem1_req_last,
  input  logic          mem1_rsp_valid,
  output logic          mem1_rsp_ready,
  input  logic [9:0]    mem1_rsp_id,
  input  logic          mem1_rsp_write,
  input  logic [255:0]  mem1_rsp_data,
  input  logic          mem1_rsp_error,
  input  logic          mem1_rsp_last,
  output logic          mem2_req_valid,
  input  logic          mem2_req_ready,
  output logic          mem2_req_write,
  output logic [33:0]   mem2_req_addr,
  output logic [9:0]    mem2_req_id,
  output logic [255:0]  mem2_req_data,
  output logic          mem2_req_poison,
  output logic          mem2_req_last,
  input  logic          mem2_rsp_valid,
  output logic          mem2_rsp_ready,
  input  logic [9:0]    mem2_rsp_id,
  input  logic          mem2_rsp_write,
  input  logic [255:0]  mem2_rsp_data,
  input  logic          mem2_rsp_error,
  input  logic          mem2_rsp_last,
  output logic          mem3_req_valid,
  input  logic          mem3_req_ready,
  output logic          mem3_req_write,
  output logic [33:0]   mem3_req_addr,
  output logic [9:0]    mem3_req_id,
  output logic [255:0]  mem3_req_data,
  output logic          mem3_req_poison,
  output logic          mem3_req_last,
  input  logic          mem3_rsp_valid,
  output logic          mem3_rsp_ready,
  input  logic [9:0]    mem3_rsp_id,
  input  logic          mem3_rsp_write,
  input  logic [255:0]  mem3_rsp_data,
  input  logic          mem3_rsp_error,
  input  logic          mem3_rsp_last,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp
);

  import brg_pkg::*;

  // resets
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  brg_reset_sync core_reset_sync (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_sync_n)
  );

  brg_reset_sync fabric_reset_sync (
    .clk(fabric_clk),
    .async_rst_n(fabric_rst_n),
    .test_mode(test_mode),
    .rst_n(fabric_rst_sync_n)
  );

  // core reset seen by the register slave
  logic core_rst_fabric_n;

  brg_reset_sync core_reset_fabric_sync (
    .clk(fabric_clk),
    .async_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_fabric_n)
  );

  // chains are stitched in the flow
  assign scan_out = '0;

  // core control
  decoder_t                 decoder_next;
  logic                     range_load;
  logic [23:0]              range_base;
  logic [23:0]              range_limit;
  logic                     range_wrap;
  logic                     hold;
  logic                     credit_enable;
  logic                     tracker_empty;
  logic [1:0]               ingress_busy;
  logic [1:0][ERR_BITS-1:0] ingress_error;
  logic [1:0][HPA_W-1:0]    ingress_error_hpa;
  logic [3:0]               member_read_error;
  logic [3:0]               member_write_error;
  logic [1:0][25:0]         credit_count;
  logic [4:0]               req_credits [2];
  logic [4:0]               rwd_credits [2];
  logic [7:0]               ndr_credits [2];
  logic [7:0]               drs_credits [2];

  // ingress to tracker, egress and write buffers
  logic [1:0]               track_valid;
  logic [1:0]               track_ready;
  track_req_t               track_request [2];
  logic                     local_valid [2];
  logic                     local_ready [2];
  response_t                local_response [2];
  logic                     alloc_ready [2];
  logic [LINE_W-1:0]        alloc_line [2];
  logic                     alloc [2];
  logic                     write_valid [2];
  logic                     write_beat [2];
  logic [LINE_W-1:0]        write_line [2];
  logic [BEAT_W-1:0]        write_data [2];
  logic                     release_valid [2];
  logic [LINE_W-1:0]        release_line [2];
  logic [LINE_W:0]          free_lines [2];

  // tracker to members and egress
  logic [3:0]               issue_valid;
  logic [3:0]               issue_ready;
  issue_t                   issue [4];
  logic [3:0]               cmp_valid;
  logic [3:0]               cmp_ready;
  completion_t              cmp [4];
  logic [1:0]               response_valid;
  logic [1:0]               response_ready;
  response_t                response [2];
  logic [ID_W-1:0]          lookup_id [4];
  logic [3:0]               lookup_port;

  // write buffer reads by the members
  logic [1:0]               fetch_request [4];
  logic [1:0]               fetch_beat1_request [4];
  logic [LINE_W-1:0]        fetch_line [4];
  logic [LINE_W-1:0]        fetch_beat1_line [4];
  logic [1:0]               fetch_grant [4];
  logic [3:0]               wbuf_read_request [2];
  logic [3:0]               wbuf_read_beat1_request [2];
  logic [3:0]               wbuf_read_grant [2];
  logic [BEAT_W-1:0]        wbuf_beat0_data [2];
  logic [BEAT_W-1:0]        wbuf_beat1_data [2];

  // read buffer writes by the members, reads by the egress
  logic                     odd_cycle;
  logic [1:0]               return_request [4];
  logic [1:0]               return_grant [4];
  logic [3:0]               line_request [2];
  logic [3:0]               line_grant [2];
  logic [1:0]               rbuf_line_ready;
  logic [LINE_W-1:0]        rbuf_grant_line [2];
  logic [BEAT_W-1:0]        rbuf_write_data [4];
  logic                     rbuf_read_valid [2];
  logic                     rbuf_read_beat [2];
  logic [LINE_W-1:0]        rbuf_read_line [2];
  logic [BEAT_W-1:0]        rbuf_read_data [2];

  // member and port cross-connections
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      credit_count[port] = {rwd_credits[port], req_credits[port], drs_credits[port], ndr_credits[port]};
      for (int member = 0; member < 4; member++) begin
        wbuf_read_request[port][member] = fetch_request[member][port];
        wbuf_read_beat1_request[port][member] = fetch_beat1_request[member][port];
        fetch_grant[member][port] = wbuf_read_grant[port][member];
        line_request[port][member] = return_request[member][port];
        return_grant[member][port] = line_grant[port][member];
      end
    end
  end

  // port 0 ingress
  brg_ingress ingress0 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .m2s_req_valid(cxl0_m2s_req_valid),
    .m2s_req_opcode(cxl0_m2s_req_opcode),
    .m2s_req_meta_field(cxl0_m2s_req_meta_field),
    .m2s_req_meta_value(cxl0_m2s_req_meta_value),
    .m2s_req_tag(cxl0_m2s_req_tag),
    .m2s_req_addr(cxl0_m2s_req_addr),
    .m2s_req_ld_id(cxl0_m2s_req_ld_id),
    .m2s_rwd_valid(cxl0_m2s_rwd_valid),
    .m2s_rwd_opcode(cxl0_m2s_rwd_opcode),
    .m2s_rwd_meta_field(cxl0_m2s_rwd_meta_field),
    .m2s_rwd_meta_value(cxl0_m2s_rwd_meta_value),
    .m2s_rwd_tag(cxl0_m2s_rwd_tag),
    .m2s_rwd_addr(cxl0_m2s_rwd_addr),
    .m2s_rwd_ld_id(cxl0_m2s_rwd_ld_id),
    .m2s_rwd_poison(cxl0_m2s_rwd_poison),
    .m2s_rwd_data(cxl0_m2s_rwd_data),
    .m2s_req_crd_rtn(cxl0_m2s_req_crd_rtn),
    .m2s_rwd_crd_rtn(cxl0_m2s_rwd_crd_rtn),
    .range_load(range_load),
    .range_base(range_base),
    .range_limit(range_limit),
    .range_wrap(range_wrap),
    .hold(hold),
    .credit_enable(credit_enable),
    .busy(ingress_busy[0]),
    .req_valid(track_valid[0]),
    .req_ready(track_ready[0]),
    .req(track_request[0]),
    .local_valid(local_valid[0]),
    .local_ready(local_ready[0]),
    .local_response(local_response[0]),
    .error_event(ingress_error[0]),
    .error_hpa(ingress_error_hpa[0]),
    .req_credits_out(req_credits[0]),
    .rwd_credits_out(rwd_credits[0]),
    .buffer_alloc_ready(alloc_ready[0]),
    .buffer_alloc_line(alloc_line[0]),
    .buffer_alloc(alloc[0]),
    .buffer_write_valid(write_valid[0]),
    .buffer_write_beat(write_beat[0]),
    .buffer_write_line(write_line[0]),
    .buffer_write_data(write_data[0]),
    .buffer_release_valid(release_valid[0]),
    .buffer_release_line(release_line[0]),
    .buffer_free_lines(free_lines[0])
  );

  brg_write_buffer write_buffer0 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .alloc_ready(alloc_ready[0]),
    .alloc_line(alloc_line[0]),
    .alloc(alloc[0]),
    .write_valid(write_valid[0]),
    .write_beat(write_beat[0]),
    .write_line(write_line[0]),
    .write_data(write_data[0]),
    .release_valid(release_valid[0]),
    .release_line(release_line[0]),
    .free_lines(free_lines[0]),
    .read_request(wbuf_read_request[0]),
    .read_line(fetch_line),
    .read_beat1_request(wbuf_read_beat1_request[0]),
    .read_beat1_line(fetch_beat1_line),
    .read_grant(wbuf_read_grant[0]),
    .beat0_data(wbuf_beat0_data[0]),
    .beat1_data(wbuf_beat1_data[0])
  );

  // port 1 ingress
  brg_ingress ingress1 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .m2s_req_valid(cxl1_m2s_req_valid),
    .m2s_req_opcode(cxl1_m2s_req_opcode),
    .m2s_req_meta_field(cxl1_m2s_req_meta_field),
    .m2s_req_meta_value(cxl1_m2s_req_meta_value),
    .m2s_req_tag(cxl1_m2s_req_tag),
    .m2s_req_addr(cxl1_m2s_req_addr),
    .m2s_req_ld_id(cxl1_m2s_req_ld_id),
    .m2s_rwd_valid(cxl1_m2s_rwd_valid),
    .m2s_rwd_opcode(cxl1_m2s_rwd_opcode),
    .m2s_rwd_meta_field(cxl1_m2s_rwd_meta_field),
    .m2s_rwd_meta_value(cxl1_m2s_rwd_meta_value),
    .m2s_rwd_tag(cxl1_m2s_rwd_tag),
    .m2s_rwd_addr(cxl1_m2s_rwd_addr),
    .m2s_rwd_ld_id(cxl1_m2s_rwd_ld_id),
    .m2s_rwd_poison(cxl1_m2s_rwd_poison),
    .m2s_rwd_data(cxl1_m2s_rwd_data),
    .m2s_req_crd_rtn(cxl1_m2s_req_crd_rtn),
    .m2s_rwd_crd_rtn(cxl1_m2s_rwd_crd_rtn),
    .range_load(range_load),
    .range_base(range_base),
    .range_limit(range_limit),
    .range_wrap(range_wrap),
    .hold(hold),
    .credit_enable(credit_enable),
    .busy(ingress_busy[1]),
    .req_valid(track_valid[1]),
    .req_ready(track_ready[1]),
    .req(track_request[1]),
    .local_valid(local_valid[1]),
    .local_ready(local_ready[1]),
    .local_response(local_response[1]),
    .error_event(ingress_error[1]),
    .error_hpa(ingress_error_hpa[1]),
    .req_credits_out(req_credits[1]),
    .rwd_credits_out(rwd_credits[1]),
    .buffer_alloc_ready(alloc_ready[1]),
    .buffer_alloc_line(alloc_line[1]),
    .buffer_alloc(alloc[1]),
    .buffer_write_valid(write_valid[1]),
    .buffer_write_beat(write_beat[1]),
    .buffer_write_line(write_line[1]),
    .buffer_write_data(write_data[1]),
    .buffer_release_valid(release_valid[1]),
    .buffer_release_line(release_line[1]),
    .buffer_free_lines(free_lines[1])
  );

  brg_write_buffer write_buffer1 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .alloc_ready(alloc_ready[1]),
    .alloc_line(alloc_line[1]),
    .alloc(alloc[1]),
    .write_valid(write_valid[1]),
    .write_beat(write_beat[1]),
    .write_line(write_line[1]),
    .write_data(write_data[1]),
    .release_valid(release_valid[1]),
    .release_line(release_line[1]),
    .free_lines(free_lines[1]),
    .read_request(wbuf_read_request[1]),
    .read_line(fetch_line),
    .read_beat1_request(wbuf_read_beat1_request[1]),
    .read_beat1_line(fetch_beat1_line),
    .read_grant(wbuf_read_grant[1]),
    .beat0_data(wbuf_beat0_data[1]),
    .beat1_data(wbuf_beat1_data[1])
  );

  // tracker
  brg_tracker #(
    .NUM_BANKS(NUM_BANKS)
  ) tracker (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .decoder_next(decoder_next),
    .req_valid(track_valid),
    .req_ready(track_ready),
    .req(track_request),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue(issue),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp(cmp),
    .rsp_valid(response_valid),
    .rsp_ready(response_ready),
    .rsp(response),
    .lookup_id(lookup_id),
    .lookup_port(lookup_port),
    .empty(tracker_empty)
  );

  // member interfaces and read buffer scheduling

  brg_member_if member0 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid[0]),
    .issue_ready(issue_ready[0]),
    .issue(issue[0]),
    .cmp_valid(cmp_valid[0]),
    .cmp_ready(cmp_ready[0]),
    .cmp(cmp[0]),
    .lookup_id(lookup_id[0]),
    .lookup_port(lookup_port[0]),
    .fetch_request(fetch_request[0]),
    .fetch_line(fetch_line[0]),
    .fetch_beat1_request(fetch_beat1_request[0]),
    .fetch_beat1_line(fetch_beat1_line[0]),
    .fetch_grant(fetch_grant[0]),
    .wbuf_beat0_data(wbuf_beat0_data),
    .wbuf_beat1_data(wbuf_beat1_data),
    .return_request(return_request[0]),
    .return_grant(return_grant[0]),
    .rbuf_grant_line(rbuf_grant_line),
    .rbuf_data(rbuf_write_data[0]),
    .mem_req_valid(mem0_req_valid),
    .mem_req_ready(mem0_req_ready),
    .mem_req_write(mem0_req_write),
    .mem_req_addr(mem0_req_addr),
    .mem_req_id(mem0_req_id),
    .mem_req_data(mem0_req_data),
    .mem_req_poison(mem0_req_poison),
    .mem_req_last(mem0_req_last),
    .mem_rsp_valid(mem0_rsp_valid),
    .mem_rsp_ready(mem0_rsp_ready),
    .mem_rsp_id(mem0_rsp_id),
    .mem_rsp_write(mem0_rsp_write),
    .mem_rsp_data(mem0_rsp_data),
    .mem_rsp_error(mem0_rsp_error),
    .mem_rsp_last(mem0_rsp_last),
    .error_read(member_read_error[0]),
    .error_write(member_write_error[0])
  );

  brg_member_if member1 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid[1]),
    .issue_ready(issue_ready[1]),
    .issue(issue[1]),
    .cmp_valid(cmp_valid[1]),
    .cmp_ready(cmp_ready[1]),
    .cmp(cmp[1]),
    .lookup_id(lookup_id[1]),
    .lookup_port(lookup_port[1]),
    .fetch_request(fetch_request[1]),
    .fetch_line(fetch_line[1]),
    .fetch_beat1_request(fetch_beat1_request[1]),
    .fetch_beat1_line(fetch_beat1_line[1]),
    .fetch_grant(fetch_grant[1]),
    .wbuf_beat0_data(wbuf_beat0_data),
    .wbuf_beat1_data(wbuf_beat1_data),
    .return_request(return_request[1]),
    .return_grant(return_grant[1]),
    .rbuf_grant_line(rbuf_grant_line),
    .rbuf_data(rbuf_write_data[1]),
    .mem_req_valid(mem1_req_valid),
    .mem_req_ready(mem1_req_ready),
    .mem_req_write(mem1_req_write),
    .mem_req_addr(mem1_req_addr),
    .mem_req_id(mem1_req_id),
    .mem_req_data(mem1_req_data),
    .mem_req_poison(mem1_req_poison),
    .mem_req_last(mem1_req_last),
    .mem_rsp_valid(mem1_rsp_valid),
    .mem_rsp_ready(mem1_rsp_ready),
    .mem_rsp_id(mem1_rsp_id),
    .mem_rsp_write(mem1_rsp_write),
    .mem_rsp_data(mem1_rsp_data),
    .mem_rsp_error(mem1_rsp_error),
    .mem_rsp_last(mem1_rsp_last),
    .error_read(member_read_error[1]),
    .error_write(member_write_error[1])
  );

  brg_member_if member2 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid[2]),
    .issue_ready(issue_ready[2]),
    .issue(issue[2]),
    .cmp_valid(cmp_valid[2]),
    .cmp_ready(cmp_ready[2]),
    .cmp(cmp[2]),
    .lookup_id(lookup_id[2]),
    .lookup_port(lookup_port[2]),
    .fetch_request(fetch_request[2]),
    .fetch_line(fetch_line[2]),
    .fetch_beat1_request(fetch_beat1_request[2]),
    .fetch_beat1_line(fetch_beat1_line[2]),
    .fetch_grant(fetch_grant[2]),
    .wbuf_beat0_data(wbuf_beat0_data),
    .wbuf_beat1_data(wbuf_beat1_data),
    .return_request(return_request[2]),
    .return_grant(return_grant[2]),
    .rbuf_grant_line(rbuf_grant_line),
    .rbuf_data(rbuf_write_data[2]),
    .mem_req_valid(mem2_req_valid),
    .mem_req_ready(mem2_req_ready),
    .mem_req_write(mem2_req_write),
    .mem_req_addr(mem2_req_addr),
    .mem_req_id(mem2_req_id),
    .mem_req_data(mem2_req_data),
    .mem_req_poison(mem2_req_poison),
    .mem_req_last(mem2_req_last),
    .mem_rsp_valid(mem2_rsp_valid),
    .mem_rsp_ready(mem2_rsp_ready),
    .mem_rsp_id(mem2_rsp_id),
    .mem_rsp_write(mem2_rsp_write),
    .mem_rsp_data(mem2_rsp_data),
    .mem_rsp_error(mem2_rsp_error),
    .mem_rsp_last(mem2_rsp_last),
    .error_read(member_read_error[2]),
    .error_write(member_write_error[2])
  );

  brg_member_if member3 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid[3]),
    .issue_ready(issue_ready[3]),
    .issue(issue[3]),
    .cmp_valid(cmp_valid[3]),
    .cmp_ready(cmp_ready[3]),
    .cmp(cmp[3]),
    .lookup_id(lookup_id[3]),
    .lookup_port(lookup_port[3]),
    .fetch_request(fetch_request[3]),
    .fetch_line(fetch_line[3]),
    .fetch_beat1_request(fetch_beat1_request[3]),
    .fetch_beat1_line(fetch_beat1_line[3]),
    .fetch_grant(fetch_grant[3]),
    .wbuf_beat0_data(wbuf_beat0_data),
    .wbuf_beat1_data(wbuf_beat1_data),
    .return_request(return_request[3]),
    .return_grant(return_grant[3]),
    .rbuf_grant_line(rbuf_grant_line),
    .rbuf_data(rbuf_write_data[3]),
    .mem_req_valid(mem3_req_valid),
    .mem_req_ready(mem3_req_ready),
    .mem_req_write(mem3_req_write),
    .mem_req_addr(mem3_req_addr),
    .mem_req_id(mem3_req_id),
    .mem_req_data(mem3_req_data),
    .mem_req_poison(mem3_req_poison),
    .mem_req_last(mem3_req_last),
    .mem_rsp_valid(mem3_rsp_valid),
    .mem_rsp_ready(mem3_rsp_ready),
    .mem_rsp_id(mem3_rsp_id),
    .mem_rsp_write(mem3_rsp_write),
    .mem_rsp_data(mem3_rsp_data),
    .mem_rsp_error(mem3_rsp_error),
    .mem_rsp_last(mem3_rsp_last),
    .error_read(member_read_error[3]),
    .error_write(member_write_error[3])
  );

  brg_member_scheduler member_scheduler (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .odd_cycle(odd_cycle),
    .line_ready(rbuf_line_ready),
    .line_request(line_request),
    .line_grant(line_grant)
  );

  // port 0 return path
  brg_read_buffer read_buffer0 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .odd_cycle(odd_cycle),
    .line_ready(rbuf_line_ready[0]),
    .grant_line(rbuf_grant_line[0]),
    .write_grant(line_grant[0]),
    .write_data(rbuf_write_data),
    .read_valid(rbuf_read_valid[0]),
    .read_beat(rbuf_read_beat[0]),
    .read_line(rbuf_read_line[0]),
    .read_data(rbuf_read_data[0])
  );

  brg_egress egress0 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .trk_valid(response_valid[0]),
    .trk_ready(response_ready[0]),
    .trk(response[0]),
    .local_valid(local_valid[0]),
    .local_ready(local_ready[0]),
    .local_response(local_response[0]),
    .odd_cycle(odd_cycle),
    .rbuf_read_valid(rbuf_read_valid[0]),
    .rbuf_read_beat(rbuf_read_beat[0]),
    .rbuf_read_line(rbuf_read_line[0]),
    .rbuf_read_data(rbuf_read_data[0]),
    .s2m_ndr_valid(cxl0_s2m_ndr_valid),
    .s2m_ndr_opcode(cxl0_s2m_ndr_opcode),
    .s2m_ndr_meta_field(cxl0_s2m_ndr_meta_field),
    .s2m_ndr_meta_value(cxl0_s2m_ndr_meta_value),
    .s2m_ndr_tag(cxl0_s2m_ndr_tag),
    .s2m_ndr_ld_id(cxl0_s2m_ndr_ld_id),
    .s2m_drs_valid(cxl0_s2m_drs_valid),
    .s2m_drs_opcode(cxl0_s2m_drs_opcode),
    .s2m_drs_meta_field(cxl0_s2m_drs_meta_field),
    .s2m_drs_meta_value(cxl0_s2m_drs_meta_value),
    .s2m_drs_tag(cxl0_s2m_drs_tag),
    .s2m_drs_ld_id(cxl0_s2m_drs_ld_id),
    .s2m_drs_poison(cxl0_s2m_drs_poison),
    .s2m_drs_data(cxl0_s2m_drs_data),
    .s2m_ndr_crd_rtn(cxl0_s2m_ndr_crd_rtn),
    .s2m_drs_crd_rtn(cxl0_s2m_drs_crd_rtn),
    .ndr_credits(ndr_credits[0]),
    .drs_credits(drs_credits[0])
  );

  // port 1 return path
  brg_read_buffer read_buffer1 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .odd_cycle(odd_cycle),
    .line_ready(rbuf_line_ready[1]),
    .grant_line(rbuf_grant_line[1]),
    .write_grant(line_grant[1]),
    .write_data(rbuf_write_data),
    .read_valid(rbuf_read_valid[1]),
    .read_beat(rbuf_read_beat[1]),
    .read_line(rbuf_read_line[1]),
    .read_data(rbuf_read_data[1])
  );

  brg_egress egress1 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .trk_valid(response_valid[1]),
    .trk_ready(response_ready[1]),
    .trk(response[1]),
    .local_valid(local_valid[1]),
    .local_ready(local_ready[1]),
    .local_response(local_response[1]),
    .odd_cycle(odd_cycle),
    .rbuf_read_valid(rbuf_read_valid[1]),
    .rbuf_read_beat(rbuf_read_beat[1]),
    .rbuf_read_line(rbuf_read_line[1]),
    .rbuf_read_data(rbuf_read_data[1]),
    .s2m_ndr_valid(cxl1_s2m_ndr_valid),
    .s2m_ndr_opcode(cxl1_s2m_ndr_opcode),
    .s2m_ndr_meta_field(cxl1_s2m_ndr_meta_field),
    .s2m_ndr_meta_value(cxl1_s2m_ndr_meta_value),
    .s2m_ndr_tag(cxl1_s2m_ndr_tag),
    .s2m_ndr_ld_id(cxl1_s2m_ndr_ld_id),
    .s2m_drs_valid(cxl1_s2m_drs_valid),
    .s2m_drs_opcode(cxl1_s2m_drs_opcode),
    .s2m_drs_meta_field(cxl1_s2m_drs_meta_field),
    .s2m_drs_meta_value(cxl1_s2m_drs_meta_value),
    .s2m_drs_tag(cxl1_s2m_drs_tag),
    .s2m_drs_ld_id(cxl1_s2m_drs_ld_id),
    .s2m_drs_poison(cxl1_s2m_drs_poison),
    .s2m_drs_data(cxl1_s2m_drs_data),
    .s2m_ndr_crd_rtn(cxl1_s2m_ndr_crd_rtn),
    .s2m_drs_crd_rtn(cxl1_s2m_drs_crd_rtn),
    .ndr_credits(ndr_credits[1]),
    .drs_credits(drs_credits[1])
  );

  // registers and clock crossings
  logic              commit_request;
  decoder_t          commit_decoder;
  logic [23:0]       commit_limit;
  logic              commit_wrap;
  logic              commit_ack;
  logic              error_request;
  logic [ERR_BITS-1:0] error_flags;
  logic [HPA_W-1:0]  error_address;
  logic              error_ack;
  logic              credit_request;
  logic [1:0][25:0]  credit_snapshot;
  logic              credit_ack;

  brg_regs #(
    .NUM_BANKS(NUM_BANKS)
  ) regs (
    .fabric_clk(fabric_clk),
    .rst_n(fabric_rst_sync_n),
    .core_rst_n(core_rst_fabric_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .commit_request(commit_request),
    .commit_decoder(commit_decoder),
    .commit_limit(commit_limit),
    .commit_wrap(commit_wrap),
    .commit_ack(commit_ack),
    .error_request(error_request),
    .error_flags(error_flags),
    .error_address(error_address),
    .error_ack(error_ack),
    .credit_request(credit_request),
    .credit_snapshot(credit_snapshot),
    .credit_ack(credit_ack)
  );

  brg_core_ctrl core_ctrl (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .commit_request(commit_request),
    .commit_decoder(commit_decoder),
    .commit_limit(commit_limit),
    .commit_wrap(commit_wrap),
    .commit_ack(commit_ack),
    .decoder_next(decoder_next),
    .range_load(range_load),
    .range_base(range_base),
    .range_limit(range_limit),
    .range_wrap(range_wrap),
    .hold(hold),
    .credit_enable(credit_enable),
    .tracker_empty(tracker_empty),
    .ingress_busy(ingress_busy),
    .ingress_error(ingress_error),
    .ingress_error_hpa(ingress_error_hpa),
    .member_read_error(member_read_error),
    .member_write_error(member_write_error),
    .error_request(error_request),
    .error_flags(error_flags),
    .error_address(error_address),
    .error_ack(error_ack),
    .credit_count(credit_count),
    .credit_request(credit_request),
    .credit_snapshot(credit_snapshot),
    .credit_ack(credit_ack)
  );

endmodule
