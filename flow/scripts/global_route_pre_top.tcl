# Before global routing at the top: diodes at the partitions' edges, then
# the steps of every level
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] partition_antennas.tcl]
source [file join [file dirname [info script]] global_route_pre.tcl]
