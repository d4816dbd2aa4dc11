# Slice edges, before global placement. The clamp on each slice output and the top flop right
# behind it, the flop that alone drives a south input, the slice's clock gate with its enable
# register, and the slice's reset register with the test-mode gate after it are placed at the
# slice pin and locked, one row a cell going away from the slice, so that every slice return
# crosses only its clamp to a top flop and the reset and the clock enable reach the slice from
# registers beside it. The next register of each return is locked further along the south
# band. The transport registers of the north inputs are left to the placer, which puts them
# between the fabric port and the slice.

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

proc output_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net of a gate's input that a register drives, or ""
proc registered_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [output_of_net [$iterm getNet]]
    if {$driver ne "" && [[[$driver getInst] getMaster] isSequential]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# {pin_x edge direction chain}: each chain from the pin outwards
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
          # A scan link goes on into the next slice
          if {[[$next getMaster] isBlock]} {
            break
          }
          lappend chain $next
          if {![is_repeater $next]} {
            break
          }
          set next_net [[output_of $next] getNet]
        }
        lappend chains [list $x $edge output $chain]
      }
      continue
    }

    # slice input, a repeater or two, then the flop of a south input or the clock gate. The
    # reset goes on through its test-mode gate to the slice's reset register.
    set reset [expr {[[$iterm getMTerm] getName] eq "rst_n"}]
    set chain {}
    for {set depth 0} {$depth < 3 && [llength [loads_of $net]] == 1} {incr depth} {
      set driver [output_of_net $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      lappend chain $inst
      if {[string match ICG* [[$inst getMaster] getName]] ||
          (($edge eq "south" || $reset) && [[$inst getMaster] isSequential])} {
        lappend chains [list $x $edge input $chain]
        break
      }
      if {[is_repeater $inst]} {
        set net [[input_of $inst] getNet]
      } elseif {$reset && [registered_input $inst] ne ""} {
        set net [registered_input $inst]
      } else {
        break
      }
    }
  }
  return $chains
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
  for {set step 0} {$step < 1200} {incr step} {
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

# A cell locked in a row at the free spot nearest to x
proc lock_in_row {inst row x} {
  upvar taken taken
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
}

# The register that alone loads a cell's output, through a repeater or two, or ""
proc register_after {inst} {
  set net [[output_of $inst] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL" && [llength [loads_of $net]] == 1} {incr depth} {
    set load [[lindex [loads_of $net] 0] getInst]
    if {[[$load getMaster] isSequential] && ![[$load getMaster] isBlock]} {
      return $load
    }
    if {![is_repeater $load]} {
      break
    }
    set net [[output_of $load] getNet]
  }
  return ""
}

# The register that drives a gate's enable, through repeaters and inverters, or ""
proc enable_register {gate} {
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [output_of_net $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      break
    }
    set net [[input_of $inst] getNet]
  }
  return ""
}

# The returns end at the output buffers, where the words are gathered
set buffer_xs {}
set buffer_ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set box [$inst getBBox]
    lappend buffer_xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend buffer_ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set gather_x [expr {[tcl::mathop::+ {*}$buffer_xs] / [llength $buffer_xs]}]
set gather_y [expr {[tcl::mathop::+ {*}$buffer_ys] / [llength $buffer_ys]}]

# Each slice output must reach its clamp gate alone, since anything between them sits on
# VDD with a floating input while VDD_SW is off. Repair would put its hold buffers there.
set isolated 0
foreach index {0 1 2 3} {
  foreach iterm [[$block findInst u_slice_$index] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr isolated
    }
  }
}
puts "edge_cells: $isolated slice output nets kept as they are"

set placed 0
set band_stages 0
foreach index {0 1 2 3} {
  set slice [$block findInst u_slice_$index]
  set box [$slice getBBox]
  foreach entry [edge_chains $slice] {
    lassign $entry x edge direction chain
    set beside [rows_beside $rows $box $edge $x]
    foreach inst $chain row [lrange $beside 0 [expr {[llength $chain] - 1}]] {
      lock_in_row $inst $row $x
      incr placed
    }

    # The clock gate's enable register, a copy of the sequencer's with nothing between, is
    # locked in the row beyond the gate. The tree clocks the gate a slice's insertion delay
    # ahead of the top's registers, about 410 ps, so the enable has no time for a long wire.
    set gate [lindex $chain end]
    if {$direction eq "input" && [string match ICG* [[$gate getMaster] getName]]} {
      set register [enable_register $gate]
      if {$register eq ""} {
        error "edge_cells: no enable register found for [$gate getName]"
      }
      lock_in_row $register [lindex $beside [llength $chain]] $x
      incr placed
      continue
    }

    # The registers that follow a return's edge register, up to two, are locked in the south
    # band where they split the wire from the edge register to the gathering into equal hops.
    # Left to the placer they sit by their many loads at the west end, and the hop from
    # slice 3 outgrows the cycle.
    set edge_register [lindex $chain end]
    if {$edge ne "south" || $direction ne "output" || ![[$edge_register getMaster] isSequential]} {
      continue
    }
    set stages {}
    set register $edge_register
    while {[llength $stages] < 2 && [set register [register_after $register]] ne ""} {
      lappend stages $register
    }
    set rise [expr {abs($gather_y - [[[lindex $beside [llength $chain]] getBBox] yMin])}]
    set hops [expr {[llength $stages] + 1}]
    set step 1
    foreach band_register $stages {
      set band_x [expr {min($x, $x - ($x - $gather_x - $rise) * $step / double($hops))}]
      set band_row [lindex [rows_beside $rows $box south $band_x] [expr {[llength $chain] + $step - 1}]]
      lock_in_row $band_register $band_row $band_x
      incr band_stages
      incr step
    }
  }
}
puts "edge_cells: $placed cells locked at the slice pins, $band_stages band registers between them and the west end"
