# ============================================================================
# post_cts.tcl : macro clocks, constraints and repair after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Leaves of the register tree
# ----------------------------------------------------------------------------
# A leaf is a net of the tree builder's buffers that clocks registers and
# leads back through buffers alone to the sink's own root net, so the tck
# tree is never chosen.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::qme_leaves {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_*" [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    set registers {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$sink isInputSignal] && [$master isSequential] && ![string match "ICG*" [$master getName]]} {
        lappend registers [$sink getInst]
      }
    }
    if {[llength $registers]} { lappend ::qme_leaves [list $net [tree_root $net] $registers] }
  }
}

proc nearest_leaf {root px py} {
  set best ""
  set best_distance 1e18
  foreach leaf $::qme_leaves {
    lassign $leaf net leaf_root registers
    if {$leaf_root ne $root} { continue }
    foreach register $registers {
      set box [$register getBBox]
      set distance [expr {abs([$box xMin] - $px) + abs([$box yMin] - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  if {$best eq ""} { error "no register leaf of $root found near ($px, $py)" }
  return [list $best $best_distance]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A setting of flow/config.mk, which must be given.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "post_cts: $name is not set" }
  return $::env($name)
}

# A new clock buffer and the net that it drives, at a location.
proc clock_driver {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# One leaf buffer below each gate, at the centre of its flops. Driven by the
# gate itself, 12 to 18 flops over up to 44 um had clock slews up to 107 ps
# at TT in trial g1, against the 60 ps limit.
#
# Flops of neighbouring slots lie interleaved, so one gate's flops can spread
# over 40 um. Where their box is more than QME_GATE_LEAF_SPAN um around (half
# perimeter), they are split at the median of its longer side between two
# leaf buffers, each at the centre of its half. In r20, 18 flops over 43 um
# behind one leaf gave 72.6 ps of clock slew at TT once routed, against 34 ps
# estimated from placement.
set ::qme_gate_leaf_master [setting QME_GATE_LEAF_BUFFER]
set ::qme_gate_leaf_span [setting QME_GATE_LEAF_SPAN]
proc leaf_for {gated sinks} {
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [iterm_center $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set leaf [clock_driver gate_leaf_[incr ::qme_gate_leaves] $::qme_gate_leaf_master \
    [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect [[$leaf findITerm Y] getNet]
  }
  [$leaf findITerm A] connect $gated
}

proc insert_gate_leaf {gate} {
  set gated [[$gate findITerm GCLK] getNet]
  set placed {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lappend placed [list $iterm {*}[iterm_center $iterm]]
  }
  set xs [lmap entry $placed { lindex $entry 1 }]
  set ys [lmap entry $placed { lindex $entry 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$width + $height <= $::qme_gate_leaf_span * $dbu} {
    leaf_for $gated [lmap entry $placed { lindex $entry 0 }]
    return
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap entry [lsort -integer -index $axis $placed] { lindex $entry 0 }]
  set half [expr {([llength $sorted] + 1) / 2}]
  leaf_for $gated [lrange $sorted 0 [expr {$half - 1}]]
  leaf_for $gated [lrange $sorted $half end]
  incr ::qme_split_gates
}
set ::qme_split_gates 0
set ::qme_gate_leaves 0

# ----------------------------------------------------------------------------
# Clock gates in groups, each group behind a buffer of its own
# ----------------------------------------------------------------------------
# Below a gate stands its leaf buffer alone. Gates that lie together, up to QME_GATE_GROUP_SIZE within QME_GATE_GROUP_UM, share
# one buffer at their centre, which the tap search below hangs on the tree.
set group_size [setting QME_GATE_GROUP_SIZE]
set group_um [setting QME_GATE_GROUP_UM]
set gate_master [setting QME_GATE_DRIVER]
set pending {}
foreach entry $::qme_gate_clocks {
  lassign $entry inst root
  lassign [iterm_center [$inst findITerm GCLK]] x y
  lappend pending [list $inst $x $y $root]
}
set pending [lsort -integer -index 1 $pending]
set ::qme_hangs {}
set groups 0
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] seed sx sy root
  set members {}
  set rest {}
  foreach entry $pending {
    lassign $entry inst x y
    if {[llength $members] < $group_size && abs($x - $sx) + abs($y - $sy) <= $group_um * $dbu} {
      lappend members $entry
    } else {
      lappend rest $entry
    }
  }
  set pending $rest
  set cx 0
  set cy 0
  foreach entry $members {
    set cx [expr {$cx + [lindex $entry 1]}]
    set cy [expr {$cy + [lindex $entry 2]}]
  }
  set cx [expr {$cx / [llength $members]}]
  set cy [expr {$cy / [llength $members]}]
  set buffer [clock_driver gate_[incr groups] $gate_master $cx $cy]
  set flops {}
  foreach entry $members {
    set inst [lindex $entry 0]
    [$inst findITerm CLK] connect [[$buffer findITerm Y] getNet]
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isInputSignal]} { lappend flops "[[$sink getInst] getName]/[[$sink getMTerm] getName]" }
    }
    insert_gate_leaf $inst
  }
  lappend ::qme_hangs [list $buffer $root $flops 0]
}
puts "post_cts: [llength $::qme_gate_clocks] clock gates in $groups groups, $::qme_gate_leaves leaf buffers below them, $::qme_split_gates gates split"

# ----------------------------------------------------------------------------
# Macro clock pins through a buffer at the pin
# ----------------------------------------------------------------------------
# Each macro gets a buffer of its own just outside its edge beside its
# clock pin, hung on the tree by the tap search below so that the macro is
# clocked QME_MACRO_EARLY ps ahead of the registers' mean.
set macro_master [setting QME_MACRO_CLOCK_BUFFER]
set macro_early [setting QME_MACRO_EARLY]
foreach entry $::qme_macro_clocks {
  lassign $entry inst root
  set iterm [$inst findITerm clk]
  lassign [iterm_center $iterm] px py
  set box [$inst getBBox]
  set width [[[ord::get_db] findMaster $macro_master] getWidth]
  if {$px - [$box xMin] < [$box xMax] - $px} {
    set x [expr {[$box xMin] - $width - $dbu}]
  } else {
    set x [expr {[$box xMax] + $dbu}]
  }
  set buffer [clock_driver macro_[string map {/ _} [$inst getName]] $macro_master $x $py]
  $iterm connect [[$buffer findITerm Y] getNet]
  lappend ::qme_hangs [list $buffer $root [list "[$inst getName]/clk"] $macro_early]
}

# ----------------------------------------------------------------------------
# Tap search
# ----------------------------------------------------------------------------
# Each new buffer is hung on a net of the path from its nearest leaf to the
# root, the one whose arrival lets its sinks meet the registers' mean
# arrival, less its early offset. It starts QME_TAP_LEVELS above the leaf;
# then the delay from its tap to its sinks is measured and the tap chosen
# again from it, for QME_TAP_ROUNDS rounds.
set rounds [setting QME_TAP_ROUNDS]
set tap_levels [setting QME_TAP_LEVELS]
set ::clock_tree_built 1
read_sdc $::env(QME_SDC)
set_propagated_clock [all_clocks]

proc pin_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "post_cts: no pin $name" }
  return [get_property $pin arrival_max_rise]
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0.0 }
  return [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

# The nets from a leaf up to the tree's first buffer.
proc ancestors {leaf} {
  set nets [list $leaf]
  set net $leaf
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "clkbuf_*" [[$driver getInst] getName]]} { break }
    set net [[[$driver getInst] findITerm A] getNet]
    if {[$net getFirstOutput] eq "NULL"} { break }
    lappend nets $net
  }
  return $nets
}

