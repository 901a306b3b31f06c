set block [ord::get_db_block]
set db [ord::get_db]

proc scan_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

# SWAP
# Each DFFHQN becomes the SDFH of its drive and flavour by a new instance of the same name,
# because scan_replace crashes on this kit. Until the chains are stitched by location after
# global placement, each SI takes the flop's own QN.
set scan_enable [scan_net scan_en]
set swapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "no scan flop for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [output_net $flop QN]
  lappend swapped $flop
}

set leftover 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    utl::warn FLW 923 "[$inst getName] ([$master getName]) is a register without a scan twin"
    incr leftover
  }
}
if {$leftover > 0} {
  utl::error FLW 924 "$leftover registers are left out of scan"
}

# SCAN PORTS
# The first flops take scan_in and drive scan_out for now, so that port buffering sees every
# scan port in use. scan_out comes tied low from synthesis: its tie cell goes.
set swapped [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $swapped]
set chains $::env(SCAN_CHAINS)
if {[llength $swapped] < $chains} {
  utl::error FLW 925 "[llength $swapped] scan flops for $chains chains"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set flop [lindex $swapped $chain]
  set si [$flop findITerm SI]
  $si disconnect
  $si connect [scan_net "scan_in\[$chain\]"]

  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  $out disconnect
  if {$tied ne "NULL"} {
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $out connect [output_net $flop QN]
}

utl::info FLW 926 "[llength $swapped] flops swapped for scan flops, scan ports joined to $chains of them"
