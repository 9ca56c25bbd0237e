# ============================================================================
# eco_hold.tcl : hold repair on the routed database, every mode
# ============================================================================

foreach var {QME_ECO_SOURCE QME_ROOT} {
  if {![info exists ::env($var)]} { error "eco: $var is not set" }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(QME_ECO_SOURCE)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# ----------------------------------------------------------------------------
# Flow constraints against the built tree, extracted
# ----------------------------------------------------------------------------
# The flow's constraints leave scan_en free, so they time the functional and
# BIST paths and the shift paths between scan flops on one clk.
set ::clock_tree_built 1
read_sdc $::env(QME_ECO_SOURCE)/5_route.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

# With scan_mode at 0 clock_mux passes tck, so the paths into the TAP data
# registers are timed on clk only with the shift mode's case values.
proc shift_case_values {on} {
  if {$on} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 0 [get_ports jtag_trst_n]
  } else {
    set_case_analysis 0 [get_ports scan_mode]
    unset_case_analysis [get_ports jtag_trst_n]
  }
}

proc report_mode {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
report_mode "before repair, flow constraints"

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The routing layers and their adjustments are the flow's, as at global route.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

shift_case_values 1
report_mode "before repair, shift case values"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
shift_case_values 0

# ----------------------------------------------------------------------------
# Placement of new and resized cells, incremental routing
# ----------------------------------------------------------------------------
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
# r08 stopped here with GRT-0116 on the unchanged routed database. The few
# new nets are left to the detailed router, which sees the real wires.
global_route -end_incremental -allow_congestion -congestion_iterations 30
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -save_guide_updates -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_mode "after repair, flow constraints"
shift_case_values 1
report_mode "after repair, shift case values"
shift_case_values 0

# ----------------------------------------------------------------------------
# Fill and save as the fill stage of this variant
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
