# Filter-bank partition, for its timing views

# As for the flow, but without the port environment: the top supplies the
# drivers and loads, and a driving cell on clk_core would enter every arc.
set ::irx_scan_free 1
source [file join [file dirname [info script]] irx_fbank.func.sdc]
