# Trial of a metal-only change on a routed level with spares: a spare buffer
# takes half the loads of a wide net, and two spare buffers lengthen a short
# path for hold. No instance is added, removed, moved or resized.

source flow/load.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set reach [expr {int($::env(TRIAL_REACH_UM) * $dbu)}]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_slack {iterm kind} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [pin_name $iterm]]]
  if {$pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin slack_$kind]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_(.*)$} [$inst getName] -> kind]} {
    lappend spares($kind) $inst
  }
}

proc nearest_spare {inst kind} {
  set best ""
  foreach spare $::spares($kind) {
    if {$best eq "" || [distance $inst $spare] < [distance $inst $best]} {
      set best $spare
    }
  }
  return $best
}

# The repair of the way retirement left registers dont_touch, which only a
# connection change lifts here.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc functional {net} {
  return [expr {[$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]]
    && [llength [$net getBTerms]] == 0}]
}

# The wide net: the one with most loads whose driver has a spare BUFx4 in
# reach and whose loads keep 150 ps of setup slack
set wide ""
set wide_loads {}
foreach net [$block getNets] {
  if {![functional $net] || [$net isSpecial]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= [llength $wide_loads] || [llength $loads] < 8} continue
  set inst [$driver getInst]
  if {[regexp {^(clkbuf|clkload|ICG)} [[$inst getMaster] getName]] || [string match *clk* [$net getName]]} continue
  set spare [nearest_spare $inst bufx4]
  if {[distance $inst $spare] > $reach} continue
  set worst 1e9
  foreach load $loads {
    set worst [expr {min($worst, [pin_slack $load max])}]
  }
  if {$worst < 150} continue
  set wide $net
  set wide_loads $loads
  set wide_worst $worst
  set wide_spare $spare
}
if {$wide eq ""} {
  error "no wide net with a spare buffer in reach"
}

# The short path: the flop data pin with least hold slack at a flop that
# keeps 150 ps of setup slack and has two spare BUFx2 in reach
set short ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set pin [$inst findITerm D]
  if {[$pin getNet] eq "NULL" || [pin_slack $pin max] < 150} continue
  set slack [pin_slack $pin min]
  if {$short ne "" && $slack >= $short_slack} continue
  set spare [nearest_spare $inst buf0]
  if {[distance $inst $spare] > $reach} continue
  set short $pin
  set short_slack $slack
  set short_setup [pin_slack $pin max]
  set short_spare $spare
}
if {$short eq ""} {
  error "no short path with spare buffers in reach"
}

global_route -start_incremental
array set touched {}

# Load split: the half of the loads nearest the spare buffer move behind it
set island [string range [$wide_spare getName] 0 end-6]
set tie [$block findNet ${island}_lo]
set near [lsort -command {apply {{a b} {
  expr {[distance [$a getInst] $::wide_spare] - [distance [$b getInst] $::wide_spare]}
}}} $wide_loads]
set moved [lrange $near 0 [expr {[llength $near] / 2 - 1}]]
set split [odb::dbNet_create $block trial_split]
reconnect [$wide_spare findITerm A] $wide
[$wide_spare findITerm Y] connect $split
foreach load $moved {
  reconnect $load $split
}
puts [format "TRIAL split %s: worst setup slack of its loads %.1f ps before" [$wide getName] $wide_worst]
puts [format "TRIAL split %s: %d loads, %d behind %s at %.1f um from the driver" [$wide getName] \
  [llength $wide_loads] [llength $moved] [$wide_spare getName] \
  [expr {double([distance [[lindex $wide_loads 0] getInst] $wide_spare]) / $dbu}]]
foreach net [list $wide $split $tie] {
  set touched([$net getName]) 1
}

# Hold: two spare buffers in series in front of the data pin
set island [string range [$short_spare getName] 0 end-5]
set tie [$block findNet ${island}_lo]
set first [$block findInst ${island}_buf0]
set second [$block findInst ${island}_buf1]
set source [$short getNet]
set middle [odb::dbNet_create $block trial_hold_a]
set last [odb::dbNet_create $block trial_hold_b]
reconnect $short $last
reconnect [$first findITerm A] $source
[$first findITerm Y] connect $middle
reconnect [$second findITerm A] $middle
[$second findITerm Y] connect $last
puts [format "TRIAL hold %s: %.1f ps hold, %.1f ps setup before, through %s and %s at %.1f um" [pin_name $short] \
  $short_slack $short_setup [$first getName] [$second getName] \
  [expr {double([distance [$short getInst] $first]) / $dbu}]]
foreach net [list $source $middle $last $tie] {
  set touched([$net getName]) 1
}

# Route the changed nets again; nothing is placed
foreach name [array names touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "TRIAL [array size touched] nets routed again: [lsort [array names touched]]"
set channel [open $::env(REPORTS)/trial_nets.txt w]
puts $channel [join [lsort [array names touched]] \n]
close $channel
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/trial_drc.rpt -verbose 1

# Slack where the trial changed the paths, on a fresh extraction
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set worst 1e9
foreach load [concat $wide_loads [list [$wide_spare findITerm A]]] {
  set worst [expr {min($worst, [pin_slack $load max])}]
}
puts [format "TRIAL split %s: worst setup slack of its loads %.1f ps after" [$wide getName] $worst]
puts [format "TRIAL hold %s: %.1f ps hold, %.1f ps setup after" [pin_name $short] [pin_slack $short min] \
  [pin_slack $short max]]
check_placement -verbose
save_stage
