# After the first global placement: spare cells, then the scan chains, which take in the spare flops
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
