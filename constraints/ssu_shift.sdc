# ssu scan shift mode (ps, fF)

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Shift mode: every scan flop takes SI and the clock gates are open
set_case_analysis 1 [get_ports scan_en]

# Board side
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source constraints/ssu_common.sdc

# Core domain ports and the scan ports, 4 ns each
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {rn_valid rn_uop[*] pt_in[*] cl_uop_credit[*] cl_copy_credit[*] cl_empty[*] rob_* scan_en scan_in[*]}]
set core_outputs [get_ports {rn_ready pt_out[*] cl_uop_valid[*] cl_uop[*] cl_copy_valid[*] cl_copy[*] scan_out[*]}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Register ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]
