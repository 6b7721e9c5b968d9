# Liberty timing model of the final layout at one corner

set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set top $::env(TOP)
foreach file {6_final.odb 6_final.spef} {
  if {![file exists $flow_dir/$file] || [file size $flow_dir/$file] == 0} {
    utl::error FLW 114 "$flow_dir/$file is missing or empty"
  }
}

# One corner a session
# With both corners loaded, write_timing_model gives the fast model the slow corner's clock-to-output,
# which would hide hold misses at the top.
set corner $::env(FLOW_CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 115 "a timing model takes one corner a session, not \"$corner\""
}

source [file join [file dirname [info script]] libs.tcl]
read_db $flow_dir/6_final.odb

# Extracted parasitics
# A warning while reading names a net or pin that the layout lacks, so the SPEF belongs to another layout.
# Unannotated drivers on more than 1% of the nets also point to the wrong file.
utl::teeStringBegin
read_spef $flow_dir/6_final.spef
set spef_messages [utl::teeStringEnd]
set spef_warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) .*$} $spef_messages]
if {[llength $spef_warnings]} {
  utl::error FLW 116 "6_final.spef did not read cleanly:\n[join [lrange $spef_warnings 0 9] \n]"
}
utl::teeStringBegin
report_parasitic_annotation
set annotation [utl::teeStringEnd]
set nets [llength [[ord::get_db_block] getNets]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 0.01 * $nets} {
  utl::error FLW 117 "6_final.spef leaves too many of the $nets nets unannotated:\n$annotation"
}

# Functional constraints
# The copy leaves out the ports' driving cells, since write_timing_model counts them into every arc and
# the chip's own drivers come on top.
set sdc_dir $flow_dir/handoff_sdc/$corner
file mkdir $sdc_dir
file copy -force $::env(SDC_FUNC) $sdc_dir/func.sdc
set channel [open [file join [file dirname $::env(SDC_FUNC)] block.sdc] r]
set block_sdc [read $channel]
close $channel
set removed [regsub -all -line {^set_driving_cell .*$} $block_sdc {} block_sdc]
if {$removed == 0 || [regexp {set_driving_cell} $block_sdc]} {
  utl::error FLW 118 "block.sdc: the driving cells could not be taken out ($removed lines removed)"
}
set channel [open $sdc_dir/block.sdc w]
puts -nonewline $channel $block_sdc
close $channel
set ::env(SDC_FUNC) $sdc_dir/func.sdc
set ::clock_tree_built 1
source [file join [file dirname [info script]] sdc_check.tcl]
set_propagated_clock [all_clocks]

# Clock ports undriven
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set slew [get_property $source slew_max]
    if {$slew != 0} {
      utl::error FLW 119 "clock source [get_full_name $source] still has a slew of $slew ps at its pin"
    }
  }
}

# Model
set lib_file $handoff_dir/${top}_$corner.lib
file mkdir $handoff_dir
file delete -force $lib_file
write_timing_model -library_name ${top}_$corner -cell_name $top $lib_file

# Pins and arcs of the model
set channel [open $lib_file r]
set model [read $channel]
close $channel
set pins [lsort [lmap {match name} [regexp -all -inline {\mpin\("([^"]+)"\)} $model] {set name}]]
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set arcs [regexp -all {\mtiming\(\)} $model]
if {$pins ne $ports || $arcs == 0} {
  utl::error FLW 120 "$lib_file has [llength $pins] pins for [llength $ports] ports and $arcs timing groups"
}
utl::info FLW 121 "model $corner: [file tail $lib_file], [llength $pins] pins, $arcs timing groups, $unannotated of $nets nets unannotated"
