# Floorplan and placement check for ssu: exit 1 naming each item that fails

set results $::env(CHECK_RESULTS)
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$results/2_1_floorplan.odb"}]
set placed_db [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$results/3_place.odb"}]

# Utilization band around the 47% target, in points
set band 1.5
set failures {}

proc fail {item detail} {
  global failures
  lappend failures $item
  puts "FAIL $item: $detail"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Flow settings
set settings {}
set file [open $config]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {MAX_ROUTING_LAYER FLOORPLAN_UTILIZATION MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} {
    fail settings "$name is not set in $config"
  }
}
if {[llength $failures]} {
  exit 1
}
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail max_routing_layer "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M7"
}

# Utilization at the floorplan: cells and macros over the core, taps aside
set db [odb::dbDatabase_create]
odb::read_db $db $floorplan_db
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set target [dict get $settings FLOORPLAN_UTILIZATION]
puts [format "utilization at the floorplan %.2f%% (target %s%%, band %.1f)" $utilization $target $band]
if {abs($utilization - $target) > $band} {
  fail utilization [format "%.2f%% is outside %s +- %.1f%%" $utilization $target $band]
}
odb::dbDatabase_destroy $db

# Placed database
set db [odb::dbDatabase_create]
odb::read_db $db $placed_db
set block [[$db getChip] getBlock]
set tech [$db getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Macros: four a side, planned orientations, halos clear
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
if {[llength $macros] != 8} {
  fail macros "[llength $macros] macros, expected 8"
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set sides {west 0 east 0}
set inner {}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  set side [expr {[$box xMin] + [$box xMax] < [$die xMax] ? "west" : "east"}]
  dict incr sides $side
  set outer [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] >= [$core xMax] - 432}]
  set upper [expr {[$box yMin] + [$box yMax] > 2 * $middle}]
  if {$outer && $upper} {
    set planned [dict get {west R180 east MX} $side]
  } else {
    set planned [dict get {west MY east R0} $side]
  }
  if {[$macro getOrient] ne $planned} {
    fail macro_orientation "$name is [$macro getOrient], planned $planned"
  }
  if {!$outer} {
    dict lappend inner $side [list [$box xMin] [$box yMin] [$box yMax]]
  }
}
foreach side {west east} {
  if {![dict exists $inner $side] || [llength [dict get $inner $side]] != 2} {
    fail macro_column "the $side inner column does not hold two macros"
    continue
  }
  lassign [lsort -integer -index 1 [dict get $inner $side]] low high
  if {[lindex $low 0] != [lindex $high 0] || [lindex $low 2] > $middle || [lindex $high 1] < $middle} {
    fail macro_column "the $side inner pair is not stacked across mid-height"
  }
}
foreach side {west east} {
  if {[dict get $sides $side] != 4} {
    fail macro_sides "[dict get $sides $side] macros on the $side side, expected 4"
  }
}
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo_x && [$box xMax] > [$keepout xMin] - $halo_x &&
        [$box yMin] < [$keepout yMax] + $halo_y && [$box yMax] > [$keepout yMin] - $halo_y} {
      fail macro_halo "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}

if {$unplaced} {
  fail placement "$unplaced cells are not placed"
}

# Pins by edge and layer
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$die yMax] - 200} {
    set edge north
  } elseif {$y <= 200} {
    set edge south
  } elseif {$x <= 200} {
    set edge west
  } elseif {$x >= [$die xMax] - 200} {
    set edge east
  } else {
    set edge none
  }
  dict set pins [$bterm getName] [list $edge [[$box getTechLayer] getName] [um $x] [um $y]]
}
set rules {
  {^rn_}                        north M5
  {^cl_}                        south M5
  {^pt_in\[}                    north M7
  {^pt_out\[}                   south M7
  {^rob_}                       east  M4
  {^(ring_|scan_|core_clk|rst_)} west  M4
}
dict for {name pin} $pins {
  lassign $pin edge layer x y
  set matched 0
  foreach {pattern planned_edge planned_layer} $rules {
    if {[regexp $pattern $name]} {
      set matched 1
      if {$edge ne $planned_edge || $layer ne $planned_layer} {
        fail pin_edge "$name is on $edge $layer, planned $planned_edge $planned_layer"
      }
      break
    }
  }
  if {!$matched} {
    fail pin_edge "$name has no planned edge"
  }
}

# Group positions: rename and clusters centred, clusters west to east,
# pass-through bits aligned, side pins near mid-height
proc mean_of {axis pattern} {
  global pins
  set sum 0.0
  set count 0
  dict for {name pin} $pins {
    if {[regexp $pattern $name]} {
      set sum [expr {$sum + [lindex $pin [expr {$axis eq "x" ? 2 : 3}]]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : -1}]
}
foreach {group pattern} {rename {^rn_} clusters {^cl_}} {
  if {abs([mean_of x $pattern] - $die_width / 2) > 0.05 * $die_width} {
    fail pin_centre "$group pins are not centred on their edge"
  }
}
foreach {group pattern} {rob {^rob_} west {^(ring_|scan_|core_clk|rst_)}} {
  if {abs([mean_of y $pattern] - $die_height / 2) > 0.1 * $die_height} {
    fail pin_height "$group pins are not near mid-height"
  }
}
set previous -1
for {set k 0} {$k < 4} {incr k} {
  set position [mean_of x "^cl_uop_valid\\\[([join [list [expr {4 * $k}] [expr {4 * $k + 1}] [expr {4 * $k + 2}] [expr {4 * $k + 3}]] |])\\\]\$"]
  if {$position <= $previous} {
    fail cluster_order "cluster $k lanes are not east of cluster [expr {$k - 1}]"
  }
  set previous $position
}
dict for {name pin} $pins {
  if {[regexp {^pt_in\[(\d+)\]$} $name -> bit]} {
    set other [dict get $pins "pt_out\[$bit\]"]
    if {abs([lindex $pin 2] - [lindex $other 2]) > 0.001} {
      fail pass_through "pt_in\[$bit\] and pt_out\[$bit\] are not at the same x"
    }
  }
}

# Every flop a scan flop
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail scan_flops "[$inst getName] is $master"
  } elseif {[regexp {^SDF} $master] && [[$inst findITerm SE] getNet] eq "NULL"} {
    fail scan_flops "[$inst getName] has no scan enable"
  }
}

# Scan chains, traced from scan_in[c] through SI and QN to scan_out[c]
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chain 0
while {[set input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set output_name "scan_out\[$chain\]"
  set net [$input getNet]
  set flops {}
  set ended 0
  # A scan input reaches nothing but its chain head's SI pin: the functional
  # SDC's setup false path from scan_in rests on this
  if {$net ne "NULL"} {
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load] || [$load getMTerm] eq "NULL" || [[$load getMTerm] getName] ne "SI"} {
        set what [expr {[string match *dbBTerm* $load] ? "port [$load getName]" : "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
        fail scan_chains "scan_in\[$chain\] reaches $what, not only its chain head's SI"
      }
    }
  }
  while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
    set loads [loads_through_buffers $net]
    set next {}
    foreach load $loads {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq $output_name} {
          set ended 1
        } else {
          fail scan_chains "chain $chain reaches port [$load getName]"
        }
      } elseif {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {$ended || [llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended} {
    fail scan_chains "chain $chain does not reach $output_name after [llength $flops] flops"
  } elseif {![llength $flops]} {
    fail scan_chains "chain $chain has no flops"
  } else {
    set domains [lsort -unique [lmap flop $flops {clock_root [$flop findITerm CLK]}]]
    if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
      fail scan_chains "chain $chain has clocks {$domains}"
    }
    set rising_seen 0
    foreach flop $flops {
      set falling [string match SDFL* [[$flop getMaster] getName]]
      if {$falling && $rising_seen} {
        fail scan_chains "chain $chain has falling-edge [$flop getName] after a rising-edge flop"
        break
      }
      set rising_seen [expr {$rising_seen || !$falling}]
    }
    if {[string match *first_stage* [[lindex $flops end] getName]]} {
      fail scan_chains "chain $chain ends on synchronizer stage [[lindex $flops end] getName]"
    }
  }
  incr chained [llength $flops]
  incr chain
}
if {$chain != 16} {
  fail scan_chains "$chain chains, 16 planned"
}
if {$chained != $scan_flops} {
  fail scan_chains "$chained of $scan_flops scan flops are on a chain"
}
puts "Scan chains: $chain chains hold $chained of $scan_flops scan flops"

# No signal above M7, in wiring or pins
set top_level [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
  fail signal_layers "the database allows signals up to routing level [$block getMaxRoutingLayer]"
}
dict for {name pin} $pins {
  if {[[$tech findLayer [lindex $pin 1]] getRoutingLevel] > $top_level} {
    fail signal_layers "pin $name is on [lindex $pin 1]"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      fail signal_layers "net [$net getName] is wired on [[$shape getTechLayer] getName]"
      break
    }
  }
}

if {[llength $failures]} {
  puts "check_floorplan: FAIL ([join [lsort -unique $failures] {, }])"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
