# Hold buffers of one routed level, classified by the paths they serve
# Usage, from the project root, with DESIGN, LIBS (one corner's cells and
# macros), SDC_FILE and WORK in the environment, and either NETLIST and SPEF
# (sta -no_init -exit scripts/hold_buffers.tcl) or DEF and LEFS, for the
# placement estimate that the flow's repair sees
# (openroad -no_init -exit scripts/hold_buffers.tcl).

set estimate [expr {[info exists ::env(DEF)] && $::env(DEF) ne ""}]
set inputs [expr {$estimate ? {DESIGN DEF LEFS PLATFORM_DIR LIBS SDC_FILE WORK} : {DESIGN NETLIST SPEF LIBS SDC_FILE WORK}}]
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL inputs: $name is not set"
    exit 2
  }
}
set files [expr {$estimate ? [list $::env(DEF) {*}$::env(LEFS)] : [list $::env(NETLIST) $::env(SPEF)]}]
foreach path [list {*}$files $::env(SDC_FILE) {*}$::env(LIBS)] {
  if {![file isfile $path]} {
    puts "FAIL inputs: no file $path"
    exit 2
  }
}
set work $::env(WORK)
file mkdir $work

# Design
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {$estimate} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  read_spef $::env(SPEF)
}

# Constraints as the flow read them when it repaired hold: the tree is built
# and scan_en is left free, so the shift paths are timed beside the
# functional ones.
set ::env(SDC_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$estimate} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "worst hold slack %.2f ps" $worst_hold]

# Chains
# A chain is a tree of hold buffers, each fed by the one before it. Its
# root is fed by ordinary logic.
set buffers [get_cells -quiet hold*]
if {![llength $buffers]} {
  puts "FAIL buffers: no instance named hold* in $::env(DESIGN)"
  exit 1
}
set feeder {}
foreach cell $buffers {
  set name [get_full_name $cell]
  set net [get_nets -quiet -of_objects [get_pins $name/A]]
  set driver ""
  if {[llength $net]} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver [get_full_name [get_cells -of_objects $pin]]
    }
  }
  dict set feeder $name $driver
}
set chains {}
dict for {name driver} $feeder {
  set root $name
  while {[dict exists $feeder [dict get $feeder $root]]} {
    set root [dict get $feeder $root]
  }
  dict lappend chains $root $name
}
puts "[llength $buffers] hold buffers in [dict size $chains] chains"

# Path report parsing
# Each path through a chain's root is reported in full, with the clock
# network expanded, and read back line by line.
proc endpoint_class {path} {
  set start_port [string match "*input port*" [dict get $path start_kind]]
  set end_port [string match "*output port*" [dict get $path end_kind]]
  set pin [lindex [split [dict get $path end_pin] /] end]
  set cell [dict get $path end_cell]
  if {[dict get $path check] eq "removal"} {
    return "reset removal"
  }
  if {$start_port} {
    return "port input"
  }
  if {$end_port} {
    return "port output"
  }
  if {($pin eq "SI" && [string match SDFH* $cell]) || ($cell eq "dir_slice" && [string match scan_in* $pin])} {
    return "scan Q to SI"
  }
  if {[string match fake* $cell]} {
    return "SRAM input"
  }
  if {$cell eq "dir_slice"} {
    return "slice input"
  }
  return "register to register"
}

