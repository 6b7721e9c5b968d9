# Layout data for the pictures of flow/picture.py

set flow_dir $::env(FLOW_DIR)
set source [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "6_final.odb"}]
read_db $flow_dir/$source
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set stem [file rootname [file tail $source]]
file mkdir $flow_dir/reports
set channel [open $flow_dir/reports/${stem}_picture.txt w]

proc microns {box} {
  global units
  return [format {%.3f %.3f %.3f %.3f} [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

puts $channel "source $source"
puts $channel "die [microns [$block getDieArea]]"
puts $channel "core [microns [$block getCoreArea]]"

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    puts $channel "macro [$inst getName] [[$inst getMaster] getName] [microns [$inst getBBox]]"
  }
}

# Cell area per bin
# Fill and tap cells are left out, and each cell counts in the bin of its centre. A bin's share is
# taken of its area outside the macros, and bins mostly under a macro get no figure.
set bin_um 2.7
set bin [expr {round($bin_um * $units)}]
set die [$block getDieArea]
set columns [expr {int(ceil(double([$die xMax] - [$die xMin]) / $bin))}]
set rows [expr {int(ceil(double([$die yMax] - [$die yMin]) / $bin))}]
set area [lrepeat [expr {$columns * $rows}] 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
    continue
  }
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / $bin}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $bin}]
  set index [expr {$row * $columns + $column}]
  lset area $index [expr {[lindex $area $index] + double([$box getDX]) * [$box getDY]}]
}
puts $channel "bins $bin_um $columns $rows"
for {set row 0} {$row < $rows} {incr row} {
  set shares {}
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$die xMin] + $column * $bin}]
    set y0 [expr {[$die yMin] + $row * $bin}]
    set x1 [expr {min($x0 + $bin, [$die xMax])}]
    set y1 [expr {min($y0 + $bin, [$die yMax])}]
    set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set full $free
    foreach inst $macros {
      set box [$inst getBBox]
      set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - double($dx) * $dy}]
      }
    }
    if {$free < 0.5 * $full} {
      lappend shares -
    } else {
      lappend shares [format %.3f [expr {[lindex $area [expr {$row * $columns + $column}]] / $free}]]
    }
  }
  puts $channel "density $row [join $shares { }]"
}

# Supply straps on M6 and M7
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M6 M7}} {
        puts $channel "strap $name [[$box getTechLayer] getName] [microns $box]"
      }
    }
  }
}
close $channel
utl::info FLW 45 "layout data in $flow_dir/reports/${stem}_picture.txt"
