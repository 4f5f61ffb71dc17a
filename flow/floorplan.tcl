# Floorplan: outline, macros, pins, rows and taps

source flow/load.tcl
check_constraints

# Outline
# The scan swap that follows grows every flop, so its area counts here already.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {[info exists macro_area] ? $macro_area + $area : $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> drive]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {![info exists macro_area]} {
  set macro_area 0.0
}
foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_height [expr {$core_rows * $row_height}]
set width_step [expr {8 * $site_width}]
set needed [expr {($cell_area * (1.0 + $cell_growth) + $macro_area) / $core_utilization}]
set core_width [expr {ceil($needed / $core_height / $width_step) * $width_step}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAMs
# One row, flush with the core's north edge, which leaves the channel along
# the south edge to the pins. The row's items are laid west to east: each
# SRAM at its own width, each logic region at its share of the rest.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst $macros {expr {[[$inst getMaster] getName] eq $macro_master ? $inst : [continue]}}]]
if {[llength $macros] != [llength $macro_orients]} {
  error "found [llength $macros] $macro_master macros, the floorplan has places for [llength $macro_orients]"
}
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set shares [tcl::mathop::+ {*}[lmap item $macro_row {expr {[string is double [lindex $item 1]] ? [lindex $item 1] : [continue]}}]]
set logic_total [expr {$core_width - [llength $macros] * $macro_width}]
set macro_y [expr {floor(($core_margin + $core_height - $macro_height) / 0.048) * 0.048}]
set x $core_margin
set next 0
set spans {}
set after_macro 0
foreach item $macro_row {
  lassign $item name value
  if {[string is double $value]} {
    set width [expr {$logic_total * $value / $shares}]
    set after_macro 0
  } else {
    set inst [lindex $macros $next]
    incr next
    # Back-to-back SRAMs abut exactly: snapped to the site grid they stood
    # 20 nm apart, and their M4 obstructions then broke the spacing rule.
    if {$after_macro} {
      set site_x $x
    } else {
      set site_x [expr {$core_margin + ceil(($x - $core_margin) / $site_width - 1e-6) * $site_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $site_x $macro_y] -orientation $value -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set width [expr {[$box xMax] / double($dbu) - $x}]
    puts [format "SRAM %s: %s %s at x %.3f" $name [$inst getName] $value $site_x]
    set after_macro 1
  }
  dict set spans $name [list $x [expr {$x + $width}]]
  set x [expr {$x + $width}]
}

# Channels under the SRAMs
# The strip between the row and the south edge stays free for the wires from
# the pins. Each blockage reaches a halo past its SRAM's sides, so that the
# placer does not pack the mouths where the strip opens into the logic.
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {int($macro_halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, int($core_margin * $dbu))}] [expr {int($core_margin * $dbu)}] \
    [expr {min([$box xMax] + $halo, int(($core_margin + $core_width) * $dbu))}] [expr {[$box yMin] - $halo}]]
  $blockage setSoft
}

# Pins
# All pins face the spine, on the span of the south edge that the settings
# name, with the clock in the middle of it.
set pin_low [expr {[lindex [dict get $spans [lindex $pin_span 0]] 0] + $macro_halo}]
set pin_high [expr {[lindex [dict get $spans [lindex $pin_span 1]] 1] - $macro_halo}]
set pin_names [lmap term [$block getBTerms] {$term getName}]
set_io_pin_constraint -region $pin_edge:$pin_low-$pin_high -pin_names $pin_names
place_pin -pin_name core_clk -layer $pin_layer -pin_size {0.024 0.192} -force_to_die_boundary \
  -location [list [expr {round(($pin_low + $pin_high) / 2.0 / 0.048) * 0.048 + 0.012}] 0.0]
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2.0 -min_distance 0.096

# Rows and taps
# Rows stop a halo short of each macro, which keeps cells off its pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Macro legality
# Each macro lies inside the core, on the manufacturing grid, and apart from
# the others.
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

report_design_area
save_stage
