# Layout picture of one level, under xvfb-run

read_db $::env(IMAGE_ODB)

# A standard cell is about a pixel high at these sizes and is not drawn, so
# a placed level shows its placement density over the macros and lanes, and
# a routed one (IMAGE_ROUTED=1) its signal wires.
set routed [expr {[info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED)}]
set nets [expr {$routed ? "true" : "false"}]
set density [expr {$routed ? "false" : "true"}]
# save_image writes nothing from a script given to 'openroad -gui', so the
# view is drawn through gui::show, which runs it inside the GUI's own loop.
set view [format {
    gui::set_display_controls "Nets/*" visible %s
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible %s
    gui::fit
    save_image -width %d {%s}
} $nets $density $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)]
gui::show $view false

if {![file exists $::env(IMAGE_PNG)]} {
    error "layout_image: no picture written to $::env(IMAGE_PNG)"
}
