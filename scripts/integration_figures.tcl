# Routed-database figures for the integration notes, printed as FIGURE lines
# for scripts/integration_figures.py

set_thread_count 2

proc fail {message} {
  puts stderr "integration_figures: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "give $name"
  }
  return $default
}

set table [setting FIGURES_TABLE]
set database [setting FIGURES_DB build/flow/results/asap7/ssu/base/6_final.odb]
if {![file exists $database]} {
  fail "no database $database"
}

# Scan chains

# Cells that pass a clock or a scan bit on unchanged, or inverted
proc pass_cell {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc inverting {master} {
  return [regexp {^(INV|CKINV)} $master]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port of a clock pin, back through the tree's buffers and the clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[pass_cell $master]} {
      set net [[single_input $inst] getNet]
    } else {
      fail "clock of [[$iterm getInst] getName] passes through $master ([$inst getName])"
    }
  }
  fail "clock of [[$iterm getInst] getName] is more than 64 levels deep"
}

# Next stage of a chain from a net: the one SI pin or scan_out port behind
# any buffers and inverters on it. Returns {kind object inversions cells}.
proc next_stage {net} {
  set found {}
  set pending [list [list $net 0 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current inversions cells
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions $cells]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions $cells]
      } elseif {[pass_cell $master]} {
        set output [single_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inversions + [inverting $master]}] [expr {$cells + 1}]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    fail "net [$net getName] leads to [llength $found] scan stages, not one"
  }
  return [lindex $found 0]
}

if {$table eq "scan"} {
  read_db $database
  set block [ord::get_db_block]
  set chain_count 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      set chain_count [expr {max($chain_count, $index + 1)}]
    }
  }
  if {!$chain_count} {
    fail "no scan_in port in $database"
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
      fail "chain $chain has no scan_in or scan_out port"
    }
    set flops {}
    set falling 0
    set link_cells 0
    set inversions 0
    set roots [dict create]
    set net [$input getNet]
    while 1 {
      lassign [next_stage $net] kind object link_inversions cells
      incr inversions $link_inversions
      incr link_cells $cells
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          fail "chain $chain ends at [$object getName]"
        }
        break
      }
      if {[llength $flops] > 20000} {
        fail "chain $chain does not end"
      }
      lappend flops $object
      incr inversions
      if {[string match SDFL* [[$object getMaster] getName]]} {
        incr falling
      }
      dict incr roots [clock_root [$object findITerm CLK]]
      set qn [$object findITerm QN]
      if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
        fail "[$object getName] in chain $chain has no QN net"
      }
      set net [$qn getNet]
    }
    if {![llength $flops]} {
      fail "chain $chain holds no flop"
    }
    puts [format "FIGURE chain %d %s %d %d %d %d %s %s" $chain [join [lsort [dict keys $roots]] ,] \
      [llength $flops] $falling $link_cells $inversions \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }

  # Ports that reach a macro pin, or are reached from one, with no register
  # between. The clock ports are left out, since the tree reaches every macro.
  set sequential {^(SDF|ICG|fakeram)}
  set macro_inputs 0
  set macro_outputs 0
  set seen [dict create]
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {core_clk ring_clk} && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match fakeram* $master]} {
        incr macro_inputs
      } elseif {![regexp $sequential $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  set input_nets [dict size $seen]
  set seen [dict create]
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
      incr macro_outputs
    } elseif {![regexp $sequential $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  puts "FIGURE macro_paths $macro_inputs $input_nets $macro_outputs [dict size $seen]"
  puts "FIGURES done"
  exit
}

if {$table ne "clocks"} {
  fail "FIGURES_TABLE is clocks or scan, not $table"
}

# Clocks: one corner a session, so that each corner's libraries stand alone
set corner [setting FIGURES_CORNER]
if {$corner ni {SS TT FF}} {
  fail "FIGURES_CORNER is SS, TT or FF, not $corner"
}
set spef [setting FIGURES_SPEF [file rootname $database].spef]
set library_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "[llength $found] libraries for $group $vt $corner in $library_dir"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $library_dir/fakeram7_64x256.lib
read_db $database
read_spef $spef

# The SDC as the flow and the timing views read it, with the tree built
set ::clock_tree_built 1
read_sdc constraints/ssu_func.sdc
set_propagated_clock [all_clocks]

# Every driver without parasitics must drive nothing (unused macro outputs,
# the tree's dummy loads)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    fail "no single pin $name, listed as unannotated"
  }
  set net [[lindex $pin 0] net]
  if {$net ne "NULL" && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
    fail "$name drives loads and has no parasitics in $spef"
  }
  incr unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] || $listed != $unannotated
    || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  fail "parasitic annotation of $spef not understood or partial:\n$annotation"
}
puts "FIGURE unannotated $corner $unannotated"

# Insertion delay is given at nominal delay, so without the SDC's derates
unset_timing_derate

proc picoseconds {value} {
  return [expr {1e12 * [sta::time_ui_sta $value]}]
}

proc spread {label clock pins} {
  if {![llength $pins]} {
    return
  }
  set times {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival at [get_full_name $pin]"
    }
    lappend times [list [picoseconds $arrival] [get_full_name $pin]]
  }
  set times [lsort -real -index 0 $times]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + [lindex $time 0]}]
  }
  puts [format "FIGURE latency %s %s %s %d %.1f %.1f %.1f %s %s" $clock $::corner $label [llength $times] \
    [lindex $times 0 0] [expr {$sum / [llength $times]}] [lindex $times end 0] \
    [lindex $times 0 1] [lindex $times end 1]]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell]} {
      lappend macros $pin
    } elseif {[string match SDF* $cell]} {
      lappend flops $pin
    } else {
      fail "[get_full_name $pin] of $cell is neither a scan flop nor a macro"
    }
  }
  if {![llength $flops]} {
    fail "$name reaches no register"
  }
  spread registers $name $flops
  spread macros $name $macros
}

# scan_en to every scan enable, from the port
proc output_nets {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

set enables {}
set pending [get_nets scan_en]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[pass_cell $master]} {
      lappend pending {*}[output_nets $cell]
    } elseif {[get_property $pin lib_pin_name] eq "SE"} {
      lappend enables $pin
    } else {
      fail "scan_en reaches [get_full_name $pin] of $master"
    }
  }
}
set port_pin [sta::get_port_pin [lindex [get_ports scan_en] 0]]
set delays {}
foreach edge {rise fall} {
  set start [picoseconds [get_property $port_pin arrival_max_$edge]]
  foreach pin $enables {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival]} {
      fail "no $edge arrival at [get_full_name $pin]"
    }
    lappend delays [list [expr {[picoseconds $arrival] - $start}] [get_full_name $pin]]
  }
}
if {![llength $delays]} {
  fail "scan_en reaches no scan enable"
}
set delays [lsort -real -index 0 $delays]
puts [format "FIGURE scan_en %s %d %.1f %.1f %s" $corner [llength $enables] \
  [lindex $delays 0 0] [lindex $delays end 0] [lindex $delays end 1]]
puts "FIGURES done"
