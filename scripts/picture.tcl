# Picture of a placed layout, from its DEF
# Usage: openroad -exit scripts/picture.tcl, with DEF, PICTURE, PICTURE_WIDTH, TECH_LEF, CELL_LEFS and MACRO_LEFS

foreach lef [list {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins; the supply straps would hide them
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
