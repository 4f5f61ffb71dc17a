# Scan flop swap: every flop becomes its scan twin, and clock gates go to LVT

source flow/load.tcl

# Flops
# SDFHx<n> has the pins of DFFHQNx<n> and the same polarity at QN, plus the
# scan mux (SE, SI). The enable joins scan_en now; the chains are stitched
# by location after global placement. Until then each SI reads its own QN,
# so that no pin is left open.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $name -> drive]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
    set old_pins {}
    foreach iterm [$inst getITerms] {
      dict set old_pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set location [$inst getLocation]
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $old_pins {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${inst_name}_scan]
      [$inst findITerm QN] connect $output
    }
    [$inst findITerm SI] connect $output
    incr swapped
  } elseif {[regexp {^(DFF|SDF)} $name] && ![regexp {^SDFHx\d_ASAP7_75t_L$} $name]} {
    error "[$inst getName] is a $name, which has no scan twin here"
  }
}
puts "Scan swap: $swapped flops"

# Clock gates
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> cell]} {
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
  }
}

check_constraints
save_stage
