# Scan flip-flops
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage, under the same name.
# SE takes scan_en, and SI takes the flip-flop's own QN until the chains are stitched by location,
# which then only reconnects SI and the scan ports.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 2 "$master_name in [$inst getName] has no scan twin"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 4 "$name has no net on $pin"
    }
    dict set nets $pin $net
  }
  dict set nets SE $scan_enable
  dict set nets SI [dict get $nets QN]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

utl::info FLW 3 "scan swap: $swapped flip-flops now SDFH"
