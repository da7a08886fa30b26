# ------------------------------------------------------------------------------
# variant_eco.toml    Kit-update ECO on the frozen base database
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/results/sky130hd/tdec/base/1_2_yosys.v"
odb   = "build/eco/tdec_eco.odb"
gds   = "build/eco/tdec_eco.gds"
