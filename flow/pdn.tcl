# Power grid

source flow/load.tcl

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rails on M1 and M2 follow the rows; straps on the layers of the settings
# carry the supply over the whole block, and the top layer's are its pins.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
set lower M2
foreach strap $grid_straps {
  set layer [lindex $strap 0]
  set cut_pitch [expr {[dict exists $grid_cut_pitch $layer] ? [list -cut_pitch [dict get $grid_cut_pitch $layer]] : {}}]
  add_pdn_connect -grid core -layers [list $lower $layer] {*}$cut_pitch
  set lower $layer
}

# Macro grids
# Each macro's supply pins are joined from the straps that pass over it, on
# the layers of the settings: the SRAMs' M4 pins from M5, a hardened
# partition's M6 pins from M7.
foreach macro_grid $macro_grids {
  lassign $macro_grid name cells layers cut_pitch
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid $name -layers $layers {*}[expr {[llength $cut_pitch] ? [list -cut_pitch $cut_pitch] : {}}]
}

pdngen

# Every supply pin on a net of its kind
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected to a supply"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

check_constraints
save_stage
