# ECO round by threshold swap: LVT cells on the paths that miss the round's
# setup target become their SLVT twins, which share footprint, pins and
# wiring, so nothing is placed or routed again. Flops, clock gates and the
# clock tree keep their cells.

source flow/load.tcl
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set target $::env(ROUND_TARGET_PS)
# The round may touch this share of the base's logic instances, counted as
# the touch check counts them: fill, decap, taps and macros left out.
set logic_instances 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
  incr logic_instances
}
set swap_limit [expr {$logic_instances * $::env(ROUND_SWAP_SHARE_PCT) / 100}]
# A round on an earlier round's layout shares that round's budget, since the
# touch count is taken against the base.
if {[info exists ::env(ROUND_EARLIER_SWAPS)]} {
  foreach record $::env(ROUND_EARLIER_SWAPS) {
    set channel [open $record]
    set text [string trim [read $channel]]
    close $channel
    set earlier [expr {$text eq "" ? 0 : [llength [split $text "\n"]]}]
    set swap_limit [expr {$swap_limit - $earlier}]
    puts "ROUND $earlier swaps in $record"
  }
}
puts "ROUND swap limit $swap_limit of $logic_instances logic instances"
set hold_floor [expr {$::env(ROUND_HOLD_FLOOR_PS) * 1e-12}]
set reports $::env(REPORTS)
set tag $::env(REPORT_TAG)

proc slack_summary {} {
  format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]
}
puts "ROUND before: [slack_summary]"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/${tag}_before_setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  > $reports/${tag}_before_hold.rpt

# Cells that may be swapped
# Only combinational cells off the clock network, whose SLVT twin is not on
# the dont-use list.
proc slvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  foreach pattern $::env(LAYOUT_DONT_USE) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return ""
  }
  set cell [get_cells [$inst getName]]
  if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  return [slvt_twin [$master getName]]
}

# Swaps
# Each pass takes the worst path that still misses the target and swaps its
# slowest swappable cell, so the count stays near what the slack needs.
set block [ord::get_db_block]
set swapped {}
set stuck {}
while {[llength $swapped] < $swap_limit} {
  set candidate ""
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$endpoint in $stuck} {
      continue
    }
    set best_delay 0.0
    set previous_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous_arrival ne "" && [get_property $pin direction] eq "output"} {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst ne "NULL" && [swappable $inst] ne "" && $arrival - $previous_arrival > $best_delay} {
          set best_delay [expr {$arrival - $previous_arrival}]
          set candidate $inst
        }
      }
      set previous_arrival $arrival
    }
    if {$candidate ne ""} {
      break
    }
    lappend stuck $endpoint
  }
  if {$candidate eq ""} {
    break
  }
  set twin [swappable $candidate]
  lappend swapped [list [$candidate getName] [[$candidate getMaster] getName] $twin]
  replace_cell [$candidate getName] $twin
}

set channel [open $reports/${tag}_swaps.txt w]
foreach entry $swapped {
  puts $channel [join $entry " "]
}
close $channel
puts "ROUND swapped [llength $swapped] cells, [llength $stuck] endpoints with nothing left to swap"
puts "ROUND after: [slack_summary]"
# A faster cell can break hold on a short path that shares it.
if {[sta::worst_slack_cmd min] < $hold_floor} {
  error "hold slack [expr {[sta::worst_slack_cmd min] * 1e12}] ps is under the round's floor"
}

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/${tag}_after_setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  > $reports/${tag}_after_hold.rpt
save_stage
