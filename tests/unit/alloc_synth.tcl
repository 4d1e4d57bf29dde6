# Synthesis of ssu_alloc against ASAP7 LVT and SLVT at SS, as the flow maps it:
# yosys -c tests/unit/alloc_synth.tcl from the repository root
yosys -import

set build build/alloc/synth
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $build

# Liberty, gunzipped into the build folder
set libs {}
foreach {group vt} {SIMPLE LVT AO LVT OA LVT INVBUF LVT SIMPLE SLVT AO SLVT OA SLVT INVBUF SLVT} {
  set packed [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  set lib $build/asap7sc7p5t_${group}_${vt}_SS.lib
  if {![file exists $lib]} {
    exec zcat [lindex $packed 0] > $lib
  }
  lappend libs $lib
}
set seq_lib $build/asap7sc7p5t_SEQ_LVT_SS.lib
file copy -force $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $seq_lib

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}

# Read and elaborate
read_liberty -lib $seq_lib
read_slang --keep-hierarchy rtl/ssu_pkg.sv rtl/ssu_clock_gate.sv rtl/ssu_strand_table.sv rtl/ssu_depend.sv rtl/ssu_place.sv rtl/ssu_candidate_next.sv rtl/ssu_alloc.sv \
  --top ssu_alloc
hierarchy -top ssu_alloc

# Generic synthesis and mapping as in the flow, registers named after their outputs
synth -top ssu_alloc -flatten
yosys rename -wire
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

set constr [open $build/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 1250 -constr $build/abc.constr {*}$lib_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $build/cells.txt stat -liberty $seq_lib {*}$lib_args
write_verilog -noattr $build/ssu_alloc.netlist.v
