# Congestion estimate of a placed or globally routed database

set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)
read_db $::env(CONGESTION_ODB)
set stem [file rootname [file tail $::env(CONGESTION_ODB)]]

# Global route estimate
# The grt stage's layers and adjustment (the kit's 25% on every layer), with clocks from M4 up.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $reports/${stem}_congestion.rpt -verbose
set route_messages [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_messages -> overflow horizontal vertical]} {
  utl::error FLW 40 "no overflow total in the global route report"
}
utl::info FLW 41 "global route overflow $overflow (horizontal $horizontal, vertical $vertical)"

# Congestion around the staging block
# Edge usage over capacity in each routing cell over the staging macros and their channel.
set block [ord::get_db_block]
set staging_box {}
foreach inst [$block getInsts] {
  if {[string match u_stage_fifo.u_stage_bank*.u_macro [$inst getName]]} {
    set box [$inst getBBox]
    if {$staging_box eq ""} {
      set staging_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $staging_box x0 y0 x1 y1
    set staging_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {10 * $dbu}]
lassign $staging_box x0 y0 x1 y1
set staging_area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
  [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
utl::info FLW 42 "staging block with 10 um margin: [format {%.1f %.1f %.1f %.1f} {*}$staging_area] um"

# Routing usage by region
# The heat map holds each routing cell's usage in percent. It is filled only when first drawn, so
# a small picture is saved ahead of the dump. Cells count toward the staging figures where their
# centre lies inside the staging area. flow/picture.py draws the map.
save_image -width 320 -display_option {{Heat Maps/Routing Congestion} true} $reports/${stem}_congestion_die.png
gui::dump_heatmap Routing $reports/${stem}_congestion.csv
utl::info FLW 43 "routing usage map in $reports/${stem}_congestion.csv"
lassign $staging_area left bottom right top
set channel [open $reports/${stem}_congestion.csv r]
gets $channel
foreach region {all staging} {
  dict set usage $region {count 0 sum 0.0 peak 0.0 over90 0 over100 0}
}
while {[gets $channel line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set regions all
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
    lappend regions staging
  }
  foreach region $regions {
    dict with usage $region {
      incr count
      set sum [expr {$sum + $value}]
      set peak [expr {max($peak, $value)}]
      if {$value > 90.0} {
        incr over90
      }
      if {$value > 100.0} {
        incr over100
      }
    }
  }
}
close $channel
foreach region {all staging} {
  dict with usage $region {
    utl::info FLW 44 [format "routing usage %-8s mean %.1f%%, peak %.1f%%, cells over 90%% %d, over 100%% %d of %d" \
      $region [expr {$sum / max($count, 1)}] $peak $over90 $over100 $count]
  }
}
