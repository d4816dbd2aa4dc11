# laypnr script: netlists of a placed database for the equivalence check

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Cells without signal pins
set physical {}
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $seen [$master getName]]} {
    continue
  }
  dict set seen [$master getName] 1
  set signals [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
  }]
  if {[llength $signals] == 0} {
    lappend physical [$master getName]
  }
}
puts "equiv: left out of the netlists: [expr {[llength $physical] ? $physical : {none}}]"

write_verilog -remove_cells $physical $::env(PLACED_NETLIST)

# The check's copy goes without the ports that the reference leaves out
foreach port $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $port [$bterm getName]] || [string match "$port\\\[*" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
