# Read-back of the slice abstract: its LEF and the Liberty of every corner

set failed {}
proc fail {text} {
  lappend ::failed $text
  puts "fail: $text"
}

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  error "$::env(LEF) holds no macro $::env(DESIGN)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Outline against the die of the routed DEF
set channel [open $::env(DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} break
}
close $channel
set die_width [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts "LEF size $width x $height um, DEF die $die_width x $die_height um"
if {abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3} {
  fail "LEF size differs from the die"
}
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}

# Pins, supplies and obstructions
set signals {}
set supplies {}
foreach pin [$master getMTerms] {
  set shapes 0
  foreach mpin [$pin getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {!$shapes} {
    fail "pin [$pin getName] has no shape"
  }
  if {[$pin getSigType] in {POWER GROUND}} {
    lappend supplies "[$pin getName] [$pin getSigType] $shapes"
  } else {
    dict set signals [$pin getName] [string tolower [$pin getIoType]]
  }
}
set obstructions [llength [$master getObstructions]]
puts "LEF pins: [dict size $signals] signal, supplies {$supplies}, $obstructions obstruction shapes"
foreach type {POWER GROUND} {
  if {[lsearch -glob $supplies "* $type *"] < 0} {
    fail "no $type pin"
  }
}
if {!$obstructions} {
  fail "no obstruction"
}

# Liberty of each corner against the LEF's pins
foreach corner $::env(CORNERS) {
  set file [string map [list CORNER $corner] $::env(LIB)]
  read_liberty $file
  set library $::env(DESIGN)_$corner
  set cells [get_lib_cells -quiet $library/$::env(DESIGN)]
  if {[llength $cells] != 1} {
    fail "$file has no library $library with a cell $::env(DESIGN)"
    continue
  }
  set ports {}
  foreach port [get_lib_pins -of_objects $cells] {
    if {[$port is_bus] || [$port is_bundle]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set ports [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      dict set ports [$port name] [sta::liberty_port_direction $port]
    }
  }
  set missing [lmap name [dict keys $signals] { expr {[dict exists $ports $name] ? [continue] : $name} }]
  set extra [lmap name [dict keys $ports] { expr {[dict exists $signals $name] ? [continue] : $name} }]
  set turned [lmap name [dict keys $signals] {
    expr {[dict exists $ports $name] && [dict get $ports $name] ne [dict get $signals $name] ? $name : [continue]}
  }]
  set arcs [llength [$cells timing_arc_sets]]
  puts "$corner: library $library, [dict size $ports] pins, $arcs timing arc sets"
  if {[llength $missing] || [llength $extra] || [llength $turned]} {
    fail "$corner pins differ from the LEF: missing {$missing} extra {$extra} direction {$turned}"
  }
  if {!$arcs} {
    fail "$corner has no timing arc set"
  }
}

if {[llength $failed]} {
  puts "FAIL $::env(DESIGN) abstract: [join $failed {, }]"
  exit 1
}
puts "PASS $::env(DESIGN) abstract: LEF and Liberty of $::env(CORNERS) read back, pins agree"
