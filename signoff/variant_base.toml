# ------------------------------------------------------------------------------
# variant_base.toml    Frozen base database on the installed kit
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/results/sky130hd/tdec/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/tdec/base/6_final.odb"
gds   = "build/flow/results/sky130hd/tdec/base/6_final.gds"
