# Floorplan set-up

# Keep the barred cells out of the floorplan's timing repair too, which would else turn flops
# into thresholds that have no scan twin here
set_dont_use $::env(DONT_USE_CELLS)
