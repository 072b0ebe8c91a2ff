# Scan chain order by clock leaf

# walk from a net through buffers to the flop scan inputs that it reaches
# The chain links and the scan_in port nets may pass through buffers that
# the repair put in. Returns the SI iterms reached and the buffers passed.
proc reorder_reach {net} {
  set found {}
  set passed {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master]} {
        lappend passed $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $found $passed]
}

# the net that feeds a chain's first flop, and the buffer that drives
# scan_out, as the stitch and the port buffering left them
proc reorder_chain_ends {index} {
  set in_net [[[block] findBTerm "scan_in\[$index\]"] getNet]
  # the input buffer of the port drives the chain's head net
  set head ""
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set head [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      set head $in_net
    }
  }
  if {$head eq ""} { error "scan reorder: scan_in\[$index\] drives no buffer or flop" }
  # the buffer nearest scan_out whose input a flop drives
  set net [[[block] findBTerm "scan_out\[$index\]"] getNet]
  set tail ""
  while {$tail eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan reorder: scan_out\[$index\] is not driven through a buffer"
    }
    set input [$driver findITerm A]
    set source ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source ne "" && [string match SDFH* [[$source getMaster] getName]]} {
      set tail $input
    } else {
      set net [$input getNet]
    }
  }
  return [list $head $tail]
}

# the nets that a clock net feeds through buffers, inverters and gates
proc reorder_children {net} {
  set children {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend children [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend children $output }
    }
  }
  return [list $children $flops]
}

# sum the flop positions below each clock net
proc reorder_weigh {net} {
  global reorder_weight
  lassign [reorder_children $net] children flops
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  foreach child $children {
    lassign [reorder_weigh $child] child_x child_y child_count
    set sum_x [expr {$sum_x + $child_x}]
    set sum_y [expr {$sum_y + $child_y}]
    incr count $child_count
  }
  set reorder_weight($net) [list $sum_x $sum_y $count]
  return $reorder_weight($net)
}

# list the flops below a clock net, depth first
# At each net the nearest of its flops and of the centres of its branches
# is taken next, so a chain finishes one branch of the tree before it
# enters the next, and consecutive flops share as much of the tree as the
# placement allows.
proc reorder_walk {net} {
  global reorder_weight reorder_x reorder_y reorder_sequence
  lassign [reorder_children $net] children flops
  set items {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend items [list flop $inst $x $y]
  }
  foreach child $children {
    lassign $reorder_weight($child) sum_x sum_y count
    if {!$count} continue
    lappend items [list net $child [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $reorder_x) + abs([lindex $item 3] - $reorder_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object x y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend reorder_sequence $object
      set reorder_x $x
      set reorder_y $y
    } else {
      reorder_walk $object
    }
  }
}

# order the flops of one clock along its tree, from the south-west corner
proc reorder_flops {port} {
  global reorder_x reorder_y reorder_sequence
  set root [[[block] findBTerm $port] getNet]
  reorder_weigh $root
  set reorder_x 0
  set reorder_y 0
  set reorder_sequence {}
  reorder_walk $root
  return $reorder_sequence
}

# the net above a clock leaf net, or the leaf itself at a port
proc reorder_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [$input getNet] }
  }
  return $net
}

# count the links whose capture leaf differs from the launch leaf, and
# those of them whose leaves hang on different nets
proc reorder_links {chains} {
  set leaves 0
  set parents 0
  foreach chain $chains {
    for {set index 1} {$index < [llength $chain]} {incr index} {
      set launch [[[lindex $chain [expr {$index - 1}]] findITerm CLK] getNet]
      set capture [[[lindex $chain $index] findITerm CLK] getNet]
      if {$launch eq $capture} continue
      incr leaves
      if {[reorder_parent $launch] ne [reorder_parent $capture]} { incr parents }
    }
  }
  return [list $leaves $parents]
}