proc registers_mean {} {
  set sum 0.0
  set count 0
  foreach leaf_entry $::qme_leaves {
    foreach register [lindex $leaf_entry 2] {
      if {[$register findITerm CLK] eq "NULL"} { continue }
      set sum [expr {$sum + [pin_arrival "[$register getName]/CLK"]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# A new buffer never hangs on a tree net itself, whose other loads would
# slow with it, but on a copy of the net's driver beside it, driven from the
# same input: the tree sees one more input pin, and the wire to the new
# buffer stays on the copy's own net. Up to QME_TAP_SHARE buffers that
# choose the same net share a copy.
set ::qme_clones {}
set ::qme_clone_loads [setting QME_TAP_SHARE]
proc clone_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  return $loads
}
proc tap_clone {net} {
  set name [$net getName]
  if {[dict exists $::qme_clones $name]} {
    foreach clone_net [dict get $::qme_clones $name] {
      if {[clone_loads $clone_net] < $::qme_clone_loads} { return $clone_net }
    }
  }
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set index [incr ::qme_clone_count]
  set clone [odb::dbInst_create $block [$driver getMaster] clkbuf_tap_$index]
  set clone_net [odb::dbNet_create $block clk_tap_$index]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  $clone setLocation {*}[$driver getLocation]
  $clone setPlacementStatus PLACED
  dict lappend ::qme_clones $name $clone_net
  return $clone_net
}
set ::qme_clone_count 0

proc hang_on {buffer net} {
  set iterm [$buffer findITerm A]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [tap_clone $net]
  dict set ::qme_tap_of [$buffer getName] $net
}

set ::qme_paths {}
set ::qme_tap_of {}
foreach hang $::qme_hangs {
  set buffer [lindex $hang 0]
  lassign [$buffer getLocation] x y
  set chain [ancestors [lindex [nearest_leaf [lindex $hang 1] $x $y] 0]]
  dict set ::qme_paths [$buffer getName] $chain
  hang_on $buffer [lindex $chain [expr {min($tap_levels, [llength $chain] - 1)}]]
}

proc tap_search {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set target [registers_mean]
    set worst 0.0
    set moves {}
    foreach hang $::qme_hangs {
      lassign $hang buffer root sinks early
      set tap [dict get $::qme_tap_of [$buffer getName]]
      set sum 0.0
      foreach sink $sinks { set sum [expr {$sum + [pin_arrival $sink]}] }
      set error [expr {$sum / [llength $sinks] - ($target - $early)}]
      set worst [expr {max($worst, abs($error))}]
      set wanted [expr {[net_arrival $tap] - $error}]
      set best $tap
      set best_cost [expr {abs($error)}]
      foreach net [dict get $::qme_paths [$buffer getName]] {
        set cost [expr {abs([net_arrival $net] - $wanted)}]
        if {$cost < $best_cost} { set best_cost $cost; set best $net }
      }
      if {$best ne $tap} { lappend moves [list $buffer $best] }
    }
    puts [format "post_cts: tap round %d, registers' mean %.1f ps, worst error %.1f ps, %d taps to move" $round $target $worst [llength $moves]]
    if {[llength $moves] == 0 || $round == $rounds - 1} { break }
    foreach entry $moves { hang_on {*}$entry }
  }
}
tap_search $rounds

# ----------------------------------------------------------------------------
# Skew by sizing, level by level from the root
# ----------------------------------------------------------------------------
# The tree builder leaves uneven loads behind (one fanout buffer drove 16
# leaves where others drove 6, 38 ps apart in trial y1). Every buffer and
# clock gate of the clk tree above the leaves is sized one step at a time by
# the mean arrival of the registers below it against the mean of all
# registers: a subtree more than QME_SIZE_PS late takes a stronger cell, one
# as much early a weaker one, and no cell steps back. The levels go from the
# root down, each sized in QME_SIZE_ROUNDS rounds against the levels above it
# as already sized. Leaf buffers keep their size, because sizing them widened
# the spread in trials h4 to h6 and would raise their flops' clock slew.
set size_rounds [setting QME_SIZE_ROUNDS]
set size_ps [setting QME_SIZE_PS]
set ladders [list \
  {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}]

# Register clock pins below a net, through tree buffers and clock gates;
# each tree cell found is filed by its depth below the root.
proc walk_sizable {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match "clkbuf_*" [$inst getName]] || [string match ICG* [$master getName]]} {
      set out [$inst getFirstOutput]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} { continue }
      set below [walk_sizable [$out getNet] [expr {$depth + 1}]]
      if {[llength $below] > 0} {
        set drives_registers 0
        foreach load [[$out getNet] getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential] \
                && ![string match ICG* [[[$load getInst] getMaster] getName]]} { set drives_registers 1 }
        }
        dict lappend ::qme_sizable $depth [list $inst $below $drives_registers]
        lappend found {*}$below
      }
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

