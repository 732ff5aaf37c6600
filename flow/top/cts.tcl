# Top clock trees, padding to the stage block's insertion, post-tree constraints and timing repair

source $::env(FLOW_DIR)/top/corners.tcl

open_previous_corners
set_dont_use $dont_use_cells

# Macro clock pins off the tree
# The tree builder would give the replay SRAMs and the stage block a macro
# tree of their own. The SRAMs go back on the register leaves after the tree
# is built, and the block pin stays a short wire from its root gate, since
# the block carries about 210 ps of tree inside.
set sram_clock_pins {}
foreach inst [instances_of fakeram_256x64] {
  lappend sram_clock_pins [$inst findITerm clk]
}
set stage_clock_pins {}
foreach stage [instances_of grenadier_stage] {
  set iterm [$stage findITerm core_clk]
  lappend stage_clock_pins [list $iterm [$iterm getNet]]
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
foreach entry $stage_clock_pins {
  [lindex $entry 0] disconnect
}

proc net_driver_inst {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Lane capture clusters
# The ten capture flops of each lane stand beside the lane's pins and hang on
# one buffer of their own from the strobe pin, so their strobe and data paths
# are short and alike. They are off the strobe net while the tree is built.
set core [[block] getCoreArea]
set capture {}
foreach lane {0 1 2} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[regexp "^u_front_end\\.u_lane${lane}\\.(rise|fall)_sample" [$inst getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 10} {
    error "lane $lane has [llength $flops] capture flops, expected 10"
  }
  set strobe [[block] findBTerm lane${lane}_strobe]
  set pin_box [$strobe getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row_height 270
  set index 0
  foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    set column [expr {$index / 5}]
    set row [expr {$index % 5 - 2}]
    $flop setLocation [expr {[$core xMin] + 600 + $column * 1700}] [expr {$pin_y + $row * $row_height}]
    $flop setPlacementStatus PLACED
    [$flop findITerm CLK] disconnect
    incr index
  }
  dict set capture $lane $flops

  # The input buffers of the lane's data and start pins stand just inside
  # the flops, level with their pins, so the data paths match the strobe's.
  foreach flop $flops {
    set driver [net_driver_inst [[$flop findITerm D] getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    set ports [$input_net getBTerms]
    if {[llength $ports] != 1} {
      continue
    }
    set box [[lindex [[lindex $ports 0] getBPins] 0] getBBox]
    $driver setLocation [expr {[$core xMin] + 600 + 2 * 1700}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $driver setPlacementStatus PLACED
  }
}
detailed_placement

# Regional taps, where the settings ask for them
set use_taps [expr {[info exists clock_taps] && $clock_taps}]
set tree_net_option {}
if {$use_taps} {
  source $::env(FLOW_DIR)/top/clock_taps.tcl
  set tree_net_option [list -clk_nets $clock_tree_nets]
}

# Trees
# One LVT buffer family for every clock, with clock wires estimated on M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none \
  -repair_clock_nets \
  {*}$tree_net_option

# Leaf buffers beside their registers
# The builder keeps its buffers off the stage block and the SRAMs, so the
# leaves of the output strip and of the lockup latches beside the block were
# legalized up to 170 um from their registers. Each leaf buffer with a far
# register moves to the centre of its registers before legalizing.
set moved 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength $sinks] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far 0
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getLocation] sink_x sink_y
    if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > 30000} {
      set far 1
    }
    incr x $sink_x
    incr y $sink_y
  }
  if {$far} {
    $driver setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    incr moved
  }
}
puts "leaf buffers moved to their registers: $moved"
detailed_placement

