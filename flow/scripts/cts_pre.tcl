# Before the clock tree: padding for its legalization, memory clocks held off
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] memory_clocks.tcl]
detach_memory_clocks
