# Netlists of a final layout for hand-off: logical, and with supplies for LVS

source flow/load.tcl

# Taps, fill and decaps have no signal pin and carry no logic, so the logical
# netlist leaves them out. The LVS netlist keeps every cell, because the
# decaps are devices in the layout.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
  }
}
puts "physical-only masters: [lsort $physical]"

write_verilog -remove_cells $physical $::env(OUTPUT_NETLIST)
write_verilog -include_pwr_gnd $::env(OUTPUT_PG_NETLIST)
