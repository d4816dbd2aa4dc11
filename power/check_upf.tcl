# Power intent of fru_top against its layout: supplies of every cell and the slice clamps

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL upf: $message"
  incr ::failures
}

# The layout tool's reader
if {[catch {read_upf -file $::env(UPF_FILE)} message]} {
  puts "FAIL upf: read_upf stopped: $message"
  exit 1
}
foreach domain [$block getPowerDomains] {
  puts "upf: domain [$domain getName], elements [llength [$domain getElements]]"
}
foreach isolation [$block getIsolations] {
  puts "upf: isolation [$isolation getName] of [[$isolation getPowerDomain] getName],\
    clamp [$isolation getClampValue], signal [$isolation getIsolationSignal]\
    ([$isolation getIsolationSense]), location [$isolation getLocation],\
    cells [lmap master [$isolation getIsolationCells] {$master getName}]"
}

# The same file once more in a plain interpreter that records each command with its
# arguments after Tcl has run, because the database keeps no isolation elements
set recorder [interp create -safe]
$recorder eval {
  set commands {}
  proc unknown {args} {
    lappend ::commands $args
    return ""
  }
}
set channel [open $::env(UPF_FILE)]
$recorder eval [read $channel]
close $channel
set commands [$recorder eval {set commands}]
interp delete $recorder

proc option {command name} {
  set index [lsearch -exact $command $name]
  expr {$index < 0 ? "" : [lindex $command [expr {$index + 1}]]}
}

set domain_supply {}
set supply_sets {}
set slices {}
set strategies {clamped {} open {}}
set clamp_cells {}
foreach command $commands {
  switch [lindex $command 0] {
    create_supply_set {
      set functions {}
      for {set index 0} {$index < [llength $command]} {incr index} {
        if {[lindex $command $index] eq "-function"} {
          dict set functions {*}[lindex $command [incr index]]
        }
      }
      dict set supply_sets [lindex $command 1] $functions
    }
    create_power_domain {
      set name [lindex $command 1]
      set supply [lindex [option $command -supply] 1]
      if {[dict exists $supply_sets $supply]} {
        dict set domain_supply $name [dict get $supply_sets $supply]
      }
      if {$name eq "PD_SLICE"} {
        set slices [option $command -elements]
      }
    }
    set_isolation {
      set kind [expr {"-no_isolation" in $command ? "open" : "clamped"}]
      set elements [option $command -elements]
      if {$elements eq "" && [option $command -applies_to] in {outputs both}} {
        set elements [list "all outputs"]
      }
      dict lappend strategies $kind {*}$elements
    }
    use_interface_cell -
    map_isolation_cell {
      lappend clamp_cells {*}[option $command -lib_cells]
    }
  }
}
if {[llength $slices] == 0} {
  fail "PD_SLICE has no elements"
}

# Supplies: slices on PD_SLICE's, every other cell on PD_TOP's
foreach domain {PD_TOP PD_SLICE} {
  if {![dict exists $domain_supply $domain]} {
    fail "$domain has no primary supply set"
    exit 1
  }
}
set on_supply 0
foreach inst [$block getInsts] {
  set domain [expr {[$inst getName] in $slices ? "PD_SLICE" : "PD_TOP"}]
  foreach {function pin} {power VDD ground VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set expected [dict get $domain_supply $domain $function]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "[$inst getName]/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $expected of $domain"
    } else {
      incr on_supply
    }
  }
}
puts "upf: $on_supply supply pins on their domain's nets"

# Clamps: each slice output named by a strategy with isolation drives exactly one mapped
# gate, and all gates take their enable from one driver, in one polarity, through buffers
# and inverters alone
# The strategy that names a pin most closely holds
proc strategy_of {pin strategies} {
  set base [regsub {\[[0-9]+\]$} $pin ""]
  foreach names [list $pin $base "all outputs"] {
    foreach kind {open clamped} {
      if {$names in [dict get $strategies $kind]} {
        return $kind
      }
    }
  }
  return ""
}

# Repair buffers a long net with inverter pairs as well as buffers, so the trace goes
# through both and the root counts with the polarity that reaches the gate
proc enable_root {net} {
  set inversions 0
  while {true} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
    if {$driver eq ""} {
      return "port [lmap bterm [$net getBTerms] {$bterm getName}] ($polarity)"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return "[$inst getName] ($polarity)"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set roots {}
set gates 0
set open 0
foreach name $slices {
  set slice [$block findInst $name]
  if {$slice eq "NULL"} {
    fail "$name of PD_SLICE is not in the layout"
    continue
  }
  foreach iterm [$slice getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set loads {}
    if {$net ne "NULL"} {
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength [$net getBTerms]] > 0} {
        fail "$pin drives a port of fru_top"
      }
    }
    set kind [strategy_of $pin $strategies]
    if {$kind eq "clamped"} {
      if {[llength $loads] != 1} {
        fail "$pin has [llength $loads] loads, not its clamp alone"
        continue
      }
      set gate [[lindex $loads 0] getInst]
      if {[[$gate getMaster] getName] ni $clamp_cells} {
        fail "$pin drives [$gate getName] ([[$gate getMaster] getName]), not a clamp cell"
        continue
      }
      set enable [lindex [lmap input [$gate getITerms] {
        expr {[$input isInputSignal] && $input ne [lindex $loads 0] ? $input : [continue]}
      }] 0]
      dict lappend roots [enable_root [$enable getNet]] $pin
      incr gates
    } elseif {$kind eq "open"} {
      if {[llength $loads] > 0} {
        fail "$pin is left without a clamp but drives [llength $loads] loads"
      } else {
        incr open
      }
    } else {
      fail "$pin is named by no isolation strategy"
    }
  }
}
foreach root [dict keys $roots] {
  puts "upf: clamp enable from $root to [llength [dict get $roots $root]] gates"
}
if {[dict size $roots] != 1} {
  fail "the clamps take their enable from [dict size $roots] drivers, not one"
}

if {$failures > 0} {
  puts "FAIL upf: $failures faults"
  exit 1
}
puts "PASS upf: [llength $slices] slices on VDD_SW, $gates outputs clamped from one enable, $open unloaded outputs left open"