proc register_arrivals {pins} {
  set arrival {}
  foreach pin $pins { dict set arrival $pin [pin_arrival $pin] }
  return $arrival
}

proc mean_of {arrival pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [dict get $arrival $pin]}] }
  return [expr {$total / [llength $pins]}]
}

set ::qme_sizable {}
set all_registers [walk_sizable [$block findNet clk] 0]
set levels [lsort -integer [dict keys $::qme_sizable]]
set stepped {}
puts "post_cts: [llength $all_registers] registers below [llength $levels] levels of clock cells to size"
foreach level $levels {
  for {set round 0} {$round < $size_rounds} {incr round} {
    estimate_parasitics -placement
    set arrival [register_arrivals $all_registers]
    set target [mean_of $arrival $all_registers]
    set values [dict values $arrival]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set changed 0
    foreach entry [dict get $::qme_sizable $level] {
      lassign $entry inst registers drives_registers
      if {$drives_registers} { continue }
      set error [expr {[mean_of $arrival $registers] - $target}]
      if {abs($error) < $size_ps} { continue }
      # A cell is never stepped back the way it came, which would oscillate.
      set step [expr {$error > 0 ? 1 : -1}]
      if {[dict exists $stepped [$inst getName]] && [dict get $stepped [$inst getName]] != $step} { continue }
      set master [[$inst getMaster] getName]
      foreach ladder $ladders {
        set index [lsearch $ladder $master]
        if {$index < 0} { continue }
        set next [expr {$index + $step}]
        if {$next >= 0 && $next < [llength $ladder]} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
          dict set stepped [$inst getName] $step
          incr changed
        }
      }
    }
    puts [format "post_cts: sizing level %d round %d, mean %.1f ps, spread %.1f ps, %d of %d cells resized" \
      $level $round $target $spread $changed [llength [dict get $::qme_sizable $level]]]
    if {$changed == 0} { break }
  }
}
estimate_parasitics -placement
set values [dict values [register_arrivals $all_registers]]
puts [format "post_cts: after sizing, spread %.1f ps" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]

