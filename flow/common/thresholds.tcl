# Setup by thresholds on the extracted wires
# Every cell of a path under the margin, the release's too, takes its
# fastest flavor, whose footprint is the same, so no wire moves. A swap that
# leaves any pin of the cell under the hold margin in either mode goes back.

proc pin_hold {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc flavor_swap {inst from to} {
  set name [regsub "_ASAP7_75t_${from}\$" [[$inst getMaster] getName] "_ASAP7_75t_${to}"]
  set master [[ord::get_db] findMaster $name]
  if {![string match "*_ASAP7_75t_$from" [[$inst getMaster] getName]] || $master eq "NULL"} {
    return 0
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
  return 1
}

# The tree's cells keep their flavors, which the clock's frozen check holds
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc faster_thresholds {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set faster {}
  set_mode func
  for {set round 1} {$round <= 6 && [sta::worst_slack -max] < $setup_margin} {incr round} {
    set before [sta::worst_slack -max]
    set changed {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
      foreach pin [[$path_end path] pins] {
        if {[catch {get_full_name [get_cells -of_objects $pin]} cell_name]} {
          continue
        }
        set inst [$block findInst $cell_name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match {ICG*} [[$inst getMaster] getName]]
            || [drives_clock $inst]} {
          continue
        }
        foreach from {R L} {
          if {[flavor_swap $inst $from SL]} {
            lappend changed [list $inst $from]
            break
          }
        }
      }
    }
    set short {}
    foreach mode {shift func} {
      set_mode $mode
      foreach item $changed {
        set hold [pin_hold [lindex $item 0]]
        if {$hold ne "" && $hold < $hold_margin} {
          lappend short $item
        }
      }
    }
    set_mode func
    foreach item [lsort -unique $short] {
      lassign $item inst from
      flavor_swap $inst SL $from
    }
    lappend faster {*}[lmap item $changed {lindex $item 0}]
    puts [format "ECO: threshold round %d, %d cells to SLVT, %d back for hold, setup %.1f ps" \
      $round [llength $changed] [llength [lsort -unique $short]] [sta::worst_slack -max]]
    if {[sta::worst_slack -max] < $before + 0.5} {
      break
    }
  }
  return [lsort -unique $faster]
}
