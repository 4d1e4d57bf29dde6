# ssu constraints shared by every mode, sourced after the clocks and the board side

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeram7_64x256 ships a typical view only, so its cells get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port delays count from the registers' mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl

# Resets
set core_period [get_property [get_clocks core_clk] period]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 0 [get_ports {rst_core_n rst_ring_n}]
set_input_delay {*}$outside -min 0 [get_ports {rst_core_n rst_ring_n}]

# Both resets are asynchronous at the port and reach only the first stage of
# an ssu_sync in each domain. One core period keeps the two domains' releases close.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]

# The synchronizers absorb any hold violation on the reset ports
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Core to ring data crosses by toggle handshake through ssu_sync and is held
# stable until the other side has seen the toggle. One core period bounds the
# skew between a toggle and its data.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Ring to core data, same handshake in the other direction
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The clocks are asynchronous, so a hold check across them means nothing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Same for ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
