include = ["signoff/foggia_brg.limits.toml", "signoff/foggia_brg.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/backend/route.odb"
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