# Inner buffers out of the way
# The builder legalizes its upper buffers off the stage block, and one came
# out 40 um west of its driver and 120 um from the leaves it fed (the chain
# control's, 66.6 ps of slew at TT once routed). Where the settings ask, a
# buffer that drives only buffers, and stands more than 40 um off the way
# from its driver to the centre of its loads, moves to that centre.
if {[info exists clock_inner_buffers_follow] && $clock_inner_buffers_follow} {
  set moved 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    set only_buffers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set only_buffers 0
        }
        lappend loads [$iterm getInst]
      }
    }
    if {$driver eq "" || !$only_buffers || [llength $loads] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set parent [net_driver_inst [[$driver findITerm A] getNet]]
    if {$parent eq ""} {
      continue
    }
    set x 0
    set y 0
    foreach load $loads {
      incr x [lindex [$load getLocation] 0]
      incr y [lindex [$load getLocation] 1]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    lassign [$parent getLocation] parent_x parent_y
    lassign [$driver getLocation] driver_x driver_y
    set via [expr {abs($driver_x - $parent_x) + abs($driver_y - $parent_y) + abs($x - $driver_x) + abs($y - $driver_y)}]
    set direct [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
    if {$via - $direct > 40000} {
      puts [format "%s moved from (%.1f, %.1f) to (%.1f, %.1f) um, %.1f um out of the way" [$driver getName] \
        [microns $driver_x] [microns $driver_y] [microns $x] [microns $y] [microns [expr {$via - $direct}]]]
      $driver setLocation $x $y
      incr moved
    }
  }
  puts "inner clock buffers moved: $moved"
  detailed_placement
}

# Clock wire repeaters after the leaves moved
# The builder repairs its long clock wires before the leaves above move to
# their registers, so a repeater can stay where the leaves were (one at the
# south edge fed leaves on the north edge, 450 ps of slew once routed). Where
# the settings ask, its repeaters come out and the wires are repaired again.
if {[info exists clock_wire_repair_after_leaves] && $clock_wire_repair_after_leaves} {
  set repeaters {}
  foreach inst [[block] getInsts] {
    set output [$inst findITerm Y]
    if {[string match wire* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
        && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend repeaters $inst
    }
  }
  foreach inst $repeaters {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
  }
  puts "clock wire repeaters removed: [llength $repeaters]"
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement
}

# Latency balancing undone
# The builder balances the gated branches by depth and puts a chain of delay
# buffers ahead of the stage's root gate, whose branch it sees empty. The
# chains come out, and the top branches are padded to the block below.
set delay_buffers {}
foreach inst [[block] getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers $inst
  }
}
foreach inst $delay_buffers {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}
puts "delay buffers removed: [llength $delay_buffers]"

# Stage block pins back on their root gates
foreach entry $stage_clock_pins {
  lassign $entry iterm net
  $iterm connect $net
}

# Capture buffers at the lane pins
set capture_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {lane flops} $capture {
  set strobe_net [[[block] findBTerm lane${lane}_strobe] getNet]
  set buffer [odb::dbInst_create [block] $capture_master clkbuf_capture_lane$lane]
  set capture_net [odb::dbNet_create [block] clknet_capture_lane$lane]
  $capture_net setSigType CLOCK
  [$buffer findITerm A] connect $strobe_net
  [$buffer findITerm Y] connect $capture_net
  set x 0
  set y 0
  foreach flop $flops {
    [$flop findITerm CLK] connect $capture_net
    incr x [lindex [$flop getLocation] 0]
    incr y [lindex [$flop getLocation] 1]
  }
  $buffer setLocation [expr {$x / 10 + 3400}] [expr {$y / 10}]
  $buffer setPlacementStatus PLACED
  puts "lane $lane: [llength $flops] capture flops on [$buffer getName] from [$strobe_net getName]"
}

# Replay SRAM clocks onto the nearest register leaf of the front tree
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_nets_below {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    set driver ""
    set flops 0
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match SDF* [$master getName]]} {
        incr flops
      } elseif {[string match BUF* [$master getName]]} {
        set below [[[$iterm getInst] findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend nets $below
        }
      }
    }
    if {$driver ne "" && $flops > 0} {
      lappend leaves [list $current $driver]
    }
  }
  return $leaves
}


