# Stage P timing of the synthesized ssu_pack, run from the repository root
foreach lib [glob build/pack/asap7sc7p5t_*_LVT_SS.lib] {
  read_liberty $lib
}
read_verilog build/pack/ssu_pack.netlist.v
link_design ssu_pack

create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The steer register in stage A launches the group, so we charge its clock-to-output
set_input_delay 60 -clock core_clk [get_ports {steer_valid steer_slots*}]
set_input_delay 625 -clock core_clk [get_ports flush]
set_input_delay 680 -clock core_clk [get_ports {cl_uop_credit* cl_copy_credit*}]
set_input_delay 0 -clock core_clk [get_ports {reset test_enable}]
set_output_delay 680 -clock core_clk [get_ports {cl_uop_valid* cl_uop[*] cl_copy_valid* cl_copy[*]}]
set_load 4 [all_outputs]

puts "P stage, register to register"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 1
puts "P stage, steer register to packed register"
report_checks -path_delay max -from [get_ports {steer_valid steer_slots*}] -to [all_registers -data_pins] -format end -digits 1
puts "Clock gate enables"
report_checks -path_delay max -to [get_pins -hierarchical */ENA] -format end -digits 1
puts "Credit returns"
report_checks -path_delay max -from [get_ports {cl_uop_credit* cl_copy_credit*}] -format end -digits 1
puts "Flush"
report_checks -path_delay max -from [get_ports flush] -format end -digits 1
puts "Outputs to the other units, arrival"
foreach port {inflight_chains* sent_chains* steer_ready event_cut event_uops* event_copies* event_credit_overflow} {
  report_checks -path_delay max -to [get_ports $port] -unconstrained -format end -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
