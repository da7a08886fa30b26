# ------------------------------------------------------------------------------
# tdec_common.tcl    Constraints shared by the tdec timing modes
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so its delays carry twice the margin.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Transition limit
# ------------------------------------------------------------------------------

# The kit's own limit, 1.5 ns at the slow corner. A design-wide 0.75 ns made
# placement insert or upsize about 51,000 um2 of cells (4 points of the
# spine's density) and left 35% more global-route overflow (runs 40 and 43,
# record 09). The kit limits the SRAM address and mask pins to 0.04 ns, beyond
# any cell at the slow corner: the flow's run-time view holds them to 0.75 ns
# instead (flow/views.tcl), scripts/sram_slew.tcl checks that, and the
# sign-off holds them to this limit ([[timing.macro_pin]]).
set_max_transition 1.5 [current_design]
