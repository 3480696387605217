# Layout picture
#
# Usage: openroad -exit scripts/picture.tcl, with PICTURE_DEF, PICTURE_LEFS,
# PICTURE_WIDTH and PICTURE_PNG in the environment

read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)
puts "picture: $env(PICTURE_DEF)"

# Show macros and the density of the cells, without the supply grid and
# routing layers; single cells are too small to see at this size
set options {}
foreach {control visible} {
  Layers/* false
  Nets/Power false
  Nets/Ground false
  Tracks/* false
  Instances/* true
  Instances/StdCells/* false
  Blockages/Placement true
  {Heat Maps/Placement Density} true
} {
  lappend options -display_option [list $control $visible]
}
catch {gui::set_heatmap Placement rebuild}
save_image -width $env(PICTURE_WIDTH) {*}$options $env(PICTURE_PNG)
puts "picture: wrote $env(PICTURE_PNG)"
