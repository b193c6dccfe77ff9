# cpm_rx sign-off configuration, A0
include = "signoff/cpm_rx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/cpm_rx.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow; the RTL ties scan_out low"

# The kit's extra DRC rules run on one core for over an hour at this size; a release run includes them.
[decks]
extra_rules = false
