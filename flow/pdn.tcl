# Power grid

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/2_floorplan.odb

source [file join [file dirname [info script]] pdn_grid.tcl]

# Every supply pin on its net
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  utl::error FLW 20 "[llength $loose] supply pins on no net, first [lrange $loose 0 9]"
}

# Every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/reports/pdn_$net.rpt
}

write_db $flow_dir/3_pdn.odb
