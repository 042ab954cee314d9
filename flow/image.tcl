# ==========================================================================
# image.tcl  Picture of the placed or routed layout
# ==========================================================================

source flow/config.tcl

# The placed design unless IMAGE_STAGE names another DEF of the build
set stage 3_place
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}

foreach lef $lef_files {
  read_lef $lef
}
read_def $results_dir/$stage.def

# Cells and SRAMs only, since the supply straps would cover them
save_image -resolution 2.0 \
  -display_option {Layers/* false} \
  -display_option {Instances/* true} \
  $results_dir/$stage.png
