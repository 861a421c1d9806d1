# Pins and outline of a level's LEF abstract against its routed DEF

foreach name {CHECK_LEVEL CHECK_LEFS CHECK_DEF CHECK_ABSTRACT REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(CHECK_ABSTRACT)] {
  if {![file readable $file]} {
    error "$file can't be read"
  }
}
set level $::env(CHECK_LEVEL)

set out $::env(REPORT_DIR)
file mkdir $out
set summary [open $out/summary.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(CHECK_DEF) holds [$block getName], not $level"
}
read_lef $::env(CHECK_ABSTRACT)
set master [$db findMaster $level]
if {$master eq "NULL"} {
  error "$::env(CHECK_ABSTRACT) has no macro $level"
}

if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
  source $::env(CHECK_FAULTS)
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set width [$die dx]
set height [$die dy]

# Edges that a pin's shapes touch, and its shapes as "layer x1 y1 x2 y2"
# from the die's lower left corner
proc pin_edges {shapes} {
  global width height
  set edges {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$x1 <= 0} { lappend edges west }
    if {$x2 >= $width} { lappend edges east }
    if {$y1 <= 0} { lappend edges south }
    if {$y2 >= $height} { lappend edges north }
  }
  set edges [lsort -unique $edges]
  return [expr {[llength $edges] ? $edges : "inside"}]
}

proc box_shape {box x0 y0} {
  list [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
    [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]
}

set def_pins [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [box_shape $box $die_x $die_y]
    }
  }
  dict set def_pins [$bterm getName] [list [$bterm getIoType] [lsort -unique $shapes]]
}

set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [box_shape $box 0 0]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [lsort -unique $shapes]]
}

say [format "%-32s  %18s  %18s  %s" figure DEF LEF verdict]
set misses 0
proc judge {what def lef} {
  set verdict [expr {$def eq $lef ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr ::misses
  }
  say [format "%-32s  %18s  %18s  %s" $what $def $lef $verdict]
}

# Outline
judge "width (um)" [format %.3f [expr {double($width) / $dbu}]] [format %.3f [expr {double([$master getWidth]) / $dbu}]]
judge "height (um)" [format %.3f [expr {double($height) / $dbu}]] [format %.3f [expr {double([$master getHeight]) / $dbu}]]

# Pins by name, then each pin's direction, layers, edges and shapes
set def_names [lsort [dict keys $def_pins]]
set lef_names [lsort [dict keys $lef_pins]]
judge "pins" [llength $def_names] [llength $lef_names]
set details [open $out/pin_differences.txt w]
set counts [dict create name 0 direction 0 layers 0 edges 0 shapes 0]
foreach name [lsort -unique [concat $def_names $lef_names]] {
  if {![dict exists $lef_pins $name] || ![dict exists $def_pins $name]} {
    dict incr counts name
    puts $details "$name: only in the [expr {[dict exists $def_pins $name] ? "DEF" : "LEF"}]"
    continue
  }
  lassign [dict get $def_pins $name] def_direction def_shapes
  lassign [dict get $lef_pins $name] lef_direction lef_shapes
  if {$def_direction ne $lef_direction} {
    dict incr counts direction
    puts $details "$name: direction $def_direction in the DEF, $lef_direction in the LEF"
  }
  set def_layers [lsort -unique [lmap shape $def_shapes {lindex $shape 0}]]
  set lef_layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
  if {$def_layers ne $lef_layers} {
    dict incr counts layers
    puts $details "$name: layers $def_layers in the DEF, $lef_layers in the LEF"
  }
  set def_edges [pin_edges $def_shapes]
  set lef_edges [pin_edges $lef_shapes]
  if {$def_edges ne $lef_edges} {
    dict incr counts edges
    puts $details "$name: edges $def_edges in the DEF, $lef_edges in the LEF"
  }
  if {$def_shapes ne $lef_shapes} {
    dict incr counts shapes
    puts $details "$name: [llength $def_shapes] shapes in the DEF and [llength $lef_shapes] in the LEF, not the same"
  }
}
close $details
say [format "%-32s  %18s  %18s  %s" difference found allowed verdict]
foreach {count label} {name "pins in one view only" direction "pins of another direction"
  layers "pins on other layers" edges "pins on other edges" shapes "pins with other shapes"} {
  set found [dict get $counts $count]
  if {$found} {
    incr misses
  }
  say [format "%-32s  %18d  %18d  %s" $label $found 0 [expr {$found ? "FAIL" : "PASS"}]]
}

# Pins by edge and layer, as the DEF places them
set placement [dict create]
dict for {name pin} $def_pins {
  lassign $pin direction shapes
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  dict lappend placement "[join [pin_edges $shapes] +] [join $layers +]" $name
}
set stream [open $out/pin_edges.txt w]
dict for {place names} $placement {
  puts $stream [format "%-24s  %5d  %s" $place [llength $names] [lrange [lsort -dictionary $names] 0 3]]
}
close $stream

if {![llength $def_names]} {
  say "lef pins: FAIL, the DEF has no pins"
  close $summary
  exit 1
}
if {$misses} {
  say "lef pins $level: FAIL, $misses figures differ (pin_differences.txt lists them)"
  close $summary
  exit 1
}
say "lef pins $level: PASS, [llength $def_names] pins and the outline agree"
close $summary
