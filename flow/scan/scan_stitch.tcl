# =============================================================================
# scan_stitch.tcl : stitch scan chains by placement
# =============================================================================

set block       [ord::get_db_block]
set db          [ord::get_db]
set dbu         [$block getDbUnitsPerMicron]
set chain_count 16

# -----------------------------------------------------------------------------
# Clock domain of a register
# -----------------------------------------------------------------------------

# Walks from a clock pin through buffers, inverters and clock gates to the
# first other driver. A port gives its own name, a gate (the test clock mux)
# the name of the net that it drives.
proc scan_clock_domain { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return none
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver eq "" } {
      return none
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return [lindex [split [string map {\\ {}} [$net getName]] ./] end]
    }
  }
}

proc scan_output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_[string map {\\ {} . _ / _ \[ _ \] _ $ _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Scan cells and pins
# -----------------------------------------------------------------------------

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^SDFH} [$master getName]] } {
    continue
  }
  if { [$inst getPlacementStatus] eq "NONE" } {
    utl::error FLW 711 "scan stitch: [$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  set x [expr { ($x + [$master getWidth] / 2.0) / $dbu }]
  set y [expr { ($y + [$master getHeight] / 2.0) / $dbu }]
  lappend cells [list $inst $x $y [scan_clock_domain [$inst findITerm CLK]]]
}
set cell_count [llength $cells]
if { $cell_count < $chain_count } {
  utl::error FLW 712 "scan stitch: only $cell_count scan flip-flops, run scan_swap.tcl after floorplan"
}

set pin_x [dict create]
set pin_y [dict create]
set anchor_x 0.0
set anchor_y 0.0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" } {
      utl::error FLW 713 "scan stitch: port $port is missing"
    }
    lassign [$bterm getFirstPinLocation] valid x y
    if { !$valid } {
      utl::error FLW 714 "scan stitch: port $port is not placed"
    }
    dict set pin_x $port [expr { double($x) / $dbu }]
    dict set pin_y $port [expr { double($y) / $dbu }]
    set anchor_x [expr { $anchor_x + double($x) / $dbu / (2 * $chain_count) }]
    set anchor_y [expr { $anchor_y + double($y) / $dbu / (2 * $chain_count) }]
  }
}

# -----------------------------------------------------------------------------
# Chain membership
# -----------------------------------------------------------------------------

# Every cell gets its bearing from the centre of the scan pins (-90 degrees is
# west, 0 south, 90 east) and its distance from there. Chains take equal
# shares of the cells in order of bearing, so that each chain is a narrow
# sector that leaves the pins and comes back.
set domain_counts [dict create]
set polar {}
foreach cell $cells {
  lassign $cell inst x y domain
  set dx [expr { $x - $anchor_x }]
  set dy [expr { $y - $anchor_y }]
  lappend polar [list $inst [expr { atan2($dx, -$dy) }] [expr { hypot($dx, $dy) }] $domain $x $y]
  dict incr domain_counts $domain
}
set main_domain ""
dict for {domain count} $domain_counts {
  if { $main_domain eq "" || $count > [dict get $domain_counts $main_domain] } {
    set main_domain $domain
  }
}

# Registers of the other domains stay together as one block, which starts a
# chain near their mean bearing, so that few chains cross a domain boundary.
set share      [expr { $cell_count / $chain_count }]
set remainder  [expr { $cell_count % $chain_count }]
set boundaries {}
for { set sector 0 } { $sector < $chain_count } { incr sector } {
  lappend boundaries [expr { $sector * $share + min($sector, $remainder) }]
}
set sequence [lsort -real -index 1 [lsearch -exact -all -inline -index 3 $polar $main_domain]]
dict for {domain count} $domain_counts {
  if { $domain eq $main_domain } {
    continue
  }
  set members [lsort -real -index 1 [lsearch -exact -all -inline -index 3 $polar $domain]]
  set bearing 0.0
  foreach member $members {
    set bearing [expr { $bearing + [lindex $member 1] / $count }]
  }
  set position 0
  while { $position < [llength $sequence] && [lindex $sequence $position 1] < $bearing } {
    incr position
  }
  set nearest 0
  foreach boundary $boundaries {
    if { abs($boundary - $position) < abs($nearest - $position) } {
      set nearest $boundary
    }
  }
  set sequence [linsert $sequence $nearest {*}$members]
}

