# Picture of a placed layout, from its DEF
# Usage: openroad -exit scripts/picture.tcl, with DEF, PICTURE, PICTURE_WIDTH, TECH_LEF, CELL_LEFS and MACRO_LEFS

foreach lef [list {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Macros, pins and the placement density; the supply straps would hide them.
# At this width the viewer draws no single standard cell, so the density map
# shows where they lie.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
