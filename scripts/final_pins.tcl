# Die, pin shapes and M7 supply straps of the final database, as a table for the hand-off checks

set final_odb $::env(FINAL_ODB)
set table_file $::env(PIN_TABLE)
if {![file exists $final_odb]} {
  utl::error FLW 130 "final_pins: $final_odb is missing"
}
read_db $final_odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.4f [expr {$value / $::units}]]
}

proc corners {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

file mkdir [file dirname $table_file]
set channel [open $table_file w]
puts $channel "# Pins of [$block getName] in 6_final.odb, in um"
puts $channel "die [corners [$block getDieArea]]"

# Pin shapes
set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel "pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] [[$box getTechLayer] getName] [corners $box]"
      incr pins
    }
  }
}

# Supply straps
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      puts $channel "strap [$net getName] M7 [corners $wire]"
      incr straps
    }
  }
}
close $channel
if {!$pins || !$straps} {
  utl::error FLW 131 "final_pins: $pins pin shapes and $straps M7 straps in $final_odb"
}
utl::info FLW 132 "final_pins: $pins pin shapes and $straps M7 straps in [file tail $table_file]"
