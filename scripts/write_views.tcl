# Hand-off views of the routed block, one kind a session: VIEW=lef, netlist, lib or sdc

set view $::env(VIEW)
set output $::env(VIEW_OUT)
set database $::env(VIEW_DB)
set source_note "from [string map [list [pwd]/ {}] $database] ([exec sha256sum $database | cut -c1-12])"

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc rect {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

proc read_corner {} {
  foreach library $::env(VIEW_LIBS) {
    read_liberty $library
  }
  read_db $::env(VIEW_DB)
  if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  }
}

proc read_lines {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  return $lines
}

proc reread_parasitics {} {
  if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  }
}

# Abstract
if {$view eq "lef"} {
  read_db $database
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set stream [open $output w]
  puts $stream "# ssu abstract, written by make views (scripts/write_views.tcl) $source_note"
  puts $stream "# Signal pins as placed. VDD and VSS are the M8 and M9 straps of the grid, where the"
  puts $stream "# chip's grid and bumps connect. M1 to M7 and their vias are obstructed over the block."
  puts $stream "VERSION 5.8 ;"
  puts $stream "BUSBITCHARS \"\[\]\" ;"
  puts $stream "DIVIDERCHAR \"/\" ;"
  puts $stream "UNITS\n  DATABASE MICRONS [$block getDbUnitsPerMicron] ;\nEND UNITS\n"
  puts $stream "MACRO ssu"
  puts $stream "  CLASS BLOCK ;"
  puts $stream "  ORIGIN 0 0 ;"
  puts $stream "  FOREIGN ssu 0 0 ;"
  puts $stream "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

  set terms {}
  foreach term [$block getBTerms] {
    dict set terms [$term getName] $term
  }
  foreach term [dict values [lsort -dictionary -stride 2 $terms]] {
    if {[$term getSigType] in {POWER GROUND}} continue
    puts $stream "  PIN [$term getName]"
    puts $stream "    DIRECTION [$term getIoType] ;"
    puts $stream "    USE [$term getSigType] ;"
    foreach pin [$term getBPins] {
      puts $stream "    PORT"
      foreach box [$pin getBoxes] {
        puts $stream "      LAYER [[$box getTechLayer] getName] ;"
        puts $stream "        RECT [rect $box] ;"
      }
      puts $stream "    END"
    }
    puts $stream "  END [$term getName]"
  }

  # Supply pins on the strap layers
  foreach {name use} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne $use} {
      error "no $use net $name in the database"
    }
    set straps {M8 {} M9 {}}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {[dict exists $straps $layer]} {
          dict lappend straps $layer [rect $box]
        }
      }
    }
    puts $stream "  PIN $name"
    puts $stream "    DIRECTION INOUT ;"
    puts $stream "    USE $use ;"
    puts $stream "    PORT"
    dict for {layer boxes} $straps {
      if {![llength $boxes]} {
        error "$name has no strap on $layer"
      }
      puts $stream "      LAYER $layer ;"
      foreach box [lsort -unique $boxes] {
        puts $stream "        RECT $box ;"
      }
    }
    puts $stream "    END"
    puts $stream "  END $name"
  }

  puts $stream "  OBS"
  foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
    puts $stream "    LAYER $layer ;"
    puts $stream "      RECT [rect $die] ;"
  }
  puts $stream "  END"
  puts $stream "END ssu\n\nEND LIBRARY"
  close $stream
  exit
}

# Final netlist without the physical-only cells
if {$view eq "netlist"} {
  read_db $database
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $output.body
  set stream [open $output w]
  puts $stream "// ssu final netlist, written by make views (scripts/write_views.tcl) $source_note"
  puts $stream "// Scan chains stitched. Physical-only cells are left out: [join [lsort [dict keys $physical]] {, }]"
  set body [open $output.body]
  fcopy $body $stream
  close $body
  close $stream
  file delete $output.body
  exit
}

