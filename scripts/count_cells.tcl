# Trial synthesis of llama_hou to ASAP7 cells, counted by unit, for a tracker of TRACKER_ENTRIES
yosys -import

set out_dir build/count_cells
file mkdir $out_dir

# libraries, slow corner, LVT first
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files {}
foreach vt {LVT RVT SLVT} {
  lappend lib_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set macro_files {}
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  lappend macro_files $lib_dir/$macro.lib
}

set lib_args {}
foreach lib [concat $lib_files $macro_files] {
  lappend lib_args -liberty $lib
}

# DFFHQx4 has no scan twin, so synthesis never uses it.
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use_args -dont_use $pattern
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$lib_files {*}$macro_files

# sources
set tracker_entries 40
if {[info exists ::env(TRACKER_ENTRIES)]} {
  set tracker_entries $::env(TRACKER_ENTRIES)
}
set files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
set blackboxes {}
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64 ICGx1_ASAP7_75t_R} {
  lappend blackboxes --blackboxed-module $macro
}
read_slang -D SYNTHESIS --threads 3 --keep-hierarchy --compat=vcs --ignore-assertions \
  --top llama_hou -G TRACKER_ENTRIES=$tracker_entries {*}$blackboxes {*}$files
setattr -unset init
hierarchy -check -top llama_hou

# coarse synthesis, keeping every unit as its own module
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top llama_hou -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# mapping
techmap -map $::env(FLOW_HOME)/platforms/asap7/yoSys/cells_latch_L.v
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $out_dir/abc.constr -D 1111
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# counts by unit
set stat_path $out_dir/stat_$tracker_entries.txt
tee -q -o $stat_path stat -top llama_hou {*}$lib_args
set stat_file [open $stat_path]
set stat_text [read $stat_file]
close $stat_file
regexp {=== design hierarchy ===.*?\n\n.*?\n\n} $stat_text hierarchy
puts "TRACKER_ENTRIES = $tracker_entries"
puts $hierarchy
