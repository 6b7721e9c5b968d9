# Aligner, staging FIFO and egress synthesized as flow/synth.tcl does, for a wireless depth estimate
yosys -import

set out $::env(DEPTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# Slow-corner LVT libraries, as the flow maps, and the staging macro as a black box
set liberty {}
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  lappend liberty $lib_dir/asap7sc7p5t_$group
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*} {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
  read_liberty -lib $file
}
read_liberty -lib $lib_dir/fakeram7_64x256.lib

read_slang --top rae_stage_depth --keep-hierarchy --compat=vcs --ignore-assertions --no-implicit-memories -j 1 \
  rtl/rae_pkg.sv rtl/rae_clock_gate.sv rtl/rae_stage_ram.sv rtl/rae_egress.sv {*}$::env(DEPTH_RTL) \
  scripts/rae_stage_depth.sv
hierarchy -check -top rae_stage_depth

# The units keep their boundary until mapping, as in the block
foreach module [tee -q -s result.string select -list-mod *] {
  if {[regexp {^[^$]+\$rae_stage_depth\.u_[A-Za-z0-9_]+$} $module]} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
flatten
synth -top rae_stage_depth -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run :check
opt -purge
splitnets
yosys rename -wire -suffix _reg t:*DFF*

dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.0"
close $channel
abc -D 1000 -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out/stat_units.txt stat {*}$liberty_args -liberty $lib_dir/fakeram7_64x256.lib
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
tee -o $out/stat.txt stat {*}$liberty_args -liberty $lib_dir/fakeram7_64x256.lib
write_verilog -noattr -noexpr -nohex -nodec $out/stage.v
