hierarchy -check -top rmc_top
synth_ecp5 -nowidelut -top rmc_top -run begin:map_gates

# chains with a constant carry-in make it themselves (flow/carry_map.v)
techmap -map flow/carry_map.v
synth_ecp5 -nowidelut -top rmc_top -run map_gates:
