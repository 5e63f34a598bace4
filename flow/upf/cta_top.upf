# Power intent of cta_top

upf_version 2.0
set_design_top cta_top

# Supply ports and nets
create_supply_port VDD_AON
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# Always-on domain
create_power_domain PD_AON -include_scope
set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS

# Switched domain
# VDD_SW is switched on the board by a load switch, so the design holds no switch cell.
create_power_domain PD_MEAS -elements {u_meas}
set_domain_supply_net PD_MEAS -primary_power_net VDD_SW -primary_ground_net VSS

# Supply states
add_port_state VDD_AON -state {ON 1.2}
add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0}

create_pst cta_pst -supplies {VDD_AON VDD_SW VSS}
add_pst_state MEAS_ON -pst cta_pst -state {ON ON GND}
add_pst_state MEAS_OFF -pst cta_pst -state {ON OFF GND}

# Isolation of the partition outputs
# The clamps are instantiated in the RTL (cta_iso), one AND or OR cell a bit
# beside the partition's pin, so these strategies describe them and no tool
# is to insert cells for them. The enable iso_n is active low and always-on.
set_isolation iso_meas_clamp0 -domain PD_MEAS \
  -elements {u_meas/fe_gain_hold u_meas/br_ack u_meas/br_err u_meas/br_rdata \
             u_meas/stat_idle u_meas/stat_flags u_meas/stat_busy \
             u_meas/res_we u_meas/res_addr u_meas/res_data \
             u_meas/bist_done u_meas/scan_out} \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -clamp_value 0
set_isolation_control iso_meas_clamp0 -domain PD_MEAS \
  -isolation_signal u_iso/iso_n -isolation_sense low -location parent

# Clamp the MBIST fail bits to 1, so that an unpowered partition never reports a passing test
set_isolation iso_meas_clamp1 -domain PD_MEAS \
  -elements {u_meas/bist_fail} \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -clamp_value 1
set_isolation_control iso_meas_clamp1 -domain PD_MEAS \
  -isolation_signal u_iso/iso_n -isolation_sense low -location parent
