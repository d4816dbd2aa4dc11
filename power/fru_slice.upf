# Power intent of fru_slice as a block: one domain, switched from outside

upf_version 2.1
set_design_top fru_slice

create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

create_supply_set SS_SLICE -function {power VDD} -function {ground VSS}
create_power_domain PD_SLICE -include_scope -supply {primary SS_SLICE}

# VDD is VDD_SW of fru_top, which clamps the outputs in its own domain
add_port_state VDD -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
add_power_state SS_SLICE \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
add_power_state PD_SLICE -state RUN {-logic_expr {SS_SLICE == ON}} -state OFF {-logic_expr {SS_SLICE == OFF}}
