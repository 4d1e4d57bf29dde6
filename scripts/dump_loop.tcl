# Layout dump for scripts/layout_picture.py with the allocation loop picked out:
# cells on the worst setup paths at SS, the loop's registers by unit, the
# pass-through registers, and everything else dimmed.
# Environment: LAYOUT_DB, LAYOUT_SPEF (SS, or empty for the placement
# estimate), LAYOUT_DUMP, LOOP_PATHS (endpoints), LOOP_REPORT
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach file [glob $lib/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $file
  }
}
read_liberty $lib/fakeram7_64x256.lib
read_db $::env(LAYOUT_DB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source constraints/ssu_func.sdc
# A routed database with its SPEF, or a placed one with the flow's estimate
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  # Clocks ideal: before the tree a propagated clock net is one huge star
  source flow/set_rc.tcl
  unset_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Worst paths, one per endpoint
set on_path [dict create]
set report [open $::env(LOOP_REPORT) w]
# The count applies to each path group, so the ring clock's are dropped again
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count $::env(LOOP_PATHS) -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [list [get_property $path slack] $path]
}
set paths [lmap entry [lrange [lsort -real -index 0 $paths] 0 [expr {$::env(LOOP_PATHS) - 1}]] {lindex $entry 1}]
foreach path $paths {
  set wire 0.0
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set on_path [get_full_name [get_cells -of_objects $pin]] 1
  }
  puts $report [format "%.1f\t%s\t%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set out [open $::env(LAYOUT_DUMP) w]
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set core [$block getCoreArea]
puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match *DECAP* [$master getName]]} {
    continue
  } elseif {[dict exists $on_path $name]} {
    set kind path
  } elseif {[string match u_alloc.u_strand_table.* $name]} {
    set kind strand_table
  } elseif {[string match u_alloc.u_depend.* $name]} {
    set kind depend
  } elseif {[string match u_alloc.ckpt_word* $name]} {
    set kind checkpoint_word
  } elseif {[string match u_alloc.* $name]} {
    set kind u_alloc
  } elseif {[string match u_passthru.* $name]} {
    set kind u_passthru
  } else {
    set kind dim
  }
  puts $out "inst $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $out
