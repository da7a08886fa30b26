# ------------------------------------------------------------------------------
# synth.tcl    Yosys synthesis of tdec with clock gates
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set top $::env(DESIGN_NAME)
set synth_args $::env(SYNTH_ARGS)

# ------------------------------------------------------------------------------
# Coarse synthesis, hierarchy kept
# ------------------------------------------------------------------------------

# Every module keeps its boundary, so that cells can be counted by unit and
# equal registers of different workers are not merged into one.
synth -top $top -run :fine
keep_hierarchy
# The add-compare-select logic is merged into its worker. Mapped on its own
# it costs the worker a fifth more cells.
setattr -mod -unset keep_hierarchy tdec_acs*
synth -top $top -flatten -run coarse:fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Registers that share an enable get one gate. The test enable is tied low
# here and is taken over by scan_en when the chains are stitched.
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