# Self-contained constraints of one mode, as sign-off reads them
if {$view eq "sdc"} {
  set mode $::env(VIEW_MODE)
  read_corner
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  source constraints/ssu_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 6 $output.body
  set stream [open $output w]
  puts $stream "# ssu constraints, mode $mode, written by make views (scripts/write_views.tcl) $source_note"
  puts $stream "# from constraints/ssu_$mode.sdc with SIGNOFF_MODE $mode and the clock tree built, at corner $::env(VIEW_CORNER)."
  puts $stream "# Each port delay counts from the register whose clock arrival is nearest the mean at that corner."
  puts $stream "# Times in ps, capacitances in fF, the kit's units."
  set body [open $output.body]
  fcopy $body $stream
  close $body
  close $stream
  file delete $output.body
  exit
}

# Timing model at one corner. A session holds one corner, because with both
# loaded the fast model was written with the slow clock-to-output.
if {$view ne "lib"} {
  error "unknown VIEW $view"
}
set corner $::env(VIEW_CORNER)
set work $::env(VIEW_WORK)
file mkdir $work
read_corner

# The model is written without a driving cell on the clock ports, since
# write_timing_model would add it into every arc. Data inputs keep the
# board-side driver.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::SSU_TIMING_VIEW 1
source constraints/ssu_func.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_propagated_clock [all_clocks]

# Clock arrival that the port budgets count from
report_worst_slack -max
report_worst_slack -min
set arrivals {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  foreach side {max min} {
    dict for {edge seconds} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
        dict set arrivals $clock $side [format %.2f [expr {$seconds * 1e12}]]
        dict set arrivals $clock pin $label
      }
    }
  }
}
foreach clock {core_clk ring_clk} {
  if {![dict exists $arrivals $clock max] || ![dict exists $arrivals $clock min]} {
    error "no clock arrival for $clock"
  }
}

# write_timing_model leaves out every derate. The delays go through SDF
# instead, derated there by the SDC's factors: the late slot for setup, the
# early slot for hold.
write_sdc -no_timestamp -digits 6 $work/constraints.sdc
set derates {}
foreach line [read_lines $work/constraints.sdc] {
  if {[regexp {^set_timing_derate (-(cell|net)_delay )?-(early|late) ([0-9.]+)( \[get_lib_cells \{[^/]+/(\S+)\}\])?$} \
         $line -> - kind side value - cell]} {
    foreach one [expr {$kind eq "" ? {cell net} : $kind}] {
      dict set derates [expr {$cell eq "" ? $one : $cell}] $side $value
    }
  }
}
foreach kind {cell net} {
  if {![dict exists $derates $kind early] || ![dict exists $derates $kind late]} {
    error "no $kind derate in the SDC"
  }
}
set_load 0 [all_outputs]
reread_parasitics
write_sdf -digits 6 -no_timestamp $work/nominal.sdf

# The SDF reader matches none of the kit's conditional arcs, so every arc
# between two pins takes the one unconditional entry. That entry becomes the
# envelope of all of them, as the timer would see them without the file.
proc derate_sdf {from to slot derates} {
  set input [open $from]
  set output [open $to w]
  set collecting 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell]} {
      # The top cell holds the nets, every other one a cell's arcs
      set kind [expr {$cell eq "ssu" ? "net" : [dict exists $derates $cell] ? $cell : "cell"}]
      lassign [list [dict get $derates $kind early] [dict get $derates $kind late]] early late
    } elseif {[regexp {^\s*\(ABSOLUTE} $line]} {
      set collecting 1
      set paths {}
    } elseif {$collecting && [regexp {^\s*\(COND } $line]} {
      continue
    } elseif {$collecting && [regexp {^\s*\((IOPATH|INTERCONNECT) (\S+) (\S+) (.*)$} $line -> kind source sink rest]} {
      set index 0
      foreach {- value} [regexp -all -inline {\(([^()]*)\)} $rest] {
        if {[regexp {^(-?[0-9.]+)::(-?[0-9.]+)$} $value -> minimum maximum]} {
          set key [list $kind $source $sink $index]
          if {[dict exists $paths $key]} {
            lassign [dict get $paths $key] low high
            set minimum [expr {min($minimum, $low)}]
            set maximum [expr {max($maximum, $high)}]
          }
          dict set paths $key [list $minimum $maximum]
        }
        incr index
      }
      continue
    } elseif {$collecting && [regexp {^\s*\)\s*$} $line]} {
      set collecting 0
      set entries {}
      dict for {key value} $paths {
        lassign $key kind source sink index
        lassign $value minimum maximum
        set low [expr {$minimum * $early}]
        set high [expr {$slot eq "late" ? $maximum * $late : $low}]
        dict lappend entries [list $kind $source $sink] $index [format "(%.6f::%.6f)" $low $high]
      }
      dict for {path values} $entries {
        lassign $path kind source sink
        set triples {}
        for {set index 0} {$index < [tcl::mathfunc::max {*}[dict keys $values]] + 1} {incr index} {
          lappend triples [expr {[dict exists $values $index] ? [dict get $values $index] : "()"}]
        }
        puts $output "    ($kind $source $sink [join $triples { }])"
      }
    }
    puts $output $line
  }
  close $input
  close $output
}

