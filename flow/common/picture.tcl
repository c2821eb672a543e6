# Layout picture from a stage DEF

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drop the supply wires, which would cover the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    $net destroySWires
  }
}

# Draw wide enough that single cells show
save_image -width 3000 $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)]} {
  puts "picture: no image was written"
  exit 1
}
