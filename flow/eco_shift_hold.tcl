# ============================================================================
# eco_shift_hold.tcl : shift-mode hold repair on the routed database
# ============================================================================

# The flow times the chains with scan_mode at 0, so clock_mux passes tck and
# the paths into the TAP data registers are never seen as shift paths on
# clk. Those few paths are repaired here, on the routed database, in the
# shift mode's own constraints at both corners.
foreach var {QME_ECO_SOURCE QME_ROOT} {
  if {![info exists ::env($var)]} { error "eco: $var is not set" }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(QME_ECO_SOURCE)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# ----------------------------------------------------------------------------
# Shift mode against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(QME_ROOT)/flow/sdc/shift.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -min
report_tns -min

# ----------------------------------------------------------------------------
# Hold repair and incremental routing
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
repair_timing -hold -hold_margin 10 -verbose

# New and resized cells are legalized around the others, which stay put.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets whose pins changed lose their wires and are routed again.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -save_guide_updates -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -min
report_tns -min

# ----------------------------------------------------------------------------
# Fill and save as the fill stage of this variant
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
