# Cell counts of the way trial from the synthesis reports, and the slice outline each implies
# Usage: tclsh tools/trial_counts.tcl OUT.csv WAYS:REPORT ...

lassign $argv output
set rows 340
set row_height 0.27
set macro_area [expr {16.72 * 84.0}]
# Scan twin minus plain flop in um2, from the LVT Liberty (SDFHx1 0.3645 against DFFHQNx1 0.2916)
set scan_delta {DFFHQNx1 0.0729 DFFHQNx2 0.0729 DFFHQNx3 0.0729}
set channel [open $output w]
puts $channel "ways,memories,cells,registers,slvt_cells,cell_area_um2,scan_area_um2,core_width_um,slice_die_um,top_die_um"
foreach item [lrange $argv 1 end] {
  lassign [split $item :] ways report
  set file [open $report]
  set cells 0
  set registers 0
  set slvt 0
  set area 0.0
  set scan 0.0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count cell_area cell]} {
      if {$cell eq "cells" || [string match fakeram* $cell]} continue
      incr cells $count
      set area [expr {$area + $cell_area}]
      if {[string match *_SL $cell]} {
        incr slvt $count
      }
      if {[regexp {^(DFFHQNx\d)_} $cell -> base]} {
        incr registers $count
        set scan [expr {$scan + $count * [dict get $scan_delta $base]}]
      }
    }
  }
  close $file
  set memories [expr {$ways / 2}]
  set macros [expr {$memories * $macro_area}]
  # 54% of the core with a tenth more cells for repair and the clock tree
  set core_height [expr {$rows * $row_height}]
  set width [expr {ceil(((($area + $scan) * 1.10) + $macros) / 0.54 / $core_height / 0.432) * 0.432}]
  set slice_die [format "%.1f x %.1f" [expr {$width + 2.16}] [expr {$core_height + 2.16}]]
  # Two slices side by side with 8 um channels, and a 40 um spine between the rows
  set top_die [format "%.0f x %.0f" [expr {2 * ($width + 2.16) + 3 * 8.0}] [expr {2 * ($core_height + 2.16) + 40.0}]]
  puts $channel [format "%d,%d,%d,%d,%d,%.1f,%.1f,%.3f,%s,%s" $ways $memories $cells $registers $slvt $area $scan $width $slice_die $top_die]
}
close $channel