# Chains are numbered by the position of their pins, west to east.
set chain_order {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set x [expr { ([dict get $pin_x scan_in\[$chain\]] + [dict get $pin_x scan_out\[$chain\]]) / 2.0 }]
  lappend chain_order [list $chain $x]
}
set chain_order [lsort -real -index 1 $chain_order]

set start   0
set members [dict create]
for { set sector 0 } { $sector < $chain_count } { incr sector } {
  set length [expr { $share + ($sector < $remainder ? 1 : 0) }]
  set chain  [lindex $chain_order $sector 0]
  dict set members $chain [lrange $sequence $start [expr { $start + $length - 1 }]]
  incr start $length
}

# -----------------------------------------------------------------------------
# Order within a chain
# -----------------------------------------------------------------------------

proc scan_path_length { cells } {
  set length 0.0
  set previous ""
  foreach cell $cells {
    if { $previous ne "" } {
      set length [expr { $length + abs([lindex $cell 4] - [lindex $previous 4]) \
                                 + abs([lindex $cell 5] - [lindex $previous 5]) }]
    }
    set previous $cell
  }
  return $length
}

# One lane of a sector, outward by distance in bands that are swept across
# alternately. The band width with the shortest path is kept.
proc scan_lane_order { cells } {
  set best        [lsort -real -index 2 $cells]
  set best_length [scan_path_length $best]
  foreach band {0.5 1.0 2.0 4.0 8.0} {
    set bands [dict create]
    foreach cell $cells {
      dict lappend bands [expr { int([lindex $cell 2] / $band) }] $cell
    }
    set order {}
    set sweep 0
    foreach key [lsort -integer [dict keys $bands]] {
      if { $sweep % 2 } {
        lappend order {*}[lsort -real -decreasing -index 1 [dict get $bands $key]]
      } else {
        lappend order {*}[lsort -real -index 1 [dict get $bands $key]]
      }
      incr sweep
    }
    set length [scan_path_length $order]
    if { $length < $best_length } {
      set best        $order
      set best_length $length
    }
  }
  return $best
}

# Windowed 2-opt with both ends fixed: a stretch is reversed wherever that
# shortens the path, which removes most crossings left by the sweep.
proc scan_untangle { cells } {
  set count  [llength $cells]
  set window 40
  set xs     [lmap cell $cells { lindex $cell 4 }]
  set ys     [lmap cell $cells { lindex $cell 5 }]
  for { set pass 0 } { $pass < 8 } { incr pass } {
    set improved 0
    for { set i 0 } { $i < $count - 3 } { incr i } {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs $i+1]
      set by [lindex $ys $i+1]
      set last [expr { min($count - 2, $i + $window) }]
      for { set j [expr { $i + 2 }] } { $j <= $last } { incr j } {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs $j+1]
        set dy [lindex $ys $j+1]
        set gain [expr { abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy) \
                       - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy) }]
        if { $gain > 1e-6 } {
          set first  [expr { $i + 1 }]
          set cells  [lreplace $cells $first $j {*}[lreverse [lrange $cells $first $j]]]
          set xs     [lreplace $xs $first $j {*}[lreverse [lrange $xs $first $j]]]
          set ys     [lreplace $ys $first $j {*}[lreverse [lrange $ys $first $j]]]
          set bx     [lindex $xs $first]
          set by     [lindex $ys $first]
          set improved 1
        }
      }
    }
    if { !$improved } {
      break
    }
  }
  return $cells
}

proc scan_distance { cell x y } {
  return [expr { abs([lindex $cell 4] - $x) + abs([lindex $cell 5] - $y) }]
}

