# ssu functional mode (ps, fF)

create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Sign-off holds scan_en low in this mode. The flow reads this file without
# SIGNOFF_MODE, so scan_en stays free there and shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Board side, clocks and resets too
# A timing view for the level above is written without the driving cell,
# since write_timing_model would count it into every arc.
if {![info exists ::SSU_TIMING_VIEW]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Paths are from the project root, where both the flow and sign-off run
source constraints/ssu_common.sdc

set outside [at_mean_arrival core_clk]

# Rename
set_input_delay {*}$outside -max 500 [get_ports {rn_valid rn_uop[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rn_valid rn_uop[*]}]
set_output_delay {*}$outside -max 500 [get_ports rn_ready]
set_output_delay {*}$outside -min 0 [get_ports rn_ready]

# Clusters
set cluster_inputs [get_ports {cl_uop_credit[*] cl_copy_credit[*] cl_empty[*]}]
set cluster_outputs [get_ports {cl_uop_valid[*] cl_uop[*] cl_copy_valid[*] cl_copy[*]}]
set_input_delay {*}$outside -max 680 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs
set_output_delay {*}$outside -max 680 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs

# Reorder buffer
set_input_delay {*}$outside -max 625 [get_ports rob_*]
set_input_delay {*}$outside -min 0 [get_ports rob_*]

# Pass-through
set_input_delay {*}$outside -max 560 [get_ports {pt_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$outside -max 560 [get_ports {pt_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out[*]}]

# Scan ports, timed here only in the flow. Chains 0 to 14 run on core_clk;
# chain 15 is the ring_clk chain and is timed with the ring ports below.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 500 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 500 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# scan_en only changes while the clocks stand, before and after a shift. The
# flow leaves it free, so there its paths get the shift period of 10 ns.
# scan_in only matters while shifting, at 10 ns, so in the flow it gets the
# same eight cycles. Otherwise a chain head on the falling edge would have
# 125 ps after the port. Sign-off's shift mode times both at their own period.
if {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path 8 -setup -from [get_ports {scan_en scan_in[*]}]
  set_multicycle_path 7 -hold -from [get_ports {scan_en scan_in[*]}]
} else {
  # Sign-off, functional: no setup check from scan_in[0] to scan_in[14].
  # Proof: scan_in[c] drives only the SI pin of chain c's head (the floorplan
  # check traces every chain from port to port), SDFH and SDFL take SI only
  # while SE is 1, and scan_en is held at 0 in this mode, so no register
  # samples scan_in here. The hold check stays, and shift mode times the same
  # paths at 10 ns.
  set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
}

# Register ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]
