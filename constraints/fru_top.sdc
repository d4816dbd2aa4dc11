# fru_top constraints (ps, fF); the mode comes from SIGNOFF_MODE, else "layout"

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}
if {$mode ni {func slice_off shift layout}} {
  error "fru_top.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set core_period 10000.0
  set reg_period 10000.0
} else {
  set core_period 740.7
  set reg_period 5000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models come with a typical view only, so they get twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Register port crossings
if {$mode ne "shift"} {
  # Request and acknowledge cross as synchronised toggles, and the address, write data and
  # read data stay held until the far side has seen the toggle. One core period bounds every
  # wire of the crossing, and hold across it means nothing.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
  set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
}

# Resets and rail control
# Both resets assert asynchronously and release through a synchroniser in each domain, and
# rail_good goes through a two-flop synchroniser. Each is held to one period of the clock that
# receives it, which also bounds the reset gating of fab_tready and reg_ack within their
# ports' budgets, and hold has no meaning for them.
set asynchronous_inputs [get_ports {rst_core_n rst_reg_n rail_good}]
foreach clock {clk_core clk_reg} period [list $core_period $reg_period] {
  set_max_delay -ignore_clock_latency $period -from $asynchronous_inputs -to [get_clocks $clock]
}
set_false_path -hold -from $asynchronous_inputs

# rail_off_req is a level that the PMIC samples on its own time, so it gets a bound from the
# register instead of a budget.
set_max_delay -ignore_clock_latency $core_period -to [get_ports rail_off_req]
set_false_path -hold -to [get_ports rail_off_req]

# Test inputs
# The scan cells of one clock, by input pin (SI or D)
proc scan_cell_pins {clock pin} {
  set pins {}
  foreach data_pin [all_registers -clock $clock -data_pins] {
    if {[get_property $data_pin lib_pin_name] eq $pin
        && [string match SDF* [get_property [get_cells -of_objects $data_pin] ref_name]]} {
      lappend pins $data_pin
    }
  }
  return $pins
}

# The layout is timed as func with scan_en free, so that the scan paths get their hold repair
switch $mode {
  layout {
    # test_mode is static, at 0 in functional use
    set_case_analysis 0 [get_ports test_mode]
    # scan_en changes only between shift and capture, so its tree is held to the shift period
    set_max_delay 10000 -from [get_ports scan_en]
    # Scan data moves only at the shift period, which the shift mode times, so the scan
    # inputs get their hold repair here and no setup repair at speed
    set scan_inputs [concat [get_pins -quiet -hierarchical */SI] [get_pins -quiet u_slice_*/scan_in*]]
    if {[llength $scan_inputs]} {
      set_false_path -setup -to $scan_inputs
    }
  }
  func - slice_off {
    # Functional mode holds the scan chains, clamp override and reset bypass out of the way
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    # With scan_en at 0 every scan cell stores D, and a value at SI is never captured. The
    # library's SI checks carry no condition on SE, so the paths into them from their own
    # clock are false here (the bench asserts scan_en low in every functional run); the shift
    # mode times them. Where a chain passes from one clock to the other, the link keeps the
    # crossing's bound above.
    foreach clock {clk_core clk_reg} {
      set scan_inputs [scan_cell_pins $clock SI]
      if {$clock eq "clk_core"} {
        set scan_inputs [concat $scan_inputs [get_pins -quiet u_slice_*/scan_in*]]
      }
      if {[llength $scan_inputs]} {
        set_false_path -from [get_clocks $clock] -to $scan_inputs
      }
    }
  }
  shift {
    # Scan shift: every flop takes its scan input, the clamps are open and the resets follow the pins
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    # With scan_en at 1 every scan cell stores SI, and a value at D is never captured (the scan
    # shift simulation shifts every chain of the final netlist with scan_en high). The register
    # port's crossing into clk_core, and back, carries no shift data: its paths into D keep the
    # crossing's bound of one period, and hold across it means nothing, as in func.
    foreach {from to} {clk_reg clk_core clk_core clk_reg} {
      set data_inputs [scan_cell_pins $to D]
      if {[llength $data_inputs]} {
        set_max_delay -ignore_clock_latency $core_period -from [get_clocks $from] -to $data_inputs
        set_false_path -hold -from [get_clocks $from] -to $data_inputs
      }
    }
  }
}

# Clamps
if {$mode eq "slice_off"} {
  # Slices off: the sequencer's clamp register holds clamp_n, and with it every slice output,
  # at 0. The flop stores the source's value, so a QN output reads 1.
  set clamp_register [get_cells u_seq.clamp_hold_n*]
  if {[llength $clamp_register] != 1} {
    error "fru_top.sdc: expected one clamp register u_seq.clamp_hold_n, found [llength $clamp_register]"
  }
  foreach output [get_pins -of_objects $clamp_register -filter "direction == output"] {
    set_case_analysis [expr {[get_property $output lib_pin_name] eq "QN" ? 1 : 0}] $output
  }
}

# Output buffers
# A display word is 240 bits and the buffers are 256 wide, so the top 16 data pins of each
# buffer are tied low and carry no path.
set unused_buffer_pins {}
foreach buffer [get_cells -hierarchical * -filter "ref_name == fakeram7_256x256"] {
  foreach pin [get_pins -of_objects $buffer] {
    if {[regexp {^wd_in\[(24[0-9]|25[0-5])\]$} [get_property $pin lib_pin_name]]} {
      lappend unused_buffer_pins $pin
    }
  }
}
set_case_analysis 0 $unused_buffer_pins

# Port drive and load
# Timing views are written without drivers, so that no driver's delay enters the model's arcs
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets, from the mean clock arrival at each port's registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set reg_reference [at_mean_arrival clk_reg]

# Fabric port; fab_tready answers within the fabric's own budget
set fabric_inputs [get_ports {fab_tvalid fab_tdata[*] fab_tuser[*] fab_tlast}]
set_input_delay {*}$core_reference -max 300 $fabric_inputs
set_input_delay {*}$core_reference -min 0 $fabric_inputs
set_output_delay {*}$core_reference -max 300 [get_ports fab_tready]
set_output_delay {*}$core_reference -min 0 [get_ports fab_tready]

# Display port; disp_ready comes back within the display pipe's budget
set display_outputs [get_ports {disp_valid disp_data[*] disp_sof disp_eol disp_eye}]
set_output_delay {*}$core_reference -max 330 $display_outputs
set_output_delay {*}$core_reference -min 0 $display_outputs
set_input_delay {*}$core_reference -max 330 [get_ports disp_ready]
set_input_delay {*}$core_reference -min 0 [get_ports disp_ready]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_reference -max 2250 $register_inputs
set_input_delay {*}$reg_reference -min 0 $register_inputs
set_output_delay {*}$reg_reference -max 2250 $register_outputs
set_output_delay {*}$reg_reference -min 0 $register_outputs

# Test port
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_budget [expr {0.1 * $core_period}]
set_input_delay {*}$core_reference -max $test_budget $test_inputs
set_input_delay {*}$core_reference -min 0 $test_inputs
# The last chain ends in the register port's flops, the only clk_reg cells, so its output
# counts from clk_reg (layout's scan stitching puts the smaller clock domain last)
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set reg_scan_outputs [get_ports {scan_out[7]}]
set_output_delay {*}$core_reference -max $test_budget $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_output_delay {*}$reg_reference -max $test_budget $reg_scan_outputs
set_output_delay {*}$reg_reference -min 0 $reg_scan_outputs

# Outside shift, scan data moves only while scan_en is 1, which no functional mode has, so
# the scan ports are held to the shift period
if {$mode ne "shift"} {
  set_max_delay 10000 -from [get_ports {scan_in[*]}]
  set_max_delay 10000 -to [get_ports {scan_out[*]}]
}
