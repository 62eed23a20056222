# Inner receiver top level, for the layout flow

# Functional timing with scan_en and test_mode left free, so that one set of
# constraints closes both modes in the flow.
set ::irx_scan_free 1
source [file join [file dirname [info script]] irx_top.ports.sdc]
source [file join [file dirname [info script]] irx_top.func.sdc]