# The other domains' registers lead the chain, then the main domain goes out
# along one half of the sector and comes back along the other.
set orders [dict create]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_x  [dict get $pin_x scan_in\[$chain\]]
  set in_y  [dict get $pin_y scan_in\[$chain\]]
  set out_x [dict get $pin_x scan_out\[$chain\]]
  set out_y [dict get $pin_y scan_out\[$chain\]]

  set lead {}
  set main {}
  foreach cell [dict get $members $chain] {
    if { [lindex $cell 3] eq $main_domain } {
      lappend main $cell
    } else {
      lappend lead $cell
    }
  }
  set lead_order {}
  foreach domain [lsort -unique [lmap cell $lead { lindex $cell 3 }]] {
    lappend lead_order {*}[scan_untangle [scan_lane_order [lsearch -exact -all -inline -index 3 $lead $domain]]]
  }

  set main  [lsort -real -index 1 $main]
  set half  [expr { [llength $main] / 2 }]
  set west  [scan_lane_order [lrange $main 0 [expr { $half - 1 }]]]
  set east  [scan_lane_order [lrange $main $half end]]
  set west_first [concat $west [lreverse $east]]
  set east_first [concat $east [lreverse $west]]
  set order $west_first
  if { [llength $main] > 0 } {
    set west_cost [expr { [scan_distance [lindex $west_first 0] $in_x $in_y] \
                        + [scan_distance [lindex $west_first end] $out_x $out_y] }]
    set east_cost [expr { [scan_distance [lindex $east_first 0] $in_x $in_y] \
                        + [scan_distance [lindex $east_first end] $out_x $out_y] }]
    if { $east_cost < $west_cost } {
      set order $east_first
    }
  }
  set order [scan_untangle $order]
  dict set orders $chain [concat $lead_order $order]
}

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

set scan_en [$block findBTerm scan_en]
if { $scan_en eq "NULL" } {
  utl::error FLW 715 "scan stitch: port scan_en is missing"
}
set enable_net [$scan_en getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_en connect $enable_net
}

