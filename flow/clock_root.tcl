# ------------------------------------------------------------------------------
# clock_root.tcl    Clock input buffers at the pins
# ------------------------------------------------------------------------------

# The tree's root buffer goes to the middle of its sinks, about a millimetre
# from the clock pin on the south edge, and the port's own driver then sees
# 1.7 ns of slew on that wire. A buffer at each clock pin drives it instead.
# The port keeps its net, whose name a netlist gives to the port, and the
# loads move to a new net behind the buffer.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    set pin_net [$bterm getNet]
    set tree_net [odb::dbNet_create $block ${port}_buffered]
    $tree_net setSigType CLOCK
    foreach iterm [$pin_net getITerms] {
        $iterm connect $tree_net
    }

    set buffer [odb::dbInst_create $block $buffer_master ${port}_input_buffer]
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $tree_net

    # Just inside the core, beside the pin.
    lassign [lrange [$bterm getFirstPinLocation] 1 2] pin_x pin_y
    set core [$block getCoreArea]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 90 "clock_root: ${port}_input_buffer at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
}
global_connect