set front_net [gate_net front]
set front_leaves [leaf_nets_below $front_net]
if {[llength $front_leaves] == 0} {
  error "no register leaf below core_clk_front"
}
foreach iterm $sram_clock_pins {
  lassign [iterm_centre $iterm] x y
  set best ""
  set best_distance inf
  foreach leaf $front_leaves {
    lassign $leaf net driver
    lassign [iterm_centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm connect $best
  puts [format "%s/clk on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] [microns $best_distance]]
}

# Registers left on trunk nets
# The builder hangs a few registers on the nets between its buffer levels,
# where they see the edge a level or two early. Each moves to the nearest
# leaf of its gate's tree. A leaf that also drives a buffer below it keeps
# its registers, which arrive within a buffer of the others.
foreach gate {front back} {
  set leaves {}
  set trunk_nets {}
  foreach entry [leaf_nets_below [gate_net $gate]] {
    set net [lindex $entry 0]
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
    if {$buffers == 0} {
      lappend leaves $entry
    } elseif {![string match *_leaf_* [$net getName]]} {
      lappend trunk_nets $net
    }
  }
  if {[llength $leaves] == 0} {
    error "no register leaf below core_clk_$gate"
  }
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [iterm_centre $iterm] x y
      set best ""
      set best_distance inf
      foreach leaf $leaves {
        lassign $leaf leaf_net driver
        lassign [iterm_centre $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $leaf_net
        }
      }
      $iterm disconnect
      $iterm connect $best
      puts [format "%s moved from trunk net %s to leaf %s, %.1f um from its driver" [$inst getName] [$net getName] \
        [$best getName] [microns $best_distance]]
    }
  }
}

if {[info exists west_trunk] && $west_trunk} {
  source $::env(FLOW_DIR)/top/west_trunk.tcl
}

file mkdir $level_dir/$step
write_db $level_dir/$step/tree.odb

# Core and control trees in SLVT
# The core tree carries about 300 ps from the pin to the registers at SS, and
# the core insertion limit is 350 ps. Its buffers and root gates take the SLVT
# flavour, which takes about a fifth off. The lane strobe trees stay LVT,
# because an earlier strobe costs hold into the core in shift.
proc tree_cells_below {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master]} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      lappend cells $inst
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $cells
}
set swapped 0
foreach port {core_clk ctrl_clk} {
  foreach inst [tree_cells_below [port_net $port]] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL faster]} {
      continue
    }
    set master [[ord::get_db] findMaster $faster]
    if {$master eq "NULL"} {
      error "no SLVT twin of $name"
    }
    $inst swapMaster $master
    incr swapped
  }
}
puts "core and control tree cells in SLVT: $swapped"

# Clock drive
# Sign-off holds clock slew to 60 ps at TT, about 80 ps at SS. A leaf whose
# wire crosses a macro or carries an SRAM clock pin can pass that, and so can
# the long trunk nets, so any clock buffer whose loads see more than 72 ps at
# SS takes the next size up. This comes ahead of the padding, which it
# shifts.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set leaf_sizes {BUFx4 BUFx8 BUFx12 BUFx16f}
set upsized 0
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
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$driver eq "" || $worst <= 72.0} {
    continue
  }
  regexp {^(.*)_ASAP7_75t_(.*)$} [[$driver getMaster] getName] -> base flavor
  set size [lsearch -exact $leaf_sizes $base]
  if {$size < 0 || $size == [llength $leaf_sizes] - 1} {
    puts [format "leaf %s at %.1f ps, driver %s not resized" [$net getName] $worst [[$driver getMaster] getName]]
    continue
  }
  set bigger [lindex $leaf_sizes [expr {$size + 1}]]_ASAP7_75t_$flavor
  puts [format "leaf %s at %.1f ps: %s from %s to %s" [$net getName] $worst [$driver getName] \
    [[$driver getMaster] getName] $bigger]
  $driver swapMaster [[ord::get_db] findMaster $bigger]
  incr upsized
}
puts "clock buffers upsized: $upsized"
detailed_placement

# Padding to the stage block
# Every top register should see the rising edge when the block's own
# registers do: the arrival at the block pin plus the block's insertion from
# its slow view. Each root branch of the top gets a chain of buffers right
# after its driver until its mean arrival is within half a buffer of that.
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set target [stage_clock_target]
set pad_master BUFx4_ASAP7_75t_L

