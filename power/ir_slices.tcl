# Static drop of the top's grid with each slice's current spread over its supply pins

set out $::env(IR_OUT)
file mkdir $out
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ASAP7 sheet resistance of each layer (ohm a square) and of each cut (ohm), as the sign-off
# command's ir check applies them, so that both analyses differ only in where a slice's
# current enters the grid
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
  V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

set supply 0.7
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# Instance powers: the top's cells and SRAMs from its sign-off power run, the SRAMs' array
# power of the specification on top, and each slice at its own sign-off power
set scale $::env(IR_SLICE_SCALE)
set macro_mw [dict create fakeram_256x64 2.0 fakeram7_256x256 6.0]
set channel [open $::env(IR_POWER)]
gets $channel header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
  puts "FAIL ir_slices: unexpected header in $::env(IR_POWER): $header"
  exit 1
}
set powered 0
set missing {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {$cell eq "fru_slice"} {
    set total [expr {$::env(IR_SLICE_MW) * 1e-3 * $scale}]
  } elseif {[dict exists $macro_mw $cell]} {
    set total [expr {$total + [dict get $macro_mw $cell] * 1e-3}]
  }
  if {$total <= 0} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  set_pdnsim_inst_power -inst $name -power $total
  incr powered
}
close $channel
if {[llength $missing]} {
  puts "FAIL ir_slices: [llength $missing] powered instances not in the layout, [lrange $missing 0 4]"
  exit 1
}
puts "ir_slices: $powered instances with power"

# Bumps as sources, 1.6 um squares on the straps under each pad
proc sources {path net} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp "sources\\.$net = \\\[(\[^\\\]\]*(\\\[\[^\\\]\]*\\\]\[^\\\]\]*)*)\\\]" $text -> body]} {
    error "no sources.$net in $path"
  }
  return [regexp -all -inline {\[\"M9\", ([0-9.]+), ([0-9.]+)\]} $body]
}

set summary [open [file join $out summary.txt] w]
foreach net $::env(IR_NETS) {
  set volts [expr {[[$block findNet $net] getSigType] eq "GROUND" ? 0 : $supply}]
  set points [sources $::env(IR_SOURCES) $net]
  if {![llength $points]} {
    puts "FAIL ir_slices: no sources for $net"
    exit 1
  }
  set source_file [file join $out $net.vsrc]
  set channel [open $source_file w]
  foreach {match x y} $points {
    puts $channel "$x,$y,1.6,$volts"
  }
  close $channel

  set voltages [file join $out $net.voltage.csv]
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltages \
    -enable_em -em_outfile [file join $out $net.current.csv]

  # Worst supply pin: the lowest on a power net, the highest on ground
  set channel [open $voltages]
  gets $channel
  set worst ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {abs($voltage - $volts)}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $instance $x $y]
    }
  }
  close $channel
  if {$worst eq ""} {
    puts "FAIL ir_slices: no supply pins in $voltages"
    exit 1
  }
  lassign $worst drop instance x y
  set pct [expr {100.0 * $drop / $supply}]
  puts $summary [format "%s %.3f %.2f %s %.1f %.1f" $net $pct [expr {$drop * 1e3}] $instance $x $y]
  set verdict [expr {$pct <= $::env(IR_LIMIT_PCT) ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s ir_slices %s: %.3f %% (%.2f mV, at most %s %%) at %s (%.1f, %.1f)" $verdict $net $pct \
    [expr {$drop * 1e3}] $::env(IR_LIMIT_PCT) $instance $x $y]
}
close $summary
puts "ir_slices: done"
exit [expr {[info exists failed] ? 1 : 0}]
