# ------------------------------------------------------------------------------
# synth_mapping.tcl    Technology mapping for area (trial, not in the flow)
# ------------------------------------------------------------------------------
#
# Trial of runs 79 and 81 to 86 (record 16), kept for the record. No flow stage
# sources this file. To repeat a run, give an experiment's configuration
#
#     include <project>/flow/config.mk
#     export SYNTH_SCRIPT = <project>/flow/trials/synth_mapping.tcl
#
# and set TRIAL_MAPPING in the environment of make:
#
#   amap        ABC maps for area alone (amap) in every module
#   map6000     ABC maps for a required time of 6.0 ns (typical corner),
#   map4500     or 4.5 ns, with area recovery, in every module
#   acs_apart   the add-compare-select modules keep their boundary and are
#               mapped with the flow's script; everything else with amap
#   acs_delay   the add-compare-select modules keep their boundary, and the
#               flow's script maps every module
#
# The flow's own script (ABC_AREA = 1) maps for the least delay, and ABC's
# speed script is ABC_AREA = 0 with flow/synth.tcl. This file reads
# flow/synth.tcl, changes its mapping step as named above and runs it, so
# that every other step stays the flow's.

set trial_dir [file dirname [file normalize [info script]]]
set mapping   $::env(TRIAL_MAPPING)

set channel [open [file join [file dirname $trial_dir] synth.tcl]]
set script  [read $channel]
close $channel

proc trial_replace {script old new} {
    set at [string first $old $script]
    if {$at < 0 || [string first $old $script [expr {$at + 1}]] >= 0} {
        error "synth_mapping.tcl: flow/synth.tcl does not hold '$old' once"
    }
    return [string replace $script $at [expr {$at + [string length $old] - 1}] $new]
}

# ABC scripts are written beside the other synthesis objects.
proc trial_abc_script {name lines} {
    set path [file join $::env(OBJECTS_DIR) trial_$name.script]
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    return $path
}
set amap [trial_abc_script amap {strash dch amap topo {stime -c} {buffer -c} {upsize -c} {dnsize -c}}]

set keep_acs "setattr -mod -unset keep_hierarchy tdec_acs*\n"
set abc_step "abc {*}\$abc_args\n"

switch -- $mapping {
    amap {
        set script [trial_replace $script $abc_step \
            "lset abc_args 1 $amap\n$abc_step"]
    }
    map6000 - map4500 {
        set delay [string range $mapping 3 end]
        set path [trial_abc_script $mapping [list strash dch "map -D $delay -B 0.9" topo \
            {stime -c} {buffer -c} "upsize -c -D $delay" "dnsize -c -D $delay"]]
        set script [trial_replace $script $abc_step \
            "lset abc_args 1 $path\n$abc_step"]
    }
    acs_apart {
        set script [trial_replace $script $keep_acs ""]
        set script [trial_replace $script $abc_step [join [list \
            "abc {*}\$abc_args tdec_acs*" \
            "set amap_args \$abc_args" \
            "lset amap_args 1 $amap" \
            "abc {*}\$amap_args" \
            "setattr -mod -unset keep_hierarchy tdec_acs*" \
            "flatten" ""] \n]]
    }
    acs_delay {
        set script [trial_replace $script $keep_acs ""]
        set script [trial_replace $script $abc_step \
            "${abc_step}setattr -mod -unset keep_hierarchy tdec_acs*\nflatten\n"]
    }
    default {
        error "synth_mapping.tcl: unknown TRIAL_MAPPING '$mapping'"
    }
}

puts "synth_mapping.tcl: mapping $mapping"
eval $script
