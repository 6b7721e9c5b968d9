# Synthesis at the slow corner
yosys -import

set top $::env(TOP)
set out $::env(FLOW_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out/reports

# Slow-corner libraries
# The first threshold voltage named gives the flip-flops, ties and buffers.
set liberty {}
foreach vt $::env(SYNTH_VT) {
  lappend liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  lappend liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  lappend liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  lappend liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  lappend liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set primary [lindex $::env(SYNTH_VT) 0]
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_${primary}VT_SS_nldm_220123.lib
set macro_liberty {}
foreach macro $::env(MACROS) {
  lappend macro_liberty $lib_dir/$macro.lib
}

# Cells kept out of mapping
# Flip-flops without a scan twin are barred, so every register maps to DFFHQN, which SDFH replaces.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}

# Cells and macros as black boxes
foreach file [concat $liberty $macro_liberty] {
  read_liberty -lib $file
}

# Elaboration
# Every memory of the block is a macro, so RTL arrays stay registers. Inferred memories with a
# reset loop get a write port per entry, which stalls Yosys's memory passes.
# A parameter study may override the top's parameters (FWD_DEPTH); the block itself keeps its defaults.
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -G $setting
}
read_slang --top $top --keep-hierarchy --compat=vcs --ignore-assertions --no-implicit-memories -j 1 {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Units of the top keep their boundary until mapping, for the per-unit count. So does the ingress's port
# logic, since ABC maps without input delays and would otherwise share its terms with logic of registered
# signals, which put the port's late lane enables back at the start of 20-level paths.
foreach module [tee -q -s result.string select -list-mod *] {
  if {[regexp "^\[^\$\]+\\\$${top}\\.u_\[A-Za-z0-9_\]+\$" $module] || [regexp {^rae_ingress_port(\$.*)?$} $module]} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
flatten
# -nordff keeps registers out of ROM read ports: a register merged into a constant table's read port
# came back from memory_map under a generated name (64 flip-flops of the two CRC units), which the
# sign-off proof against the RTL cannot pair. The block has no inferred memories, so only ROMs see it.
synth -top $top -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run :check
opt -purge

# Register names
# Each flip-flop takes the name of the bit that it drives, so equivalence matches by name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flip-flops that the synchronized resets clear
# Each unit's reset port is rst_n (ref_rst_n in the reference timer, fed by the reference synchronizer), so a
# flip-flop whose synchronous reset input is that wire is cleared by the core or the reference reset. The scan stitcher ends each chain on one of them, so that scan_out is
# known after reset in functional mode. Names are written flat, as in the netlist.
tee -q -o $out/reset_flops.list select -list w:rst_n w:ref_rst_n %u %co1:+\[R\] t:\$_SDFF* %i
set channel [open $out/reset_flops.list r]
set listed [split [string trim [read $channel]] "\n"]
close $channel
set reset_flops {}
foreach entry $listed {
  if {![regexp {^[^/]*/(.+)$} $entry -> cell]} {
    error "reset flip-flop list: cannot read '$entry'"
  }
  set path {}
  regexp "\\\$${top}\\.(\[^/\]+)/" $entry -> path
  lappend reset_flops [expr {$path eq "" ? $cell : "$path.$cell"}]
}
if {[llength $reset_flops] == 0} {
  error "reset flip-flop list: no flip-flop has rst_n as its synchronous reset"
}
set channel [open $out/reset_flops.txt.tmp w]
puts $channel [join $reset_flops "\n"]
close $channel
file delete $out/reset_flops.list

# Flip-flops
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

# Logic
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $channel "set_load 3.0"
close $channel
abc -D $::env(CLOCK_PERIOD_PS) -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# Per-unit count
tee -o $out/reports/synth_units.txt stat {*}$liberty_args {*}[concat {*}[lmap file $macro_liberty {list -liberty $file}]]

# Flat netlist
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap file $macro_liberty {list -liberty $file}]]
# Cell report
# One line per unit of the top, from the per-unit statistics, then the flat totals.
proc stat_sections {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set sections {}
  foreach section [lrange [split [regsub -all {\n=== } $text "\x01"] "\x01"] 1 end] {
    set name [lindex [split $section " "] 0]
    set cells 0
    set flops 0
    set area 0.0
    regexp -line {^\s+(\d+)\s+\S+\s+cells$} $section -> cells
    foreach {match count} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+DFF\S+$} $section] {
      incr flops $count
    }
    regexp {Chip area for module '[^']*': ([0-9.]+)} $section -> area
    lappend sections [list $name $cells $flops $area]
  }
  return $sections
}
set channel [open $out/reports/synth_cells.txt w]
puts $channel [format "%-20s %9s %11s %12s" unit cells flip-flops "area um2"]
foreach section [lsort -index 0 [stat_sections $out/reports/synth_units.txt]] {
  lassign $section name cells flops area
  if {[regexp "\\\$${top}\\.(u_\\w+)\$" $name -> unit]} {
    puts $channel [format "%-20s %9d %11d %12.1f" $unit $cells $flops $area]
  }
}
foreach section [stat_sections $out/reports/synth_stat.txt] {
  lassign $section name cells flops area
  puts $channel [format "%-20s %9d %11d %12.1f" total $cells $flops $area]
}
close $channel

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.tmp
file rename -force $out/reset_flops.txt.tmp $out/reset_flops.txt
file rename -force $out/synth.v.tmp $out/synth.v
