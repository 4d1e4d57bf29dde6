# Timing of the synthesized ssu_alloc at SS: sta -no_init -exit tests/unit/alloc_sta.tcl from the repository root
foreach lib [glob build/alloc/synth/asap7sc7p5t_*_SS.lib] {
  read_liberty $lib
}
read_verilog build/alloc/synth/ssu_alloc.netlist.v
link_design ssu_alloc

create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ports driven by registers of the other units, charged their clock-to-output
set_input_delay 60 -clock core_clk [get_ports {group_valid group_uops* steer_ready holdoff*}]
set_input_delay 60 -clock core_clk [get_ports {recovering restore_load restore_slot* replay reset}]
set_input_delay 0 -clock core_clk [get_ports test_enable]

# The checkpoint macro's clock-to-output from its Liberty
set_input_delay 218 -clock core_clk [get_ports restore_word*]

# ssu_pack decodes inflight_chains from its lane registers. Its unit netlist reaches the port at
# 650 ps through a chain of small buffers that the flow repairs, and at 270 ps without them,
# so we charge 400 ps.
set_input_delay 400 -clock core_clk [get_ports inflight_chains*]

# Board budgets. sent_chains carries rob_recover_valid through one gate of ssu_pack and gets
# the cluster budget.
set_input_delay 625 -clock core_clk [get_ports flush]
set_input_delay 680 -clock core_clk [get_ports {cl_empty* sent_chains*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {cl_empty* flush}]
set_load 4 [all_outputs]

proc register_data_pins {pattern} {
  set pins {}
  foreach cell [get_cells $pattern] {
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
      lappend pins [get_pins [get_full_name $cell]/D]
    }
  }
  if {![llength $pins]} {
    error "no registers match $pattern"
  }
  return $pins
}

# Cells on the worst path, launching register left out, and how many are buffers or inverters
proc report_levels {title from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max]
  if {![llength $ends]} {
    error "$title: no path"
  }
  set path [[lindex $ends 0] path]
  set levels 0
  set repeaters 0
  foreach pin [$path pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells [get_full_name [$pin instance]]]
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
      continue
    }
    incr levels
    if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      incr repeaters
    }
  }
  puts [format "LEVELS %s: %d cells, %d of them buffers or inverters, slack %.1f ps" \
    $title $levels $repeaters [expr {[[lindex $ends 0] slack] * 1e12}]]
}

set candidates [register_data_pins {candidate*}]
set registers [all_registers -clock_pins]
set data_pins [all_registers -data_pins]

puts "cl_empty to the candidate registers"
report_checks -path_delay max -from [get_ports cl_empty*] -to $candidates -format full -digits 1
report_levels "cl_empty to candidate" [get_ports cl_empty*] $candidates
report_checks -path_delay max -from [get_ports cl_empty*] -to $candidates -group_path_count 16 -endpoint_path_count 1 \
  -format end -digits 1

puts "cl_empty to the free list"
report_checks -path_delay max -from [get_ports cl_empty*] -to [register_data_pins {busy*}] -format end -digits 1

puts "Other inputs to the candidate registers"
report_checks -path_delay max -from [get_ports {inflight_chains* steer_ready group_* restore_* replay flush}] \
  -to $candidates -format end -digits 1

puts "Registers to the candidate registers"
report_checks -path_delay max -from $registers -to $candidates -format full -digits 1
report_levels "register to candidate" $registers $candidates

puts "Registers to the strand table and the chain table"
set tables [concat [register_data_pins {u_strand_table.entries*}] [register_data_pins {busy*}]]
report_checks -path_delay max -from $registers -to $tables -format full -digits 1
report_levels "register to table" $registers $tables

puts "Register to register"
report_checks -path_delay max -from $registers -to $data_pins -format full -digits 1
report_levels "register to register" $registers $data_pins
report_checks -path_delay max -from $registers -to $data_pins -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1

report_worst_slack -max -digits 1
report_tns -digits 1

# SLVT share of the unit's cells
set slvt 0
set all_cells [get_cells *]
foreach cell $all_cells {
  if {[string match *_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt [llength $all_cells] [expr {100.0 * $slvt / [llength $all_cells]}]]

# The allocation loop closes in one cycle at SS: any setup miss in the unit fails the check
set worst_path [lindex [find_timing_paths -path_delay max] 0]
if {$worst_path eq ""} {
  error "no timed path in ssu_alloc"
}
set worst_slack [expr {[$worst_path slack] * 1e12}]
if {$worst_slack < 0} {
  puts [format "FAIL alloc_sta: setup slack %.1f ps at %s" $worst_slack [get_full_name [$worst_path pin]]]
  exit 1
}
puts [format "PASS alloc_sta: setup slack %.1f ps" $worst_slack]
