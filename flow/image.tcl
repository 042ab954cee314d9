# ==========================================================================
# image.tcl  Picture of the placed layout
# ==========================================================================

source flow/config.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $results_dir/3_place.def

# Cells and SRAMs only, since the supply straps would cover them
save_image -resolution 2.0 \
  -display_option {Layers/* false} \
  -display_option {Instances/* true} \
  $results_dir/place.png
