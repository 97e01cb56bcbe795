# Clock balance of the top on the routed database, sourced by the ECO
# (flow/eco.tcl) in its first round, where flow/ofb_top/eco_settings.tcl
# names it
source $::env(FLOW_DIR)/ofb_top/clock_groups.tcl

# Balance on routed wires
# The trunk stage centers each group on the target by wires that placement
# foresees. Routed, the groups came apart: in run 022 the staging registers
# ended 54 ps later than foreseen, the replay taps 30 to 45 ps and the
# lanes 4 to 15 ps. On the extracted wires each group's center is brought
# within clock_balance_tolerance of the median center, by sizing the delay
# buffers ahead of it, adding one or taking one out. Returns the nets whose
# cells changed, for routing again.
#
# Only nets that serve one group change: a delay buffer is sized or taken
# out only where its input net has no other load, and one is added only
# behind the group's last delay buffer. A net shared with other groups (the
# trunk, a spine, the staging column net) keeps its route; routed again, the
# staging column net grew from 281 to 425 um and its taps came 30 ps later
# (trial of run 023). A group with no delay buffer of its own stays as it is.
proc clock_pad_free {pad} {
  set loads 0
  foreach iterm [[[$pad findITerm A] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1}]
}

proc clock_balance {} {
  global clock_delay_buffers clock_balance_tolerance
  set db [ord::get_db]
  set block [ord::get_db_block]
  set groups [clock_groups]
  puts "clock balance: groups before"
  report_clock_groups $groups
  set centers [lsort -real [lmap group $groups {clock_center $group}]]
  set count [llength $centers]
  set target [expr {($count % 2) ? [lindex $centers [expr {$count / 2}]] \
    : ([lindex $centers [expr {$count / 2 - 1}]] + [lindex $centers [expr {$count / 2}]]) / 2.0}]
  puts [format "clock balance: target center %.1f ps, the median of %d groups" $target $count]

  set touched {}
  foreach group $groups {
    set name [dict get $group name]
    set inputs [dict get $group inputs]
    set steps {}
    for {set step 0} {$step < 8} {incr step} {
      set gap [expr {$target - [clock_center $group]}]
      if {abs($gap) <= $clock_balance_tolerance} break
      set all_pads [clock_pads $group]
      if {[llength $all_pads] == 0} break
      set pads [lmap pad $all_pads {
        if {![clock_pad_free $pad]} continue
        set pad
      }]
      foreach pad $pads {
        unset_dont_touch [get_cells [$pad getName]]
      }

      # the one size of one buffer that comes nearest the target
      set best_gap $gap
      set best ""
      foreach pad $pads {
        set master [$pad getMaster]
        foreach candidate $clock_delay_buffers {
          $pad swapMaster [$db findMaster $candidate]
          set left [expr {$target - [clock_center $group]}]
          if {abs($left) < abs($best_gap) - 0.5} {
            set best_gap $left
            set best [list $pad $candidate]
          }
        }
        $pad swapMaster $master
      }
      if {$best ne "" && (abs($best_gap) <= $clock_balance_tolerance || abs($gap) - abs($best_gap) >= 1.0)} {
        lassign $best pad candidate
        lappend steps "[$pad getName] [[$pad getMaster] getName] -> $candidate"
        $pad swapMaster [$db findMaster $candidate]
        # fixed by the trunk stage; free, so that legalization can make room
        # for a wider size
        $pad setPlacementStatus PLACED
        foreach iterm [$pad getITerms] {
          if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend touched [[$iterm getNet] getName]
          }
        }
        continue
      }

      if {$gap > 0} {
        # too early: one more buffer next to the group's inputs
        set net [[lindex $inputs 0] getNet]
        lappend touched [$net getName]
        unset_dont_touch [get_nets [$net getName]]
        set number 0
        while {[$block findInst clock_balance_${name}_$number] ne "NULL"} {
          incr number
        }
        set next [lindex $all_pads 0]
        # made in the database, since the group's input cells are kept
        # from the repair commands
        set inst [odb::dbInst_create $block [$db findMaster [lindex $clock_delay_buffers 0]] clock_balance_${name}_$number]
        set delayed [odb::dbNet_create $block clock_balance_${name}_${number}_net]
        $delayed setSigType CLOCK
        foreach input $inputs {
          set kept [[$input getInst] isDoNotTouch]
          [$input getInst] setDoNotTouch 0
          $input disconnect
          $input connect $delayed
          [$input getInst] setDoNotTouch $kept
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $delayed
        $inst setLocation {*}[$next getLocation]
        $inst setPlacementStatus PLACED
        lappend touched [[clock_output_net $inst] getName]
        set_dont_touch [get_nets [list [$net getName] [[clock_output_net $inst] getName]]]
        lappend steps "[$inst getName] added"
        continue
      }

      # too late: the buffer whose delay comes nearest the gap is taken out,
      # if that leaves less of a gap
      set best ""
      foreach pad $pads {
        set delay [expr {[lindex [slow_arrival [get_pins [$pad getName]/Y]] 1] - [lindex [slow_arrival [get_pins [$pad getName]/A]] 1]}]
        if {abs($gap + $delay) < abs($gap) && ($best eq "" || abs($gap + $delay) < abs($gap + $best_delay))} {
          set best $pad
          set best_delay $delay
        }
      }
      if {$best eq ""} break
      set pad_name [$best getName]
      set source [[$best findITerm A] getNet]
      set padded [[$best findITerm Y] getNet]
      lappend touched [$source getName]
      unset_dont_touch [get_nets [list [$source getName] [$padded getName]]]
      foreach iterm [$padded getITerms] {
        if {![$iterm isInputSignal]} continue
        set kept [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $source
        [$iterm getInst] setDoNotTouch $kept
      }
      odb::dbInst_destroy $best
      odb::dbNet_destroy $padded
      set_dont_touch [get_nets [$source getName]]
      lappend steps [format "%s taken out, %.1f ps" $pad_name $best_delay]
    }
    foreach pad [clock_pads $group] {
      set_dont_touch [get_cells [$pad getName]]
    }
    if {[llength $steps] > 0} {
      puts [format "clock balance: %s %s, %.1f ps from the target" $name [join $steps "; "] [expr {[clock_center $group] - $target}]]
    }
  }
  puts "clock balance: groups after"
  report_clock_groups $groups
  return [lsort -unique $touched]
}
