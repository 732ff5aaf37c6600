# Scan chains stitched by placement, with lockup latches between clock branches

source $::env(FLOW_DIR)/load.tcl
open_previous_step

set chain_count 16
set balance_limit 0.05
set synchronizer_first_stage_pattern {*first_stage*}
set entry_radius 40000

# Output pin of the cell that drives a net, or empty
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Root, clock gates and inversion above a clock pin. Buffers and inverters
# are passed, a clock gate is passed through its CLK input, and anything else
# is taken as a root of its own.
proc clock_source {net} {
  set gates {}
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates $inverted]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* {
        set gates [linsert $gates 0 [$inst getName]]
        set net [[$inst findITerm CLK] getNet]
      }
      INV* {
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm A] getNet]
      }
      BUF* - HB* {
        set net [[$inst findITerm A] getNet]
      }
      default {
        return [list "[$inst getName]/[[$driver getMTerm] getName]" $gates $inverted]
      }
    }
  }
  error "clock pin net without a root after $depth cells"
}

# Clock branch, edge and polarity of a clock pin, as
# {branch edge inverted net}. The edge is the scan clock edge that the
# sequential cell acts on, after any inversion above it.
proc clock_domain {clock_iterm falling} {
  set net [$clock_iterm getNet]
  lassign [clock_source $net] root gates inverted
  set branch [join [concat [list $root] $gates] /]
  set edge [expr {$falling != $inverted ? "fall" : "rise"}]
  return [list $branch $edge $inverted $net]
}

proc domain_name {domain} {
  return "[lindex $domain 0] [lindex $domain 1]"
}

# Net that follows a port through the input buffer placed on it, if any
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$bterm getName]]
    $bterm connect $net
    return $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Net that reaches an output port through the output buffer on it, if any
proc output_port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  set driver [net_driver $net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Pin of a hardened block on a net, by pin name, or empty
proc block_pin {net pin_name} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq $pin_name} {
      return $iterm
    }
  }
  return ""
}

# Clock pin of a hardened block
proc block_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "no clock pin on block [$inst getName]"
}

# Removes a tie or buffer left without loads, and what fed only it
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      return
    }
    set input [expr {[string match BUF* $master] ? [[$inst findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      return
    }
  }
}

set new_net_count 0
proc new_net {} {
  while {[[block] findNet "scan_link_$::new_net_count"] ne "NULL"} {
    incr ::new_net_count
  }
  set net [odb::dbNet_create [block] "scan_link_$::new_net_count"]
  incr ::new_net_count
  return $net
}

# Net on a flop's QN pin, made if the pin is open
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    $iterm connect $net
  }
  return $net
}

# Scan flops and their clock branches
set scan_flops {}
set domain_of [dict create]
set scan_enable [[block] findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "no scan_en port net"
}
set enable_nets [dict create [[$scan_enable getNet] getName] 1]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge_letter]} {
    continue
  }
  if {[is_reset_synchronizer $inst]} {
    error "reset synchronizer flop [$inst getName] is a scan flop"
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan input of [$inst getName] already connected: the database is stitched"
  }
  set enable_net [[$inst findITerm SE] getNet]
  if {$enable_net eq "NULL"} {
    error "scan enable of [$inst getName] open"
  }
  if {![dict exists $enable_nets [$enable_net getName]]} {
    set source [lindex [clock_source $enable_net] 0]
    if {$source ne "scan_en"} {
      error "scan enable of [$inst getName] comes from $source"
    }
    dict set enable_nets [$enable_net getName] 1
  }
  dict set domain_of $inst [clock_domain [$inst findITerm CLK] [expr {$edge_letter eq "L"}]]
  lappend scan_flops $inst
}
if {[llength $scan_flops] == 0} {
  error "no scan flops"
}
puts "scan flops [llength $scan_flops]"

