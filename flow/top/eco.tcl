# ECO of the routed top on its extracted wires: clock balance and hold in func (ECO_MODE=func), the lane
# synchronizers' hold in shift (ECO_MODE=shift, with SDC_MODE=shift), or a last round of hold on the wires that
# the two before left (ECO_MODE=hold, the two-stage derivative's last ECO step)

source $::env(FLOW_DIR)/top/corners.tcl

# eco_mode, since the SDC sets a global variable named mode
set eco_mode $::env(ECO_MODE)
set ::eco_refix {}
if {$eco_mode ni {func shift hold}} {
  error "unknown ECO_MODE $eco_mode"
}
if {($eco_mode eq "shift") != ([info exists ::env(SDC_MODE)] && $::env(SDC_MODE) eq "shift")} {
  error "ECO_MODE=$eco_mode needs SDC_MODE=$eco_mode"
}
open_previous_corners
set_propagated_clock [all_clocks]

# Extracted wires, the same network at both corners. Extraction runs in a
# session of its own: in this one it would drop the router's patches, and
# the incremental route below would then find broken nets.
set reports $level_dir/reports
file mkdir $level_dir/$step
set spef $level_dir/$step/routed.spef
exec env DATABASE=[step_path $previous_step] SPEF=$spef timeout 30m openroad -no_init -no_splash -threads 4 -exit \
  $::env(FLOW_DIR)/top/extract.tcl >& $level_dir/$step/extract.log
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Port budgets from the routed tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set report [timing_summary "$eco_mode mode, routed and extracted, before the ECO"]

