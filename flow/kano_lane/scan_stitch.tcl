source [file join [file dirname [info script]] .. lib ports.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

scan_stitch_chains [scan_flops] [port_bits scan_in] [port_bits scan_out] BUFx2_ASAP7_75t_R

# Supply pins of the port and scan buffers
global_connect