# Chain ports and the hardened blocks on each chain
# A block's own chain N sits between its scan_in[N] and scan_out[N] pins,
# and its report gives the chain's length and inversion.
# The block's build folder is STAGE_DIR where the level's make rules give
# one, else the folder of the master's own name beside this level's.
proc block_chains {master_name} {
  if {[info exists ::env(STAGE_DIR)]} {
    set path [file join $::env(STAGE_DIR) reports scan_chains.txt]
  } else {
    set path [file join [file dirname $::level_dir] $master_name reports scan_chains.txt]
  }
  if {![file readable $path]} {
    error "chain report of block $master_name not found: $path"
  }
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel
  set chains [dict create]
  set domains 0
  foreach line $lines {
    if {[regexp {^domain (\S+) (rise|fall) \d+$} $line -> branch edge]} {
      incr domains
      if {$edge ne "rise"} {
        error "block $master_name has flops on the falling edge, which this script does not chain across"
      }
    } elseif {[regexp {^(\d+) +(\d+) +\d+ +\d+ +(yes|no) } $line -> chain length inverts]} {
      dict set chains $chain [list $length $inverts]
    }
  }
  if {$domains != 1 || [dict size $chains] != $::chain_count} {
    error "chain report $path: expected one clock branch and $::chain_count chains"
  }
  return $chains
}

set block_reports [dict create]
set chain_ends [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [[block] findBTerm "scan_in\[$chain\]"]
  set output [[block] findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan ports of chain $chain missing"
  }
  set start [port_net $input]
  set blocks {}
  set net $start
  while {[set pin [block_pin $net "scan_in\[$chain\]"]] ne ""} {
    set inst [$pin getInst]
    if {$inst in $blocks} {
      error "chain $chain passes block [$inst getName] twice"
    }
    lappend blocks $inst
    set master_name [[$inst getMaster] getName]
    if {![dict exists $block_reports $master_name]} {
      dict set block_reports $master_name [block_chains $master_name]
    }
    set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    if {$net eq "NULL"} {
      error "scan_out\[$chain\] of block [$inst getName] open"
    }
  }
  if {[llength $blocks] > 0 && [output_port_net $output] ne $net} {
    error "chain $chain: last block does not drive scan_out\[$chain\]"
  }
  set block_length 0
  set block_inverts 0
  foreach inst $blocks {
    lassign [dict get $block_reports [[$inst getMaster] getName] $chain] length inverts
    incr block_length $length
    set block_inverts [expr {$block_inverts ^ ($inverts eq "yes")}]
  }
  set x [lindex [[$input getBBox] xMin] 0]
  dict set chain_ends $chain [dict create input $input output $output start $start blocks $blocks \
    block_length $block_length block_inverts $block_inverts x $x]
}

# Block clock branches, all on the rising edge
set block_domain [dict create]
foreach chain [dict keys $chain_ends] {
  foreach inst [dict get $chain_ends $chain blocks] {
    if {![dict exists $block_domain $inst]} {
      dict set block_domain $inst [clock_domain [block_clock_pin $inst] 0]
    }
  }
}

# Units of the path
# A synchronizer's first stage travels with its second stage, so that its
# output never ends a chain or feeds a lockup latch.
set paired [dict create]
set units {}
foreach inst $scan_flops {
  set name [$inst getName]
  if {[string match $synchronizer_first_stage_pattern $name]} {
    set partner_name [string map {first_stage second_stage} $name]
    set partner [[block] findInst $partner_name]
    if {$partner eq "NULL" || $partner ni $scan_flops} {
      error "synchronizer stage $name has no scan flop $partner_name after it"
    }
    if {[domain_name [dict get $domain_of $inst]] ne [domain_name [dict get $domain_of $partner]]} {
      error "synchronizer stages $name and $partner_name on different clock branches"
    }
    dict set paired $partner 1
    lappend units [list $inst $partner]
  }
}
foreach inst $scan_flops {
  if {![dict exists $paired $inst] && ![string match $synchronizer_first_stage_pattern [$inst getName]]} {
    lappend units [list $inst]
  }
}

# Clock branch groups
# Falling-edge groups lead, so that no chain passes from a rising to a
# falling edge, and the group that clocks the blocks goes last.
set last_branch ""
if {[dict size $block_domain] > 0} {
  set last_branch [domain_name [lindex [dict values $block_domain] 0]]
}
set groups [dict create]
foreach unit $units {
  dict lappend groups [domain_name [dict get $domain_of [lindex $unit 0]]] $unit
}

