# Power intent of fru_top: the top on VDD, the four slices on the switched VDD_SW

upf_version 2.1
set_design_top fru_top

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_SLICE -function {power VDD_SW} -function {ground VSS}

# Domains
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_SLICE -elements $slices -supply {primary SS_SLICE}

# The slices are hardened blocks whose own VDD pin is the switched rail
foreach slice $slices {
  connect_supply_net VDD_SW -ports $slice/VDD
  connect_supply_net VSS -ports $slice/VSS
}

# Supply states and the power state table. VDD_SW is cut by the PMIC on rail_off_req,
# and there is no switch on the die.
add_port_state VDD -state {ON 0.7}
add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst fru_pst -supplies {VDD VDD_SW VSS}
add_pst_state slices_on -pst fru_pst -state {ON ON GND}
add_pst_state slices_off -pst fru_pst -state {ON OFF GND}

add_power_state SS_TOP -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}
add_power_state SS_SLICE \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
add_power_state PD_TOP -state RUN {-logic_expr {SS_TOP == ON}}
add_power_state PD_SLICE -state RUN {-logic_expr {SS_SLICE == ON}} -state OFF {-logic_expr {SS_SLICE == OFF}}

# Isolation: the top clamps every slice output to 0 with the sequencer's active-low
# clamp_n. The library has no isolation cell, so the clamps are the plain AND gates of
# u_clamp_0 to u_clamp_3, instantiated in the RTL and supplied from VDD.
set_isolation iso_slice_out -domain PD_SLICE -applies_to outputs \
  -isolation_supply_set SS_TOP -clamp_value 0 \
  -isolation_signal clamp_n -isolation_sense low -location parent
use_interface_cell iso_and -domain PD_SLICE -strategy iso_slice_out -lib_cells AND2x2_ASAP7_75t_R

# Both rails are 0.7 V
set_level_shifter ls_none -domain PD_SLICE -applies_to both -no_shift
