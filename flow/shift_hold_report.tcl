# ============================================================================
# shift_hold_report.tcl : shift-path hold on the final database
# ============================================================================

foreach var {QME_TIMING_DB QME_TIMING_SPEF QME_SHIFT_MARGIN CORNERS} {
  if {![info exists ::env($var)] || $::env($var) eq ""} { error "shift_hold_report: $var is not set" }
}
if {[llength $::env(CORNERS)] != 1} { error "shift_hold_report: CORNERS must name one corner" }
source $::env(QME_ROOT)/flow/shift_procs.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $::env(CORNERS)]_LIB_FILES) { read_liberty $lib }
read_db $::env(QME_TIMING_DB)
read_spef $::env(QME_TIMING_SPEF)

# The shift SDC as signed off, with scan_en held
set ::env(QME_SCAN_EN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(QME_ROOT)/flow/sdc/shift.sdc
set_propagated_clock [all_clocks]

set ends [shift_path_ends $::env(QME_SHIFT_MARGIN)]
foreach end $ends {
  lassign $end pin slack start
  puts [format "shift_hold_report: %7.2f ps  %s  from %s" $slack $pin $start]
}
puts "shift_hold_report: [llength $ends] shift-path endpoints under $::env(QME_SHIFT_MARGIN) ps at $::env(CORNERS)"
