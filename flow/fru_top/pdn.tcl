# Top power grid: VDD for the bands and the west end, VDD_SW for the slices, VSS shared.
# Rails on M1 and M2 and straps on M5 and M6 feed the top's cells. M7 runs north to south
# over the whole die with all three nets and lands on the slices' M6 straps. Over the bands
# and the west end, M8 and M9 carry VDD and VSS from the band bumps. Over each slice they
# carry VDD_SW and VSS alone, from the bumps over that slice, and the slice rows' M8 straps
# continue across the channels (post_pdn.tcl), so VDD_SW is one net.

# The slices' VDD is the switched rail; that rule comes first, since a pin keeps its first net
add_global_connection -net VDD_SW -inst_pattern {u_slice_[0-9]+} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0 -nets {VSS VDD VDD_SW}
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.0 -offset 2.0 -nets {VSS VDD}
# M8 and M9 straps are at most 2 um wide, 1 um apart (the deck's maximum width and the
# spacing of long wires); their sizing is derived in power/README.rst
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -nets {VSS VDD}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own cut pitch breaks the deck's via spacing from V6 up
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: M8 and M9 over them carry VDD_SW and VSS at the densest that the deck allows,
# and M7 drops onto their M6 straps
define_pdn_grid -name slices -macro -instances {u_slice_[0-9]+} -voltage_domains CORE
add_pdn_stripe -grid slices -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -nets {VSS VDD_SW}
add_pdn_stripe -grid slices -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -nets {VSS VDD_SW}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply lines meet the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}