# Sizing moves the registers' mean, so the taps are searched again.
tap_search 2

# Copies left without a load are removed.
set kept 0
dict for {name clone_nets} $::qme_clones {
  foreach clone_net $clone_nets {
    if {[clone_loads $clone_net] == 0} {
      odb::dbInst_destroy [[$clone_net getFirstOutput] getInst]
      odb::dbNet_destroy $clone_net
    } else {
      incr kept
    }
  }
}
puts "post_cts: $kept tap copies kept"
foreach hang $::qme_hangs {
  set buffer [lindex $hang 0]
  set tap [dict get $::qme_tap_of [$buffer getName]]
  puts "post_cts: [$buffer getName] on a copy of [$tap getName]'s driver, level [lsearch [dict get $::qme_paths [$buffer getName]] $tap] above its leaf, [llength [lindex $hang 2]] sinks"
}

# ----------------------------------------------------------------------------
# Double spacing on the macro clock nets
# ----------------------------------------------------------------------------
# Every macro's clock pin is at its north end, up to about 145 um of wire
# from its tap copy. In r16 the copy net of map macros 2 and 3 ran up the
# channel between them beside its signal wires: 18.3 of its 25.6 fF were
# coupling, and its wire took 50.7 ps at SS against 31.2 ps estimated, so
# those macros were clocked 18 ps after the registers' mean at FF instead of
# 1 ps ahead. The feed and pin nets of every macro buffer are routed at twice
# the minimum spacing, the usual rule for clock nets.
set clock_rule [odb::dbTechNonDefaultRule_create $block qme_macro_clock]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] == 0} { continue }
  set layer_rule [odb::dbTechLayerRule_create $clock_rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
}
set spaced {}
foreach entry $::qme_macro_clocks {
  set pin_net [[[lindex $entry 0] findITerm clk] getNet]
  set buffer [[$pin_net getFirstOutput] getInst]
  foreach net [list $pin_net [[$buffer findITerm A] getNet]] {
    $net setNonDefaultRule $clock_rule
    dict set spaced [$net getName] 1
  }
}
puts "post_cts: [dict size $spaced] macro clock nets at double spacing"

# The clock mux input joins the root net ahead of the tree's first buffer.
foreach entry $::qme_mux_clocks {
  lassign $entry iterm root
  $iterm connect [$block findNet $root]
  puts "post_cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $root"
}

# A clock tree trial stops here, before repair.
if {[info exists ::env(QME_CTS_TRIAL)] && $::env(QME_CTS_TRIAL)} { return }

# ----------------------------------------------------------------------------
# Constraints again, now against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(QME_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
repair_timing_helper

# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------
# With scan_mode at 0 clock_mux passes tck, so the chain paths into the TAP
# data registers are never timed on clk here. They are repaired with the
# shift mode's case values, which are then set back to the functional ones.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports jtag_trst_n]
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_worst_slack -min
set_case_analysis 0 [get_ports scan_mode]
unset_case_analysis [get_ports jtag_trst_n]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