proc reorder_scan_chains {} {
  global scan_chains_core scan_chains_control

  # the flops of each clock and the chains' present ends
  set flops(clk) {}
  set flops(ctl_clk) {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk ctl_clk}} { error "scan reorder: [$inst getName] has no clock from clk or ctl_clk" }
    lappend flops($root) $inst
  }
  set total [expr {$scan_chains_core + $scan_chains_control}]
  for {set index 0} {$index < $total} {incr index} {
    set ends($index) [reorder_chain_ends $index]
  }

  # the present chains, for the count of links before
  set before {}
  for {set index 0} {$index < $total} {incr index} {
    set chain {}
    set net [lindex $ends($index) 0]
    while {1} {
      lassign [reorder_reach $net] found
      if {[llength $found] != 1} break
      set inst [[lindex $found 0] getInst]
      lappend chain $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} break
    }
    lappend before $chain
  }

  # order each clock's flops and cut them into chains
  set ordered [reorder_flops clk]
  if {[llength $ordered] != [llength $flops(clk)]} {
    error "scan reorder: the tree of clk reaches [llength $ordered] of [llength $flops(clk)] flops"
  }
  set count [llength $ordered]
  set chains {}
  for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set first [expr {$chain * $count / $scan_chains_core}]
    set last [expr {($chain + 1) * $count / $scan_chains_core - 1}]
    lappend chains [lrange $ordered $first $last]
  }
  set ordered [reorder_flops ctl_clk]
  if {[llength $ordered] != [llength $flops(ctl_clk)]} {
    error "scan reorder: the tree of ctl_clk reaches [llength $ordered] of [llength $flops(ctl_clk)] flops"
  }
  lappend chains $ordered

  # keep a synchronizer's first stage off the end of every chain
  set chains [first_stages_off_ends $chains]

  # connect the scan inputs and chain ends anew
  set old_buffers {}
  foreach inst [concat $flops(clk) $flops(ctl_clk)] {
    set si [$inst findITerm SI]
    set net [$si getNet]
    # buffers that fed only scan inputs are removed once unloaded
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend old_buffers [$iterm getInst]
      }
    }
    $si disconnect
  }
  set index 0
  foreach chain $chains {
    lassign $ends($index) head tail
    set previous $head
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [block] "[$inst getName]_scan"]
        $qn connect $previous
      }
    }
    $tail disconnect
    $tail connect $previous
    incr index
  }

  # remove buffers left without loads, and nets left without a driver's load
  set removed 0
  while {[llength $old_buffers]} {
    set next {}
    foreach name [lsort -unique [lmap buffer $old_buffers { $buffer getName }]] {
      set buffer [[block] findInst $name]
      set output [[$buffer findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      incr removed
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend next [$iterm getInst]
        }
      }
    }
    set old_buffers $next
  }
  foreach net [[block] getNets] {
    if {[string match *_scan [$net getName]] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }

  # buffer the long links beside their launch flops
  # A flop's scan output is also its functional output, and the order along
  # the tree leaves some links across the block, up to the chain ends at the
  # scan_out buffers. Each link over the limit is moved to a buffer placed
  # on its launch flop, which the legalization after the order moves to a
  # free site. The buffers go in through the resizer, because its slew
  # repair skips drivers that are made directly in the database. The
  # resizer refuses to insert until the parasitics follow the new links.
  estimate_parasitics -placement
  set long_links 0
  set long_ends 0
  set longest_link 0.0
  set longest_end 0.0
  set buffered {}
  set index 0
  foreach chain $chains {
    set loads [lmap inst [lrange $chain 1 end] { $inst findITerm SI }]
    lappend loads [lindex $ends($index) 1]
    foreach inst $chain load $loads {
      lassign [[$inst findITerm QN] getAvgXY] - launch_x launch_y
      lassign [$load getAvgXY] - load_x load_y
      set length [microns [expr {abs($load_x - $launch_x) + abs($load_y - $launch_y)}]]
      if {$length <= $::scan_link_max_length} continue
      if {[[$load getMTerm] getName] eq "SI"} {
        incr long_links
        set longest_link [expr {max($longest_link, $length)}]
      } else {
        incr long_ends
        set longest_end [expr {max($longest_end, $length)}]
      }
      set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $::scan_link_buffer -load_pins [get_pins $pin] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name "[$inst getName]_scan_buffer" -net_name "[$inst getName]_scan_wire"
      lappend buffered $pin
    }
    incr index
  }
  puts [format "scan reorder: %d links between flops over %.1f um, the longest %.1f um" \
    $long_links $::scan_link_max_length $longest_link]
  puts [format "scan reorder: %d chain ends over %.1f um, the longest %.1f um" \
    $long_ends $::scan_link_max_length $longest_end]
  puts "scan reorder: [llength $buffered] buffers added beside their launch flops"

  # report the links and write the chains
  lassign [reorder_links $before] leaves_before parents_before
  lassign [reorder_links $chains] leaves_after parents_after
  puts "scan reorder: $removed buffers left unloaded and removed"
  puts "scan reorder: links across clock leaves $leaves_before before, $leaves_after after;\
    across leaf parents $parents_before before, $parents_after after"
  set report [open $::out_dir/scan_chains_cts.txt w]
  set index 0
  foreach chain $chains {
    set clock [expr {$index < $scan_chains_core ? "clk" : "ctl_clk"}]
    puts $report "chain $index $clock [llength $chain]"
    foreach inst $chain { puts $report "  [$inst getName]" }
    puts "scan reorder: chain $index on $clock, [llength $chain] flops"
    incr index
  }
  close $report
  return $buffered
}
