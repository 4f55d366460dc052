# stitch the scan flops into chains by location: a snake through vertical strips, cut into equal chains
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set strips [expr {2 * $chains}]
set die [$block getDieArea]
set strip_width [expr {double([$die dx]) / $strips}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set strip [expr {int($x / $strip_width)}]
  set key [expr {$strip % 2 ? -$y : $y}]
  lappend flops [list $strip $key [$inst getName] $inst]
}
set flops [lsort -index 1 -integer [lsort -index 2 $flops]]
set flops [lsort -index 0 -integer $flops]
set total [llength $flops]
set length [expr {($total + $chains - 1) / $chains}]
if {$length > 500} {
  error "scan: chains of $length flops exceed 500"
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # a chain never ends on a synchronizer's first stage, which would feed the tester a metastable bit
  set last [lindex $members end]
  if {[string match *stage_first* [lindex $last 2]]} {
    set members [linsert [lrange $members 0 end-1] end-1 $last]
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach flop $members {
    set inst [lindex $flop 3]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the rtl ties scan_out low; its driver (a tie, or a port buffer behind one) goes, and a buffer drives the port from the last flop
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set feeds {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend feeds [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach feed $feeds {
      set loads [lmap other [$feed getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
      if {[llength $loads] == 0} {
        foreach other [$feed getITerms] {
          if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$other getInst]
          }
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $members end 3] getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain holds [llength $members] flops, ends at [lindex $members end 2]"
}
