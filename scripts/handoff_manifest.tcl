# Manifest of the hand-off folder: every file, what made it, at which commit, and what it is for

foreach name {HANDOFF_DIR MADE_DIR LAYOUT_COMMIT DATABASES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set folder $::env(HANDOFF_DIR)
set made $::env(MADE_DIR)

# File name patterns, each with the command that makes such a file and its
# use; MODE and CORNER come from the file name
set entries {
  gds/bassoon_tcb.gds
  "scripts/merge_gds.py in KLayout's Python, from the top's and the partition's final GDS"
  "layout of the whole block: the top with u_port_0 to u_port_7 merged from the partition's GDS, and the 32 RAMs as the kit's empty cells"

  gds/tcb_port.gds
  "the flow's GDS step of the partition, copied"
  "layout of the partition, the same cell that the top's GDS holds"

  lef/bassoon_tcb.lef
  "write_abstract_lef -bloat_occupied_layers in flow/bassoon_tcb/abstract.tcl, on the top's final database"
  "abstract of the block for the chip: outline, signal pins, the VDD and VSS pins with the M7 straps, and M1 to M7 blocked"

  lef/tcb_port.lef
  "write_abstract_lef -bloat_occupied_layers in flow/tcb_port/views.tcl (make views-tcb_port), on the partition's final database"
  "abstract of the partition, as the top was placed and routed with it: outline, pins on M5, the M5 straps as supply pins, M1 to M5 blocked"

  lib/bassoon_tcb_MODE_CORNER.lib
  "write_timing_model in flow/bassoon_tcb/views.tcl, in a session with the CORNER corner alone, from flat timing of the final netlists and SPEFs of the top and of the partition in its eight instances, with the MODE constraints without drivers"
  "timing of the block as one cell in MODE at the CORNER corner"

  lib/tcb_port_func_CORNER.lib
  "write_timing_model in flow/tcb_port/views.tcl (make views-tcb_port), in a session with the CORNER corner alone, from the partition's final database and SPEF and the func constraints without drivers"
  "timing of the partition as one cell in func at the CORNER corner, the view that the top was built with"

  lib/tcb_port_shift_CORNER.lib
  "write_timing_model in flow/tcb_port/views.tcl, in a session with the CORNER corner alone, from the partition's final database and SPEF and the shift constraints without drivers"
  "timing of the partition as one cell in shift at the CORNER corner"

  netlist/bassoon_tcb.v
  "the flow's final report of the top, copied"
  "gate-level netlist of the top with scan, u_port_0 to u_port_7 as instances of tcb_port"

  netlist/tcb_port.v
  "the flow's final report of the partition, copied"
  "gate-level netlist of the partition with scan"

  spef/bassoon_tcb.spef
  "the flow's extraction of the top's final database, copied"
  "parasitics of the top's own nets. The extraction rules have one corner, so this one file serves the slow, typical and fast corners."

  spef/tcb_port.spef
  "the flow's extraction of the partition's final database, copied"
  "parasitics of the partition, for each of its eight instances. The extraction rules have one corner, so this one file serves every corner."

  sdc/LEVEL.MODE.sdc
  "constraints/LEVEL.MODE.sdc, copied"
  "constraints of LEVEL in MODE, as signed off. They source the sign-off command's sdc.tcl for at_mean_arrival."

  checks/view_timing_LEVEL.txt
  "scripts/view_timing.tcl, flat timing of the final netlists and SPEFs against the views in a session of their own (make view-timing-LEVEL)"
  "Liberty views of LEVEL against flat timing, port group by port group, in both modes at the slow and fast corners"

  checks/lef_pins_LEVEL.txt
  "scripts/lef_pins.tcl on the final DEF and the abstract (make lef-pins-LEVEL)"
  "the abstract of LEVEL against its DEF: outline, pin names, directions, layers, edges and shapes, and the pins by edge and layer"

  checks/gds_merge.txt
  "scripts/merge_gds.py, beside the merged GDS"
  "the merge: partition instances, and the partition in the top's GDS against its own"

  reports/gray_report_bassoon_tcb/summary.txt
  "scripts/gray_report.tcl (make gray-report-bassoon_tcb), flat timing of the final netlists and SPEFs"
  "longest bit and spread of every Gray pointer bus at the slow and fast corners, against 800 ps and 250 ps"

  reports/gray_report_bassoon_tcb/gray_bits.txt
  "scripts/gray_report.tcl (make gray-report-bassoon_tcb)"
  "delay of every Gray pointer bit to its first synchronizer stage"

  reports/clock_report_bassoon_tcb/summary.txt
  "scripts/clock_report.tcl (make clock-report-bassoon_tcb), flat timing of the final netlists and SPEFs"
  "insertion delay and skew of every clock at the slow and fast corners"

  reports/idle_power_LEVEL/summary.txt
  "scripts/idle_power.tcl (make idle-power-LEVEL) on the testbench's idle and workload runs of the final netlists (make activity-LEVEL)"
  "standard-cell power of LEVEL in idle and at full load, at the typical corner with the SPEFs, its largest idle items and its idle share by category against the budget"

  reports/idle_power_LEVEL/breakdown.txt
  "scripts/idle_power.tcl (make idle-power-LEVEL), beside its summary"
  "idle and full-load power of LEVEL by unit and group, with leakage apart"

  reports/idle_power_LEVEL/*
  "scripts/idle_power.tcl (make idle-power-LEVEL), taken as written"
  "a report of the power check of LEVEL"
}

proc match_entry {path} {
  foreach {pattern command use} $::entries {
    set glob [string map {MODE * CORNER * LEVEL *} $pattern]
    if {![string match $glob $path]} {
      continue
    }
    set fields {}
    set regex "^[string map {. \\. * .* MODE (func|shift) CORNER (slow|typical|fast) LEVEL (bassoon_tcb|tcb_port)} $pattern]\$"
    set names [regexp -all -inline {MODE|CORNER|LEVEL} $pattern]
    set values [lrange [regexp -inline $regex $path] 1 end]
    if {[llength $values] != [llength $names]} {
      continue
    }
    set map {}
    foreach name $names value $values {
      lappend map $name $value
    }
    return [list [string map $map $command] [string map $map $use]]
  }
  return {}
}

set files {}
foreach path [exec find $folder -type f ! -name MANIFEST.txt] {
  lappend files [string range $path [string length $folder]+1 end]
}
set files [lsort $files]
if {![llength $files]} {
  error "$folder holds no files"
}

set stream [open $folder/MANIFEST.txt w]
puts $stream "Bassoon-TCB hand-off"
puts $stream ""
puts $stream "Written by scripts/handoff_manifest.tcl for make handoff. The layouts come from the"
puts $stream "final results below, built from the files of commit $::env(LAYOUT_COMMIT)."
puts $stream ""
foreach database $::env(DATABASES) {
  if {![file readable $database]} {
    error "database $database can't be read"
  }
  puts $stream [format "  %s  %s" [lindex [exec sha256sum $database] 0] $database]
}
puts $stream ""

set unlisted {}
foreach path $files {
  set entry [match_entry $path]
  if {![llength $entry]} {
    lappend unlisted $path
    continue
  }
  set note $made/[string map {/ %} $path]
  if {![file readable $note]} {
    error "$path has no note of the commit that made it"
  }
  set commit [string trim [exec cat $note]]
  if {$commit eq ""} {
    error "$path: the commit that made it is unknown"
  }
  lassign $entry command use
  puts $stream $path
  puts $stream "  for      $use"
  puts $stream "  made by  $command"
  puts $stream "  commit   $commit"
  puts $stream "  sha256   [lindex [exec sha256sum $folder/$path] 0], [file size $folder/$path] bytes"
  puts $stream ""
}
close $stream
if {[llength $unlisted]} {
  file delete $folder/MANIFEST.txt
  error "no manifest entry for [join $unlisted {, }]"
}
puts "Manifest: [llength $files] files"
