# ====================================================================
# demb.upf
# Power intent of the engine
# ====================================================================

set_scope /

# --------------------------------------------------------------------
# Domains
# --------------------------------------------------------------------

create_power_domain PD_AO -include_scope
create_power_domain PD_DSP -elements {u_dsp}

# --------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------

create_supply_port VDD_AO
create_supply_port VDD_DSP
create_supply_port VSS

create_supply_net VDD_AO  -domain PD_AO
create_supply_net VSS     -domain PD_AO
create_supply_net VDD_DSP -domain PD_DSP
create_supply_net VSS     -domain PD_DSP -reuse

connect_supply_net VDD_AO  -ports VDD_AO
connect_supply_net VDD_DSP -ports VDD_DSP
connect_supply_net VSS     -ports VSS

set_domain_supply_net PD_AO  -primary_power_net VDD_AO  -primary_ground_net VSS
set_domain_supply_net PD_DSP -primary_power_net VDD_DSP -primary_ground_net VSS

# --------------------------------------------------------------------
# Power states
# --------------------------------------------------------------------

add_port_state VDD_AO  -state {ON 0.7}
add_port_state VDD_DSP -state {ON 0.7} -state {OFF off}
add_port_state VSS     -state {GND 0}

create_pst demb_pst -supplies {VDD_AO VDD_DSP VSS}
add_pst_state dsp_on  -pst demb_pst -state {ON ON  GND}
add_pst_state dsp_off -pst demb_pst -state {ON OFF GND}

# --------------------------------------------------------------------
# Isolation
# --------------------------------------------------------------------

# The clamps already stand in the netlist as AND2 cells in u_clamp
# (and one per DSP scan chain), so the strategy describes them and
# nothing is inserted. A clamp passes while its enable is high.
set_isolation iso_dsp_outputs -domain PD_DSP \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_power_net VDD_AO \
    -isolation_ground_net VSS \
    -isolation_signal u_seq/clamp_enable \
    -isolation_sense low \
    -location parent

use_interface_cell iso_dsp_cells -strategy iso_dsp_outputs -domain PD_DSP \
    -lib_cells {AND2x2_ASAP7_75t_R}
