# ssu at one corner from its views alone, as the level above sees it

set corner $::env(TRY_CORNER)
set work $::env(TRY_WORK)
file mkdir $work

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Kit and views
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TRY_LEF)
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
read_liberty -max $::env(TRY_LIB)
read_liberty -min $::env(TRY_LIB_EARLY)

# Clock arrivals inside the block, which the budgets count from
set arrivals {}
foreach {line clock late early} [regexp -all -inline {clock_arrival (\S+) late ([-0-9.]+) early ([-0-9.]+) ps} [read_file $::env(TRY_LIB)]] {
  dict set arrivals $clock [list $late $early]
}

# Budgets: periods, uncertainty, port delays and loads of the hand-off SDC (ps, fF)
set periods {}
set uncertainty {}
set budgets {}
set loads {}
foreach line [split [read_file $::env(TRY_SDC)] \n] {
  if {[regexp {^create_clock -name (\S+) -period ([0-9.]+)} $line -> clock period]} {
    dict set periods $clock $period
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $line -> side value clock]} {
    dict set uncertainty $clock $side $value
  } elseif {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\]( -(min|max))? .*\[get_ports \{(\S+)\}\]$} \
               $line -> direction value clock - side port]} {
    dict set budgets $port clock $clock
    foreach one [expr {$side eq "" ? {min max} : $side}] {
      dict set budgets $port $one $value
    }
  } elseif {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
    dict set loads $port $value
  }
}
foreach clock [dict keys $periods] {
  if {![dict exists $arrivals $clock]} { error "$::env(TRY_LIB) gives no clock arrival for $clock" }
  if {![dict exists $uncertainty $clock setup] || ![dict exists $uncertainty $clock hold]} {
    error "$::env(TRY_SDC) gives no uncertainty for $clock"
  }
}
if {![dict size $periods] || ![dict size $budgets]} {
  error "no clocks or port delays in $::env(TRY_SDC)"
}

# Wrapper: a launch register on each input and a capture register on each
# output. The chip's tree reaches the block's clock pins with no delay, and
# the outside registers hang on stand-ins for it, one for launch and one for
# capture.
set master [[ord::get_db] findMaster ssu]
set buses {}
set directions {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  dict set directions $name [$term getIoType]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set buses $name {}
  }
}
set verilog "module ssu_try ([join [dict keys $periods] {, }]);\n"
foreach clock [dict keys $periods] {
  append verilog "  input $clock;\n  wire ${clock}_launch, ${clock}_capture;\n"
  append verilog "  BUFx2_ASAP7_75t_L ${clock}_launch_tree (.A($clock), .Y(${clock}_launch));\n"
  append verilog "  BUFx2_ASAP7_75t_L ${clock}_capture_tree (.A($clock), .Y(${clock}_capture));\n"
}
set connections {}
dict for {bus bits} $buses {
  if {[dict exists $periods $bus]} {
    lappend connections ".$bus\($bus\)"
    continue
  }
  if {[llength $bits]} {
    append verilog "  wire \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;\n"
  } else {
    append verilog "  wire $bus;\n"
  }
  lappend connections ".$bus\($bus\)"
}
set registers {}
set index 0
dict for {port direction} $directions {
  if {[dict exists $periods $port]} continue
  if {![dict exists $budgets $port max] || ![dict exists $budgets $port min]} {
    error "$port has no budget in $::env(TRY_SDC)"
  }
  set clock [dict get $budgets $port clock]
  set register [expr {$direction eq "INPUT" ? "launch" : "capture"}]_[incr index]
  dict set registers $register [list $port $direction]
  if {$direction eq "INPUT"} {
    append verilog "  DFFHQNx1_ASAP7_75t_L $register (.CLK(${clock}_launch), .QN($port));\n"
  } else {
    append verilog "  DFFHQNx1_ASAP7_75t_L $register (.CLK(${clock}_capture), .D($port));\n"
  }
}
append verilog "  ssu u_ssu ([join $connections {, }]);\nendmodule\n"
set stream [open $work/ssu_try.v w]
puts -nonewline $stream $verilog
close $stream
read_verilog $work/ssu_try.v
link_design ssu_try

# Clocks, propagated through the block's own tree. The timer reads a port
# delay from the reference register's late arrival for -max and its early
# one for -min, at outputs too. For a capture register that is the reverse
# of its own clock, so its stand-in has the two swapped.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup [dict get $uncertainty $clock setup] [get_clocks $clock]
  set_clock_uncertainty -hold [dict get $uncertainty $clock hold] [get_clocks $clock]
  lassign [dict get $arrivals $clock] late early
  foreach {tree max min} [list launch $late $early capture $early $late] {
    set_assigned_delay -cell -max -from [get_pins ${clock}_${tree}_tree/A] -to [get_pins ${clock}_${tree}_tree/Y] $max
    set_assigned_delay -cell -min -from [get_pins ${clock}_${tree}_tree/A] -to [get_pins ${clock}_${tree}_tree/Y] $min
  }
}
set_propagated_clock [all_clocks]

# The outside logic takes exactly its budget: an input arrives at the
# budget after the clock arrival, and an output is due the budget before it
set capture_pin [get_lib_pins */DFFHQNx1_ASAP7_75t_L/D]
set capture_load [get_property [lindex $capture_pin 0] capacitance]
dict for {register info} $registers {
  lassign $info port direction
  set late [dict get $budgets $port max]
  set early [dict get $budgets $port min]
  if {$direction eq "INPUT"} {
    set_assigned_delay -cell -max -from [get_pins $register/CLK] -to [get_pins $register/QN] $late
    set_assigned_delay -cell -min -from [get_pins $register/CLK] -to [get_pins $register/QN] $early
  } else {
    set_assigned_check -setup -from [get_pins $register/CLK] -to [get_pins $register/D] $late
    set_assigned_check -hold -from [get_pins $register/CLK] -to [get_pins $register/D] [expr {-$early}]
    if {[dict exists $loads $port]} {
      set_load [expr {[dict get $loads $port] - $capture_load}] [get_nets $port]
    }
  }
}

# Worst slack at each port of the block
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $work/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $work/hold.rpt
set slacks {}
foreach {side kind} {max setup min hold} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    if {[regexp {^u_ssu/(.+)$} $pin -> port]} {
      set key "input $kind $port"
    } elseif {[regexp {^(capture_\d+)/D$} $pin -> register]} {
      set key "output $kind [lindex [dict get $registers $register] 0]"
    } else {
      error "unexpected endpoint $pin"
    }
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
      dict set slacks $key $slack
    }
  }
}
if {![dict size $slacks]} {
  error "no path timed through the block"
}
set stream [open $work/ports.tsv w]
dict for {key slack} [lsort -stride 2 $slacks] {
  lassign $key direction kind port
  puts $stream [join [list $corner [dict get $budgets $port clock] ${direction}_$kind $port [format %.3f $slack]] \t]
}
close $stream
puts "TRY $corner [dict size $slacks] port checks timed, arrivals $arrivals"
