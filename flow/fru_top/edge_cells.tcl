# Slice edges, before global placement. The clamp on each slice output and the top flop right
# behind it, the flop that alone drives a south input and the slice's clock gate are placed
# at the slice pin and locked, one row a cell going away from the slice, so that every slice
# return crosses only its clamp to a top flop. The transport registers of the north inputs
# are left to the placer, which puts them between the fabric port and the slice.

set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# Loads of a net, without the scan inputs that read a D net until the chains are stitched
proc loads_of {net} {
  lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : [continue]}
  }
}

proc output_of {inst} {
  lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0
}

proc input_of {inst} {
  lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0
}

# {pin_x edge chain}: each chain from the pin outwards
proc edge_chains {slice} {
  set box [$slice getBBox]
  set chains {}
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] >= [$box yMax] - 1000} {
      set edge north
    } elseif {[$pin yMax] <= [$box yMin] + 1000} {
      set edge south
    } else {
      continue
    }
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]

    if {[$iterm isOutputSignal]} {
      # slice output, clamp, a repeater or two, then the top flop
      foreach load [loads_of $net] {
        set clamp [$load getInst]
        if {![string match AND2* [[$clamp getMaster] getName]]} {
          continue
        }
        set chain [list $clamp]
        set next_net [[output_of $clamp] getNet]
        for {set depth 0} {$depth < 3 && [llength [loads_of $next_net]] == 1} {incr depth} {
          set next [[lindex [loads_of $next_net] 0] getInst]
          lappend chain $next
          if {![is_repeater $next]} {
            break
          }
          set next_net [[output_of $next] getNet]
        }
        lappend chains [list $x $edge $chain]
      }
      continue
    }

    # slice input, a repeater or two, then the flop of a south input or the clock gate
    set chain {}
    for {set depth 0} {$depth < 3 && [llength [loads_of $net]] == 1} {incr depth} {
      set driver [output_of_net $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      lappend chain $inst
      if {[string match ICG* [[$inst getMaster] getName]] ||
          ($edge eq "south" && [[$inst getMaster] isSequential])} {
        lappend chains [list $x $edge $chain]
        break
      }
      if {![is_repeater $inst]} {
        break
      }
      set net [[input_of $inst] getNet]
    }
  }
  return $chains
}

proc output_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Rows, and what is already placed in them
set rows [$block getRows]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The free spot in a row nearest to x, stepping a site at a time either way
proc free_spot {row x width} {
  upvar taken taken
  set site [[$row getSite] getWidth]
  set box [$row getBBox]
  set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
  set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach span $spans {
        lassign $span left right
        if {$candidate < $right && $candidate + $width > $left} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "edge_cells: no free site near $x in row [$row getName]"
}

# The rows that reach x on one side of a slice, nearest first
proc rows_beside {rows box edge x} {
  set found {}
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box xMin] > $x || [$row_box xMax] < $x} {
      continue
    }
    if {$edge eq "south" && [$row_box yMax] <= [$box yMin]} {
      lappend found [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {$edge eq "north" && [$row_box yMin] >= [$box yMax]} {
      lappend found [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

set placed 0
foreach index {0 1 2 3} {
  set slice [$block findInst u_slice_$index]
  set box [$slice getBBox]
  foreach entry [edge_chains $slice] {
    lassign $entry x edge chain
    set beside [rows_beside $rows $box $edge $x]
    foreach inst $chain row [lrange $beside 0 [expr {[llength $chain] - 1}]] {
      set y [[$row getBBox] yMin]
      set width [[$inst getMaster] getWidth]
      set spot [free_spot $row [expr {$x - $width / 2}] $width]
      $inst setOrient [$row getOrient]
      $inst setLocation $spot $y
      $inst setPlacementStatus LOCKED
      # Repair must not widen a locked gate; the flops are scan cells, which it never sizes,
      # and their scan inputs are rewired when the chains are stitched
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      dict lappend taken $y [list $spot [expr {$spot + $width}]]
      incr placed
    }
  }
}
puts "edge_cells: $placed cells locked at the slice pins"
