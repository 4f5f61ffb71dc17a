# laypnr options for the layout scripts

# Hold repair
# By default laypnr's repair keeps slack in hand beyond -hold_margin at ends
# that already meet it, and on the slice that padded 61 of 690 SRAM inputs at
# the clock tree and 150 more at global routing, none of them under the
# margin. The recovered flow pads only the ends that miss the margin.
if {$recovery} {
  set hold_repair_options {-hold_missed_only}
}
