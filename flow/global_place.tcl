# After global placement: scan chains stitched by place, and long nets lifted to the upper
# layers, where a wire has under half the resistance that it has on M2 and M3

source $::env(SCAN_TCL)
stitch_scan_chains

set block [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $microns}]
  if {$length > $::env(LONG_NET_LENGTH)} {
    lappend long_nets [$net getName]
  }
}
if {[llength $long_nets]} {
  set_net_routing -layers $::env(LONG_NET_LAYERS) [get_nets $long_nets]
}
puts "global_place: [llength $long_nets] nets over $::env(LONG_NET_LENGTH) um on $::env(LONG_NET_LAYERS)"
