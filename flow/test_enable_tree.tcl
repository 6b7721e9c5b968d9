# Planned buffer tree for scan_en
# The place stage's repair buffers scan_en before the tree exists, and the tree stage then hangs its gate
# copies' SE pins on whichever of those nets fed the original gate, up to 30 um away. In full-02 that left 652
# pins over the slew limit at sign-off. The net's buffers are taken out once every gate copy exists, and a tree
# is built by splitting the loads in halves along the longer side until each group fits one buffer.

namespace eval test_enable_tree {
  variable leaf_loads 24
  variable branch_loads 10
  variable leaf_cell BUFx4_ASAP7_75t_L
  variable branch_cell BUFx8_ASAP7_75t_L
  variable count 0

  # Groups of at most limit pins, each a list of {iterm x y}
  proc split_groups {pins limit} {
    if {[llength $pins] <= $limit} {
      return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $index $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
      [split_groups [lrange $sorted $half end] $limit]]
  }

  # One buffer for each group, at the group's centre; returns the buffers' input pins as new loads
  proc drive_groups {block groups cell tag} {
    variable count
    set master [[ord::get_db] findMaster $cell]
    set inputs {}
    foreach group $groups {
      incr count
      set buffer [odb::dbInst_create $block $master test_enable_${tag}_$count]
      set net [odb::dbNet_create $block test_enable_${tag}_net_$count]
      set x 0
      set y 0
      foreach pin $group {
        [lindex $pin 0] disconnect
        [lindex $pin 0] connect $net
        set x [expr {$x + [lindex $pin 1]}]
        set y [expr {$y + [lindex $pin 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend inputs [list [$buffer findITerm A] $x $y]
    }
    return $inputs
  }

  proc build {block port} {
    variable leaf_loads
    variable branch_loads
    variable leaf_cell
    variable branch_cell

    # Root: the port buffer's output
    set port_net [[$block findBTerm $port] getNet]
    set port_buffer {}
    foreach term [$port_net getITerms] {
      if {[$term isInputSignal]} {
        set port_buffer [$term getInst]
      }
    }
    if {$port_buffer eq {} || ![string match BUF* [[$port_buffer getMaster] getName]]} {
      utl::error FLW 94 "$port drives no port buffer"
    }
    set root [[$port_buffer findITerm Y] getNet]

    # Loads below every buffer of the net, and the buffers themselves
    set loads {}
    set buffers {}
    set nets [list $root]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend nets [[$inst findITerm Y] getNet]
        } else {
          set box [$term getBBox]
          lappend loads [list $term [$box xCenter] [$box yCenter]]
        }
      }
    }

    # Old buffers out
    foreach inst $buffers {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }

    # New tree, leaves first
    set pins [drive_groups $block [split_groups $loads $leaf_loads] $leaf_cell leaf]
    set levels 1
    while {[llength $pins] > $branch_loads} {
      set pins [drive_groups $block [split_groups $pins $branch_loads] $branch_cell branch]
      incr levels
    }
    foreach pin $pins {
      [lindex $pin 0] connect $root
    }
    $port_buffer swapMaster [[ord::get_db] findMaster $branch_cell]
    return "[llength $loads] loads, [llength $buffers] buffers removed, $::test_enable_tree::count added in $levels levels"
  }
}
