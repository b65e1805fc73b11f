upf_version 2.0

set_scope .

# POWER DOMAINS
create_power_domain PD_TOP -include_scope
create_power_domain PD_SOLVER -elements {u_solver}

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VDD_SR
create_supply_port VSS

create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_SR -domain PD_SOLVER
create_supply_net VSS -domain PD_SOLVER -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SR -ports VDD_SR
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SOLVER -primary_power_net VDD_SR -primary_ground_net VSS

# VDD_SR is switched by the PMIC off the die, so there is no power switch here.

# SRAM SUPPLIES
# The memory derivative's 18 cuts: the eight capture cuts on VDD in the top, and the solver's eight register-file
# cuts and two bin-store cuts on VDD_SR.
connect_supply_net VDD -ports {u_csi_mem0.u_cut0/VDD \
    u_csi_mem0.u_cut1/VDD \
    u_csi_mem1.u_cut0/VDD \
    u_csi_mem1.u_cut1/VDD \
    u_csi_mem2.u_cut0/VDD \
    u_csi_mem2.u_cut1/VDD \
    u_csi_mem3.u_cut0/VDD \
    u_csi_mem3.u_cut1/VDD}
connect_supply_net VSS -ports {u_csi_mem0.u_cut0/VSS \
    u_csi_mem0.u_cut1/VSS \
    u_csi_mem1.u_cut0/VSS \
    u_csi_mem1.u_cut1/VSS \
    u_csi_mem2.u_cut0/VSS \
    u_csi_mem2.u_cut1/VSS \
    u_csi_mem3.u_cut0/VSS \
    u_csi_mem3.u_cut1/VSS}
connect_supply_net VDD_SR -ports {u_solver/u_cov_mem0.u_cut0/VDD \
    u_solver/u_cov_mem0.u_cut1/VDD \
    u_solver/u_cov_mem1.u_cut0/VDD \
    u_solver/u_cov_mem1.u_cut1/VDD \
    u_solver/u_eig_mem0.u_cut0/VDD \
    u_solver/u_eig_mem0.u_cut1/VDD \
    u_solver/u_eig_mem1.u_cut0/VDD \
    u_solver/u_eig_mem1.u_cut1/VDD \
    u_solver/u_scan_mem.u_cut_low/VDD \
    u_solver/u_scan_mem.u_cut_high/VDD}
connect_supply_net VSS -ports {u_solver/u_cov_mem0.u_cut0/VSS \
    u_solver/u_cov_mem0.u_cut1/VSS \
    u_solver/u_cov_mem1.u_cut0/VSS \
    u_solver/u_cov_mem1.u_cut1/VSS \
    u_solver/u_eig_mem0.u_cut0/VSS \
    u_solver/u_eig_mem0.u_cut1/VSS \
    u_solver/u_eig_mem1.u_cut0/VSS \
    u_solver/u_eig_mem1.u_cut1/VSS \
    u_solver/u_scan_mem.u_cut_low/VSS \
    u_solver/u_scan_mem.u_cut_high/VSS}

# ISOLATION
# The strategy is already implemented by the RTL clamps (u_clamp_* of module toa_clamp, AND to 0)
# in the top, on the gated isolation enable (net isolate, driven by u_iso_gate). Implementation must
# keep them and insert no more cells.
set_isolation iso_solver_outputs \
  -domain PD_SOLVER \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_power_net VDD \
  -isolation_ground_net VSS \
  -isolation_signal isolate \
  -isolation_sense high \
  -location parent

# Inputs of the solver are driven from VDD at the same voltage, so no level shifters.
set_level_shifter no_shift_solver -domain PD_SOLVER -applies_to both -no_shift

# POWER STATES
add_port_state VDD -state {ON 0.7}
add_port_state VDD_SR -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GROUND 0}

create_pst toa_states -supplies {VDD VDD_SR VSS}
add_pst_state active -pst toa_states -state {ON ON GROUND}
add_pst_state solver_off -pst toa_states -state {ON OFF GROUND}
