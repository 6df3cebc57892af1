# ------------------------------------------------------------------
# macros.tcl
# Engine row and the two bank rows
# ------------------------------------------------------------------

# South to north: engine row, pin-escape channel, south bank row
# (banks 1, 3, 5, 7 mirrored so that their pins face north), crossbar
# channel, north bank row (banks 0, 2, 4, 6, pins facing south) and
# the north strip. Pair p sits in column p over engine p.
set escape_channel     40.0
set north_strip        150.5
set crossbar_channel_min 300.0
set bank_pattern {g_bank\\?\[(\d+)\\?\]}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# Macros by master
set engines {}
set banks [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $master_name eq "me_engine" } {
    lappend engines [$inst getName]
  } elseif { [string match "RM_IHPSG13_1P_512x64*" $master_name] } {
    if { ![regexp $bank_pattern [$inst getName] match bank] } {
      utl::error FLW 961 "macros: no bank number in [$inst getName]"
    }
    dict set banks $bank [$inst getName]
  }
}
set engines [lsort -dictionary $engines]
if { [llength $engines] != 4 || [dict size $banks] != 8 } {
  utl::error FLW 962 "macros: expected 4 engines and 8 banks, found\
    [llength $engines] and [dict size $banks]"
}

proc macro_size { name } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}
lassign [macro_size [lindex $engines 0]] engine_width engine_height
lassign [macro_size [dict get $banks 0]] bank_width bank_height

# Columns fill the core width with equal channels between engines
set engine_channel [expr { ($core_right - $core_left - 4 * $engine_width) / 3 }]
set column_pitch [expr { $engine_width + $engine_channel }]
if { $engine_channel > 40.0 || $engine_channel < 0 } {
  utl::error FLW 963 "macros: channel between engines of $engine_channel um"
}

# Rows from south to north
set engine_y $core_bottom
set south_bank_y [expr { $engine_y + $engine_height + $escape_channel }]
set north_bank_y [expr { $core_top - $north_strip - $bank_height }]
set crossbar_channel [expr { $north_bank_y - $south_bank_y - $bank_height }]
if { $crossbar_channel < $crossbar_channel_min } {
  utl::error FLW 964 "macros: crossbar channel of $crossbar_channel um, under $crossbar_channel_min"
}

proc snap { value } {
  return [expr { round($value / 0.005) * 0.005 }]
}

for { set column 0 } { $column < 4 } { incr column } {
  set engine_x [expr { $core_left + $column * $column_pitch }]
  set bank_x [expr { $engine_x + ($engine_width - $bank_width) / 2 }]
  set engine [lindex $engines $column]
  place_macro -macro_name $engine -location [list [snap $engine_x] [snap $engine_y]] \
    -orientation R0 -exact
  place_macro -macro_name [dict get $banks [expr { 2 * $column + 1 }]] \
    -location [list [snap $bank_x] [snap $south_bank_y]] -orientation MX -exact
  place_macro -macro_name [dict get $banks [expr { 2 * $column }]] \
    -location [list [snap $bank_x] [snap $north_bank_y]] -orientation R0 -exact
  utl::info FLW 965 "macros: column $column $engine at [format %.2f $engine_x],\
    banks [expr { 2 * $column + 1 }] and [expr { 2 * $column }] at [format %.2f $bank_x]"
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
utl::info FLW 966 "macros: channel between engines [format %.2f $engine_channel] um,\
  crossbar channel [format %.2f $crossbar_channel] um"
