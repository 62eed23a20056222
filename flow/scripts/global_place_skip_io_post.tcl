# After the first global placement: shared tie cells, spare cells, then the scan chains, which take in the spare flops
source [file join [file dirname [info script]] share_ties.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
