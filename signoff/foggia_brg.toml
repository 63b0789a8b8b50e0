include = ["signoff/foggia_brg.limits.toml", "signoff/foggia_brg.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/backend/final.odb"
gds = "build/backend/final.gds"

[platform]
lef = [
  "build/platform/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/foggia_brg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foggia_brg_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Port bits that the function leaves unread or fixed
[[allow]]
what = "unread_input"
names = ["cxl0_m2s_req_snp_type", "cxl0_m2s_req_tc", "cxl0_m2s_rwd_snp_type", "cxl0_m2s_rwd_tc", "cxl1_m2s_req_snp_type", "cxl1_m2s_req_tc", "cxl1_m2s_rwd_snp_type", "cxl1_m2s_rwd_tc"]
reason = "the bridge serves no snoops and no traffic classes; the interface specification marks these fields not used"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave takes single word transfers only, so burst type and protection are not used, and NONSEQ and SEQ are told apart from IDLE and BUSY by htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable register field (the 24-bit base) ends at bit 23"

[[allow]]
what = "unread_input"
names = ["mem0_rsp_last", "mem1_rsp_last", "mem2_rsp_last", "mem3_rsp_last"]
reason = "a read response is always beat 0 then beat 1 and a write completion is one transfer, so the member interface counts the beats itself and reads rsp_last only in its assertions"

[[allow]]
what = "constant_output"
names = ["cxl0_s2m_ndr_opcode", "cxl1_s2m_ndr_opcode", "cxl0_s2m_drs_opcode", "cxl1_s2m_drs_opcode"]
reason = "every NDR is Cmp and every DRS is MemData, so the opcodes are constants"

# Clock-domain crossings between the register slave (fabric_clk) and the core
[[crossing]]
scheme = "synchroniser"
from = ["commit_ack_reg", "commit_request_reg", "core_ctrl.credit_ack_reg", "core_ctrl.credit_request_reg", "core_ctrl.error_ack_reg", "core_ctrl.error_request_reg"]
reason = "request and acknowledge of the three level handshakes (commit, error, credit); each enters the other domain through a two-flop brg_sync"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["fabric_reset_sync.stages[*]_reg"]
reason = "asserted asynchronously, released through the fabric domain's brg_reset_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_sync.stages[*]_reg", "core_reset_fabric_sync.stages[*]_reg"]
reason = "asserted asynchronously, released through a brg_reset_sync in each clock domain that uses it (the core, and the register slave's credit shadows)"

# The tracker's registered copies of the way count and the targets load the same
# next value as core_ctrl.decoder, and synthesis merges them into its registers,
# so they are not named here.
[[crossing]]
scheme = "qualified"
from = ["commit_decoder[*]_reg", "commit_limit[*]_reg", "commit_wrap_reg"]
to = ["core_ctrl.decoder[*]_reg", "tracker.way_select[*]_reg", "tracker.low_mask[*]_reg", "ingress0.base[*]_reg", "ingress1.base[*]_reg", "ingress0.limit[*]_reg", "ingress1.limit[*]_reg", "ingress0.wrap_reg", "ingress1.wrap_reg"]
reason = "the slave's holding register is written only while commit request and acknowledge are both low, and the core and the tracker load it only after the synchronized commit request has risen"

[[crossing]]
scheme = "qualified"
from = ["core_ctrl.error_flags[*]_reg", "core_ctrl.error_address[*]_reg"]
to = ["regs.error_logged[*]_reg", "regs.error_status[*]_reg"]
reason = "the core holds the error batch while its error request is high, and the slave takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_ctrl.credit_snapshot[*]_reg"]
to = ["regs.credit_shadow[*]_reg"]
reason = "the core holds the credit snapshot while its credit request is high and through a core reset, and the slave takes it only on the synchronized request while it sees the core out of reset"

# The macro models stand in for hard macros and are not part of the design.
[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "behavioral model of the register-file macro, which is a hard block"

[[mutants.keep]]
module = "fakeram7_128x64"
reason = "behavioral model of the payload SRAM macro, which is a hard block"

[[mutants.keep]]
module = "fakeram7_64x256"
reason = "behavioral model of the buffer SRAM macro, which is a hard block"

# Default arms of full decodes. Each state register is loaded only from its own
# enumeration, so no input reaches the unnamed codes.
[[coverage.exclude]]
module = "brg_core_ctrl"
text = ["default: commit_state <= IDLE;"]
reason = "commit_state takes only IDLE, COMMIT_DRAIN and DECOMMIT_DRAIN (reset and every arm), so its fourth code never occurs"

[[coverage.exclude]]
module = "brg_regs"
text = ["default: ;"]
reason = "data_register is loaded only with REG_ID at reset or with address_register, which the offset decode sets to one of the eleven named registers (REG_ID for an unmapped offset), so codes 11 to 15 never occur"