# Follow a port buffer, so that the enable joins the net of the clock gates.
while { [llength [$enable_net getITerms]] == 1 } {
  set load [lindex [$enable_net getITerms] 0]
  if { ![regexp {^BUF} [[[$load getInst] getMaster] getName]] } {
    break
  }
  set enable_net [[[$load getInst] findITerm Y] getNet]
}
foreach cell $cells {
  [[lindex $cell 0] findITerm SE] connect $enable_net
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

set lockup_master ""
foreach flavor {R L SL} {
  set lockup_master [$db findMaster DLLx1_ASAP7_75t_$flavor]
  if { $lockup_master ne "NULL" } {
    break
  }
}
if { $lockup_master eq "NULL" } {
  utl::error FLW 716 "scan stitch: no DLLx1 lockup latch in the libraries"
}

set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set listing    [open $chain_file w]
puts $listing "# Scan chains of $::env(DESIGN_NAME) in shift order from scan_in to scan_out."
puts $listing "# A lockup latch is clocked with the register before it."
puts $listing [format "# %-5s %-8s %-6s %-8s %s" chain position kind domain instance]

set removed      {}
set untied       {}
set lockups      {}
set total_length 0.0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order    [dict get $orders $chain]
  set net      [[$block findBTerm scan_in\[$chain\]] getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    [$block findBTerm scan_in\[$chain\]] connect $net
  }
  set previous ""
  set position 0
  foreach cell $order {
    lassign $cell inst bearing distance domain

    # Lockup latch between domains
    if { $previous ne "" && [lindex $previous 3] ne $domain } {
      set source  [lindex $previous 0]
      set name    scan_lockup_${chain}_$position
      set latch   [odb::dbInst_create $block $lockup_master $name]
      set latched [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched
      $latch setLocation {*}[$source getLocation]
      $latch setPlacementStatus PLACED
      set net $latched
      lappend lockups [list $chain $position [lindex $previous 3] $domain $name]
      puts $listing [format "  %-5d %-8s %-6s %-8s %s" $chain - lockup [lindex $previous 3] $name]
    }

    [$inst findITerm SI] connect $net
    puts $listing [format "  %-5d %-8d %-6s %-8s %s" $chain $position scan $domain \
      [string map {\\ {}} [$inst getName]]]
    set net      [scan_output_net $block $inst QN]
    set previous $cell
    incr position
  }
  set total_length [expr { $total_length + [scan_path_length $order] }]

  # The RTL ties scan_out low. The tie and any buffer behind it go.
  set bterm    [$block findBTerm scan_out\[$chain\]]
  set tied_net [$bterm getNet]
  if { $tied_net ne "NULL" } {
    set source_net $tied_net
    set source     "NULL"
    while { $source_net ne "NULL" && [$source_net getFirstOutput] ne "NULL" } {
      set source [[$source_net getFirstOutput] getInst]
      if { ![regexp {^BUF} [[$source getMaster] getName]] } {
        break
      }
      set source_net [[$source findITerm A] getNet]
      set source     "NULL"
    }
    if { $source ne "NULL" && ![regexp {^TIE} [[$source getMaster] getName]] } {
      utl::warn FLW 717 "scan stitch: scan_out\[$chain\] was driven by [$source getName], not by a tie"
      lappend untied [string map {\\ {}} [$source getName]]
    }

    $bterm disconnect
    while { $tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0 } {
      set driver [$tied_net getFirstOutput]
      if { $driver eq "NULL" || [llength [$tied_net getITerms]] > 1 } {
        break
      }
      set driver [$driver getInst]
      if { ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]] } {
        break
      }
      set input_net "NULL"
      if { [regexp {^BUF} [[$driver getMaster] getName]] } {
        set input_net [[$driver findITerm A] getNet]
      }
      lappend removed [string map {\\ {}} [$driver getName]]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied_net
      set tied_net $input_net
    }
  }

  # The last flop also feeds logic, so scan_out gets a buffer of its own.
  set buffer [odb::dbInst_create $block [$db findMaster $::env(QME_SCAN_OUT_BUFFER)] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block scan_out_buffer_${chain}_y]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[lindex $previous 0] getLocation]
  $buffer setPlacementStatus PLACED
  $bterm connect $net
}
close $listing

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report_file $::env(REPORTS_DIR)/scan_stitch.rpt
set report      [open $report_file w]
puts $report [format "Scan pins centre        %.1f %.1f um" $anchor_x $anchor_y]
puts $report [format "Scan flip-flops         %d" $cell_count]
dict for {domain count} $domain_counts {
  puts $report [format "  domain %-15s %d" $domain $count]
}
puts $report [format "Chain lengths           %d to %d" $share [expr { $share + ($remainder > 0) }]]
puts $report [format "Chain wire estimate     %.0f um (Manhattan, cell to cell)" $total_length]
puts $report [format "Lockup latches          %d" [llength $lockups]]
foreach lockup $lockups {
  lassign $lockup chain position from to name
  puts $report [format "  chain %2d before %4d  %s to %s  %s" $chain $position $from $to $name]
}
puts $report [format "Removed scan_out ties   %d" [llength $removed]]
foreach name $removed {
  puts $report "  $name"
}
puts $report [format "Logic cut from scan_out %d" [llength $untied]]
foreach name $untied {
  puts $report "  $name"
}
puts $report "\nChain  Length  First                                     Last"
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [dict get $orders $chain]
  puts $report [format "%5d  %6d  %-40s  %s" $chain [llength $order] \
    [string map {\\ {}} [[lindex $order 0 0] getName]] [string map {\\ {}} [[lindex $order end 0] getName]]]
}
close $report

puts "scan stitch: $cell_count scan flip-flops in $chain_count chains, [llength $lockups] lockup latches,\
  chain file $chain_file"