# Nets of the core trunk, from the port down to the root gates
proc trunk_nets {} {
  set trunk {}
  foreach gate [instances_of ICG*] {
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL" && [lsearch -exact $trunk $net] < 0} {
      lappend trunk $net
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $trunk
}

# Trunk loads isolated (setting isolate_trunk_loads)
# The always-on loads hang on the trunk nets between the port and the root
# gates. The padding below puts them behind chains, which unloads the trunk
# and brings the gates' edges about 29 ps earlier (run r32), after the target
# had been read with the trunk loaded. One buffer ahead of each trunk net's
# always-on loads unloads it first, and the target is read again.
if {[info exists isolate_trunk_loads] && $isolate_trunk_loads} {
  set isolated 0
  foreach net [trunk_nets] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend loads [clock_pin_of $iterm]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [lsearch -exact [trunk_nets] $output] >= 0} {
          continue
        }
        lappend loads [get_pins [$inst getName]/A]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set driver [net_driver_inst $net]
    if {$driver ne ""} {
      lassign [$driver getLocation] x y
    } else {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set iso [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $loads \
      -location [list [microns $x] [expr {[microns $y] - 2.0}]] -buffer_name clkiso_$isolated -net_name clknet_iso_$isolated]]
    [[$iso findITerm Y] getNet] setSigType CLOCK
    puts "trunk net [$net getName]: [llength $loads] always-on loads behind [$iso getName]"
    incr isolated
  }
  estimate_parasitics -placement
  set target [stage_clock_target]
}

# Late leaves
# The builder roots each gate's tree at the middle of its registers, and
# legalizes its upper buffers off the stage block to the west channel. So
# the leaves beside the root gates, in the north channel, are reached by a
# trunk that runs out west and back, and came out 25 to 45 ps after the rest
# of their branch once routed. Every leaf within 50 um of its gate that is
# more than 15 ps late here, or whose driver stands more than 50 um away,
# hangs straight on the gate's net instead, behind one pad chain that all of
# them share, which brings them to the branch's mean. The branch padding
# below then moves them with the rest.
proc leaf_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins [clock_pin_of $iterm]
    }
  }
  return $pins
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Stage pins padded until the block's registers meet a later top branch:
# the block's registers then follow the top's rather than the other way
# round. Returns the new target.
proc pad_stage_pins {target latest} {
  set stage_insertion [expr {$target - [mean_arrival [lmap inst [instances_of grenadier_stage] \
    {get_pins [$inst getName]/core_clk}] slow]}]
  foreach stage [instances_of grenadier_stage] {
    set pin [get_pins [$stage getName]/core_clk]
    set net [[$stage findITerm core_clk] getNet]
    pad_loads stage_[$stage getName] $net [list $pin] [list $pin] [expr {$latest - $stage_insertion}]
  }
  return [stage_clock_target]
}

# Taps
# With regional taps every region is padded on its own at its tap, and the
# late-leaf moves below are not needed. If a region arrives later than the
# stage block's registers, the stage pins are padded first, so that the
# latest region sets the target and the blocks follow it.
if {$use_taps} {
  set latest -inf
  dict for {branch taps} $clock_taps_made {
    dict for {region entry} $taps {
      set pins [sinks_below [lindex $entry 1]]
      if {[llength $pins] > 0} {
        set mean [mean_arrival $pins slow]
        puts [format "tap %-9s %-6s %4d registers, mean %.1f ps" $branch $region [llength $pins] $mean]
        set latest [expr {max($latest, $mean)}]
      }
    }
  }
  if {$latest > $target} {
    set target [pad_stage_pins $target $latest]
  }
  dict for {branch taps} $clock_taps_made {
    dict for {region entry} $taps {
      lassign $entry tap tap_net
      set pins [sinks_below $tap_net]
      if {[llength $pins] > 0} {
        pad_loads tap_${branch}_$region [[$tap findITerm A] getNet] [list [get_pins [$tap getName]/A]] $pins $target
      }
    }
  }
}

