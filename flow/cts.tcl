# CLOCK WIRES
# The tree is estimated on M5, the middle of its layers M4 to M7. The platform's default clock
# wire of 51 ohm/um, against 19 on M5, makes the builder insert far more delay than it needs.
set_wire_rc -clock -layer M5

# RAM CLOCK PINS
# The builder puts macros on a tree of their own, clocked well before the flops that launch
# into them. Their clock pins come off the clock net here and go back on the register tree
# after it is built (flow/post_cts.tcl).
set ::ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(RAM_MASTER)} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 951 "[$inst getName]/$pin is on no net"
    }
    lappend ::ram_clock_pins [list [$inst getName] $pin]
    $iterm disconnect
  }
}
utl::info FLW 952 "[llength $::ram_clock_pins] RAM clock pins taken off the clock net"
