upf_version 2.1
set_design_top pincoya_amo

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# supply sets
create_supply_set always_on -function {power VDD} -function {ground VSS}
create_supply_set switched -function {power VDD_SW} -function {ground VSS}

# power domains
# The top holds the crossbar, reply merge, translation with its SRAM, the
# register port and the clamps. The chip switches VDD_SW outside the block, so
# the slices' domain has no switch here.
create_power_domain TOP -include_scope -supply {primary always_on}
create_power_domain SLICES -supply {primary switched} \
  -elements {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

# supply states
add_power_state always_on \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}}}
add_power_state switched \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

# domain states: the top is always on
add_power_state TOP \
  -state ON {-logic_expr {always_on == ON}}
add_power_state SLICES \
  -state ON {-logic_expr {switched == ON && TOP == ON}} \
  -state OFF {-logic_expr {switched == OFF && TOP == ON}}

# isolation of the slice outputs
# The top's own AND clamps (iso_clamp u_clamp0 to u_clamp7, one cell a bit at
# the slice pin) already isolate every slice output, bank ports and scan
# outputs included, so these strategies describe them and add no cell. Slice k
# is clamped to 0 while clamp_pass[k] is low, that is while the power
# controller's copy of the clamp register for slice k is set and test_mode is
# low.
foreach slice {0 1 2 3 4 5 6 7} {
  set_isolation slice${slice}_outputs -domain SLICES -elements [list u_slice$slice] \
    -applies_to outputs -isolation_supply always_on -location parent \
    -clamp_value 0 -isolation_signal clamp_pass\[$slice\] -isolation_sense low
  use_interface_cell slice${slice}_clamps -strategy slice${slice}_outputs -domain SLICES \
    -lib_cells {AND2x2_ASAP7_75t_R}
}
