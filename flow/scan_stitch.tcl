# Scan chains stitched by placement, after global placement
#
# One clock domain per chain: the ring_clk flops form the last chain, and the
# core_clk flops are cut into horizontal bands of equal count, one chain each.
# Inside a band the falling-edge flops go first, so that the rising-edge part
# of the chain takes their bits half a cycle later without a lockup latch.
# Inside each edge, the flops are grouped by the net on their clock pin (the
# port itself or one clock gate's output), so that a chain crosses from one
# branch of the tree to another only a few times: run r08, stitched by place
# alone, had a third of its links cross branches, and its shift paths took
# over 7,000 hold buffers against the gated branches' later clock.
# Each group runs east along the lower half of its band and back west along the
# upper half, since both chain ends sit on the west edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock source of a pin: the port reached back through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 960 "Clock of [[$iterm getInst] getName] passes through $master ([$inst getName])"
    }
  }
  utl::error FLW 961 "Clock of [[$iterm getInst] getName] is more than 32 levels deep"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of a list of {inst x y}: east along the lower half, west along the upper half
proc serpentine {flops} {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  return [lmap flop [concat $lower $upper] {lindex $flop 0}]
}

# Serpentine order of each clock branch in turn (branches by net name)
proc by_branch {flops} {
  set branches [dict create]
  foreach flop $flops {
    dict lappend branches [lindex $flop 4] $flop
  }
  set order {}
  foreach branch [lsort [dict keys $branches]] {
    lappend order {*}[serpentine [dict get $branches $branch]]
  }
  return $order
}

# Scan flops by domain and edge
set core_flops {}
set ring_flops {}
set second_stage [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  set name [$inst getName]

  # A synchronizer's second stage follows its first stage directly, so that
  # the first stage's output feeds nothing but the next flop
  if {[regexp {^(.*u_sync[^.]*)\.sync_out(.*)$} $name -> prefix bit]} {
    dict set second_stage "${prefix}.first_stage${bit}" $inst
    continue
  }
  lassign [center $inst] x y
  set clock_pin [$inst findITerm CLK]
  set root [clock_root $clock_pin]
  set branch [[$clock_pin getNet] getName]
  switch $root {
    core_clk { lappend core_flops [list $inst $x $y $edge $branch] }
    ring_clk { lappend ring_flops [list $inst $x $y $edge $branch] }
    default  { utl::error FLW 962 "$name has no clock from a clock port" }
  }
}

# Every second stage must have found its first stage
set first_names [dict create]
foreach flop [concat $core_flops $ring_flops] {
  dict set first_names [[lindex $flop 0] getName] 1
}
dict for {first inst} $second_stage {
  if {![dict exists $first_names $first]} {
    utl::error FLW 963 "Synchronizer stage [$inst getName] has no first stage $first"
  }
}

set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set core_chains [expr {$chain_count - 1}]

# Core bands of equal count, bottom to top
set chains {}
set by_y [lsort -integer -index 2 $core_flops]
set total [llength $by_y]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set band [lrange $by_y $first $last]
  set falling [lsearch -all -inline -exact -index 3 $band L]
  set rising [lsearch -all -inline -exact -index 3 $band H]
  lappend chains [concat [by_branch $falling] [by_branch $rising]]
}
set falling [lsearch -all -inline -exact -index 3 $ring_flops L]
set rising [lsearch -all -inline -exact -index 3 $ring_flops H]
lappend chains [concat [by_branch $falling] [by_branch $rising]]

# Second stages back in behind their first stages
set ordered {}
foreach chain $chains {
  set full {}
  foreach inst $chain {
    lappend full $inst
    set name [$inst getName]
    if {[dict exists $second_stage $name]} {
      lappend full [dict get $second_stage $name]
    }
  }
  lappend ordered $full
}

# A buffer at each scan port, where the flow's port buffering (before this
# hook) could not put one: run r12's sign-off found 19 scan ports meeting a
# flop directly. It starts at the port's pin; detailed placement legalizes it.
set ::ssu_port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$::ssu_port_buffer_master eq "NULL"} {
  utl::error FLW 968 "No BUFx2_ASAP7_75t_L for the scan port buffers"
}
proc port_buffer {bterm input_net output_name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::ssu_port_buffer_master "[string map {[ _ ] _} [$bterm getName]]buffer"]
  set output_net [odb::dbNet_create $block $output_name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output_net
}

# Stitch: scan_in[c], QN to SI along the chain, last QN to scan_out[c]
set tie_net [$block findNet scan_in_tie]
utl::teeFileBegin $::env(REPORTS_DIR)/scan_chains.rpt
puts [format "%-6s %-9s %7s %8s  %s" chain domain length falling "head ... tail"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $ordered $chain]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 964 "Scan port of chain $chain is missing"
  }
  if {![llength $flops]} {
    utl::error FLW 965 "Chain $chain has no flops"
  }

  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $port_net
  }
  set source_net [port_buffer $input $port_net "scan_in_${chain}_buffered"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source_net
    set source_net [[$inst findITerm QN] getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $source_net
    }
  }

  # The RTL ties scan_out low: drop the tie and drive the port from the chain
  set old_net [$output getNet]
  $output disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  if {[llength [$source_net getBTerms]]} {
    utl::error FLW 966 "Chain $chain ends on a net that already drives a port"
  }
  $output connect [port_buffer $output $source_net "scan_out_${chain}_buffered"]

  set domain [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  set falling_count 0
  foreach inst $flops {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      incr falling_count
    }
  }
  puts [format "%-6d %-9s %7d %8d  %s ... %s" $chain $domain [llength $flops] $falling_count \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
utl::teeFileEnd

# The SI tie is no longer loaded
if {$tie_net ne "NULL"} {
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      utl::error FLW 967 "SI pin [[$iterm getInst] getName] is still tied"
    }
  }
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
}
