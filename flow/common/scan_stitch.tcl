# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placed location
# ------------------------------------------------------------------

# The caller sets ::scan_chains, one entry per chain:
#   {index clock_port instance instance_chain}
# where instance and instance_chain name a hardened block whose own
# chain is spliced in at the head of this one (empty for none).
set block [ord::get_db_block]
set row_band 20.0
set dbu [$block getDbUnitsPerMicron]

proc scan_driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver_iterm $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match "sg13g2_*lgcp*" $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Net that carries an input port to its loads, past a port buffer
proc scan_port_input_net { port_name } {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match "sg13g2_buf_*" [[$inst getMaster] getName]] } {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Pin that must be joined to a chain's last flop to reach an output port.
# A port that the RTL ties low got no port buffer, so one is added beside
# its pin, for legalization to move onto a row: every port is then driven
# by a buffer and not by the last flop.
proc scan_port_output_target { port_name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if { $net ne "NULL" } {
    set driver [scan_driver_iterm $net]
    if { $driver ne "NULL" } {
      set inst [$driver getInst]
      if { [string match "sg13g2_buf_*" [[$inst getMaster] getName]] } {
        return [$inst findITerm A]
      }
    }
  }
  set name [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_buffer]
  set port_net [odb::dbNet_create $block ${name}_port]
  scan_reconnect $bterm $port_net
  [$buffer findITerm X] connect $port_net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$pin xMin], [$core xMax] - [[$buffer getMaster] getWidth])) }]
  set y [expr { max([$core yMin], min([$pin yMin], [$core yMax] - [[$buffer getMaster] getHeight])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

proc scan_output_net { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Move a pin onto a new net, and remove a tie cell left without loads
proc scan_reconnect { pin net } {
  set old_net [$pin getNet]
  if { $old_net ne "NULL" } {
    $pin disconnect
    set driver [scan_driver_iterm $old_net]
    if { $driver ne "NULL" && [llength [$old_net getBTerms]] == 0
         && [llength [$old_net getITerms]] == 1
         && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_net
    }
  }
  $pin connect $net
}

# Scan flops by clock port
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if { ![string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
    continue
  }
  set clock [scan_clock_root [$inst findITerm CLK]]
  dict lappend flops_by_clock $clock $inst
}
foreach clock [dict keys $flops_by_clock] {
  set planned 0
  foreach chain $::scan_chains {
    if { [lindex $chain 1] eq $clock } {
      set planned 1
    }
  }
  if { !$planned } {
    utl::error FLW 911 "scan stitch: [llength [dict get $flops_by_clock $clock]]\
      flops on clock '$clock' belong to no chain"
  }
}

# Chains of one clock share its flops west to east
foreach clock [dict keys $flops_by_clock] {
  set chains {}
  foreach chain $::scan_chains {
    if { [lindex $chain 1] eq $clock } {
      lappend chains $chain
    }
  }
  set located {}
  foreach inst [dict get $flops_by_clock $clock] {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -real -index 0 $located]
  set count [llength $located]
  set chain_count [llength $chains]

  for { set c 0 } { $c < $chain_count } { incr c } {
    lassign [lindex $chains $c] index clock_port instance instance_chain
    set first [expr { $c * $count / $chain_count }]
    set last [expr { ($c + 1) * $count / $chain_count - 1 }]

    # Down the west half and back up the east half, in serpentine row
    # bands, so that both ends of the chain lie near the north edge
    set members [lrange $located $first $last]
    set half [expr { [llength $members] / 2 }]
    set insts {}
    foreach side {0 1} {
      set part [expr { $side ? [lrange $members $half end] : [lrange $members 0 [expr { $half - 1 }]] }]
      set ordered {}
      foreach item $part {
        lassign $item x y inst
        set band [expr { int(($side ? $y : -$y) / ($row_band * $dbu)) }]
        set key [expr { $band % 2 ? -$x : $x }]
        lappend ordered [list $band $key $inst]
      }
      set ordered [lsort -integer -index 1 $ordered]
      set ordered [lsort -integer -index 0 $ordered]
      foreach item $ordered {
        lappend insts [lindex $item 2]
      }
    }

    # A chain never ends on a synchronizer's first stage
    set tail [expr { [llength $insts] - 1 }]
    while { $tail > 0 && [string match "*stage1*" [[lindex $insts $tail] getName]] } {
      incr tail -1
    }
    if { $tail >= 0 && $tail < [llength $insts] - 1 } {
      set insts [concat [lreplace $insts $tail $tail] [list [lindex $insts $tail]]]
    }

    # Head of the chain
    set source_net [scan_port_input_net "scan_in\[$index\]"]
    if { $instance ne "" } {
      set block_inst [$block findInst $instance]
      scan_reconnect [$block_inst findITerm "scan_in\[$instance_chain\]"] $source_net
      set source_net [scan_output_net [$block_inst findITerm "scan_out\[$instance_chain\]"]]
    }

    foreach inst $insts {
      scan_reconnect [$inst findITerm SCD] $source_net
      set source_net [scan_output_net [$inst findITerm Q]]
    }
    scan_reconnect [scan_port_output_target "scan_out\[$index\]"] $source_net
    utl::info FLW 912 "scan chain $index on $clock: [llength $insts] flops\
      [expr { $instance ne {} ? "after $instance chain $instance_chain" : {} }]"
  }
}
