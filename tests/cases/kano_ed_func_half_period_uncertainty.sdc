source [file join [file dirname [info script]] .. .. constraints kano_ed.func.sdc]

# Half the core_clk period as setup uncertainty, which no register path meets.
set_clock_uncertainty -setup 472 [get_clocks core_clk]
