source [file join [file dirname [info script]] .. lib scan.tcl]

scan_swap_flops scan_en {}
