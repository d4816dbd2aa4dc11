# Utilization, slice channels and SLVT share of one level's layout (CHECK_DB, CHECK_LEVEL)

set failures 0
proc result {ok name detail} {
  if {$ok} {
    puts "PASS $::level $name: $detail"
  } else {
    puts "FAIL $::level $name: $detail"
    incr ::failures
  }
}

# Targets
# Utilization is defined as at the floorplan: every instance but taps over the core, here
# also without fill and decap, which the final layout adds. The tolerance is the floorplan's.
dict set targets fru_slice {
  utilization 63.0
  utilization_tolerance 1.0
  most_slvt 32.0
}
dict set targets fru_top {
  slices 4
  most_channel 12.0
  most_slvt 32.0
}

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
if {![dict exists $targets $level]} {
  puts "FAIL $level: no targets"
  exit 1
}
set target [dict get $targets $level]
if {![file readable $database]} {
  puts "FAIL $level database: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Instances by kind: macros and slices, physical-only cells, standard cells
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
set physical_names {TAPCELL* FILLER* DECAP*}
set used_area 0.0
set physical_count 0
set cells {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set physical [expr {[$master getType] in $physical_types}]
  foreach pattern $physical_names {
    if {[string match $pattern $name]} {
      set physical 1
    }
  }
  if {$physical} {
    incr physical_count
    continue
  }
  set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / $microns / $microns}]
  if {[$master isBlock]} {
    lappend blocks $inst
  } else {
    lappend cells $name
  }
}
puts "$level: [llength $cells] standard cells, [llength $blocks] macros and blocks,\
  $physical_count fill, tap and decap cells left out"

# Utilization
if {[dict exists $target utilization]} {
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $microns / $microns}]
  set utilization [expr {100.0 * $used_area / $core_area}]
  set goal [dict get $target utilization]
  set tolerance [dict get $target utilization_tolerance]
  result [expr {abs($utilization - $goal) <= $tolerance}] utilization \
    [format "%.2f%% (%.1f of %.1f um2), target %.1f%% within %.1f" $utilization $used_area $core_area \
      $goal $tolerance]
}

# Channels between adjacent slices
if {[dict exists $target most_channel]} {
  set slices {}
  foreach inst $blocks {
    if {[string match u_slice_* [$inst getName]]} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    }
  }
  set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
  set wanted [dict get $target slices]
  if {[llength $slices] != $wanted} {
    result 0 slice_channels "found [llength $slices] u_slice_* instances, expected $wanted"
  } else {
    set widths {}
    set ok 1
    for {set index 1} {$index < [llength $slices]} {incr index} {
      set west [lindex $slices [expr {$index - 1}]]
      set east [lindex $slices $index]
      set west_box [$west getBBox]
      set east_box [$east getBBox]
      set width [expr {([$east_box xMin] - [$west_box xMax]) / $microns}]
      set beside [expr {[$east_box yMin] < [$west_box yMax] && [$east_box yMax] > [$west_box yMin]}]
      lappend widths [format "%s|%s %.3f" [$west getName] [$east getName] $width]
      if {!$beside || $width < 0 || $width > [dict get $target most_channel]} {
        set ok 0
      }
      if {!$beside} {
        lappend widths "(not in one row)"
      }
    }
    result $ok slice_channels "[join $widths {, }] um, at most [dict get $target most_channel] um"
  }
}

# SLVT share of the standard cells
set slvt 0
set unknown {}
foreach name $cells {
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavor]} {
    lappend unknown $name
  } elseif {$flavor eq "SL"} {
    incr slvt
  }
}
if {[llength $unknown]} {
  result 0 slvt_share "[llength $unknown] cells of no known threshold [lrange [lsort -unique $unknown] 0 4]"
} elseif {![llength $cells]} {
  result 0 slvt_share "no standard cells"
} else {
  set share [expr {100.0 * $slvt / [llength $cells]}]
  result [expr {$share <= [dict get $target most_slvt]}] slvt_share \
    [format "%.2f%% (%d of %d cells), at most %.1f%%" $share $slvt [llength $cells] [dict get $target most_slvt]]
}

puts "check_targets $level [file tail $database]: $failures failed"
exit [expr {$failures ? 1 : 0}]
