# ============================================================================
# views.tcl : timing model and abstract of the block
# ============================================================================
# Run once for each corner, in a session of its own (CORNERS holds one
# corner), because with both corners loaded the fast view takes the slow
# clock-to-output delays. scripts/views_liberty.py and scripts/views_lef.py
# then write the hand-off views from what this session and
# flow/views_arcs.tcl leave.

if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] != 1} {
  error "views: CORNERS must name one corner"
}
set corner $::env(CORNERS)
set stem $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
source $::env(SCRIPTS_DIR)/load.tcl

# ----------------------------------------------------------------------------
# View SDC
# ----------------------------------------------------------------------------
# The set_driving_cell lines are left out, because write_timing_model counts
# a port's driving cell into every arc from that port, the clock port's
# included, and a parent that drives the block with a cell of its own would
# count that delay twice and read hold too optimistic.
#
# The port budgets are left out too. The model never reads them, and
# flow/views_arcs.tcl and flow/views_timing.tcl set their own, which a
# -reference_pin budget would outlast, because unset_input_delay on such a
# budget crashes the timer.
set in [open $::env(RESULTS_DIR)/6_final.sdc]
set out [open $::env(RESULTS_DIR)/6_final_view.sdc w]
set dropped [dict create set_driving_cell 0 set_input_delay 0 set_output_delay 0]
while {[gets $in line] >= 0} {
  set command [lindex [split $line] 0]
  if {[dict exists $dropped $command]} { dict incr dropped $command; continue }
  puts $out $line
}
close $in
close $out
dict for {command count} $dropped {
  if {$count == 0} { error "views: no $command line in 6_final.sdc; its format has changed" }
  puts "views: $count $command lines left out of the view's SDC"
}

load_design 6_final.odb 6_final_view.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Model and abstract as the tools write them
# ----------------------------------------------------------------------------
# write_timing_model sets the SDC's derates aside and gives each output its
# late delay only. flow/views_arcs.tcl times every arc in a session of its
# own, because after write_timing_model the timer loses the SDC's port loads
# (lnk_valid[0] then arrived 12 ps early at SS).
write_timing_model -scene $corner ${stem}_${corner}_model.lib
write_abstract_lef -bloat_occupied_layers ${stem}_abstract.lef
