# Cell counts per unit
yosys -import
read_rtlil $::env(UNITS_RTLIL)
read_verilog -overwrite $::env(SYNTH_VIEWS)
hierarchy -check -top $::env(DESIGN_NAME)

# Map each unit on its own, with the flow's clock gates
synth -top $::env(DESIGN_NAME) -run :fine
synth -top $::env(DESIGN_NAME) -run fine:
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
dfflibmap -liberty $::env(UNITS_LIB)
abc -liberty $::env(UNITS_LIB)
opt_clean -purge
tee -o $::env(UNITS_REPORT) stat -liberty $::env(UNITS_LIB)
