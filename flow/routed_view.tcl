# ------------------------------------------------------------------------------
# routed_view.tcl    Picture of the routed database, signal nets only
# ------------------------------------------------------------------------------

# Draws VIEW_ODB as ORFS's final routing picture does, into VIEW_IMAGE (the
# GUI adds .png), but without the router's markers: the database keeps the
# markers of the flow's detailed routing stage, and the rounds after it
# (flow/route_rounds.sh) do not renew them. Run with QT_QPA_PLATFORM=offscreen.

foreach name {VIEW_ODB VIEW_IMAGE} {
    if {![info exists ::env($name)]} {
        puts "routed_view: FAIL  $name is not set"
        exit 1
    }
}
read_db $::env(VIEW_ODB)
set markers [[ord::get_db_block] findMarkerCategory DRC]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}

proc routed_view_save {} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 1000}] $::env(VIEW_IMAGE)
}
gui::show routed_view_save false
if {![file exists $::env(VIEW_IMAGE).png]} {
    puts "routed_view: FAIL  no picture written"
    exit 1
}
