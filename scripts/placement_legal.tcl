# Legal placement of a routed level, on the final database
#
# Sign-off's own legality check stops with an internal range error on the
# top, so this one stands in for it until that is mended.

foreach name {CHECK_ODB REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file readable $::env(CHECK_ODB)]} {
  error "$::env(CHECK_ODB) can't be read"
}
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
  source $::env(CHECK_FAULTS)
}

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed == 0} {
  error "[$block getName] has no placed instance"
}

set summary [open $::env(REPORT_DIR)/summary.txt w]
if {[catch {check_placement -verbose} why]} {
  puts $summary "[$block getName]: $placed placed instances, not legal: $why"
  puts $summary "placement legal: FAIL"
  close $summary
  puts "placement legal: FAIL"
  exit 1
}
puts $summary "[$block getName]: $placed placed instances, every one legal"
puts $summary "placement legal: PASS"
close $summary
puts "placement legal: PASS"
