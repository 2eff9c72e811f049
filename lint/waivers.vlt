`verilator_config

// behavioural models of the ecp5 cells are not design code
lint_off -file "*sim/ecp5/*"

// unused outputs of the plls are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/rmc_top.sv"

// the package carries constants that only some units use
lint_off -rule UNUSEDPARAM -file "*rtl/rmc_pkg.sv"
lint_off -rule ZERODLY -file "*sim/ecp5/*"

// bit 3 of the domain reset is the sys_clk request, stretched in pix_clk instead
lint_off -rule UNUSEDSIGNAL -file "*rtl/reset_supervisor.sv" -match "*stretch_active*"

// the labeler's abort port is named by the unit interface
lint_off -rule SYMRSVDWORD -file "*rtl/labeler.sv" -match "*abort*"
