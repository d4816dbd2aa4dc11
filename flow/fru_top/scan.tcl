# Top scan: each chain comes in through the four slices and ends in a segment of top flops

source [file join [file dirname [info script]] .. scan.tcl]

# The cells of one segment, walked from the east end back to the west edge in columns of
# 5 um, alternating direction
proc east_to_west {members} {
  set walk {}
  foreach member $members {
    lassign $member inst x y
    set column [expr {int(-$x / 5.0)}]
    lappend walk [list $inst [expr {$column % 2 ? -$y : $y}] $column]
  }
  lmap member [lsort -integer -index 2 [lsort -real -index 1 $walk]] {lindex $member 0}
}

# The largest clock domain is cut into as many slabs as there are chains, from south to
# north, and the smaller domains go at the end of the last chain, just before its scan_out.
# A chain starts on the net that the last slice's clamp drives to scan_out in the netlist.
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
  set order [lsort -integer -decreasing -index 1 [lmap {root cells} $domains {list $root [llength $cells]}]]

  set largest [lsort -real -index 2 [dict get $domains [lindex $order 0 0]]]
  set size [expr {int(ceil([llength $largest] / double($chains)))}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set walk [east_to_west [lrange $largest [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
    if {$chain == $chains - 1} {
      foreach entry [lrange $order 1 end] {
        set walk [concat $walk [east_to_west [dict get $domains [lindex $entry 0]]]]
      }
    }
    if {[string match *stage1* [[lindex $walk end] getName]] && [llength $walk] > 1} {
      set walk [concat [lrange $walk 0 end-2] [lindex $walk end] [lindex $walk end-1]]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_out getNet]
    if {$previous eq "NULL" || [llength [$previous getITerms]] == 0} {
      error "scan: scan_out\[$chain\] is not driven from the slices"
    }
    $scan_out disconnect
    # The net keeps the port's name, which would read as a second driver of the port
    if {[$previous getName] eq [$scan_out getName]} {
      $previous rename "scan_head_$chain"
    }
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
    set port [odb::dbNet_create $block "scan_out_chain_$chain"]
    $scan_out connect $port
    scan_port_buffer $block $scan_out $previous $port
    puts "scan: chain $chain segment of [llength $walk] top cells"
  }
}
