# ------------------------------------------------------------------------------
# extract.tcl    Parasitics of one corner on the updated kit
# ------------------------------------------------------------------------------
#
# Run by eco/eco.mk once for each corner, with that corner's rules of the
# updated kit.

foreach name {ECO_ODB ECO_RULES ECO_RC_TCL ECO_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "extract: FAIL  $name is not set"
        exit 1
    }
}
foreach name {ECO_ODB ECO_RULES ECO_RC_TCL} {
    if {![file readable $::env($name)]} {
        puts "extract: FAIL  cannot read $::env($name)"
        exit 1
    }
}

read_db $::env(ECO_ODB)

# Nets named like an instance take the suffix _net, as in eco/edit.tcl.
source [file join [file dirname [info script]] .. flow net_names.tcl]
puts "extract: [rename_nets_apart [ord::get_db_block]] nets renamed apart from the instances of the same name"

# The technology LEF gives the cuts no resistance, so they take the
# kit's placement values (kohm) before extraction.
set tech [ord::get_db_tech]
set channel [open $::env(ECO_RC_TCL) r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        [$tech findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $::env(ECO_SPEF)