# Pins and places of each net's cells, to find the nets that an edit touches
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[block] getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation]]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}
set before [net_signatures]
set masters [dict create]
foreach inst [[block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# New cells see no wires until routed, so the edits below do not estimate any.
set parasitics_update {}
set_dont_use $repair_dont_use
global_route -start_incremental

set moved [dict create]

# The next drive strength of a cell's own family and flavour
proc next_size {inst} {
  if {![regexp {^(.*x)([0-9]+)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> stem size flavour]} {
    return ""
  }
  for {set next [expr {$size + 1}]} {$next <= 16} {incr next} {
    set master [[ord::get_db] findMaster $stem$next$flavour]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

if {$eco_mode eq "func"} {
  # Clock balance on routed wires
  # The placement estimate puts every clock wire on M5. The trunk to the
  # stage block and the output unit routes higher and arrives 15 to 25 ps
  # early, and the padded control branch comes out about 30 ps late. Each
  # root branch is brought back within half a pad of the block's latency.
  set target [stage_clock_target]
  set pad_master BUFx4_ASAP7_75t_L

  # A branch more than half a pad late gives back the pads of its root
  # chain, one at a time: the pad on the root net goes, and its loads move
  # up onto that net. Only the branch's own chain counts: the chains of its
  # late leaves, which hang on the same net, bring a group of registers to
  # the branch's mean, and taking them away left those registers 170 ps
  # early in the two-stage top (run r21).
  proc unpad_branch {name root_command target} {
    set removed 0
    set start [mean_arrival [sinks_below [eval $root_command]] slow]
    set mean $start
    while {$mean - $target > 12.0} {
      set net [eval $root_command]
      set pad ""
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match clkpad_${name}_* [[$iterm getInst] getName]]} {
          set pad [$iterm getInst]
        }
      }
      if {$pad eq ""} {
        break
      }
      set below [[$pad findITerm Y] getNet]
      set loads {}
      foreach iterm [$below getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      odb::dbInst_destroy $pad
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbNet_destroy $below
      incr removed
      set mean [mean_arrival [sinks_below $net] slow]
    }
    puts [format "%-12s mean %.1f ps before, %.1f ps after %d pads removed (target %.1f)" $name $start $mean \
      $removed $target]
  }
  unpad_branch front {gate_net front} $target
  unpad_branch back {gate_net back} $target
  unpad_branch control {port_net ctrl_clk} $target
  pad_branch front [gate_net front] $target
  pad_branch back [gate_net back] $target
  pad_branch control [port_net ctrl_clk] $target

  # Port budgets count from the mean register arrival, so they follow the
  # balanced tree before any repair.
  read_constraints
  set_propagated_clock [all_clocks]

  # Clock slew on routed wires
  # Where the settings give eco_clock_slew_ps, the driver of every clock net
  # with a load over that slew at SS takes the next drive strength. Sign-off
  # holds clock pins to 60 ps at TT, about 78 ps at SS, and the tree step's
  # 72 ps on placement estimates left four pins at 61.8 ps at TT once routed
  # (run r24).
  if {[info exists eco_clock_slew_ps]} {
    set slew_lines ""
    foreach net [[block] getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} {
        continue
      }
      set worst 0.0
      foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "input"} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      if {$worst <= $eco_clock_slew_ps} {
        continue
      }
      set bigger [next_size $driver]
      if {$bigger eq ""} {
        append slew_lines [format "%-40s %6.1f ps, no larger size of %s\n" [$net getName] $worst [[$driver getMaster] getName]]
        continue
      }
      append slew_lines [format "%-40s %6.1f ps, %s from %s to %s\n" [$net getName] $worst [$driver getName] \
        [[$driver getMaster] getName] [$bigger getName]]
      $driver swapMaster $bigger
      # A fixed or firm root gate that grows is legalized with the other
      # resized cells, and fixed again after: where a register abuts it, it
      # would otherwise overlap that register (run r32)
      set status [$driver getPlacementStatus]
      if {$status eq "FIXED" || $status eq "FIRM"} {
        $driver setPlacementStatus PLACED
        lappend ::eco_refix [list $driver $status]
      }
    }
    append report "clock nets over $eco_clock_slew_ps ps of slew at SS, drivers resized\n$slew_lines"
    puts $slew_lines
  }

  # Port registers at the mean
  # Where the settings set eco_port_balance, every core register on a path
  # from or to a data port (and a scan input, unless sign-off holds them in
  # func) is brought within 20 ps of the mean core arrival that the port
  # budgets count from, at SS and FF: sign-off allows 44 ps at each corner.
  # Both sides measure a register midway between its early and late
  # arrival, as sign-off does; run r24 took the late arrival alone, about
  # 17 ps later at SS, and left the output unit's read pointer 62 ps early.
  # This comes after the clock drivers' resizing, which moves the arrivals
  # it measures. The early leaves' pads are LVT and the trees SLVT, so a
  # padded leaf can be early at SS and late at FF. An early register gets
  # pads on its own clock pin, a late one loses one pad of its leaf. Moving a
  # late register up its branch and padding it there was tried (run r24)
  # and left it 105 ps late once routed, with 150 hold misses behind it.
  if {[info exists eco_port_balance] && $eco_port_balance} {
    set core_pins [concat [sinks_below [port_net core_clk]] [sinks_below [gate_net front]] \
      [sinks_below [gate_net back]]]
    set core_registers [dict create]
    foreach pin $core_pins {
      dict set core_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
    }
    proc is_sequential {inst} {
      set master [$inst getMaster]
      return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
    }
    # Where sign-off holds the scan inputs in func (SCAN_IN_IDLE in constraints/grenadier.sdc, which the settings
    # name as scan_in_idle_at_signoff), the chains' first flops are on no port path there.
    set scan_in_idle [expr {[info exists scan_in_idle_at_signoff] && $scan_in_idle_at_signoff}]
    set port_registers [dict create]
    foreach port [[block] getBTerms] {
      set name [$port getName]
      set net [$port getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {_clk$|_strobe$|^lane|_rst_n$|^scan_en$} $name]} {
        continue
      }
      if {$scan_in_idle && [string match scan_in* $name]} {
        continue
      }
      set forward [expr {[$port getIoType] eq "INPUT"}]
      set nets [list $net]
      set seen [dict create]
      while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        if {[dict exists $seen [$current getName]]} {
          continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
          if {[$iterm isOutputSignal] == $forward} {
            continue
          }
          set inst [$iterm getInst]
          if {[is_sequential $inst]} {
            if {[dict exists $core_registers [$inst getName]]} {
              dict set port_registers [$inst getName] [dict get $core_registers [$inst getName]]
            }
            continue
          }
          foreach term [$inst getITerms] {
            if {[$term isOutputSignal] == $forward && [$term getNet] ne "NULL" &&
                [[$term getNet] getSigType] eq "SIGNAL"} {
              lappend nets [$term getNet]
            }
          }
        }
      }
    }
    set balance_lines ""
    set window 20.0
    set padded_ports 0
    foreach scene {slow fast} {
      set mean_$scene [mean_clock_arrival core_clk $scene]
    }
    dict for {name pin} $port_registers {
      set arrivals [clock_mid_arrivals [list $pin]]
      set slow_offset [expr {[lindex [dict get $arrivals slow] 0] - $mean_slow}]
      set fast_offset [expr {[lindex [dict get $arrivals fast] 0] - $mean_fast}]
      set action ""
      if {$slow_offset > $window || $fast_offset > $window} {
        # the nearest pad of an early leaf above the register goes
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
          set driver ""
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set driver [$iterm getInst]
            }
          }
          if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
          }
          if {[string match clkpad_leaf_* [$driver getName]]} {
            set above [[$driver findITerm A] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
              if {![$iterm isOutputSignal]} {
                lappend loads $iterm
              }
            }
            odb::dbInst_destroy $driver
            foreach iterm $loads {
              $iterm disconnect
              $iterm connect $above
            }
            odb::dbNet_destroy $net
            set action "one leaf pad removed"
            break
          }
          set net [[$driver findITerm A] getNet]
        }
      } elseif {$slow_offset < -$window && $fast_offset < $window / 2} {
        set added 0
        while {$slow_offset < -$window && $fast_offset < $window / 2 && $added < 3} {
          set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] {microns $value}]
          insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] -location $location \
            -buffer_name clkpad_port_$padded_ports -net_name clknet_pad_port_$padded_ports
          incr padded_ports
          incr added
          set arrivals [clock_mid_arrivals [list $pin]]
          set slow_offset [expr {[lindex [dict get $arrivals slow] 0] - $mean_slow}]
          set fast_offset [expr {[lindex [dict get $arrivals fast] 0] - $mean_fast}]
        }
        set action "$added pads on its clock pin"
      }
      append balance_lines [format "%-64s %+7.1f %+7.1f  %s\n" $name $slow_offset $fast_offset $action]
    }
    append report [format "port registers against the mean core arrival (%.1f ps SS, %.1f ps FF), offset at SS and FF\n" \
      $mean_slow $mean_fast]
    append report $balance_lines
    puts $balance_lines
  }

  # Setup from the data inputs
  # Their budgets count from the register nearest the mean clock arrival,
  # which this session, with both corners loaded, picks about 30 ps later
  # than sign-off does (run r14: m_axis_tready into the TDATA registers at
  # +31 ps here, +1.5 ps at sign-off). On each input's worst path under
  # 60 ps at SS, every cell whose output slews over 80 ps takes the next
  # drive strength, up to three rounds.
  set port_lines ""
  set resized_ports [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    set resized 0
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {[string match *_clk $name] || [string match *_strobe $name]} {
        continue
      }
      set paths [find_timing_paths -from $port -path_delay max -scenes slow -group_path_count 1 \
        -endpoint_path_count 1]
      if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= 60.0} {
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 80.0} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} {
          continue
        }
        set bigger [next_size $inst]
        if {$bigger ne ""} {
          append port_lines [format "round %d  %-20s %6.1f ps  %s from %s to %s\n" $round $name $slack \
            [$inst getName] [[$inst getMaster] getName] [$bigger getName]]
          $inst swapMaster $bigger
          dict set resized_ports $name $port
          incr resized
        }
      }
    }
    if {$resized == 0} {
      break
    }
  }
  dict for {name port} $resized_ports {
    set path [lindex [find_timing_paths -from $port -path_delay max -scenes slow -group_path_count 1 \
      -endpoint_path_count 1] 0]
    append port_lines [format "after    %-20s %6.1f ps\n" $name [get_property $path slack]]
  }
  append report "input ports under 60 ps of setup at SS, drivers over 80 ps of slew resized\n$port_lines"

  # Hold with the SI pins timed, then whatever setup the new cells cost
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0 -verbose

  # Setup into the stage blocks
  # The blocks' timing views take a data input's load as a pin capacitance,
  # so a weak top driver's slow edge into a block's long input wire is not
  # seen: flat timing over both levels read the configuration inputs of
  # stage 1 23 ps short of setup at SS where the views read them met
  # (run r24). Where the settings give eco_block_setup_margin_ps, the
  # blocks' clock pins take that much more setup uncertainty for one more
  # round of repair.
  if {[info exists eco_block_setup_margin_ps]} {
    set block_clock_pins [get_pins -quiet {u_stage1/core_clk g_stage2.u_stage2/core_clk}]
    if {[llength $block_clock_pins] == 0} {
      error "no stage block clock pin"
    }
    set block_inputs [get_pins -quiet {u_stage1/* g_stage2.u_stage2/*} -filter "direction == input"]
    set block_before [get_property [lindex [find_timing_paths -to $block_inputs -path_delay max -scenes slow \
      -group_path_count 1] 0] slack]
    set_clock_uncertainty -setup [expr {30.0 + $eco_block_setup_margin_ps}] $block_clock_pins
    set block_margined [get_property [lindex [find_timing_paths -to $block_inputs -path_delay max -scenes slow \
      -group_path_count 1] 0] slack]
    repair_timing -setup -setup_margin 0 -verbose
    set block_repaired [get_property [lindex [find_timing_paths -to $block_inputs -path_delay max -scenes slow \
      -group_path_count 1] 0] slack]
    unset_clock_uncertainty -setup $block_clock_pins
    set_clock_uncertainty -setup 30 [all_clocks]
    set block_after [get_property [lindex [find_timing_paths -to $block_inputs -path_delay max -scenes slow \
      -group_path_count 1] 0] slack]
    append report [format "setup into the stage blocks at SS: %.1f ps, %.1f ps with %.1f ps of margin, %.1f ps after repair, %.1f ps without the margin\n" \
      $block_before $block_margined $eco_block_setup_margin_ps $block_repaired $block_after]
  }

  # Slew on routed wires
  # A scan link that routes around the stage block can pass the 320 ps limit
  # at SS, though global route repair left it a fifth under. The driver of
  # every net within a tenth of the limit takes the next drive strength.
  # repair_design stops here on nets whose global routes the router's
  # patches have changed (RSZ-0074).
  set_max_transition 288 [current_design]
  set drivers {}
  foreach line [split [capture_report {report_check_types -max_slew -violators}] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $drivers [$iterm getInst]] < 0} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  foreach inst $drivers {
    set bigger [next_size $inst]
    if {$bigger eq ""} {
      puts "slew: no larger size of [[$inst getMaster] getName]"
      continue
    }
    puts "slew: [$inst getName] from [[$inst getMaster] getName] to [$bigger getName]"
    $inst swapMaster $bigger
  }
  set_max_transition 320 [current_design]

  # Output buffers at their pins
  # The Liberty model takes the wire from an output's last buffer to its pin
  # as a load, without its resistance. With the buffers where placement left
  # them, up to 44 um from their pins along the channel above the stage
  # block, the hand-off model read an AXI4-Lite read data output 4.8 ps
  # faster than flat timing at FF (run r15). Every output buffer further
  # than 5 um from its pin moves to the rows beside the pin, and the
  # register side takes the long wire.
  set core [[block] getCoreArea]
  set moved_lines ""
  foreach port [[block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$port getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / 1000.0}]
    if {$distance <= 5.0} {
      continue
    }
    $inst setLocation $x $y
    dict set moved [$inst getName] 1
    append moved_lines [format "%-20s %-32s %6.1f um\n" [$port getName] [$inst getName] $distance]
  }
  append report "output buffers moved to their pins\n$moved_lines"
} elseif {$eco_mode eq "shift"} {
  # The lane synchronizers' D inputs in shift, as after the clock tree
  set delay_master HB4xp67_ASAP7_75t_R
  source $::env(FLOW_DIR)/top/lane_hold.tcl
  unset_case_analysis [get_ports scan_en]
  lassign [pad_lane_hold [lane_core_endpoints] 5.0 16 eco_shift_hold {}] added lines
  set_case_analysis 1 [get_ports scan_en]
  append report "core D inputs fed by lane registers, extracted wires, hold slack before and after (ps)\n$lines"
  append report "delay cells $added\n"

  # AXI4-Lite inputs in shift
  # Their budgets count from the register nearest the mean scan clock
  # arrival. Sign-off, with one corner loaded, picks that register at FF, and
  # this session, with both, picks one that the fast corner reaches about
  # 10 ps later (run r13: +8.0 ps here, -2.5 ps at sign-off). So the control
  # registers take delay cells up to a 20 ps margin. In func they have a
  # ctrl_clk period and an 800 ps input budget.
  set control_endpoints {}
  foreach inst [[block] getInsts] {
    if {[string match u_regs.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend control_endpoints "[$inst getName]/D"
    }
  }
  lassign [pad_lane_hold $control_endpoints 20.0 4 eco_control_hold {}] control_added control_lines
  append report "control register D inputs, shift mode, hold slack before and after (ps)\n$control_lines"
  append report "delay cells $control_added\n"

  # Scan inputs in shift
  # Their budgets count from the same register as the AXI4-Lite inputs', so
  # this session reads them late in the same way (run r14: scan_in[6] into
  # u_front_end.u_lane2.write_pointer[1] at +11 ps here, +0.4 ps at sign-off
  # at FF). The first register of each top chain takes delay cells on its
  # scan input up to the same 20 ps margin. The scan input is used in shift
  # alone, so func paths see none of them.
  set scan_endpoints {}
  foreach port [[block] getBTerms] {
    if {![string match scan_in* [$port getName]] || [$port getIoType] ne "INPUT"} {
      continue
    }
    set nets [list [$port getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[stops_path $load]} {
          if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$load getMaster] getName]]} {
            lappend scan_endpoints "[$load getName]/SI"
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
  if {[llength $scan_endpoints] == 0} {
    error "no register behind the scan inputs"
  }
  set scan_cells [expr {[info exists scan_hold_cells] ? $scan_hold_cells : 4}]
  lassign [pad_lane_hold $scan_endpoints 20.0 $scan_cells eco_scan_hold {}] scan_added scan_lines
  append report "first scan inputs of the top chains, shift mode, hold slack before and after (ps)\n$scan_lines"
  append report "scan inputs [llength $scan_endpoints], delay cells $scan_added\n"

  # The shift paths from the scan ports and along the chains, which count
  # from other clock arrivals in shift than in func
  repair_timing -hold -hold_margin 8 -max_buffer_percent 2 -verbose
} else {
  # Last hold round
  # The func and shift rounds each route again hundreds to thousands of
  # nets, and the router moves neighbouring wires, clock wires among them.
  # Sign-off then read hold 4 to 7 ps short at FF on scan links and a few
  # D inputs that those rounds had left with 5 ps or more (runs r24, r26).
  # This round starts from the wires they left and only adds delay cells,
  # so that it routes again few nets. scan_en is left free, so that the SI
  # inputs are timed, and the registers behind the root gates with them:
  # the flow's timer drops the clock through a gate whose test enable is
  # held at 1, so shift mode here would not see them (sign-off times them).
  # The scan inputs, timed in func in the flow, stand for their shift-mode
  # hold, which counts from a mean arrival about 8 ps earlier (run r24).
  # Clock window over all levels (settings eco_clock_floor_ps and
  # eco_clock_ceiling_ps, run r33)
  # The blocks' own registers arrive at about 297 to 345 ps at SS. A core
  # register of the top below the floor gets pads on its own clock pin (run
  # r32: u_chain_control.stage2_enable, hung by the builder on an inner net
  # of the always-on tree, at 222 ps), and the first pad above a register
  # over the ceiling takes the next drive strength, up to three rounds (run
  # r32: the output unit's late leaf, behind a chain of BUFx4 pads on 43 um
  # of wire, at 351 ps). The hold repair below then mends what this moves.
  if {[info exists eco_clock_floor_ps] && [info exists eco_clock_ceiling_ps]} {
    set window_pins [concat [sinks_below [port_net core_clk]] [sinks_below [gate_net front]] \
      [sinks_below [gate_net back]]]
    foreach gate [instances_of ICG*] {
      set net [[$gate findITerm GCLK] getNet]
      if {$net ne "NULL" && [lsearch -exact [list [gate_net front] [gate_net back]] $net] < 0} {
        lappend window_pins {*}[sinks_below $net]
      }
    }
    set window_pins [lsort -unique $window_pins]
    set window_lines ""
    set floor_pads 0
    set arrivals [dict get [clock_arrivals $window_pins] slow]
    foreach pin $window_pins arrival $arrivals {
      if {$arrival >= $eco_clock_floor_ps} {
        continue
      }
      set before $arrival
      set added 0
      while {$arrival < $eco_clock_floor_ps && $added < 4} {
        set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] {microns $value}]
        set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] \
          -location $location -buffer_name clkpad_floor_$floor_pads -net_name clknet_pad_floor_$floor_pads]]
        [[$pad findITerm Y] getNet] setSigType CLOCK
        incr floor_pads
        incr added
        set arrival [lindex [dict get [clock_arrivals [list $pin]] slow] 0]
      }
      append window_lines [format "%-64s %7.1f %7.1f  %d pads on its clock pin\n" [get_full_name $pin] $before $arrival $added]
    }
    for {set round 0} {$round < 3} {incr round} {
      set arrivals [dict get [clock_arrivals $window_pins] slow]
      set grown {}
      foreach pin $window_pins arrival $arrivals {
        if {$arrival <= $eco_clock_ceiling_ps} {
          continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
          set driver ""
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set driver [$iterm getInst]
            }
          }
          if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
          }
          if {[string match clkpad_* [$driver getName]]} {
            if {[lsearch -exact $grown [$driver getName]] < 0} {
              set bigger [next_size $driver]
              if {$bigger ne ""} {
                append window_lines [format "%-64s %7.1f          %s from %s to %s\n" [get_full_name $pin] $arrival \
                  [$driver getName] [[$driver getMaster] getName] [$bigger getName]]
                $driver swapMaster $bigger
                lappend grown [$driver getName]
              }
            }
            break
          }
          set net [[$driver findITerm A] getNet]
        }
      }
      if {[llength $grown] == 0} {
        break
      }
    }
    # This round routes again the leaves that it pads, and the clock wires
    # beside its delay cells: in run r33's first pass four pins of a BUFx10
    # leaf in the west strip ended at 62.4 ps of slew at TT (sign-off's limit
    # is 60). Clock buffers over eco_hold_clock_slew_ps at SS here take the
    # next size.
    if {[info exists eco_hold_clock_slew_ps]} {
      foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
          continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          continue
        }
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
          if {[get_property $pin direction] eq "input"} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
          }
        }
        if {$worst <= $eco_hold_clock_slew_ps} {
          continue
        }
        set bigger [next_size $driver]
        if {$bigger ne ""} {
          append window_lines [format "%-64s %7.1f ps of slew, %s from %s to %s\n" [$net getName] $worst \
            [$driver getName] [[$driver getMaster] getName] [$bigger getName]]
          $driver swapMaster $bigger
        }
      }
    }
    set arrivals [dict get [clock_arrivals $window_pins] slow]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    append report [format "core registers of the top against the window %.1f to %.1f ps at SS, before and after\n" \
      $eco_clock_floor_ps $eco_clock_ceiling_ps]
    append report $window_lines
    append report [format "now %.1f to %.1f ps over %d registers, %d floor pads\n" $low $high [llength $window_pins] $floor_pads]
    puts $window_lines
  }

  set delay_master HB4xp67_ASAP7_75t_R
  source $::env(FLOW_DIR)/top/lane_hold.tcl
  set link_margin [expr {[info exists eco_scan_link_margin_ps] ? $eco_scan_link_margin_ps : 12.0}]
  set input_margin [expr {$link_margin + 12.0}]
  unset_case_analysis [get_ports scan_en]
  set links {}
  set heads {}
  foreach pin [get_pins */SI] {
    set slack [hold_slack $pin]
    set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    set from_port [expr {[llength $paths] > 0 && [get_property [get_property [lindex $paths 0] startpoint] is_port]}]
    if {$from_port && $slack < $input_margin} {
      lappend heads [get_full_name $pin]
    } elseif {!$from_port && $slack < $link_margin} {
      lappend links [get_full_name $pin]
    }
  }
  lassign [pad_lane_hold $heads $input_margin 8 eco_head_hold {}] head_added head_lines
  append report "chain heads under $input_margin ps of hold from their scan inputs, func with scan_en free, before and after (ps)\n$head_lines"
  append report "chain heads [llength $heads], delay cells $head_added\n"
  lassign [pad_lane_hold $links $link_margin 3 eco_link_hold {}] link_added link_lines
  append report "scan links under $link_margin ps of hold, func with scan_en free, before and after (ps)\n$link_lines"
  append report "scan links [llength $links], delay cells $link_added\n"
  # Register D inputs that data input ports reach, under eco_input_hold_margin_ps of hold
  # The top's port budgets count from the mean arrival of its own registers. Counted over both levels, as the
  # flat timing figure counts them, the mean comes earlier at FF, and so the ports' hold is shorter there (run
  # r26: 39 ps shorter into the output unit from m_axis_tready). Delay cells go in at the D input alone, and
  # only where setup at the pin keeps eco_input_setup_floor_ps for them. Clocks, resets, the lanes (timed
  # against their strobes) and the scan inputs are left out.
  set port_margin [expr {[info exists eco_input_hold_margin_ps] ? $eco_input_hold_margin_ps : 0.0}]
  set setup_floor [expr {[info exists eco_input_setup_floor_ps] ? $eco_input_setup_floor_ps : 150.0}]
  set port_endpoints {}
  set port_skipped {}
  if {$port_margin > 0} {
    # Names first: a later query of the timer frees the paths that find_timing_paths returned
    set candidates {}
    foreach port [all_inputs] {
      if {[regexp {_clk$|_strobe$|^lane|_rst_n$|^scan_en$|^scan_in} [get_full_name $port]]} {
        continue
      }
      foreach path [find_timing_paths -from $port -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set endpoint [get_property $path endpoint]
        if {![get_property $endpoint is_port] && [get_property $path slack] < $port_margin} {
          lappend candidates [get_full_name $endpoint]
        }
      }
    }
    foreach name [lsort -unique $candidates] {
      set setup [get_property [get_pins $name] slack_max]
      if {$setup eq "" || $setup eq "INF" || $setup < $setup_floor} {
        lappend port_skipped $name
      } else {
        lappend port_endpoints $name
      }
    }
  }
  lassign [pad_lane_hold $port_endpoints $port_margin 3 eco_port_hold {}] port_added port_lines
  append report "D inputs under $port_margin ps of hold from data input ports, before and after (ps)\n$port_lines"
  append report "port endpoints [llength $port_endpoints], delay cells $port_added, left for setup: [llength $port_skipped] $port_skipped\n"
  # Then any D input under 8 ps, with a small budget
  repair_timing -hold -hold_margin 8 -max_buffer_percent 1 -verbose
  set_case_analysis 0 [get_ports scan_en]
  append report [timing_summary "func mode after the last hold round, before routing"]
}

# Only new, resized and moved cells move while legalizing
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]] &&
      [dict get $masters [$inst getName]] eq [[$inst getMaster] getName] && ![dict exists $moved [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach entry $::eco_refix {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Wires off every net whose pins changed or moved
set after [net_signatures]
set rerouted 0
foreach net [[block] getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
append report "nets routed again: $rerouted\n"
global_connect
global_route -end_incremental -congestion_report_file $reports/eco_${eco_mode}_congestion.rpt

# The router can stop on a pin without an access point on a net that the
# ECO did not touch (DRT-1231). That net loses its wires too, and the route
# runs again, up to three times. Where the log does not yet name the pin,
# every net loses its wires and keeps its guides.
set log_path $level_dir/$step/$step.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/eco_${eco_mode}_drc.rpt -droute_end_iter 40 -verbose 1} message]} {
    break
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $message] || ![file readable $log_path]} {
    error $message
  }
  set channel [open $log_path]
  set text [read $channel]
  close $channel
  set cleared 0
  foreach {all pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin_name]
    set inst [[block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  if {$cleared == 0} {
    foreach net [[block] getNets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
  }
  append report "detailed route stopped on a pin without access point, $cleared nets cleared, attempt [expr {$attempt + 1}]\n"
}
append report "router violations after the ECO [detailed_route_num_drvs]\n"
write_report eco_$eco_mode.txt $report

save_step
