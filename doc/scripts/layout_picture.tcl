# Routed layout picture

# Make's picture target runs this on the final DEF to draw doc/images/pac_routed.png.

# Read the kit's views and the routed DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Save a picture of the whole die, from inside the viewer's event loop
set picture_commands {
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}

# Remove the old picture first, so that a viewer that saves nothing fails the run
file delete -force $::env(PICTURE_PNG)
gui::show $picture_commands false
if {![file exists $::env(PICTURE_PNG)]} {
    error "layout_picture.tcl: no picture written to $::env(PICTURE_PNG)"
}
puts "layout_picture.tcl: wrote $::env(PICTURE_PNG)"
