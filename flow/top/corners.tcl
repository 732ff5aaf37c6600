# Slow and fast corners of the top, with the routed stage block's view of each corner

source $::env(FLOW_DIR)/corners.tcl

if {![info exists ::env(STAGE_VIEWS)]} {
  error "STAGE_VIEWS is not set"
}
set stage_views $::env(STAGE_VIEWS)

rename corner_liberty_files kit_liberty_files
proc corner_liberty_files {tag} {
  set view $::stage_views/grenadier_stage_[string tolower $tag].lib
  if {![file readable $view]} {
    error "stage view $view not readable"
  }
  return [concat [kit_liberty_files $tag] [list $view]]
}

proc capture_report {command} {
  set file [file tempfile path]
  close $file
  sta::redirect_file_begin $path
  uplevel #0 $command
  sta::redirect_file_end
  set channel [open $path r]
  set text [read $channel]
  close $channel
  file delete $path
  return $text
}

# Worst slack of each side and scene, then TNS and the electrical checks
proc timing_summary {title} {
  set text "$title\n"
  foreach scene {slow fast} {
    foreach side {max min} {
      append text "$scene [dict get {max setup min hold} $side]\n"
      append text [capture_report [list report_checks -path_delay $side -scenes $scene -format slack_only]]
    }
  }
  append text [capture_report {report_tns -digits 1}]
  append text [capture_report {report_check_types -max_slew -max_capacitance -max_fanout}]
  return $text
}

proc setup_worst {} {
  set worst inf
  foreach {-> slack} [regexp -all -inline {\n\S+\s+(-?[0-9.]+)} \
      [capture_report {report_checks -path_delay max -scenes slow -format slack_only}]] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Late arrival of the rising clock edge at pins, by scene
proc clock_arrivals {pins} {
  capture_report {report_worst_slack -max}
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set best {}
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> scene]} {
        set arrival [sta::time_sta_ui [$path arrival]]
        if {![dict exists $best $scene] || $arrival > [dict get $best $scene]} {
          dict set best $scene $arrival
        }
      }
    }
    $paths finish
    dict for {scene arrival} $best {
      dict lappend found $scene $arrival
    }
  }
  return $found
}

# Arrival of the rising clock edge at pins midway between the earliest and
# the latest, by scene: the measure of sign-off's port register window, and
# of the mean that the port budgets count from (mean_clock_arrival)
proc clock_mid_arrivals {pins} {
  capture_report {report_worst_slack -max}
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> scene]} {
          dict lappend times $scene [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
    dict for {scene values} $times {
      dict lappend found $scene [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }
  }
  return $found
}

proc mean_arrival {pins scene} {
  set values [dict get [clock_arrivals $pins] $scene]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc arrival_summary {label pins} {
  set text ""
  dict for {scene values} [clock_arrivals $pins] {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    append text [format "%-16s %-5s pins %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps\n" $label $scene \
      [llength $values] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  return $text
}

# Timer pin of a register's clock iterm
proc clock_pin_of {iterm} {
  if {![info exists ::register_clock_pins]} {
    set ::register_clock_pins {}
    foreach pin [all_registers -clock_pins] {
      dict set ::register_clock_pins [sta::sta_to_db_pin $pin] $pin
    }
  }
  return [dict get $::register_clock_pins $iterm]
}

# Register clock pins on a net and every net below it through buffers
proc sinks_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [clock_pin_of $iterm]
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

# Clock padding
# Placement estimates between pad buffers, unless a step with extracted wires
# sets parasitics_update to an empty command.
set parasitics_update {estimate_parasitics -placement}

# Input pins on a net, root gate clock pins left out
proc branch_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend loads $pin
  }
  return $loads
}

# Chain of pad buffers ahead of some loads of a net, grown at the driver's
# end until the mean arrival at the registers below is within half a buffer
# of the target
proc pad_loads {name net loads pins target} {
  set mean [mean_arrival $pins slow]
  set start $mean
  set added 0
  set step 12.0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    lassign [$driver getLocation] x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set location [list [microns $x] [expr {[microns $y] - 2.0}]]
  while {$target - $mean > $step && $added < 16} {
    set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell $::pad_master -load_pins $loads -location $location \
      -buffer_name clkpad_${name}_$added -net_name clknet_pad_${name}_$added]]
    [[$pad findITerm Y] getNet] setSigType CLOCK
    set loads [get_pins [$pad getName]/A]
    incr added
    eval $::parasitics_update
    set mean [mean_arrival $pins slow]
  }
  puts [format "%-12s %5d registers  mean %.1f ps before, %.1f ps after %d pad buffers (target %.1f)" \
    $name [llength $pins] $start $mean $added $target]
}

proc pad_branch {name net target} {
  pad_loads $name $net [branch_loads $net] [sinks_below $net] $target
}

# Net below a root gate, found by its driver, since latency balancing can
# leave the gate's original net further down
proc gate_net {gate} {
  set inst [[block] findInst u_gate_$gate.u_icg]
  if {$inst eq "NULL"} {
    error "root gate u_gate_$gate.u_icg not found"
  }
  return [[$inst findITerm GCLK] getNet]
}

proc port_net {port} {
  return [[[block] findBTerm $port] getNet]
}

# Mean rising-edge arrival that the top's registers should meet: the stage
# block's clock pin plus the mean arrival at the block's registers from its
# slow view's session. The view's max_clock_tree_path is the block's latest
# register, about 20 ps after that mean.
proc stage_clock_target {} {
  set path $::stage_views/grenadier_stage_ss_clock.txt
  if {![file readable $path]} {
    error "stage clock arrival $path not readable"
  }
  set channel [open $path r]
  set line [read $channel]
  close $channel
  if {![regexp {mean_register_arrival_ps ([0-9.]+)} $line -> stage_insertion]} {
    error "no mean register arrival in $path"
  }
  set stage_pins {}
  foreach stage [instances_of grenadier_stage] {
    lappend stage_pins [get_pins [$stage getName]/core_clk]
  }
  set stage_pin_arrival [mean_arrival $stage_pins slow]
  set target [expr {$stage_pin_arrival + $stage_insertion}]
  puts [format "stage pin arrival %.1f ps, mean block insertion %.1f ps, target %.1f ps" $stage_pin_arrival \
    $stage_insertion $target]
  return $target
}
