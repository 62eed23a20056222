# Filter-bank partition port environment

# The partition is driven and loaded by the top's own cells. Timing views are
# written without this file, since a driving cell on clk_core would be
# counted into every arc of the view.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
