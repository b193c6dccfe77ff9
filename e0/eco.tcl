# ECO settings of revision E0, read by the ECO stage after e0/settings.tcl

# No power recovery: fixes are judged on the power as routed (specification, "Closure of E0"). 5.0 recovered power here
# keeping 0.05 ns of setup slack (run r18).

# Read nets of the 512-word SRAMs
# The repairs on global routes put three buffers and two inverters, about 0.45 ns, on read nets whose capture register
# stands beside the pin, so that lane 2's metric reads needed a lead of about 0.74 ns against the window's 0.75 (run
# r20). Chains of three cells or more whose register stands within 40 um of the pin are taken out on the routed
# database; at 60 um seven read nets came to 10.0 to 10.7 fF against the layout constraints' 10 fF, and at 30 um the
# reads kept too little (-0.054 ns). Where a remaining chain's pin net has 9.5 fF or more with the extracted wires, its
# first cell moves beside the pin; at 7.5 fF fourteen moved and cost 0.45 ns of setup elsewhere (run r20).
set eco_unbuffer_reads {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set eco_unbuffer_reach 40.0
set eco_unbuffer_cells 3
set eco_read_pull_load 0.0095

# Setup repair on the routed database
# Repaired to a slack of 0, one add-compare-select endpoint of lane 1's outer SISO stayed 0.002 ns short (run r20): the
# repair aims at 0.03 ns.
set eco_setup_margin 0.03


# Load after the setup repair
# Lane 0's llr_io read net of B_DOUT[14] came to 10.3 fF from 7.8 in the ECO stage (run r20): slew and load are
# repaired after the setup repair, and the first cell of each chain that stays keeps its place and size.
set eco_repair_design 1

# Leads of the 512-word SRAMs
# The routed leads came out up to 0.23 ns over those at the tree where a copy's line runs long (lane 2's metric store
# 0.776 ns against the window's 0.75, run r20). The ECO stage makes the line's last repeater smaller, step by step,
# until the copy's greatest lead is at most 0.745 ns, keeping the least at 0.45 ns or more and the macros' clock slew
# at 0.19 ns or less; making the cell that clocks one macro smaller took lane 2's metric store to a slew of 0.202 ns
# against the clock check's 0.2 ns (run r20).
set macro_gate_lead_high 0.745
set macro_gate_lead_low 0.45
set macro_gate_slew 0.19
set macro_gate_trim line

