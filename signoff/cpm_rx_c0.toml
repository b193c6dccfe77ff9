# cpm_rx sign-off configuration, full-layer revision C0
include = "signoff/cpm_rx_c0.limits.toml"
design = "c0/design.json"
name = "cpm_rx_c0"
patience = 4

[files]
# synth is the RTL synthesized as the layout's netlist was; equiv compares it with the netlist that the register
# port ECO leaves.
synth = "build/c0/synth_rtl/cpm_rx.v"
def = "build/c0/flow/final.def"
gds = "build/c0/flow/final.gds"

# C0 is a new layout, a drop-in for A0 to B0: the same die, pins, pin order and ports as A0's final layout.
[frozen]
start = "build/c0/a0_final.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "full-layer speed grade that replaces B0 in the chip: its die, pins and ports stay those of A0, on which A1 and A2 are built"

[[mode]]
name = "func"
sdc = ["constraints/c0/func.sdc"]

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

# The kit's extra DRC rules run on one core for over an hour at this size, and a release of a block of over
# 10,000 cells leaves them out too.
[decks]
extra_rules = false

# Clock-domain crossings (specification, "Clocks, resets and modes"; interface description, "Register port")

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_reg_reset.first_stage", "u_reg_reset.second_stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-flop reset synchronizers; it also resets the register shell"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.first_stage", "u_reg_reset.second_stage"]
modes = ["func"]
reason = "the register port reset is asserted asynchronously and released through the shell's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge_level", "u_reg_port.request_level"]
reason = "the four-phase handshake levels cross through two-flop synchronizers in each direction"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_addr", "u_reg_port.held_wdata", "u_reg_port.held_we"]
reason = "held address, direction and write data are stable from before the request level rises until the acknowledge has been seen, and the core reads them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "the core's held read data is loaded at the access, before its acknowledge level rises, and the shell loads reg_rdata only on its synchronized acknowledge"
