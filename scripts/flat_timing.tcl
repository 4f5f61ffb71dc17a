# Setup and hold across the hierarchy, the four slices linked into the top, in every mode and corner
# Usage: openroad -exit scripts/flat_timing.tcl, with the inputs that flat_design.tcl names

source [file join [file dirname [info script]] flat_design.tcl]

proc figure {command pattern} {
  with_output_to_variable text $command
  if {[regexp $pattern $text -> value] && [string is double -strict $value]} {
    return $value
  }
  return ""
}

if {[info exists ::env(FLAT_SESSION)]} {
  lassign $::env(FLAT_SESSION) mode corner
  flat::load $mode $corner [expr {!$flat::placed}]

  report_checks -path_delay max -group_path_count 20 -digits 1 -fields {slew cap fanout} \
    > [file join $flat::work paths_${mode}_${corner}_setup.rpt]
  report_checks -path_delay min -group_path_count 20 -digits 1 -fields {slew cap fanout} \
    > [file join $flat::work paths_${mode}_${corner}_hold.rpt]

  foreach {check side} {setup max hold min} {
    set wns [figure [list report_worst_slack -$side -digits 2] {worst slack\s+(?:max\s+|min\s+)?(-?[0-9.]+)}]
    set tns [figure [list report_tns -$side -digits 2] {tns\s+(?:max\s+|min\s+)?(-?[0-9.]+)}]
    if {$wns eq "" || $tns eq ""} {
      flat::item 0 $check/$mode/$corner "slack could not be read (WNS '$wns', TNS '$tns')"
      continue
    }
    flat::item [expr {$wns >= 0.0}] $check/$mode/$corner [format "WNS %.1f ps, TNS %.1f ps" $wns $tns]
  }
  # The scan enable tree in shift mode
  # Worst path from the scan_en port to each clock's enables across the
  # hierarchy, under the mode's own constraints: the scan ports' budget on
  # core_clk, and the crossings' bound to the link-clock chain.
  if {$mode eq "shift"} {
    foreach {check side clock} {setup max core_clk hold min core_clk setup max link_clk} {
      set path [lindex [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] \
        -path_delay $side -group_path_count 1] 0]
      if {$path eq ""} {
        flat::item 0 scan_en_${check}_$clock/$mode/$corner "no timed path from scan_en"
        continue
      }
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      flat::item [expr {$slack >= 0.0}] scan_en_${check}_$clock/$mode/$corner \
        [format "%.1f ps at %s" $slack $endpoint]
    }
  }
  puts "SESSION END"
  exit 0
}

if {[flat::check_parasitics {SS FF}] || $flat::placed} {
  if {$flat::placed} {
    puts "development run: placed netlists, ideal clocks, no parasitics"
  }
  flat::run_sessions [info script] {{func SS} {func FF} {shift SS} {shift FF}}
}
flat::finish