set late_limit 15.0
set near_gate 50000
set far_driver 50000
set rehung 0
foreach gate [expr {$use_taps ? {} : {front back}}] {
  set gate_net [gate_net $gate]
  set gate_inst [[block] findInst u_gate_$gate.u_icg]
  set branch_mean [mean_arrival [sinks_below $gate_net] slow]
  set late_buffers {}
  set late_pins {}
  foreach entry [leaf_nets_below $gate_net] {
    lassign $entry net driver
    set pins [leaf_pins $net]
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    if {[llength $pins] == 0 || $input_net eq $gate_net || [distance $buffer $gate_inst] > $near_gate} {
      continue
    }
    set parent [net_driver_inst $input_net]
    set mean [mean_arrival $pins slow]
    set detour [expr {$parent ne "" && [distance $parent $buffer] > $far_driver}]
    if {$mean - $branch_mean <= $late_limit && !$detour} {
      continue
    }
    puts [format "%-36s %s leaf, %.1f ps against a branch mean of %.1f ps, driver %.1f um away, moved onto the gate" \
      [$net getName] $gate $mean $branch_mean [expr {$parent eq "" ? 0.0 : [distance $parent $buffer] / 1000.0}]]
    lappend late_buffers $buffer
    lappend late_pins {*}$pins
  }
  if {[llength $late_buffers] == 0} {
    continue
  }
  set loads {}
  foreach buffer $late_buffers {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $gate_net
    lappend loads [get_pins [$buffer getName]/A]
  }
  estimate_parasitics -placement
  pad_loads late_$gate $gate_net $loads $late_pins $branch_mean
  incr rehung [llength $late_buffers]
}
puts "late leaves moved onto their gates: $rehung"

# Where the settings set stage_pins_follow, a front branch that arrives more
# than a pad after the stage block's registers sets the target: the stage
# pins are padded to it, and every other branch then pads to the new target.
# In the two-stage top the west strip's registers cannot come earlier than
# about 340 ps at SS, while the blocks' registers sit near 310 ps.
if {[info exists stage_pins_follow] && $stage_pins_follow} {
  set front_mean [mean_arrival [sinks_below [gate_net front]] slow]
  if {$front_mean - $target > 12.0} {
    set target [pad_stage_pins $target $front_mean]
  }
}

# Cells of the taps, their repeaters and their pads, which the branch and
# trunk padding below leave alone
proc is_tap_cell {name} {
  return [regexp {^(clkrep_|clktap_|clkpad_tap_)} $name]
}
proc untapped_loads {net} {
  set loads {}
  foreach pin [branch_loads $net] {
    if {![is_tap_cell [get_full_name [get_cells -of_objects $pin]]]} {
      lappend loads $pin
    }
  }
  return $loads
}
proc pins_below_loads {loads} {
  set pins {}
  foreach load $loads {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[sinks_below $output]
      }
    } else {
      lappend pins $load
    }
  }
  return $pins
}

foreach gate {front back} {
  if {$use_taps} {
    set loads [untapped_loads [gate_net $gate]]
    if {[llength $loads] > 0} {
      pad_loads $gate [gate_net $gate] $loads [pins_below_loads $loads] $target
    }
  } else {
    pad_branch $gate [gate_net $gate] $target
  }
}

# The always-on registers hang off the trunk beside the gates: each group of
# trunk loads that leads to no gate gets its own chain.
set trunk [trunk_nets]
set group 0
foreach net $trunk {
  set loads {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend loads [clock_pin_of $iterm]
      lappend pins [clock_pin_of $iterm]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [lsearch -exact $trunk $output] >= 0 || [is_tap_cell [$inst getName]]} {
        continue
      }
      lappend loads [get_pins [$inst getName]/A]
      lappend pins {*}[sinks_below $output]
    }
  }
  if {[llength $pins] > 0} {
    pad_loads always_on_$group $net $loads $pins $target
    incr group
  }
}

# Early leaves
# Where the settings set pad_early_leaves, every leaf of the front, back and
# always-on trees whose registers arrive more than a pad ahead of the target
# gets pads of its own ahead of its buffer. With two stage blocks the front
# registers beside the root gates come out 60 ps ahead of those in the west
# strip, whose trunk crosses the first block, and the branch padding, which
# moves a branch's mean, cannot close that.
if {[info exists pad_early_leaves] && $pad_early_leaves} {
  set padded 0
  set roots [list [gate_net front] [gate_net back] [port_net core_clk]]
  # Setting pad_stage_gate_leaves: the top's own registers below each
  # stage block's root gate (the channel registers between the blocks) sit
  # a few buffers from the gate and came out near 206 ps on routed wires,
  # against about 300 ps for the block's own registers (run r30).
  if {[info exists pad_stage_gate_leaves] && $pad_stage_gate_leaves} {
    foreach gate [instances_of ICG*] {
      set net [[$gate findITerm GCLK] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend roots $net
          break
        }
      }
    }
  }
  foreach root $roots {
    foreach entry [leaf_nets_below $root] {
      lassign $entry net driver
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      set pins [sinks_below $net]
      if {[llength $pins] == 0 || $target - [mean_arrival $pins slow] <= 12.0} {
        continue
      }
      pad_loads leaf_$padded [[$buffer findITerm A] getNet] [list [get_pins [$buffer getName]/A]] $pins $target
      incr padded
    }
  }
  puts "early leaves padded: $padded"
}

