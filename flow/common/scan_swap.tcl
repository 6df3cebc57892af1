# ------------------------------------------------------------------
# scan_swap.tcl
# Flops swapped for their scan twins
# ------------------------------------------------------------------

# Every flop of the kit has a reset pin and a scan twin of the same
# drive. The swap is done on the database because the router has no
# scan commands, and it must come before the power grid is built.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Scan enable net
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port eq "NULL" } {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if { $scan_enable_net eq "NULL" } {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# Swap
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $master_name] } {
    if { [[$inst getMaster] isSequential] && [string match "sg13g2_*df*" $master_name] } {
      lappend plain "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $master_name]]
  set inst_name [$inst getName]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  $scan_inst setOrient $orient
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  incr swapped
}

if { [llength $plain] > 0 } {
  utl::error FLW 902 "scan swap: flops without a scan twin: [lrange $plain 0 9]"
}
utl::info FLW 903 "scan swap: $swapped flops now scan flops"
