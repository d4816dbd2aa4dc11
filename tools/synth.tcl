# gatesyn script: gatesyn tools/synth.tcl TOP OUT_DIR SDC_FILE FILE_LIST [BLACKBOX ..]

lassign $argv top out_dir sdc_file file_list
set blackboxes [lrange $argv 4 end]
file mkdir $out_dir
set platform $::env(FLOW_HOME)/platforms/asap7

# Slow corner, three thresholds
# The first library sets the units (ps, fF), so the macro views come last.
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  lappend libraries {*}$::env(SYNTH_MACRO_LIBS)
}
read_liberty $libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef [glob $platform/lef/fakeram*_256x*.lef]

# Cells
# The platform bars the weakest sizes and the scan and clock-gate cells. We free ICGx1 for
# inferred gates and bar the flops that have no scan twin (DFFHQx4, DFFLQx4), since every
# flop is swapped for its scan cell after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
unset_dont_use {ICGx1_ASAP7_75t_R}

# gatesyn has no bound on a threshold's share. Pricing the leakiest twin of each cell at
# 30% more area (the default is 4%) keeps SLVT to a few percent of the cells, well under the
# 32% cap, and leaves the rest of the cap to repair in layout.
set_layout_estimate -figures {leak_price 0.3}

# Design
set sources {}
foreach line [split [string trim [read [set channel [open $file_list]]]] \n] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $channel
read_rtl -top $top {*}[concat {*}[lmap box $blackboxes {list -blackbox $box}]] {*}$sources

# Registers stay as written, so that equivalence and the scan swap see the source's flops
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Registers named in CLOCK_GATE_EXCEPT keep their enable multiplexers: a gate sits early in the
# clock tree, and their enables come late from a port
if {[info exists ::env(CLOCK_GATE_EXCEPT)] && $::env(CLOCK_GATE_EXCEPT) ne ""} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -except $::env(CLOCK_GATE_EXCEPT)
} else {
  set_clock_gating -cells ICGx1_ASAP7_75t_R
}

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
read_sdc -read_dir /opt/signoff $sdc_file
synthesize -stages $out_dir/stages

# Results
write_netlist -flat $out_dir/synth.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_memories > $out_dir/memories.txt
write_register_record -flat $out_dir/registers.tsv
