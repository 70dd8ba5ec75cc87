# Picture of a saved stage, from its DEF

source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Cells are too small to draw at this scale, so the density map shows them.
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE_PNG)
