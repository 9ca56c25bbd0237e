# ============================================================================
# views.tcl : one corner's timing view and the abstract LEF of the final
#             database
# ============================================================================
# Run once for each corner, in a session of its own (CORNERS holds one
# corner), because with both corners loaded the fast view takes the slow
# clock-to-output delays.
#
# The view is written from the final SDC without its set_driving_cell lines:
# write_timing_model counts a port's driving cell into every arc from that
# port, the clock port's included, so a parent that drives the block with a
# cell of its own would count that delay twice and read hold too optimistic.

if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] != 1} {
  error "views: CORNERS must name one corner"
}
set corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/load.tcl

set in [open $::env(RESULTS_DIR)/6_final.sdc]
set out [open $::env(RESULTS_DIR)/6_final_view.sdc w]
set dropped 0
while {[gets $in line] >= 0} {
  if {[string match "set_driving_cell *" $line]} { incr dropped; continue }
  puts $out $line
}
close $in
close $out
if {$dropped == 0} { error "views: no set_driving_cell line in 6_final.sdc; its format has changed" }
puts "views: $dropped set_driving_cell lines left out of the view's SDC"

load_design 6_final.odb 6_final_view.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
