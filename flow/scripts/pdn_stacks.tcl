# Via stacks between reserved tracks, then the reservation itself
source [file join [file dirname [info script]] pdn_util.tcl]

add_strap_stacks
check_reserved_tracks
source [file join [file dirname [info script]] reserve_m5.tcl]
