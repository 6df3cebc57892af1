# ------------------------------------------------------------------
# fill_check.tcl
# Metal fill kept out of the macros
# ------------------------------------------------------------------

# A fill shape may not overlap an engine or a bank on a layer that the
# macro's abstract obstructs or holds a pin on, because the merged GDS
# then shorts the fill to the macro's own metal.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set layers {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" } {
      dict set layers [$layer getName] 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" } {
          dict set layers [$layer getName] 1
        }
      }
    }
  }
  lappend macros [list [$inst getName] [$inst getBBox] [dict keys $layers]]
}

set fills 0
set inside 0
foreach fill [$block getFills] {
  incr fills
  set rect [$fill getRect]
  set layer [[$fill getTechLayer] getName]
  foreach macro $macros {
    lassign $macro name box layers
    if { $layer in $layers && [$rect xMin] < [$box xMax] && [$rect xMax] > [$box xMin] \
      && [$rect yMin] < [$box yMax] && [$rect yMax] > [$box yMin] } {
      incr inside
      if { $inside <= 10 } {
        utl::warn FLW 987 "fill on $layer overlaps $name at [$rect xMin] [$rect yMin]"
      }
    }
  }
}
utl::info FLW 986 "fill: $fills shapes, $inside over a macro's own layers"
if { $inside > 0 } {
  utl::error FLW 988 "fill: $inside shapes overlap the engines or banks"
}
