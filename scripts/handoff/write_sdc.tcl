# Hand-off SDC of one level, mode and corner, with every port delay as a plain number

# The constraints set globals of their own (output, mode, clock), so ours stay in a namespace
namespace eval handoff {
  variable level $::env(HANDOFF_LEVEL)
  variable mode $::env(HANDOFF_MODE)
  variable corner $::env(HANDOFF_CORNER)
  variable target $::env(HANDOFF_OUT)
  variable started [clock seconds]
  variable arrivals
  variable outputs {}
}

# Libraries of the corner, as the flow lists them
set handoff::lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
set handoff::listing [open $::env(HANDOFF_LIBRARIES)]
while {[gets $handoff::listing handoff::line] >= 0} {
  set handoff::colon [string first : $handoff::line]
  set handoff::files([string range $handoff::line 0 $handoff::colon-1]) [string range $handoff::line $handoff::colon+1 end]
}
close $handoff::listing
foreach library [concat $handoff::files([dict get $handoff::lists $handoff::corner]) $handoff::files(MACRO_LIBS) \
                   $::env(HANDOFF_BLOCK_LIBS)] {
  read_liberty $library
}

# Layout and extraction
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Constraints of the mode, as sign-off reads them after the clock tree. Timing views are written
# without drivers, but the hand-off SDC keeps them.
unset -nocomplain ::env(TIMING_VIEW)
set ::env(SIGNOFF_MODE) $handoff::mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set handoff::written $::env(HANDOFF_SCRATCH)
write_sdc -digits 4 $handoff::written

# Early and late arrival of the rising clock edge at a reference register
proc handoff::reference_arrival {name clock} {
  variable arrivals
  if {![info exists arrivals($name,$clock)]} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
      error "write_sdc: reference pin $name is not one pin"
    }
    with_output_to_variable report [list report_arrival -digits 6 $pins]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $report -> early late]} {
      error "write_sdc: no rising arrival of $clock at $name: $report"
    }
    set arrivals($name,$clock) [list $early $late]
  }
  return $arrivals($name,$clock)
}

# The argument after an option of a command on one line: a bracketed list or a word
proc handoff::argument {command option} {
  set at [string first " $option " $command]
  if {$at < 0} {
    return ""
  }
  set start [expr {$at + [string length $option] + 2}]
  if {[string index $command $start] ne "\["} {
    return [lindex [split [string range $command $start end]] 0]
  }
  set depth 0
  for {set index $start} {$index < [string length $command]} {incr index} {
    switch -- [string index $command $index] {
      "\[" { incr depth }
      "\]" { if {[incr depth -1] == 0} { return [string range $command $start $index] } }
    }
  }
  error "write_sdc: unbalanced $option in $command"
}

# The written file as commands, each with its lines joined
set handoff::commands {}
set handoff::source [open $handoff::written]
set handoff::pending ""
while {[gets $handoff::source handoff::line] >= 0} {
  append handoff::pending $handoff::line "\n"
  if {[string index $handoff::line end] ne "\\"} {
    lappend handoff::commands [string trimright $handoff::pending "\n"]
    set handoff::pending ""
  }
}
close $handoff::source

# Port delays
# Sign-off's timer reads a delay with a reference pin against that register's clock arrival, the
# late one for -max and the early one for -min, on inputs and outputs alike. The plain numbers
# add (inputs) or take off (outputs) the same arrivals, so that every port keeps its budget about
# the mean arrival with the clocks propagated.
set handoff::pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
set handoff::rewritten 0
set handoff::lines {}
foreach command $handoff::commands {
  if {![regexp $handoff::pattern $command -> kind value before pin after]} {
    lappend handoff::lines $command
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $before -> clock]} {
    error "write_sdc: no clock in $command"
  }
  lassign [handoff::reference_arrival $pin $clock] early late
  set options "$before $after"
  if {[regexp {(^| )-(max|min)( |$)} $options -> - side]} {
    set sides [list $side]
  } else {
    set sides {max min}
  }
  foreach side $sides {
    set arrival [expr {$side eq "max" ? $late : $early}]
    if {$kind eq "set_input_delay"} {
      set plain [expr {$value + $arrival}]
    } else {
      set plain [expr {$value - $arrival}]
      regexp {get_ports \{([^\}]*)\}\]$} $after -> port
      dict set handoff::outputs $port [list $clock $early $late]
    }
    if {[llength $sides] > 1} {
      lappend handoff::lines [format "%s %.4f -%s %s" $kind $plain $side $options]
    } else {
      lappend handoff::lines [format "%s %.4f %s" $kind $plain $options]
    }
    set handoff::references($clock) $pin
    incr handoff::rewritten
  }
}
if {!$handoff::rewritten} {
  error "write_sdc: no port delay with a reference pin in $handoff::written"
}

# Path delays into outputs
# Sign-off's timer takes an output's delay without its reference arrival where a set_max_delay
# covers the path. Each output that such a bound reaches gets its own copy, less the late
# arrival, so that the plain delay leaves the bound where it was.
set handoff::bounded 0
set handoff::commands $handoff::lines
set handoff::lines {}
foreach command $handoff::commands {
  if {![regexp {^set_(max|min)_delay[ \\]} $command -> side]} {
    lappend handoff::lines $command
    continue
  }
  set joined [regsub -all {\\\n\s*} $command " "]
  if {[regexp { -(rise|fall)_(from|to|through) } $joined]} {
    error "write_sdc: edge options in a path delay are not handled: $joined"
  }
  regexp {(\S+)\s*$} $joined -> value
  set to [handoff::argument $joined -to]
  set head [string range $joined 0 end-[string length $value]]
  if {$to ne ""} {
    set head [string map [list " -to $to " " "] $head]
  }
  set search {}
  foreach option {-from -through} {
    set objects [handoff::argument $joined $option]
    if {$objects ne ""} {
      lappend search $option [uplevel #0 [list subst $objects]]
    }
  }

  # Outputs named in -to, and outputs of a clock named in -to (or of any clock without -to)
  set named [regexp -all -inline {get_ports \{([^\}]*)\}} $to]
  set named [lmap {- port} $named { set port }]
  set clocks [lmap {- clock} [regexp -all -inline {get_clocks \{([^\}]*)\}} $to] { set clock }]
  set reached {}
  dict for {port entry} $handoff::outputs {
    if {$port in $named} {
      lappend reached $port
    } elseif {$to eq "" || [lindex $entry 0] in $clocks} {
      set paths [find_timing_paths {*}$search -to [get_ports $port] -path_delay max -group_path_count 1]
      if {[llength $paths]} {
        lappend reached $port
      }
    }
  }
  if {![llength $reached]} {
    lappend handoff::lines $command
    continue
  }
  if {$side eq "min"} {
    error "write_sdc: a set_min_delay reaches outputs with plain delays, which is not handled: $joined"
  }

  # The bound stays for whatever else it names
  set others [regexp -all -inline {\[get_(?:ports|pins|clocks|cells|nets) \{[^\}]*\}\]} $to]
  set others [lmap item $others { if {[regexp {get_ports \{([^\}]*)\}} $item -> port] && $port in $reached} continue; set item }]
  if {$to eq "" || [llength $others] == [llength [regexp -all -inline {\[get_\w+ } $to]]} {
    lappend handoff::lines $command
  } elseif {[llength $others]} {
    lappend handoff::lines "$head-to \[list [join $others { }]\] $value"
  }
  foreach port $reached {
    set late [lindex [dict get $handoff::outputs $port] 2]
    lappend handoff::lines [format "%s-to \[get_ports {%s}\] %.4f" $head $port [expr {$value - $late}]]
    incr handoff::bounded
  }
}

foreach line $handoff::lines {
  if {[string match "*-reference_pin*" $line]} {
    error "write_sdc: a reference pin is left: $line"
  }
}

# The file, under a head of our own in place of the writer's
set handoff::sdc [open $handoff::target w]
puts $handoff::sdc "# $handoff::level constraints for mode $handoff::mode at the $handoff::corner corner"
puts $handoff::sdc "# Written by scripts/handoff/write_sdc.tcl from constraints/$handoff::level.sdc at commit $::env(HANDOFF_COMMIT),"
puts $handoff::sdc "# on the final database and extraction of run $::env(HANDOFF_RUN) ($::env(HANDOFF_DB))."
puts $handoff::sdc "# Times in ps and capacitances in fF, the units of the ASAP7 libraries. Clocks are propagated."
puts $handoff::sdc "#"
puts $handoff::sdc "# Port delays count from the clock edge at the clock port. Each is the port's budget plus (inputs)"
puts $handoff::sdc "# or minus (outputs) the clock arrival at the register nearest the mean arrival of the level's"
puts $handoff::sdc "# registers at this corner, the late arrival for -max and the early one for -min:"
foreach clock [lsort [array names handoff::references]] {
  lassign [handoff::reference_arrival $handoff::references($clock) $clock] early late
  puts $handoff::sdc [format "#   %s at %s, early %.3f, late %.3f" $clock $handoff::references($clock) $early $late]
}
if {$handoff::bounded} {
  puts $handoff::sdc "# A set_max_delay that reaches an output is repeated for it, less the late arrival, since the"
  puts $handoff::sdc "# bound takes the output's delay as written."
}
set handoff::body 0
foreach line $handoff::lines {
  if {!$handoff::body && ([string match "#*" $line] || [string trim $line] eq "")} {
    continue
  }
  set handoff::body 1
  puts $handoff::sdc $line
}
close $handoff::sdc
file delete $handoff::written

puts "write_sdc: $handoff::level $handoff::mode $handoff::corner, $handoff::rewritten port delays,\
  $handoff::bounded bounds on outputs, [expr {[clock seconds] - $handoff::started}] s"
puts "write_sdc: done"
