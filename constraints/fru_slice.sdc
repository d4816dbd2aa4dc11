# fru_slice constraints (ps, fF); the mode comes from SIGNOFF_MODE, else "layout"

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}
if {$mode ni {func shift layout}} {
  error "fru_slice.sdc: unknown mode $mode"
}

# clk_core
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 740.7
}
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models come with a typical view only, so they get twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Test inputs
# The layout is timed as func with scan_en free, so that the scan paths get their hold repair
switch $mode {
  layout {
    # test_mode is static, at 0 in functional use
    set_case_analysis 0 [get_ports test_mode]
    # scan_en changes only between shift and capture, so its tree is held to the shift period
    set_max_delay 10000 -from [get_ports scan_en]
    # Scan data moves only at the shift period, which the shift mode times, so the scan
    # inputs get their hold repair here and no setup repair at speed
    set scan_inputs [concat [get_pins -quiet -hierarchical */SI]]
    if {[llength $scan_inputs]} {
      set_false_path -setup -to $scan_inputs
    }
  }
  func {
    # Functional mode holds the scan chains and test muxes out of the way
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # Scan shift: every flop takes its scan input and the resets follow the pin
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
}

# Line buffers
# Each 32-bit pixel slot in a line-buffer word holds a 30-bit pixel, so its top two data
# pins are tied low and carry no path.
set unused_buffer_pins {}
foreach bank [get_cells -hierarchical * -filter "ref_name =~ fakeram_256x*"] {
  foreach pin [get_pins -of_objects $bank] {
    if {[regexp {^wd_in\[([0-9]+)\]$} [get_property $pin lib_pin_name] -> bit] && $bit % 32 >= 30} {
      lappend unused_buffer_pins $pin
    }
  }
}
set_case_analysis 0 $unused_buffer_pins

# Port drive and load
# Timing views are written without drivers, so that no driver's delay enters the model's arcs
set data_inputs [all_inputs -no_clocks]
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# Port budgets
# Both sides register at the boundary and the outside takes 60% of the period, counted
# from the mean clock arrival at the slice's own port registers.
set outside [expr {0.6 * $period}]
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk_core]
set_input_delay {*}$reference -max $outside $data_inputs
set_input_delay {*}$reference -min 0 $data_inputs
set_output_delay {*}$reference -max $outside [all_outputs]
set_output_delay {*}$reference -min 0 [all_outputs]
