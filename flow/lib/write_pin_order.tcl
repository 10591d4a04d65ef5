source [file join [file dirname [info script]] pin_order.tcl]
read_db $::env(PIN_DB)
set channel [open $::env(PIN_HEADER)]
set header [read $channel]
close $channel
write_pin_order $::env(PIN_OUT) $header
puts "write_pin_order: [llength [block_pin_order]] pins of [[ord::get_db_block] getName] written to $::env(PIN_OUT)"
