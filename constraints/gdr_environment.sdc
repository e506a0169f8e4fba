# ==============================================================
#  gdr_environment.sdc | port drive, load, slew limit, derates
# ==============================================================

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit
# Every pin is held to 0.5 ns, the macro's own default limit. The macro's
# address pins carry a 0.04 ns limit that no cell can drive.
set_max_transition 0.500 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Macro with a typical view only
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram
