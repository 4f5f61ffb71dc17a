# Top floorplan: outline from the slice, slices, spine SRAMs, pins, rows and taps

source flow/load.tcl
check_constraints

# Outline
set slice_lib_master [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$slice_lib_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_lib_master getHeight] / double($dbu)}]
foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set width_step [expr {8 * $site_width}]
set core_width [expr {ceil((2 * $slice_width + 2 * $edge_gap + $centre_channel) / $width_step) * $width_step}]
set core_height [expr {ceil((2 * $slice_height + 2 * $edge_gap + $spine_height) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: slice %.3f x %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  $slice_width $slice_height $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slices
# Two mirrored pairs; each copy's pins face the spine and the die's centre.
set west [expr {$core_margin + $edge_gap}]
set east [expr {$core_margin + $core_width - $edge_gap - $slice_width}]
set south [expr {$core_margin + $edge_gap}]
set north [expr {$core_margin + $core_height - $edge_gap - $slice_height}]
set spine_low [expr {$south + $slice_height}]
set spine_high $north
set macros {}
dict for {name place} $slice_places {
  set found [get_cells -quiet $name]
  if {[llength $found] != 1 || [get_property [lindex $found 0] ref_name] ne $slice_master} {
    error "no $slice_master instance $name"
  }
  set inst [sta::sta_to_db_inst [lindex $found 0]]
  lassign $place column row orient
  place_macro -macro_name $name -location [list [set $column] [set $row]] -orientation $orient
  $inst setPlacementStatus FIRM
  lappend macros $inst
}
set slices [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $slice_master ? $inst : [continue]}}]]
if {$slices != [dict size $slice_places]} {
  error "$slices $slice_master instances, the floorplan has [dict size $slice_places] places"
}

# Spine SRAMs
# Each is the one macro that a query on its name finds, centred on the spine's
# height, at its x from the settings. Every macro of the netlist that is no
# slice must have a place.
set centre [expr {$die_width / 2.0}]
set placed_regfiles {}
foreach place $regfile_places {
  lassign $place pattern offset
  set found [lmap cell [get_cells -quiet $pattern] {
    set inst [sta::sta_to_db_inst $cell]
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    error "'$pattern' finds [llength $found] macros, the spine has a place for one"
  }
  set inst [lindex $found 0]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$offset >= 0 ? $centre + $offset : $core_margin + $core_width + $offset}]
  set y [expr {($spine_low + $spine_high - $height) / 2.0}]
  # The pins are 24 nm wide on M4 at the west edge. x lies half an M5 pitch
  # off the M5 tracks, so that no track passes over a pin: the router then
  # enters each pin along M4. With a track over the pins it came down from
  # M5, and the via's M4 enclosure reached past the pin to the supply rails
  # and the obstruction behind it (177 violations).
  set x [expr {round($x / 0.048) * 0.048 + 0.024}]
  set y [expr {floor($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $regfile_orient -exact
  $inst setPlacementStatus FIRM
  lappend macros $inst
  lappend placed_regfiles [$inst getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $slice_master && [$inst getName] ni $placed_regfiles} {
    error "[$inst getName] has no place in the spine"
  }
}

# Macro legality
set core [$block getCoreArea]
set grid [expr {int(round([$tech getManufacturingGrid]))}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Pins
# The home agent enters at the west end of the spine and the link layer at the
# east end, each clock in the middle of its edge's span.
set pin_low [expr {$spine_low - 10.0}]
set pin_high [expr {$spine_high + 10.0}]
set spine_middle [expr {round(($spine_low + $spine_high) / 2.0 / 0.048) * 0.048 + 0.012}]
set west_pins {}
set east_pins {}
set matched {}
foreach term [$block getBTerms] {
  set name [$term getName]
  foreach rule $pin_sides {
    lassign $rule pattern edge
    if {[string match $pattern $name]} break
  }
  dict incr matched $pattern
  if {$edge eq "right"} {
    lappend east_pins $name
  } else {
    lappend west_pins $name
  }
}
foreach rule $pin_sides {
  set pattern [lindex $rule 0]
  if {$pattern ne "*" && ![dict exists $matched $pattern]} {
    error "the pin rule $pattern matches no port"
  }
}
set_io_pin_constraint -region left:$pin_low-$pin_high -pin_names $west_pins
set_io_pin_constraint -region right:$pin_low-$pin_high -pin_names $east_pins
place_pin -pin_name core_clk -layer M4 -pin_size {0.192 0.024} -force_to_die_boundary \
  -location [list 0.0 $spine_middle]
place_pin -pin_name link_clk -layer M4 -pin_size {0.192 0.024} -force_to_die_boundary \
  -location [list $die_width $spine_middle]
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.096

# Rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage
