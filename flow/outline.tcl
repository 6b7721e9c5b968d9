# Core outline from the first synthesis
# Cell area counts every DFFHQN at the area of its SDFH twin, since the scan swap comes before
# placement, and macros count at their LEF size. The core is a 1.6:1 rectangle at 50%
# utilization, on whole sites and rows.

set stat [open [lindex $argv 0] r]
set report [read $stat]
close $stat
set seq [open $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib r]
set liberty [read $seq]
close $seq

proc liberty_area {liberty cell} {
  set start [string first "cell ($cell)" $liberty]
  if {$start < 0 || ![regexp -start $start {area : ([0-9.]+)} $liberty -> area]} {
    error "no area for $cell"
  }
  return $area
}

set cell_area 0.0
set macro_area 0.0
set flops 0
set found 0
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\d+)\s+([0-9.Ee+-]+)\s+(\S+)$} $line -> count area cell]} {
    continue
  }
  if {[string match *_ASAP7_75t_* $cell]} {
    set cell_area [expr {$cell_area + $area}]
    incr found
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $cell -> drive vt]} {
      set scan_area [liberty_area $liberty SDFHx${drive}_ASAP7_75t_L]
      set flop_area [liberty_area $liberty DFFHQNx${drive}_ASAP7_75t_L]
      set cell_area [expr {$cell_area + $count * ($scan_area - $flop_area)}]
      incr flops $count
    }
  } elseif {[string match fake* $cell]} {
    set lef [open $::env(PLATFORM_DIR)/lef/$cell.lef r]
    regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> macro_width macro_height
    close $lef
    set macro_area [expr {$macro_area + $count * $macro_width * $macro_height}]
  }
}
if {!$found || $macro_area == 0.0} {
  error "no cell table in [lindex $argv 0]"
}

set utilization 0.50
set aspect 1.6
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {0.054 * round(sqrt($core_area * $aspect) / 0.054)}]
set height [expr {0.270 * round($width / $aspect / 0.270)}]
puts [format "cell area %.1f um2 (scan flip-flops %d), macro area %.1f um2" $cell_area $flops $macro_area]
puts [format "core %.3f x %.3f um, utilization %.1f%%" $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
puts [format "CORE_WIDTH_UM = %.3f" $width]
puts [format "CORE_HEIGHT_UM = %.3f" $height]