proc parse_path {text members} {
  set path [dict create start "" start_kind "" end "" end_kind "" check hold launch "" capture "" slack "" \
    chain_in "" chain_out "" end_pin "" end_cell ""]
  set line_pattern {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$}
  set section data
  set last_time ""
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)\s*(.*)$} $line -> name kind]} {
      dict set path start $name
      dict set path start_kind $kind
      set pending start_kind
    } elseif {[regexp {^Endpoint: (\S+)\s*(.*)$} $line -> name kind]} {
      dict set path end $name
      dict set path end_kind $kind
      set pending end_kind
    } elseif {[regexp {^\s+(\(.*\))\s*$} $line -> kind] && [info exists pending]} {
      dict append path $pending $kind
      unset pending
    } elseif {[regexp {input external delay} $line] && $section eq "data"} {
      regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)} $line -> time
      dict set path launch $time
    } elseif {[regexp {data arrival time} $line]} {
      set section required
      set last_time ""
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+(clock uncertainty|output external delay)} $line]} {
      if {[dict get $path capture] eq ""} {
        dict set path capture $last_time
      }
    } elseif {[regexp {library removal time} $line]} {
      dict set path check removal
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      dict set path slack $slack
    } elseif {[regexp $line_pattern $line -> increment time pin cell]} {
      set last_time $time
      if {$section ne "data"} {
        continue
      }
      set instance [join [lrange [split $pin /] 0 end-1] /]
      if {[dict get $path launch] eq "" && $instance eq [dict get $path start]} {
        dict set path launch $time
      }
      if {$instance in $members} {
        if {[string match */A $pin] && [dict get $path chain_in] eq ""} {
          dict set path chain_in $time
        }
        if {[string match */Y $pin]} {
          dict set path chain_out $time
        }
      }
      dict set path end_pin $pin
      dict set path end_cell $cell
    }
  }
  foreach key {start end launch capture slack chain_in chain_out end_pin} {
    if {[dict get $path $key] eq ""} {
      error "no $key in the path report:\n$text"
    }
  }
  return $path
}

