# Synthesized netlist without ABC's buffers, which the floorplan step removes too

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(RESULTS_DIR)/1_synth.odb
remove_buffers
write_verilog $::env(OUTLINE_NETLIST)
