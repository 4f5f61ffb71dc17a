# Run-time Liberty copy for OpenSTA sessions that hold a clock gate's enable
#
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held high:
# the kit's clock gates give CLK to GCLK a falling arc under the condition
# (ENA) + (!ENA * SE), and once a case value meets that condition, the
# unconditional rising arc is disabled. Every register behind such a gate is
# then unclocked, as in shift mode, where scan_en holds SE high. A copy
# without that one condition passes both edges. Other libraries are used as
# they are. Returns the path to read.
proc icg_liberty {lib dir} {
  if {![string match *SEQ*.lib $lib]} {
    return $lib
  }
  set copy [file join $dir [file tail $lib]]
  if {![file exists $copy]} {
    file mkdir $dir
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set condition {when : "(ENA) + (!ENA * SE)";}
    if {[string first $condition $text] < 0} {
      error "$lib: no clock gate arc with the condition $condition"
    }
    set channel [open $copy.new w]
    puts -nonewline $channel [string map [list $condition {}] $text]
    close $channel
    file rename -force $copy.new $copy
  }
  return $copy
}