# Paths through every chain
# One path to each endpoint, the worst one through the chain's root. The
# slack without the chain takes off the chain's own delay on that path and
# leaves the wire and load changes aside.
set path_file [open $work/hold_paths.tsv w]
puts $path_file [join {chain buffers class slack_ps chain_ps slack_without_ps launch_ps capture_ps skew_ps startpoint endpoint_pin} \t]
set chain_file [open $work/hold_chains.tsv w]
puts $chain_file [join {chain buffers bufx2 bufx4 class need worst_without_ps setup_ps endpoints classes_failing} \t]
set buffer_file [open $work/hold_buffers.tsv w]
puts $buffer_file [join {buffer cell chain class need} \t]
set summary {}
set failures 0
foreach root [lsort -dictionary [dict keys $chains]] {
  set members [dict get $chains $root]
  sta::redirect_string_begin
  set failed [catch {
    report_checks -path_delay min -through [get_pins $root/A] -group_path_count 100000 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {input_pin} -digits 2
  } message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts "FAIL report: chain $root: $message"
    incr failures
    continue
  }
  set starts [lmap block [regexp -all -inline -indices {Startpoint: } $text] {lindex $block 0}]
  lappend starts [string length $text]
  set paths {}
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set block [string range $text [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
    if {[catch {parse_path $block $members} path]} {
      puts "FAIL parse: chain $root: $path"
      incr failures
      continue
    }
    dict set path class [endpoint_class $path]
    dict set path chain_delay [expr {[dict get $path chain_out] - [dict get $path chain_in]}]
    dict set path without [expr {[dict get $path slack] - [dict get $path chain_delay]}]
    dict set path skew [expr {[dict get $path capture] - [dict get $path launch]}]
    lappend paths $path
  }

  # Worst setup slack through the chain, at this session's corner and period
  set setup ""
  foreach end [find_timing_paths -path_delay max -through [get_pins $root/A]] {
    set setup [format %.2f [expr {[$end slack] * 1e12}]]
  }

  set sizes [lmap member $members {get_property [get_cells $member] ref_name}]
  set bufx2 [llength [lsearch -all $sizes BUFx2*]]
  set bufx4 [llength [lsearch -all $sizes BUFx4*]]
  if {![llength $paths]} {
    set class untimed
    set need none
    set worst ""
    set failing ""
  } else {
    set ordered [lsort -real -index 1 [lmap path $paths {list $path [dict get $path without]}]]
    set worst_path [lindex $ordered 0 0]
    set worst [dict get $worst_path without]
    set class [dict get $worst_path class]
    if {$worst < 0} {
      set need "fails without"
    } elseif {$worst < 10} {
      set need "margin only"
    } else {
      set need "not needed"
    }
    set failing [lsort -unique [lmap path $paths {expr {[dict get $path without] < 0 ? [dict get $path class] : [continue]}}]]
    foreach path $paths {
      puts $path_file [join [list $root [llength $members] [dict get $path class] [dict get $path slack] \
        [format %.2f [dict get $path chain_delay]] [format %.2f [dict get $path without]] \
        [dict get $path launch] [dict get $path capture] [format %.2f [dict get $path skew]] \
        [dict get $path start] [dict get $path end_pin]] \t]
    }
  }
  puts $chain_file [join [list $root [llength $members] $bufx2 $bufx4 $class $need $worst $setup [llength $paths] [join $failing ,]] \t]
  foreach member $members size $sizes {
    puts $buffer_file [join [list $member $size $root $class $need] \t]
  }
  dict set chain_group $root "$class/$need"
  dict set chain_ends $root [lsort -unique [lmap path $paths {dict get $path end_pin}]]
  dict incr summary "$class\t$need\tchains"
  dict incr summary "$class\t$need\tbuffers" [llength $members]
}
close $path_file
close $chain_file
close $buffer_file

# Summary
puts "class\tneed\tchains\tbuffers"
set total 0
foreach key [lsort [dict keys $summary]] {
  lassign [split $key \t] class need kind
  if {$kind ne "chains"} continue
  set count [dict get $summary "$class\t$need\tbuffers"]
  incr total $count
  puts "$class\t$need\t[dict get $summary $key]\t$count"
}
puts "total\t\t[dict size $chains]\t$total"
if {$total != [llength $buffers]} {
  puts "FAIL count: $total buffers classified of [llength $buffers]"
  incr failures
}
set untimed [llength [lsearch -all [dict keys $summary] "untimed\t*\tchains"]]
if {$untimed} {
  puts "FAIL untimed: chains with no timed path through them, see $work/hold_chains.tsv"
  incr failures
}
if {$failures} {
  puts "FAIL $failures problems, so the classification is incomplete"
  exit 1
}
puts "PASS classified [llength $buffers] hold buffers of $::env(DESIGN)"

# Trial removal
# In a placement estimate session, REMOVE may name groups as class/need
# (for example "{SRAM input/not needed}"). Their buffers are unlinked in
# memory, nothing is written, and hold is timed again at their endpoints.
if {![info exists ::env(REMOVE)] || $::env(REMOVE) eq ""} {
  exit 0
}
if {!$estimate} {
  puts "FAIL removal: needs the DEF session, which can edit the netlist"
  exit 1
}
set block [ord::get_db_block]
set removed 0
set ends {}
dict for {root group} $chain_group {
  if {$group ni $::env(REMOVE)} continue
  lappend ends {*}[dict get $chain_ends $root]
  foreach name [dict get $chains $root] {
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
}
if {!$removed} {
  puts "FAIL removal: no chain in the groups $::env(REMOVE)"
  exit 1
}
estimate_parasitics -placement
set worst_end ""
foreach pin [lsort -unique $ends] {
  set slack [get_property [get_pins $pin] slack_min]
  if {![string is double -strict $slack]} {
    puts "FAIL removal: no hold slack at $pin"
    exit 1
  }
  if {$worst_end eq "" || $slack < $worst_end} {
    set worst_end $slack
    set worst_pin $pin
  }
}
set worst_after [expr {[sta::worst_slack_cmd min] * 1e12}]
set verdict [expr {$worst_end >= 0 && $worst_after >= 0 ? "PASS" : "FAIL"}]
puts [format "%s removal: %d buffers of %s taken out; hold at their %d endpoints %.2f ps (%s), worst hold %.2f ps (%.2f before)" \
  $verdict $removed $::env(REMOVE) [llength [lsort -unique $ends]] $worst_end $worst_pin $worst_after $worst_hold]
if {$verdict eq "FAIL"} {
  report_checks -path_delay min -through [get_pins $worst_pin] -format full_clock_expanded -fields {input_pin} -digits 2
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
