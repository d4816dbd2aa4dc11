# Before the clock tree: clock wire estimate and SRAM clock pins

# Clock nets are routed on M4 and above, far under the platform's single estimate of
# 51 ohm/um, which would make the tree builder drive every short leaf as a long wire
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the
# flops. Their clock pins leave the tree here and join the nearest leaf after it is built.
global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend sram_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
puts "pre_cts: [llength $sram_clock_pins] SRAM clock pins set aside"
