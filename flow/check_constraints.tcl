# Constraint checks on the synthesized netlist

# Read the SDC a second time to catch its warnings: the first read is in the
# flow's own load step, before any hook runs. A clean SDC reads twice without a message.
utl::teeStringBegin
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
if {[llength $warnings]} {
  utl::error FLW 901 "SDC warnings are errors here:\n[join $warnings \n]"
}

# Every endpoint constrained, every register clocked
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
if {[regexp {Warning: There (?:is|are) \d+} $messages]} {
  utl::error FLW 902 "check_setup is not clean:\n$messages"
}

# Cell count and the SLVT share, which must stay under a quarter
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "Synthesis: %d cells, %.1f%% SLVT" $cells $share]
if {$share > 25.0} {
  utl::error FLW 904 [format "SLVT share %.1f%% is over 25%%" $share]
}
