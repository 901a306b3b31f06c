# Procedures that scan stitching (scripts/scan_stitch.tcl, at placement) and the reorder by clock
# leaf (scripts/scan_reorder.tcl, after the tree) share.

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal] == $output} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The head of chain i is the net that scan_in[i] reaches through its port buffers and that feeds
# an SI pin. Returns the net and the centre of the last cell or pin before it, or NULL and a
# point when no SI pin is reached.
proc scan_chain_head {chain} {
  set bterm [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    return [list "NULL" {0 0}]
  }
  set net [$bterm getNet]
  set head "NULL"
  set point [scan_center [lindex [$bterm getBPins] 0]]
  for {set depth 0} {$depth < 8 && $head eq "NULL" && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[$iterm isInputSignal] && [scan_is_buffer [$iterm getInst]]} {
        set next [[scan_signal_iterm [$iterm getInst] 1] getNet]
        set point [scan_center [$iterm getInst]]
      }
    }
    set net $next
  }
  return [list $head $point]
}

# The tail of chain i is the pin where the chain's last flop joins the path to scan_out[i]: the
# port itself, or the input of the buffer nearest the port whose net serves that path alone. A
# buffer whose output also feeds other pins is shared with the function (placement buffers the
# first flops' QN nets while they still drive the scan ports), so the tail stops below it and a
# restitch never moves the function's loads. Returns the tail and the driver of the chain's last
# link, found through every buffer (NULL when there is none).
proc scan_chain_tail {chain} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    return [list "NULL" "NULL"]
  }
  set tail $bterm
  set shared 0
  set driver [scan_net_driver [$bterm getNet]]
  while {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
    set output [$driver getNet]
    set loads [expr {[llength [$output getITerms]] - 1 + [llength [$output getBTerms]]}]
    if {$loads > 1} {
      set shared 1
    }
    set input [scan_signal_iterm [$driver getInst] 0]
    if {!$shared} {
      set tail $input
    }
    set driver [scan_net_driver [$input getNet]]
  }
  return [list $tail $driver]
}

# Writes the chain reports: one line a chain in scan_chains.txt (length, whether the chain
# inverts, first and last flop), and each chain's flops in order in scan_chain_N.txt. orders
# holds each chain's flops from head to tail.
proc scan_write_chains {orders} {
  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $report "chain length inverting first last"
  set chain 0
  foreach order $orders {
    set length [llength $order]
    puts $report [format "%d %d %s %s %s" $chain $length [expr {$length % 2 ? "odd" : "even"}] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    set file [open $::env(REPORTS_DIR)/scan_chain_$chain.txt w]
    foreach flop $order {
      puts $file [$flop getName]
    }
    close $file
    incr chain
  }
  close $report
}
