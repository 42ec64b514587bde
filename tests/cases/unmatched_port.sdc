# Functional constraints with one port name that matches nothing

source [file join [file dirname [info script]] .. .. constraints fxd_func.sdc]

# Name a port that the design does not have
set_input_delay -clock clk_core -max 765 [get_ports rx_sessions]
