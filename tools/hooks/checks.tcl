# opens, dead ends and rings, by metal alone
puts $::checks "wiring_faults [check_wiring] max 0"
