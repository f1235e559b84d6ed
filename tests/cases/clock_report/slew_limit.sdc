source [file join [file dirname [file normalize [info script]]] ../../../constraints/rsu.sdc]

# Far below any clock buffer's output slew
set_max_transition 5 -clock_path [get_clocks core_clk]
