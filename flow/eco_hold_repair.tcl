# ============================================================================
# eco_hold_repair.tcl : hold buffers on the swapped routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(QME_ROOT)/flow/eco_procs.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(LAYER_PARASITICS_FILE)

# The extracted wires of the analysis session, so that this database is
# written without passing through the extractor.
read_functional_view $::env(QME_ECO_SPEF)
report_mode "hold session, functional"
report_shift "hold session, shift case values"

# ----------------------------------------------------------------------------
# Hold repair in the functional view and with the shift case values
# ----------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }

repair_timing -hold -hold_margin $::env(QME_ECO_HOLD_MARGIN) -verbose
shift_case_values 1
repair_timing -hold -hold_margin $::env(QME_ECO_HOLD_MARGIN) -verbose
shift_case_values 0

# ----------------------------------------------------------------------------
# Legalization and incremental routing
# ----------------------------------------------------------------------------
# New and resized cells are legalized around the others, which stay put.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster]} {
    lappend changed $inst
  } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] cells added or resized for hold"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets whose pins changed lose their wires and are routed again. r08 stopped
# with GRT-0116 on the unchanged routed database, so the new nets are left to
# the detailed router, which sees the real wires.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations 30
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -save_guide_updates -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
