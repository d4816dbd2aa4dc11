# Slice grid pins
# The grid builder makes pins of the core grid's M9 straps only. The M9 straps over the slices,
# where the VDD_SW and VSS bumps land, become pins of those nets too.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fru_slice"} {
    lappend slice_boxes [$inst getBBox]
  }
}

foreach name {VDD_SW VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set added 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
        continue
      }
      set over_slice 0
      foreach box $slice_boxes {
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
            [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          set over_slice 1
        }
      }
      if {!$over_slice} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $pin setPlacementStatus FIRM
      incr added
    }
  }
  puts "post_pdn: $added M9 straps over the slices made pins of $name"
}

# Channel bridges
# VDD_SW would be four islands, one a slice. The slice grid's M8 straps of VDD_SW and VSS
# continue across each channel, so that the rail is one net as the package feeds it. The core
# grid's stubs in a channel feed no cell there, and go to make room.
set m8 [[ord::get_db_tech] findLayer M8]
set ordered [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $slice_boxes]
foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
  set x1 [$left xMax]
  set x2 [$right xMin]
  set y1 [$left yMin]
  set y2 [$left yMax]
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  set bridges 0
  foreach name {VDD_SW VSS} {
    set net [$block findNet $name]
    set west {}
    set east {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8} {
          continue
        }
        if {[$box xMax] <= $x1 && [$box xMax] > $x1 - 8000 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
          dict set west [$box yMin] [list [$box xMax] [$box yMax]]
        }
        if {[$box xMin] >= $x2 && [$box xMin] < $x2 + 8000 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
          dict set east [$box yMin] [list [$box xMin] [$box yMax]]
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    dict for {bottom span} $west {
      if {![dict exists $east $bottom]} {
        continue
      }
      lassign $span start top
      set end [lindex [dict get $east $bottom] 0]
      odb::dbSBox_create $swire $m8 $start $bottom $end $top STRIPE
      incr bridges
    }
  }
  puts [format "post_pdn: channel %.3f-%.3f um, %d core grid shapes removed, %d bridges" \
    [expr {$x1 / 1000.0}] [expr {$x2 / 1000.0}] $removed $bridges]
}
