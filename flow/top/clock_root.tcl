# Root clock gates and the chain_run flop at the middle of the north channel

source $::env(FLOW_DIR)/load.tcl
open_previous_step

# The gates sit under the core_clk pin, and chain_run beside them, because
# its path to their enables is shorter than a period once the gated clocks
# are built. Fixed before global placement, they draw their own logic to them.
set cells [instances_of ICG*]
foreach inst [[block] getInsts] {
  if {[string match $root_flop_pattern [$inst getName]]} {
    lappend cells $inst
  }
}
# a gate for the front, the back and each stage, and the flop
set expected [expr {[llength [instances_of grenadier_stage]] + 3}]
if {[llength $cells] != $expected} {
  error "expected $expected root gates and flops, found [llength $cells]"
}

# row in the middle of the north channel
set core [[block] getCoreArea]
set channel_bottom [$core yMin]
foreach stage [instances_of grenadier_stage] {
  set channel_bottom [expr {max($channel_bottom, [[$stage getBBox] yMax])}]
}
set target_y [expr {($channel_bottom + [$core yMax]) / 2}]
set row ""
foreach candidate [[block] getRows] {
  set box [$candidate getBBox]
  if {[$box yMin] <= $target_y && $target_y < [$box yMax]} {
    set row $candidate
  }
}
if {$row eq ""} {
  error "no row in the north channel"
}
set row_box [$row getBBox]
set site_width [[$row getSite] getWidth]

# cells already in the row, such as taps
set taken {}
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}

# Each group goes side by side about the middle of a span (given as the sum
# of its ends), on the row's sites, clear of what the row holds already
proc place_group {group span} {
  set width 0
  foreach inst $group {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {($span - $width) / 2}]
  foreach inst $group {
    set cell_width [[$inst getMaster] getWidth]
    set x [expr {[$::row_box xMin] + (($x - [$::row_box xMin] + $::site_width - 1) / $::site_width) * $::site_width}]
    foreach used $::taken {
      lassign $used left right
      if {$x < $right && $x + $cell_width > $left} {
        set x [expr {[$::row_box xMin] + (($right - [$::row_box xMin] + $::site_width - 1) / $::site_width) * $::site_width}]
      }
    }
    $inst setOrient [$::row getOrient]
    $inst setLocation $x [$::row_box yMin]
    $inst setPlacementStatus FIRM
    lappend ::taken [list $x [expr {$x + $cell_width}]]
    puts [format "%-40s at (%.3f, %.3f)" [$inst getName] [microns $x] [microns [$::row_box yMin]]]
    set x [expr {$x + $cell_width}]
  }
}

# With stage_gates_at_pins, the gate of each stage block stands over that
# block's clock pin, and the other gates and the flop stay under the core
# clock pin, midway between them. Otherwise all of them stand together at
# the middle of the die.
set centred $cells
if {[info exists stage_gates_at_pins] && $stage_gates_at_pins} {
  foreach stage [instances_of grenadier_stage] {
    set pin [$stage findITerm core_clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || [lsearch -exact $cells $gate] < 0} {
      error "clock pin of [$stage getName] is not driven by a root gate"
    }
    set box [$pin getBBox]
    place_group [list $gate] [expr {[$box xMin] + [$box xMax]}]
    set centred [lsearch -all -inline -not -exact $centred $gate]
  }
  set clock_box [[lindex [[[block] findBTerm core_clk] getBPins] 0] getBBox]
  place_group $centred [expr {[$clock_box xMin] + [$clock_box xMax]}]
} else {
  set die [[block] getDieArea]
  place_group $centred [expr {[$die xMin] + [$die xMax]}]
}

save_step