# Branch that enters the blocks
# Where the blocks' own branch has no flops at this level, every chain ends
# on the rising-edge branch with the most flops near the blocks' scan_in
# pins. The lockup latch at each block pin then hangs on a leaf of that
# branch beside it, and no chain carries a lane or far branch into a block.
set entry_branch ""
if {[dict size $block_domain] > 0 && ![dict exists $groups $last_branch]} {
  set pin_x 0
  set pin_y 0
  set pin_count 0
  foreach chain [dict keys $chain_ends] {
    foreach inst [dict get $chain_ends $chain blocks] {
      set box [[$inst findITerm "scan_in\[$chain\]"] getBBox]
      incr pin_x [$box xMin]
      incr pin_y [$box yMin]
      incr pin_count
    }
  }
  set pin_x [expr {$pin_x / $pin_count}]
  set pin_y [expr {$pin_y / $pin_count}]
  set best_count -1
  dict for {key members} $groups {
    if {[lindex $key end] eq "fall"} {
      continue
    }
    set near 0
    foreach unit $members {
      lassign [[lindex $unit 0] getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) < $entry_radius} {
        incr near
      }
    }
    if {$near > $best_count} {
      set best_count $near
      set entry_branch $key
    }
  }
  if {$entry_branch eq ""} {
    error "no rising-edge branch to enter the blocks"
  }
  set last_branch $entry_branch
  puts "branch entering the blocks: $entry_branch, $best_count flops within [microns $entry_radius] um of their scan_in pins"
}
set group_keys {}
dict for {key members} $groups {
  set x_sum 0
  foreach unit $members {
    incr x_sum [lindex [[lindex $unit 0] getLocation] 0]
  }
  set rank [expr {[lindex $key end] eq "fall" ? 0 : ($key eq $last_branch ? 2 : 1)}]
  lappend group_keys [list $rank [expr {$x_sum / [llength $members]}] $key]
}
set group_keys [lsort -index 1 -integer $group_keys]
set group_keys [lsort -index 0 -integer $group_keys]

# Path through the placement
# Each group is cut into columns of equal count, walked north and south in
# turn, so that consecutive pieces of the path form U shapes that start and
# end at the south edge, where the scan pins are.
set path {}
foreach entry $group_keys {
  set members [dict get $groups [lindex $entry 2]]
  set located {}
  foreach unit $members {
    lassign [[lindex $unit 0] getLocation] x y
    lappend located [list $x $y $unit]
  }
  set located [lsort -index 0 -integer $located]
  set columns [expr {2 * max(1, round(double($chain_count) * [llength $members] / [llength $units]))}]
  set count [llength $located]
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set order [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -index 1 -integer $order [lrange $located $first $last]] {
      lappend path [lindex $item 2]
    }
  }
}

# Chain lengths
# Flops go one at a time to the chain with the shortest total, blocks
# included, so that the full chains come out balanced.
set totals [dict create]
set level_length [dict create]
foreach chain [dict keys $chain_ends] {
  dict set totals $chain [dict get $chain_ends $chain block_length]
  dict set level_length $chain 0
}
foreach unit $path {
  set shortest [lindex [lsort -stride 2 -index 1 -integer [dict get $totals]] 0]
  dict incr totals $shortest [llength $unit]
  dict incr level_length $shortest [llength $unit]
}

# Pieces of the path in the order of the scan_in pins along the edge
set chain_order {}
foreach chain [dict keys $chain_ends] {
  lappend chain_order [list $chain [dict get $chain_ends $chain x]]
}
set position 0
set pieces [dict create]
set chain_order [lsort -index 1 -integer $chain_order]
if {$entry_branch eq ""} {
  foreach entry $chain_order {
    set chain [lindex $entry 0]
    set flops {}
    while {$position < [llength $path] &&
           ([llength $flops] < [dict get $level_length $chain] || $entry eq [lindex $chain_order end])} {
      lappend flops {*}[lindex $path $position]
      incr position
    }
    dict set pieces $chain $flops
  }
} else {
  # Each chain takes its share of the entry branch as its tail, after a
  # head from the other branches in path order.
  set heads {}
  set tails {}
  foreach unit $path {
    if {[domain_name [dict get $domain_of [lindex $unit 0]]] eq $entry_branch} {
      lappend tails $unit
    } else {
      lappend heads $unit
    }
  }
  set tail_flops 0
  foreach unit $tails {
    incr tail_flops [llength $unit]
  }
  set level_total 0
  dict for {chain length} $level_length {
    incr level_total $length
  }
  set head_position 0
  set tail_position 0
  foreach entry $chain_order {
    set chain [lindex $entry 0]
    set last_chain [expr {$entry eq [lindex $chain_order end]}]
    set length [dict get $level_length $chain]
    set share [expr {max(1, round(double($tail_flops) * $length / $level_total))}]
    set head {}
    set tail {}
    while {$tail_position < [llength $tails] && ([llength $tail] < $share || $last_chain)} {
      lappend tail {*}[lindex $tails $tail_position]
      incr tail_position
    }
    while {$head_position < [llength $heads] && ([llength $head] + [llength $tail] < $length || $last_chain)} {
      lappend head {*}[lindex $heads $head_position]
      incr head_position
    }
    if {[llength $tail] == 0} {
      error "chain $chain has no flop of the entry branch $entry_branch"
    }
    dict set pieces $chain [concat $head $tail]
  }
}

