# Scan chains by location
#
# After the first global placement the scan flops are cut into twice as many strips as chains,
# by x with equal counts. Chain k runs north through strip 2k and back south through strip 2k+1,
# so it starts and ends near the south edge, where the scan pins are. Each flop's SI takes the
# previous flop's QN, so the chains invert at every stage. Where the RTL joins a scan input to a
# hardened block, as the top does with its partitions, our own segment comes first and a lockup
# latch leads into the block, and blocks chained in the RTL get a lockup latch between them.

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
  string match BUFx* [[$inst getMaster] getName]
}

proc lockup_latch {block db flavour name data clock place} {
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$flavour] $name]
  $latch setLocation {*}$place
  $latch setPlacementStatus PLACED
  # The net takes its own name, since a netlist can't hold an instance and a net of one name
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q] connect $output
  return $output
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set strips [expr {2 * $chains}]
if {$total < $strips} {
  utl::error FLW 911 "Only $total scan flops for $chains chains."
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {

  # Order along the chain
  set order {}
  foreach side {0 1} {
    set strip [expr {2 * $chain + $side}]
    set first [expr {$strip * $total / $strips}]
    set last [expr {($strip + 1) * $total / $strips - 1}]
    set members [lsort -integer -index 2 [lrange $flops $first $last]]
    if {$side} { set members [lreverse $members] }
    lappend order {*}[lmap member $members { lindex $member 0 }]
  }

  # Scan input, past a port buffer if there is one
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$previous getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }

  # A hardened block that the RTL joined to this input takes the chain after our own segment.
  # Placement may have put buffers in front of the block; they go once it leaves them.
  set block_inputs {}
  set feeders {}
  set nets [list $previous]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend block_inputs $load
      } elseif {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend feeders $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  foreach load $block_inputs {
    $load disconnect
  }
  foreach inst [lreverse $feeders] {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }

  # Flops
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  set last [lindex $order end]
  set flavour [lindex [split [[$last getMaster] getName] _] end]

  # Into a block
  # A lockup latch, open while the clock is low, holds the last bit for half a cycle, so the
  # block's own tree may clock its first flop later than ours.
  if {[llength $block_inputs]} {
    set latch [lockup_latch $block $db $flavour "scan_lockup_$chain" $previous [[$last findITerm CLK] getNet] \
      [$last getLocation]]
    foreach load $block_inputs {
      $load connect $latch
    }
    puts $report "chain $chain flops [llength $order] first [[lindex $order 0] getName] last [$last getName], then [llength $block_inputs] block inputs"
    continue
  }

  # Scan output
  # The RTL ties scan_out low. A port buffer keeps its place and takes the last flop instead;
  # otherwise the tie cell gives way to a new buffer beside the pin.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net "NULL"
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
      if {[string match TIE* [[$tie getMaster] getName]] && [$driver getNet] eq "NULL"} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$flavour] "scan_out_buffer_$chain"]
    set pin [$port getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$pin xMin], [$core xMin])}] [$core yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
  }

  # Tie cells left without a load
  if {$tie_net ne "NULL"} {
    set tie [$tie_net getFirstOutput]
    if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]
        && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }

  puts $report "chain $chain flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}

# Between blocks
# Where the RTL runs one block's scan output into the next block's scan input, a lockup latch on
# the first block's clock separates the two trees. Placement may have buffered that net already,
# so the driver is found back through buffers.
set joins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach input [$inst getITerms] {
    if {![string match scan_in* [[$input getMTerm] getName]] || [$input getNet] eq "NULL"} continue
    set net [$input getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match {[BI][UN][FV]x*} [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} continue
    $input disconnect
    set pin [$input getBBox]
    set latch [lockup_latch $block $db $flavour "scan_lockup_[$inst getName]_[incr joins]" $net \
      [[[$driver getInst] findITerm clk] getNet] [list [$pin xMin] [$pin yMin]]]
    $input connect $latch
  }
}
close $report
utl::info FLW 912 "Stitched $total scan flops into $chains chains, with $joins lockup latches between blocks."
