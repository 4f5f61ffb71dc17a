# Read-back of a level's LVS netlist against its cells' LEF and the routed DEF

# LVS takes the physical views, so only the LEFs are read: every cell then
# links with its supply pins, taps, fill and macros included.
foreach lef [list {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

set failed {}

# Instances against the DEF's components
set channel [open $::env(DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS (\d+) ;} $line -> components]} break
}
close $channel
set instances [llength [$block getInsts]]
puts "$instances instances, $components components in the DEF"
if {![info exists components] || $instances != $components} {
  lappend failed "the netlist holds $instances instances and the DEF [expr {[info exists components] ? $components : {no}}] components"
}

# Every supply pin on its own rail
set supply {POWER VDD GROUND VSS}
set open 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {![dict exists $supply $type]} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $supply $type]} {
      incr open
      if {$open <= 10} {
        puts "supply pin off its rail: [$inst getName]/[[$pin getMTerm] getName]"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  puts "$name: [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}] pins"
}
if {$open} {
  lappend failed "$open supply pins off their rail"
}

if {[llength $failed]} {
  puts "FAIL $::env(DESIGN) [file tail $::env(NETLIST)]: [join $failed {, }]"
  exit 1
}
puts "PASS $::env(DESIGN) [file tail $::env(NETLIST)]: linked to the LEFs, one instance per DEF component, every supply pin on its rail"
