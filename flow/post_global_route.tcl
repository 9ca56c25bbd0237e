# ============================================================================
# post_global_route.tcl : delay cells on shift paths and macro inputs
# ============================================================================

source $::env(QME_ROOT)/flow/shift_procs.tcl

# A delay cell in front of a scan input, scan enable or lockup latch costs no
# function, so shift paths are held to a wider hold margin than the
# functional ones. They take their cells here, where the detailed router
# still routes every net, and not on the routed database.
set scan_margin $::env(QME_SCAN_HOLD_MARGIN)
set delay_master [[ord::get_db] findMaster $::env(QME_SCAN_DELAY_CELL)]
if {$delay_master eq "NULL"} {
  error "post_global_route: no cell $::env(QME_SCAN_DELAY_CELL)"
}

# Macro inputs take the same cells, with their own margin and setup floor
# (flow/config.mk gives the reasons).
set macro_margin $::env(QME_MACRO_HOLD_MARGIN)
set macro_setup_floor $::env(QME_MACRO_HOLD_SETUP_FLOOR)

# insert_buffer had not placed r13's 2,785 cells after ten minutes, so the
# cells are made in the database at their pins, and the detailed placer
# legalizes them.
proc insert_delay_cell_at {master pin name} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set inst [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
  $iterm connect $delayed
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

estimate_parasitics -global_routing
shift_case_values 1
puts "post_global_route: shift case values, before the delay cells"
report_worst_slack -min
shift_case_values 0

# Each round's cells are legalized and their nets routed before the next
# round reads the paths, so that it sees them with wires.
set delays 0
for {set round 0} {$round < 3} {incr round} {
  global_route -start_incremental
  # Both lists are read before any cell goes in, since timing is stale after.
  set shift_pins [scan_hold_pins $scan_margin]
  set macro_pins [macro_hold_pins $macro_margin $macro_setup_floor]
  set added [delay_round shift $shift_pins $round scan_hold_delay [list insert_delay_cell_at $delay_master]]
  incr added [delay_round macro $macro_pins $round macro_hold_delay [list insert_delay_cell_at $delay_master]]
  incr delays $added
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_delay_$round.rpt
  estimate_parasitics -global_routing
  if {$added == 0} { break }
}
puts "post_global_route: $delays delay cells on shift paths and macro inputs"
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide

# ----------------------------------------------------------------------------
# Figures after the delay cells
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set remaining [scan_hold_pins $scan_margin]
puts "post_global_route: [llength $remaining] shift-path endpoints still under [format %.1f $scan_margin] ps"
puts "post_global_route: functional"
report_worst_slack -max
report_worst_slack -min
report_tns
shift_case_values 1
puts "post_global_route: shift case values"
report_worst_slack -min
shift_case_values 0