# The control registers meet the core registers over the 2:1 paths
pad_branch control [port_net ctrl_clk] $target

# Lane write sides
# In shift every clock pin carries the scan clock, and the lane registers
# then launch into the core registers about as much earlier as the strobe
# tree is shorter than the core tree. With the derivative's core tree that is
# over 300 ps, more than delay cells on the lane side of the core inputs can
# make up without breaking the one-period bound of the same paths in func.
# Where the settings give strobe_lag, every strobe register but the capture
# flops is padded to the core target less that lag. The capture flops keep
# their short strobe, and the flow's hold repair delays their data into the
# write side, whose setup gains the same.
if {[info exists strobe_lag]} {
  foreach lane {0 1 2} {
    set net [port_net lane${lane}_strobe]
    set capture_pins [sinks_below [[block] findNet clknet_capture_lane$lane]]
    set loads {}
    foreach pin [branch_loads $net] {
      if {[get_full_name [get_cells -of_objects $pin]] ne "clkbuf_capture_lane$lane"} {
        lappend loads $pin
      }
    }
    set pins {}
    foreach pin [sinks_below $net] {
      if {[lsearch -exact $capture_pins $pin] < 0} {
        lappend pins $pin
      }
    }
    pad_loads strobe_lane$lane $net $loads $pins [expr {$target - $strobe_lag}]
  }
}
detailed_placement


# Post-tree constraints
# Port budgets count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tree_report {title} {
  set text "$title\n"
  set core_pins {}
  foreach {label net} [list always_on [port_net core_clk] front [gate_net front] back [gate_net back]] {
    set pins [sinks_below $net]
    append text [arrival_summary $label $pins]
    lappend core_pins {*}$pins
  }
  append text [arrival_summary core_top_all $core_pins]
  append text [arrival_summary replay_srams [get_pins -of_objects [get_cells [lmap inst [instances_of fakeram_256x64] {$inst getName}]] -filter "name == clk"]]
  append text [arrival_summary stage_pin [get_pins [lmap inst [instances_of grenadier_stage] {string cat [$inst getName] /core_clk}]]]
  append text [arrival_summary ctrl_clk [sinks_below [port_net ctrl_clk]]]
  foreach lane {0 1 2} {
    append text [arrival_summary lane${lane}_capture [sinks_below [[block] findNet clknet_capture_lane$lane]]]
    append text [arrival_summary lane${lane}_strobe [sinks_below [port_net lane${lane}_strobe]]]
  }
  return $text
}
write_report cts_clock.txt [tree_report "clock arrivals, rising edge, placement parasitics, clock wires on M5"]

# A clock-tree trial (CTS_TRIAL=1) ends here, with the arrivals written
if {[info exists ::env(CTS_TRIAL)] && $::env(CTS_TRIAL) eq "1"} {
  # The target that the block's registers would meet now
  stage_clock_target
  set channel [open $level_dir/reports/cts_sinks.txt w]
  foreach {label net} [list always_on [port_net core_clk] front [gate_net front] back [gate_net back] control [port_net ctrl_clk]] {
    set pins [sinks_below $net]
    set arrivals [dict get [clock_arrivals $pins] slow]
    if {[llength $arrivals] != [llength $pins]} {
      error "arrivals for [llength $arrivals] of [llength $pins] pins"
    }
    foreach pin $pins arrival $arrivals {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      set driver [net_driver_inst [[$inst findITerm CLK] getNet]]
      puts $channel [format "%s %s %.1f %.1f %.1f %s" $label [get_full_name $pin] [microns $x] [microns $y] $arrival [expr {$driver eq "" ? "-" : [$driver getName]}]]
    }
  }
  close $channel
  exit
}

# Timing repair at both corners
set_dont_use $repair_dont_use
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose

# SI pins are timed only while scan_en is not constant
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_report cts_timing.txt [timing_summary "after the tree and repair, placement parasitics"]

save_step
