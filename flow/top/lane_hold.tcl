# Core registers that lane registers feed, and delay cells at their D inputs for shift-mode hold

proc stops_path {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
}

# Names of the core D inputs that lane registers reach through logic alone
proc lane_core_endpoints {} {
  set lane_registers [dict create]
  foreach lane {0 1 2} {
    foreach pin [sinks_below [[[block] findBTerm lane${lane}_strobe] getNet]] {
      dict set lane_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  if {[dict size $lane_registers] == 0} {
    error "no lane registers found"
  }

  set endpoints [dict create]
  foreach name [dict keys $lane_registers] {
    set output [[[block] findInst $name] findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set nets [list [$output getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[stops_path $load]} {
          if {[[$iterm getMTerm] getName] eq "D" && ![dict exists $lane_registers [$load getName]] &&
              [string match SDF* [[$load getMaster] getName]]} {
            dict set endpoints "[$load getName]/D" 1
          }
          continue
        }
        foreach term [$load getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
          }
        }
      }
    }
  }
  if {[dict size $endpoints] == 0} {
    error "no core register fed by a lane register"
  }
  return [lsort [dict keys $endpoints]]
}

proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return inf
  }
  return $slack
}

# Delay cells beside each D input until its hold slack reaches the margin.
# The update command refreshes parasitics after each cell. Returns the count
# of cells and one report line for each input that needed them.
proc pad_lane_hold {endpoints margin max_cells prefix update} {
  set added 0
  set report ""
  foreach name $endpoints {
    set pin [get_pins $name]
    set before [hold_slack $pin]
    if {$before >= $margin} {
      continue
    }
    set slack $before
    set count 0
    set location [lmap value [[sta::sta_to_db_inst [$pin instance]] getLocation] {microns $value}]
    while {$slack < $margin && $count < $max_cells} {
      insert_buffer -buffer_cell $::delay_master -load_pins $pin -location $location \
        -buffer_name ${prefix}_[incr added] -net_name ${prefix}_net_$added
      incr count
      eval $update
      set slack [hold_slack $pin]
    }
    append report [format "%-64s %8.1f %8.1f  %2d cells\n" $name $before $slack $count]
    if {$slack < $margin} {
      puts "warning: $name still at [format %.1f $slack] ps after $count delay cells"
    }
  }
  return [list $added $report]
}
