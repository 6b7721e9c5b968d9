# Congestion estimate and pictures of the placement

set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)
read_db $::env(PLACED_ODB)

# Global route estimate
# The kit's 25% adjustment on every layer, with clocks from M4 up.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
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

# Pictures
# At the block's size single cells are below a pixel, so the placement shows as its density map.
save_image -width 640 -display_option {{Heat Maps/Placement Density} true} $reports/placement_density.png
save_image -width 640 -display_option {{Heat Maps/Routing Congestion} true} $reports/congestion.png
save_image -width 640 -area $staging_area -display_option {{Heat Maps/Routing Congestion} true} $reports/congestion_staging.png
utl::info FLW 43 "pictures in $reports"

# Routing usage by region
# The heat map holds each routing cell's usage in percent. Cells count toward the staging
# figures where their centre lies inside the staging area.
gui::dump_heatmap Routing $reports/congestion.csv
lassign $staging_area left bottom right top
set channel [open $reports/congestion.csv r]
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
