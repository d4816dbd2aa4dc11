# Scan flops and clock-gate test enables, by odb

# The scan cell that takes the place of a flop, or "" if it has none
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])(_ASAP7_75t_[A-Z]+)$} $master_name -> edge size suffix]} {
    return SDF${edge}x${size}${suffix}
  }
  return ""
}

# The net of a port, made if synthesis left the port unread
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Every flop with a scan twin becomes that cell with SE on scan_en. Until the chains are
# stitched, SI reads the same net as D, so that the cell works alike in both modes and no
# path is added. Clock gates that synthesis left with SE tied low get scan_en, so that
# their registers shift.
proc swap_to_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net $block scan_en]

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      if {[string match DFF* $master_name]} {
        dict incr kept $master_name
      }
      continue
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets D]
    incr swapped
  }

  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL"} {
      $test_enable connect $scan_enable
      incr gates
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
        break
      }
    }
  }

  puts "scan: $swapped flops swapped for scan cells, $gates clock gates on scan_en"

  # The constraints are read again, so that those on the scan inputs find their pins
  read_sdc $::env(LEVEL_SDC)
  dict for {master count} $kept {
    puts "scan: $count $master kept, no scan twin"
  }
}

# The port at the root of a clock pin's net, through buffers, inverters and clock gates
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs [lmap candidate [$inst getITerms] {
      expr {[$candidate isInputSignal] ? $candidate : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
}

# An output port freed of the tie cell and port buffer that synthesis left on it
proc free_scan_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $bterm
  }
  # A driver shared with other loads (synthesis ties many pins to one tie cell) stays,
  # and only the port leaves its net
  set other_loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $other_loads] > 0 || [llength [$net getBTerms]] > 1} {
    $bterm disconnect
    # The net keeps the port's name, which would read as a second driver of the port
    if {[$net getName] eq $name} {
      $net rename "[string map {[ _ ] {}} $name]_tie"
    }
    return $bterm
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs [lmap input [$inst getITerms] {
      expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? [$input getNet] : [continue]}
    }]
    odb::dbInst_destroy $inst
    foreach input_net $inputs {
      if {[llength [$input_net getBTerms]] == 0 && [llength [$input_net getITerms]] == 1} {
        set tie [[lindex [$input_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input_net
        }
      }
    }
  }
  $bterm disconnect
  return $bterm
}

# A buffer between a scan port and its chain, placed at the pin so that the port has a
# cell of its own as on every other port
proc scan_port_buffer {block bterm from to} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} [$bterm getName]]_buffer"]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Stitches the scan cells by place into as many chains as there are scan_in bits. Each
# clock domain gets chains of its own, so no chain needs a lockup. A domain's cells are cut
# into slabs of equal count from west to east, and each slab is walked from north to south
# in rows of 5 um, alternating direction. A chain never ends on a synchroniser's first stage.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]

  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: no clock port found behind [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst [expr {$x / $microns}] [expr {$y / $microns}]]
  }

  # Chains by domain: one for each small domain, the rest for the largest
  set order [lsort -integer -decreasing -index 1 [lmap {root cells} $domains {list $root [llength $cells]}]]
  set shares {}
  set left $chains
  foreach entry [lrange $order 1 end] {
    dict set shares [lindex $entry 0] 1
    incr left -1
  }
  dict set shares [lindex $order 0 0] $left
  if {$left < 1} {
    error "scan: [dict size $domains] clock domains for $chains chains"
  }

  set chain 0
  foreach entry $order {
    set root [lindex $entry 0]
    set cells [lsort -real -index 1 [dict get $domains $root]]
    set share [dict get $shares $root]
    set size [expr {int(ceil([llength $cells] / double($share)))}]
    for {set slab 0} {$slab < $share} {incr slab} {
      set members [lrange $cells [expr {$slab * $size}] [expr {($slab + 1) * $size - 1}]]
      set walk {}
      foreach member $members {
        lassign $member inst x y
        set row [expr {int(-$y / 5.0)}]
        lappend walk [list $inst [expr {$row % 2 ? -$x : $x}] $row]
      }
      set walk [lmap member [lsort -integer -index 2 [lsort -real -index 1 $walk]] {lindex $member 0}]
      if {[string match *stage1* [[lindex $walk end] getName]] && [llength $walk] > 1} {
        set walk [concat [lrange $walk 0 end-2] [lindex $walk end] [lindex $walk end-1]]
      }

      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set previous [odb::dbNet_create $block "scan_in_chain_$chain"]
      scan_port_buffer $block $scan_in [port_net $block [$scan_in getName]] $previous
      foreach inst $walk {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "scan_link_[$inst getId]"]
        }
        set previous [$output getNet]
      }
      set scan_out [free_scan_output $block "scan_out\[$chain\]"]
      set port [odb::dbNet_create $block "scan_out_chain_$chain"]
      $scan_out connect $port
      scan_port_buffer $block $scan_out $previous $port
      puts "scan: chain $chain on $root, [llength $walk] cells"
      incr chain
    }
  }
}