# Late: setup and hold arcs, clock-to-output for setup at the level above.
# Early: the same delays early in both slots, for clock-to-output at hold.
derate_sdf $work/nominal.sdf $work/late.sdf late $derates
derate_sdf $work/nominal.sdf $work/early.sdf early $derates
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
  foreach cell [dict keys $derates] {
    if {$cell ni {cell net}} {
      set_timing_derate -$side 1.0 -cell_delay [get_lib_cells */$cell]
    }
  }
}

set name ssu_[string tolower $corner]
read_sdf $work/late.sdf
report_annotated_delay -cell -net -report_unannotated -max_lines 20
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $name -cell_name ssu $work/late.lib
read_sdf $work/early.sdf
write_timing_model -library_name ${name}_early -cell_name ssu $work/early.lib

# The two models differ in their numbers only. The early file takes the
# early clock-to-output of each output and everything else from the late one.
set late_lines [read_lines $work/late.lib]
set early_lines [read_lines $work/early.lib]
if {[llength $late_lines] != [llength $early_lines]} {
  error "the late and early models differ in length"
}
set merged {}
set output_pin 0
foreach late_line $late_lines early_line $early_lines next [lrange $late_lines 1 end] {
  if {[regexp {^    pin\(} $late_line]} {
    set output_pin [regexp {direction : output;} $next]
  } elseif {[regexp {^    (bus|pin)\(|^  \}} $late_line]} {
    set output_pin 0
  }
  set pattern {values\("[^"]*"\)|^library \(.*$}
  if {[regsub -all $pattern $late_line {} ] ne [regsub -all $pattern $early_line {}]} {
    error "the late and early models differ at: $late_line"
  }
  lappend merged [expr {$output_pin ? $early_line : $late_line}]
}

set arrival_lines {}
dict for {clock values} $arrivals {
  lappend arrival_lines "   clock_arrival $clock late [dict get $values max] early [dict get $values min] ps at [dict get $values pin]"
}
set spef [expr {$::env(VIEW_SPEF) eq "" ? "no parasitics" : "the parasitics of [string map [list [pwd]/ {}] $::env(VIEW_SPEF)]"}]

foreach {path library timing lines} [list $output $name late $late_lines $::env(VIEW_OUT_EARLY) ${name}_early early $merged] {
  set stream [open $path w]
  puts $stream "/* ssu timing model, mode func, corner $corner, $timing clock-to-output.
   Written by make views (scripts/write_views.tcl) $source_note
   with $spef.
   Setup and hold arcs hold the block's on-chip variation (5%, 10% on the
   checkpoint macros): late data against the early clock for setup, early
   data against the late clock for hold. Clock-to-output is late in
   $name.lib and early in ${name}_early.lib, so read the first with
   read_liberty -max and the second with -min. Input arcs include the
   board-side driver BUFx4_ASAP7_75t_L, clock inputs none. Propagate the
   clocks above: on an ideal clock OpenSTA takes the clock tree paths off
   the checks. The port budgets count from these clock arrivals inside the
   block, late for a -max delay and early for a -min one:
[join $arrival_lines \n]
*/"
  foreach line $lines {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^  comment\s+:} $line]} {
      set line "  comment : \"ssu, mode func, corner $corner, $timing clock-to-output\";"
    }
    puts $stream $line
  }
  close $stream
}
