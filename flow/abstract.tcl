# Abstract and power-aware netlist of the final layout

set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set top $::env(TOP)
if {![file exists $flow_dir/6_final.odb]} {
  utl::error FLW 106 "$flow_dir/6_final.odb is missing"
}
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]
file mkdir $handoff_dir

# Abstract
set lef_file $handoff_dir/$top.lef
file delete -force $lef_file
write_abstract_lef -bloat_occupied_layers $lef_file

# Seven-metal stack
# Every layer that the abstract names must lie at or below M7 in the database's stack.
set channel [open $lef_file r]
set abstract [read $channel]
close $channel
set tech [ord::get_db_tech]
set top_layer [[$tech findLayer M7] getNumber]
set layers [lsort -unique [lmap {match name} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} $abstract] {set name}]]
if {![llength $layers]} {
  utl::error FLW 107 "$lef_file names no layer"
}
foreach name $layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getNumber] > $top_layer} {
    utl::error FLW 108 "$lef_file has shapes on $name, outside M1 to M7"
  }
}

# Every port with its pin
set pins [regexp -all -line {^\s*PIN\s+\S+\s*$} $abstract]
set ports [llength [$block getBTerms]]
if {![regexp -line "^MACRO $top\\s*\$" $abstract] || $pins != $ports} {
  utl::error FLW 109 "$lef_file holds $pins pins of $top for $ports ports"
}
utl::info FLW 110 "abstract: [file tail $lef_file], $pins pins, layers [join $layers {, }]"

# Power-aware netlist
# Physical-only cells are left out, as in 6_final.v.
set netlist $handoff_dir/${top}_pg.v
file delete -force $netlist
write_verilog -include_pwr_gnd -remove_cells {DECAP* FILLER* TAPCELL*} $netlist
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regexp -line "^module $top\\M" $text] || ![regexp {\.VDD\(VDD\)} $text]} {
  utl::error FLW 111 "$netlist holds no module $top with its supply connections"
}
if {$open_supply} {
  utl::warn FLW 112 "$open_supply cell supply pins are on no net, so the power-aware netlist leaves them open"
}
utl::info FLW 113 "power-aware netlist: [file tail $netlist], [file size $netlist] bytes"
