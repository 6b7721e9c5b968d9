# Seven-metal copies of the kit's layer files
# The bump layer Pad and its cut V9 go too. Left in, Pad sat right above M7 as a routing layer with
# no via to reach it, the clock tree's non-default rules named it, and detailed routing crashed in
# track assignment.

set removed {M8 M9 V7 V8 V9 Pad}

# Kit and output folders
# The chip team runs this file alone as tclsh stack.tcl PLATFORM_DIR KIT_DIR. The flow passes both in the
# environment instead.
if {[llength $argv] == 2} {
  lassign $argv platform kit
} elseif {[llength $argv] == 0 && [info exists ::env(PLATFORM_DIR)] && [info exists ::env(KIT_DIR)]} {
  set platform $::env(PLATFORM_DIR)
  set kit $::env(KIT_DIR)
} else {
  puts stderr "usage: tclsh stack.tcl PLATFORM_DIR KIT_DIR (the installed asap7 platform, and a folder for the copies)"
  exit 2
}
if {![file isdirectory $platform/lef]} {
  puts stderr "stack: $platform holds no lef folder, so it is not the asap7 platform"
  exit 2
}
file mkdir $kit

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc names_removed {text} {
  foreach layer $::removed {
    if {[regexp "(^|\[^A-Za-z0-9_\])${layer}(\$|\[^A-Za-z0-9_\])" $text]} {
      return 1
    }
  }
  return 0
}

# Technology LEF
# Top-level LAYER, VIA and VIARULE blocks go whole when they name a removed layer.
set output {}
set block {}
set block_name {}
foreach line [split [read_text $platform/lef/asap7_tech_1x_201209.lef] "\n"] {
  if {$block_name eq {} && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
    set block_name $name
    set block [list $line]
    continue
  }
  if {$block_name ne {}} {
    lappend block $line
    if {[regexp "^END\\s+[string map {. \\.} $block_name]\\s*\$" $line]} {
      if {![names_removed [join $block "\n"]]} {
        lappend output {*}$block
      }
      set block_name {}
    }
    continue
  }
  lappend output $line
}
write_text $kit/asap7_tech_1x_201209.lef [join $output "\n"]

# KLayout technology
# The layer map loses the removed layers' entries, and connectivity loses each line naming one.
set output {}
foreach line [split [read_text $platform/KLayout/asap7.lyt] "\n"] {
  if {[regexp {^(\s*<layer-map>layer_map\()(.*)(\)</layer-map>.*)$} $line -> head entries tail]} {
    set kept {}
    foreach entry [split $entries {;}] {
      regexp {^'([A-Za-z0-9]+)} $entry -> layer
      if {[lsearch -exact $removed $layer] < 0} {
        lappend kept $entry
      }
    }
    lappend output "$head[join $kept {;}]$tail"
    continue
  }
  if {[regexp {<connection>|<symbols>} $line] && [names_removed $line]} {
    continue
  }
  lappend output $line
}
write_text $kit/asap7.lyt [join $output "\n"]

# KLayout layer properties
set output {}
set block {}
set inside 0
foreach line [split [read_text $platform/KLayout/asap7.lyp] "\n"] {
  if {[regexp {^\s*<properties>\s*$} $line]} {
    set inside 1
    set block [list $line]
    continue
  }
  if {$inside} {
    lappend block $line
    if {[regexp {^\s*</properties>\s*$} $line]} {
      set name {}
      regexp {<name>([^<]*)</name>} [join $block "\n"] -> name
      if {![names_removed $name]} {
        lappend output {*}$block
      }
      set inside 0
    }
    continue
  }
  lappend output $line
}
write_text $kit/asap7.lyp [join $output "\n"]

# Layer RC and routing tracks
foreach file {setRC.tcl openRoad/make_tracks.tcl} {
  set output {}
  foreach line [split [read_text $platform/$file] "\n"] {
    if {![names_removed $line]} {
      lappend output $line
    }
  }
  write_text $kit/[file tail $file] [join $output "\n"]
}

# Extraction rules
# The rules number their layers and hold no names. OpenRCX needs a table for every level up to the
# file's LayerCount and crashes in calcMinMaxRC when the M8 and M9 tables are taken out, while the
# whole file reads and extracts on the seven-metal stack, whose levels above M7 carry no wire. So the
# copy is unchanged.
file copy -force $platform/rcx_patterns.rules $kit/rcx_patterns.rules

puts "stack: seven-metal technology LEF, KLayout files, RC and tracks, and the extraction rules, in $kit"
