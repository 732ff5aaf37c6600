# Clock tree, post-tree constraints and timing repair

source $::env(FLOW_DIR)/corners.tcl

open_previous_corners
set_dont_use $dont_use_cells

# Register file clocks off the tree
# The tree builder gives macros a tree of their own, balanced apart from the
# flops. Their clock pins are taken off core_clk here and hung on the nearest
# register leaf after the tree is built, so that each register file is clocked
# with the flops around it.
set clock_net [[block] findNet core_clk]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "register file clock pins taken off the tree: [llength $macro_clock_pins]"

# Tree
# One LVT buffer family from the pin at the north edge down to clusters of
# flops. Clock wires are estimated on M5 (see read_constraints).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none \
  -repair_clock_nets

# Register file clocks onto the register leaves
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_nets {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver ne "" && $flops > 0} {
    lappend leaf_nets [list $net $driver]
  }
}
if {[llength $leaf_nets] == 0} {
  error "no register leaf found on the clock tree"
}

foreach iterm $macro_clock_pins {
  lassign [iterm_centre $iterm] x y
  set best ""
  set best_distance inf
  foreach leaf $leaf_nets {
    lassign $leaf net driver
    lassign [iterm_centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [microns $best_distance]]
}

# Post-tree constraints
# Port budgets count from the mean register arrival once the tree exists.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# Clock arrival at registers and register file pins
proc clock_arrivals {pins} {
  capture_report {report_worst_slack -max}
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> scene]} {
        dict lappend found $scene [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return $found
}

proc arrival_summary {label pins} {
  set text ""
  dict for {scene values} [clock_arrivals $pins] {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    append text [format "%-14s %-5s pins %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps\n" $label $scene \
      [expr {[llength $pins]}] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  return $text
}

proc tree_report {name} {
  set register_pins {}
  set macro_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match fake* [[[$pin instance] cell] name]]} {
      lappend macro_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  set buffers 0
  foreach inst [[block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr buffers
    }
  }
  set text "clock tree of core_clk, late arrival of the rising edge at the clock pins, parasitics $name\n"
  append text "tree buffers $buffers\n"
  append text [arrival_summary registers $register_pins]
  append text [arrival_summary register_files $macro_pins]
  foreach scene {slow fast} {
    append text "\n"
    append text [capture_report [list report_clock_skew -setup -scenes $scene -digits 1]]
  }
  return $text
}


write_report cts_clock.txt [tree_report "from placement, clock wires on M5"]

# Timing repair
# The register files' write data comes through the select at the end of the
# SRAM loop. Hold delay there would sit in the loop, so those nets are held
# and hold repair has to pad the flop side of the select.
set write_data_nets {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match wdata_in* [[$iterm getMTerm] getName]]} {
      lappend write_data_nets $net
    }
  }
}
foreach net $write_data_nets {
  $net setDoNotTouch 1
}
set_dont_use $repair_dont_use
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose

# Hold with scan_en free
# The scan flops time their SI pins only while scan_en is not constant, so
# the case analysis is lifted for hold repair. scan_en then has no input
# delay and its own paths stay untimed, as in functional mode.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
set_case_analysis 0 [get_ports scan_en]
foreach net $write_data_nets {
  $net setDoNotTouch 0
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set summary ""
foreach scene {slow fast} {
  foreach side {max min} {
    append summary [capture_report [list report_checks -path_delay $side -scenes $scene -format slack_only]]
  }
}
append summary [capture_report {report_tns -digits 1}]
write_report cts_timing.txt $summary

save_step