# Flop whose output may not end a chain: one that already drives a port
proc poor_chain_end {inst} {
  set net [[$inst findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

foreach chain [dict keys $pieces] {
  set flops [dict get $pieces $chain]
  set last [expr {[llength $flops] - 1}]
  if {$last < 0 || ![poor_chain_end [lindex $flops $last]]} {
    continue
  }
  set tail_domain [domain_name [dict get $domain_of [lindex $flops $last]]]
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $flops $index]
    set before [expr {$index > 0 ? [[lindex $flops [expr {$index - 1}]] getName] : ""}]
    if {![poor_chain_end $inst] && [domain_name [dict get $domain_of $inst]] eq $tail_domain &&
        ![string match $synchronizer_first_stage_pattern [$inst getName]] &&
        ![string match $synchronizer_first_stage_pattern $before]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain: no flop of its last clock branch can end it"
  }
  set flops [lreplace $flops $index $index]
  lappend flops $inst
  dict set pieces $chain $flops
}

# Lockup latch
# The latch is clocked from the launching side. It is transparent while the
# scan clock is low, and closes on the rising edge; between two falling-edge
# branches it is transparent while the clock is high. Either way it holds the
# launched value past the capturing edge without adding a shift cycle.
set lockups {}
proc add_lockup {chain from_domain to_domain data_net location} {
  lassign $from_domain from_branch from_edge from_inverted clock_net
  set transparent_low [expr {!($from_edge eq "fall" && [lindex $to_domain 1] eq "fall")}]
  set cell [expr {$transparent_low != $from_inverted ? "DLLx1_ASAP7_75t_R" : "DHLx1_ASAP7_75t_R"}]
  set name "scan_lockup_${chain}_[llength $::lockups]"
  set latch [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] $name]
  if {$latch eq "NULL"} {
    error "lockup latch $name not created"
  }
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  set output [new_net]
  [$latch findITerm Q] connect $output
  lappend ::lockups [list $chain $name $cell [domain_name $from_domain] [domain_name $to_domain]]
  return $output
}

proc pin_location {term} {
  set box [$term getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc distance {from to} {
  return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# Stitching
foreach chain [dict keys $chain_ends] {
  set ends [dict get $chain_ends $chain]
  set net [dict get $ends start]
  set domain ""
  set previous ""
  foreach inst [dict get $pieces $chain] {
    set next_domain [dict get $domain_of $inst]
    if {$domain ne "" && [domain_name $domain] ne [domain_name $next_domain]} {
      # beside the launching flop, whose leaf clocks it
      set net [add_lockup $chain $domain $next_domain $net [$previous getLocation]]
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    set domain $next_domain
    set previous $inst
  }

  set blocks [dict get $ends blocks]
  if {[llength $blocks] == 0} {
    set output [dict get $ends output]
    set old_net [output_port_net $output]
    if {$old_net eq $net} {
      continue
    }
    if {$old_net eq [$output getNet]} {
      set sink $output
    } else {
      set sink [lindex [$old_net getITerms] [lsearch -exact [lmap iterm [$old_net getITerms] {
        expr {[$iterm getIoType] eq "INPUT"}}] 1]]
    }
    if {$old_net ne "NULL"} {
      $sink disconnect
      remove_dead_driver $old_net
    }
    $sink connect $net
    continue
  }

  foreach inst $blocks {
    set pin [$inst findITerm "scan_in\[$chain\]"]
    set next_domain [dict get $block_domain $inst]
    if {$domain ne "" && [domain_name $domain] ne [domain_name $next_domain]} {
      set net [add_lockup $chain $domain $next_domain $net [pin_location $pin]]
    }
    if {[$pin getNet] ne $net} {
      $pin disconnect
      $pin connect $net
    }
    set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    set domain $next_domain
  }
}
global_connect

# Latches legalized beside their flops, everything else held in place
set held {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match scan_lockup_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Chains traced from the netlist
# Each chain is walked from scan_in to scan_out through flops, lockup
# latches and block chains, and must hold exactly the flops given to it.
proc next_element {net chain} {
  set found {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {($pin eq "SI" && [string match SDF* [$master getName]]) ||
        ($pin eq "D" && [string match scan_lockup_* [[$iterm getInst] getName]]) ||
        ($pin eq "scan_in\[$chain\]" && [$master isBlock])} {
      lappend found $iterm
    }
  }
  if {[llength $found] > 1} {
    error "chain $chain forks at net [$net getName]"
  }
  return [lindex $found 0]
}

set report_rows {}
set lengths {}
set traced_flops 0
foreach chain [dict keys $chain_ends] {
  set ends [dict get $chain_ends $chain]
  set net [dict get $ends start]
  set flops {}
  set latches 0
  set steps 0
  set here [pin_location [dict get $ends input]]
  set wire 0
  set previous ""
  while {[set iterm [next_element $net $chain]] ne ""} {
    set inst [$iterm getInst]
    set there [pin_location $iterm]
    set wire [expr {$wire + [distance $here $there]}]
    set here $there
    if {[string match $synchronizer_first_stage_pattern $previous] &&
        [$inst getName] ne [string map {first_stage second_stage} $previous]} {
      error "chain $chain: synchronizer stage $previous feeds [$inst getName]"
    }
    set previous [$inst getName]
    switch -glob [[$iterm getMTerm] getName] {
      SI {
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
      }
      D {
        incr latches
        set net [[$inst findITerm Q] getNet]
      }
      default {
        set output_pin [$inst findITerm "scan_out\[$chain\]"]
        set net [$output_pin getNet]
        set here [pin_location $output_pin]
      }
    }
    if {[incr steps] > [llength $scan_flops] + 1000} {
      error "chain $chain does not end"
    }
  }
  set output [dict get $ends output]
  if {[output_port_net $output] ne $net} {
    error "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[string match $synchronizer_first_stage_pattern $previous]} {
    error "chain $chain ends on synchronizer stage $previous"
  }
  if {$flops ne [dict get $pieces $chain]} {
    error "chain $chain traced through [llength $flops] flops, [llength [dict get $pieces $chain]] planned"
  }
  set wire [expr {$wire + [distance $here [pin_location $output]]}]
  incr traced_flops [llength $flops]
  set length [expr {[llength $flops] + [dict get $ends block_length]}]
  # Every SDFH and SDFL drives the chain from QN, so each inverts once.
  set inverts [expr {([llength $flops] % 2) ^ [dict get $ends block_inverts]}]
  lappend lengths $length
  set first [expr {[llength $flops] ? [[lindex $flops 0] getName] : "-"}]
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]
  lappend report_rows [format "%-5s %6d %6d %6d %7s %7d %8.0f  %s  %s" $chain $length [llength $flops] \
    [dict get $ends block_length] [expr {$inverts ? "yes" : "no"}] $latches [microns $wire] $first $last]
}
if {$traced_flops != [llength $scan_flops]} {
  error "$traced_flops of [llength $scan_flops] scan flops on chains"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]

# Report
set lines [list "# scan chains of [[block] getName]" \
  "chains $chain_count" \
  "scan_flops [llength $scan_flops]" \
  "lockup_latches [llength $lockups]" \
  "shortest $shortest" \
  "longest $longest" \
  [format "spread_percent %.2f" $spread] \
  ""]
set branch_counts [dict create]
foreach inst $scan_flops {
  dict incr branch_counts [domain_name [dict get $domain_of $inst]]
}
dict for {branch count} $branch_counts {
  lappend lines "domain $branch $count"
}
lappend lines "" "# length counts shift cycles from scan_in to scan_out, blocks included; a chain" \
  "# inverts when it holds an odd number of QN stages; wire_um is the chain's" \
  "# Manhattan length at this level, pin to pin" \
  [format "%-5s %6s %6s %6s %7s %7s %8s  %s  %s" chain length flops blocks inverts lockups wire_um first last] \
  {*}$report_rows
if {[llength $lockups] > 0} {
  lappend lines "" [format "%-5s %-24s %-18s %s -> %s" chain latch cell from to]
  foreach lockup $lockups {
    lassign $lockup chain name cell from to
    lappend lines [format "%-5s %-24s %-18s %s -> %s" $chain $name $cell $from $to]
  }
}
write_report scan_chains.txt [join $lines "\n"]

if {$spread > 100.0 * $balance_limit} {
  error "chains differ by [format %.2f $spread]%, more than [expr {100.0 * $balance_limit}]%"
}

save_step
