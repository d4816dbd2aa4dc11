# After the top's clock tree: the trunk's routing rule, then the shared step

# Every clock net that reaches no register clock pin is trunk, and gets twice the width and
# spacing on M4 to M7, where global routing keeps it
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "post_cts: $trunk trunk nets on the trunk rule"

source [file join [file dirname [info script]] .. post_cts.tcl]
