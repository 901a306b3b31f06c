# Times the detailed router's first two iterations on a window cut by scripts/route_window.py,
# after one or more edits (runs/router_time.rst). Variables:
#   WINDOW_ODB  the window's database
#   STEPS       edits, in order: base (none), no_rail_vias (the M1 to M2 supply vias),
#               no_top_grid (the M7 to M8 vias and everything on M8 and M9), no_ndr (every net
#               back to the default rule)
#   ADJUST      global route adjustments on M2, M3 and M4 to M7 (default the flow's 0.55 0.40 0.15)
# Run with a fixed -threads; the router's CPU time is printed per iteration.
read_db $::env(WINDOW_ODB)
set block [ord::get_db_block]

proc supply_shape_layer {sbox} {
  if {![$sbox isVia]} {
    return [[$sbox getTechLayer] getName]
  }
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return [[$via getBottomLayer] getName]
}

# Removes the supply vias whose bottom layer is in vias and the supply wires on a layer in wires.
proc strip_supply {vias wires} {
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        set layer [supply_shape_layer $sbox]
        if {([$sbox isVia] && $layer in $vias) || (![$sbox isVia] && $layer in $wires)} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
  }
  puts "WINDOW removed $removed supply shapes (vias above $vias, wires on $wires)"
}

foreach step $::env(STEPS) {
  switch $step {
    base {}
    no_rail_vias { strip_supply {M1} {} }
    no_top_grid { strip_supply {M7 M8} {M8 M9} }
    no_ndr {
      set count 0
      foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
          $net setNonDefaultRule NULL
          incr count
        }
      }
      puts "WINDOW $count nets back to the default rule"
    }
    default { error "route_window.tcl: unknown step $step" }
  }
}

set adjust [expr {[info exists ::env(ADJUST)] ? $::env(ADJUST) : "0.55 0.40 0.15"}]
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2 [lindex $adjust 0]
set_global_routing_layer_adjustment M3 [lindex $adjust 1]
set_global_routing_layer_adjustment M4-M7 [lindex $adjust 2]
global_route
detailed_route -droute_end_iter 1 -verbose 1
