# ------------------------------------------------------------------------------
# net_names.tcl    Nets named apart from the instances of the same name
# ------------------------------------------------------------------------------
#
# A net named like an instance reads wrongly downstream: in SPEF the node
# "net:index" is taken for the instance's pin, and Yosys refuses a netlist
# where a cell and a wire share a name. Clock balancing used to name its
# delay buffers and their nets alike, and run 41's sign-off then lost the
# parasitics of 23 nets and could not read its netlist for power and
# gate-level simulation. Such nets take the suffix _net; no shape changes.
# Sourced by flow/finish.tcl, eco/extract.tcl and eco/edit.tcl; returns
# the number of nets renamed, or fails when a new name is taken.

proc rename_nets_apart {block} {
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        if {[$block findNet ${name}_net] ne "NULL"} {
            puts "net_names: FAIL  net $name shares its name with an instance, and ${name}_net is taken"
            exit 1
        }
        $net rename ${name}_net
        incr renamed
    }
    return $renamed
}
