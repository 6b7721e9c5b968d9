# SRAM clock buffers onto the supply stacks
# The tree stage puts each SRAM's clock buffer beside the leaf buffer nearest the SRAM's clock pin, so
# that two SRAMs that share a leaf get two BUFx12 side by side, and with the leaf buffer three. Their
# current then runs along one pair of M1 rails to the nearest via stacks. On full-12's routed database
# (sign-off at f35d12c) the buffers of staging banks 0 and 1 stood at (314.4, 42.4) and (314.4, 42.7) um,
# 2.4 um from the stacks at x = 312.0 and 317.4 um, and the VSS rail between them read 21.7 mV of
# static drop (3.099% against 3%), where the rows around read about 16 mV.
# Each SRAM buffer moves to the nearest free place whose centre lies between a VSS and a VDD strap of
# the same stack column, on a row whose rails no other clock buffer within 2 um uses. The search looks
# at the four nearest columns and up to 20 rows either way, so a buffer moves at most about 16 um,
# and its wires are routed again with the ECO's route.

namespace eval supply_columns {
  # x centres (dbu) of the vertical M7 straps of a supply net
  proc strap_columns {block net_name} {
    set columns {}
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 160 "supply_columns: no net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        if {[$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
          dict set columns [expr {([$box xMin] + [$box xMax]) / 2}] 1
        }
      }
    }
    if {[dict size $columns] == 0} {
      utl::error FLW 161 "supply_columns: $net_name has no vertical M7 strap"
    }
    return [lsort -integer [dict keys $columns]]
  }

  # Centres of the stack columns: the middle of each VSS strap and the VDD strap nearest it
  proc stack_centres {block} {
    set vdd [strap_columns $block VDD]
    set centres {}
    foreach x [strap_columns $block VSS] {
      set best {}
      foreach y $vdd {
        if {$best eq {} || abs($y - $x) < abs($best - $x)} {
          set best $y
        }
      }
      lappend centres [expr {($x + $best) / 2}]
    }
    return $centres
  }

  proc overlaps {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
  }

  proc run {block} {
    set dbu [$block getDbUnitsPerMicron]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_x [[lindex $rows 0] getOrigin]
    set row_x [lindex $row_x 0]
    set row_ys {}
    foreach row $rows {
      dict set row_ys [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set centres [stack_centres $block]
    set reach [expr {2 * $dbu}]

    set buffers {}
    set clock_cells {}
    set others {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
      }
      set box [$inst getBBox]
      set entry [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[string match clkbuf_sram_* [$inst getName]]} {
        lappend buffers $inst
      } elseif {[string match clkbuf_* [$inst getName]]} {
        lappend clock_cells $entry
      }
      lappend others $entry
    }
    if {[llength $buffers] == 0} {
      utl::error FLW 162 "supply_columns: no SRAM clock buffer (clkbuf_sram_*)"
    }

    set moved {}
    foreach inst $buffers {
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set centre [expr {$x0 + $width / 2}]
      set window [expr {20 * $dbu}]
      set nearby {}
      foreach entry $others {
        lassign $entry other ox0 oy0 ox1 oy1
        if {abs($ox0 - $x0) < $window && abs($oy0 - $y0) < $window} {
          lappend nearby $entry
        }
      }
      set near [lsort -integer -index 1 [lmap c $centres {list $c [expr {abs($c - $centre)}]}]]
      set best {}
      foreach pair [lrange $near 0 3] {
        set column [lindex $pair 0]
        set x [expr {$row_x + round(double($column - $width / 2 - $row_x) / $site_width) * $site_width}]
        for {set step 0} {$step <= 20} {incr step} {
          foreach sign {0 1 -1} {
            if {($step == 0) != ($sign == 0)} {
              continue
            }
            set y [expr {$y0 + $sign * $step * $row_height}]
            if {![dict exists $row_ys $y]} {
              continue
            }
            set cost [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$best ne {} && $cost >= [lindex $best 0]} {
              continue
            }
            # Free footprint
            set free 1
            foreach entry $nearby {
              lassign $entry other ox0 oy0 ox1 oy1
              if {$other ne $inst && [overlaps $x $y [expr {$x + $width}] [expr {$y + $row_height}] $ox0 $oy0 $ox1 $oy1]} {
                set free 0
                break
              }
            }
            # No other clock buffer on a row that shares a rail, within reach
            if {$free} {
              foreach entry [concat $clock_cells $moved] {
                lassign $entry other ox0 oy0 ox1 oy1
                if {$other ne $inst && [overlaps [expr {$x - $reach}] [expr {$y - $row_height}] \
                    [expr {$x + $width + $reach}] [expr {$y + 2 * $row_height}] $ox0 $oy0 $ox1 $oy1]} {
                  set free 0
                  break
                }
              }
            }
            if {$free} {
              set best [list $cost $x $y]
            }
          }
        }
      }
      if {$best eq {}} {
        utl::error FLW 163 "supply_columns: no free place on a stack column near [$inst getName]"
      }
      lassign $best cost x y
      $inst setOrient [dict get $row_ys $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set entry [list $inst $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
      lappend moved $entry
      lappend others $entry
      utl::info FLW 164 [format "supply_columns: %s from (%.3f, %.3f) to (%.3f, %.3f) um" [$inst getName] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    return "[llength $moved] SRAM clock buffers on stack columns"
  }
}
