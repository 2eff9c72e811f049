hierarchy -check -top rmc_top

# compares with a constant go to LUTs, which take fewer cells than a carry chain
synth_ecp5 -nowidelut -cmp2softlogic -top rmc_top -run begin:map_gates

# chains with a constant carry-in make it themselves (flow/carry_map.v)
techmap -map flow/carry_map.v
synth_ecp5 -nowidelut -cmp2softlogic -top rmc_top -run map_gates:map_ffs

# small set/reset groups (flow/small_srst.tcl)
tcl flow/small_srst.tcl
synth_ecp5 -nowidelut -cmp2softlogic -top rmc_top -run map_ffs:
