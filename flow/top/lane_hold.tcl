# Core registers that lane registers feed, and delay cells on the lane side of their D inputs for shift-mode hold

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

# Nets that only lane registers drive through logic. Everything else that
# launches data (other registers, latches, macros, the stage block and the
# input ports) marks its fanout as shared.
proc forward_nets {starts} {
  set seen [dict create]
  set nets {}
  foreach net $starts {
    if {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      lappend nets $net
    }
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal] || [stops_path [$iterm getInst]]} {
        continue
      }
      foreach term [[$iterm getInst] getITerms] {
        set next [$term getNet]
        if {[$term isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend nets $next
        }
      }
    }
  }
  return $seen
}

proc lane_only_nets {} {
  set lane_registers [dict create]
  foreach lane {0 1 2} {
    foreach pin [sinks_below [[[block] findBTerm lane${lane}_strobe] getNet]] {
      dict set lane_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  set lane_starts {}
  set other_starts {}
  foreach inst [[block] getInsts] {
    if {![stops_path $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[dict exists $lane_registers [$inst getName]]} {
        lappend lane_starts [$iterm getNet]
      } else {
        lappend other_starts [$iterm getNet]
      }
    }
  }
  foreach port [[block] getBTerms] {
    if {[$port getIoType] eq "INPUT" && [[$port getNet] getSigType] eq "SIGNAL"} {
      lappend other_starts [$port getNet]
    }
  }
  set shared [forward_nets $other_starts]
  set lane_only [dict create]
  dict for {name flag} [forward_nets $lane_starts] {
    if {![dict exists $shared $name]} {
      dict set lane_only $name 1
    }
  }
  return $lane_only
}

# The last input pin on the worst hold path into a D input whose net only
# lane registers drive: the lane side of the gate where the lane data meet
# core signals, or the D input itself. Inputs that match lane_hold_at_d take
# their cells at D.
proc lane_side_pin {pin lane_only} {
  if {[info exists ::lane_hold_at_d]} {
    foreach pattern $::lane_hold_at_d {
      if {[string match $pattern [get_full_name $pin]]} {
        return $pin
      }
    }
  }
  set ends [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return $pin
  }
  set found ""
  foreach point [lrange [get_property [lindex $ends 0] points] 1 end] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "input"} {
      continue
    }
    set net [[sta::sta_to_db_pin $point_pin] getNet]
    if {$net ne "NULL" && [dict exists $lane_only [$net getName]]} {
      set found $point_pin
    }
  }
  if {$found eq ""} {
    return $pin
  }
  return $found
}

# Delay cells for each D input until its hold slack reaches the margin. Each
# goes on the lane side of the worst path, so that the core paths into the
# same D input, such as a read pointer's, see none of them. The update
# command refreshes parasitics after each cell. Returns the count of cells
# and one report line for each input that needed them.
proc pad_lane_hold {endpoints margin max_cells prefix update} {
  set lane_only [lane_only_nets]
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
    set at_d 0
    while {$slack < $margin && $count < $max_cells} {
      set load [lane_side_pin $pin $lane_only]
      if {$load eq $pin} {
        incr at_d
      }
      set location [lmap value [[sta::sta_to_db_inst [$load instance]] getLocation] {microns $value}]
      insert_buffer -buffer_cell $::delay_master -load_pins $load -location $location \
        -buffer_name ${prefix}_[incr added] -net_name ${prefix}_net_$added
      dict set lane_only ${prefix}_net_$added 1
      incr count
      eval $update
      set slack [hold_slack $pin]
    }
    append report [format "%-64s %8.1f %8.1f  %2d cells, %2d at D\n" $name $before $slack $count $at_d]
    if {$slack < $margin} {
      puts "warning: $name still at [format %.1f $slack] ps after $count delay cells"
    }
  }
  return [list $added $report]
}
