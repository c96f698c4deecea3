# scan chains by location, stitched after global placement

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc iterm_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [center [[$iterm getInst] getBBox]]
  }
  return [list $x $y]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc direction {from to} {
  set dx [expr {[lindex $to 0] - [lindex $from 0]}]
  set dy [expr {[lindex $to 1] - [lindex $from 1]}]
  set length [expr {hypot($dx, $dy)}]
  if {$length == 0} {
    return {0.0 1.0}
  }
  return [list [expr {$dx / $length}] [expr {$dy / $length}]]
}

proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

# scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend scan_flops $inst
  }
}

# buffer, inverter or neither
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
    return buffer
  }
  if {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
    return inverter
  }
  return {}
}

# The first driver of a net behind buffers and inverter pairs, or NULL where a port drives
# it. The net at which the search ended goes into the named variable.
proc source_of {net net_variable} {
  upvar $net_variable last
  set inverted 0
  while {1} {
    set last $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [repeater [$driver getInst]] eq ""} {
      break
    }
    if {[repeater [$driver getInst]] eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inverted} {
    error "scan: an odd number of inverters drives [$last getName]"
  }
  return $driver
}

# test enable of the clock gates
# Global placement may already have buffered scan_en, with inverter pairs too.
set enable_nets [list [list $scan_enable 0]]
for {set next 0} {$next < [llength $enable_nets]} {incr next} {
  lassign [lindex $enable_nets $next] net inverted
  foreach iterm [$net getITerms] {
    set kind [repeater [$iterm getInst]]
    if {[$iterm isInputSignal] && $kind ne ""} {
      set output [[[$iterm getInst] findITerm [expr {$kind eq "buffer" ? "X" : "Y"}]] getNet]
      lappend enable_nets [list $output [expr {$kind eq "buffer" ? $inverted : !$inverted}]]
    }
  }
}
set true_enable_nets [lmap entry $enable_nets {
  if {[lindex $entry 1]} continue
  lindex $entry 0
}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] eq "NULL" || [$master findMTerm SCD] ne "NULL"} {
    continue
  }
  if {[[$inst findITerm SCE] getNet] ni $true_enable_nets} {
    error "scan: clock gate [$inst getName] has its test enable on [[[$inst findITerm SCE] getNet] getName], not scan_en"
  }
}

# partitions with chains of their own
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm {scan_in[0]}] ne "NULL"} {
    lappend partitions [$inst getName]
  }
}

# clock domains
# Every scan flop and partition must be triggered by the rising edge of exactly one clock,
# and every other register must be a memory.
array set domain {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach register [all_registers -rise_clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    set master [$inst getMaster]
    if {![$master isBlock] && [$master findMTerm SCD] eq "NULL"} {
      error "scan: register [$inst getName] ([$master getName]) has no scan twin"
    }
    lappend domain([$inst getName]) $clock_name
  }
  foreach register [all_registers -fall_clock $clock -edge_triggered] {
    set name [[sta::sta_to_db_inst $register] getName]
    if {[[[$block findInst $name] getMaster] findMTerm SCD] ne "NULL"} {
      error "scan: $name is triggered by the falling edge of $clock_name"
    }
  }
}
foreach name [concat [lmap inst $scan_flops {$inst getName}] $partitions] {
  if {![info exists domain($name)] || [llength $domain($name)] != 1} {
    error "scan: $name needs exactly one clock, has [expr {[info exists domain($name)] ? $domain($name) : {none}}]"
  }
}

# chain units
# The stages of a synchronizer or reset synchronizer stay together in stage order, so a
# first stage feeds only its own second stage, and a unit that holds one never starts or
# ends a chain.
set synchronizer_name {^(.*_sync)[./](stage_([0-9]+)|q)(\$|_reg|\[|$)}
array set unit_flops {}
foreach inst $scan_flops {
  set name [$inst getName]
  if {[regexp $synchronizer_name $name -> wrapper register stage]} {
    set rank [expr {$register eq "q" ? 99 : $stage}]
    lappend unit_flops($wrapper) [list $rank $name]
  } else {
    set unit_flops($name) [list [list 0 $name]]
  }
}
set synchronizers 0
foreach unit [array names unit_flops] {
  set members [lmap entry [lsort -integer -index 0 $unit_flops($unit)] {lindex $entry 1}]
  set unit_flops($unit) $members
  set unit_sync($unit) [expr {[llength $members] > 1 || $unit ne [lindex $members 0]}]
  incr synchronizers $unit_sync($unit)
  set x 0.0
  set y 0.0
  foreach name $members {
    lassign [center [[$block findInst $name] getBBox]] member_x member_y
    set x [expr {$x + $member_x}]
    set y [expr {$y + $member_y}]
    if {$domain($name) ne $domain([lindex $members 0])} {
      error "scan: synchronizer $unit spans two clocks"
    }
  }
  set unit_x($unit) [expr {$x / [llength $members]}]
  set unit_y($unit) [expr {$y / [llength $members]}]
  set unit_domain($unit) $domain([lindex $members 0])
  lappend domain_units($unit_domain($unit)) $unit
}

proc unit_count {units} {
  global unit_flops
  set count 0
  foreach unit $units {
    incr count [llength $unit_flops($unit)]
  }
  return $count
}

# chains and their partition segments
# A chain whose scan_out is driven by a partition keeps the partition segments as the RTL
# wires them, back to its scan_in. The top's own flops join it after the last segment.
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set in_port [scan_port "scan_in\[$index\]"]
  set out_port [scan_port "scan_out\[$index\]"]
  lappend chains $index
  set chain_in($index) $in_port
  set chain_out($index) $out_port
  set chain_segments($index) {}

  set driver [source_of [$out_port getNet] net]
  if {$driver eq "NULL" || [[$driver getInst] getName] ni $partitions} {
    continue
  }
  set chain_tail($index) $driver
  set pin $driver
  while {1} {
    set partition [$pin getInst]
    regexp {scan_out\[([0-9]+)\]} [[$pin getMTerm] getName] -> bit
    set chain_segments($index) [linsert $chain_segments($index) 0 [list [$partition getName] $bit]]
    set pin [source_of [[$partition findITerm "scan_in\[$bit\]"] getNet] net]
    if {$pin ne "NULL" && [[$pin getInst] getName] in $partitions} {
      continue
    }
    if {$pin ne "NULL" || "scan_in\[$index\]" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
      error "scan: chain $index does not start at scan_in\[$index\]"
    }
    break
  }
  set clocks [lsort -unique [lmap segment $chain_segments($index) {set domain([lindex $segment 0])}]]
  if {[llength $clocks] != 1} {
    error "scan: chain $index passes partitions on clocks $clocks"
  }
  set chain_domain($index) [lindex $clocks 0]
}

# domains without partition chains take the chains without segments
set spliced_domains [lsort -unique [lmap index $chains {
  if {![info exists chain_domain($index)]} continue
  set chain_domain($index)
}]]
set free_chains [lmap index $chains {
  if {[info exists chain_domain($index)]} continue
  set index
}]
set free_domains [lmap clock [lsort [array names domain_units]] {
  if {$clock in $spliced_domains} continue
  set clock
}]
if {[llength $free_domains] > 1 || ([llength $free_domains] == 1) != ([llength $free_chains] > 0)} {
  error "scan: clocks {$free_domains} do not fit chains {$free_chains}"
}
foreach index $free_chains {
  set chain_domain($index) [lindex $free_domains 0]
}

# Orders units along (dx, dy) in slabs across it, each slab walked the other way from the
# one before. The slab height balances the sweeps across against the hops inside a slab.
proc serpentine {units dx dy entry} {
  global unit_x unit_y
  set count [llength $units]
  if {$count < 2} {
    return $units
  }
  set rows {}
  foreach unit $units {
    lappend rows [list $unit [expr {$unit_x($unit) * $dx + $unit_y($unit) * $dy}] \
      [expr {$unit_y($unit) * $dx - $unit_x($unit) * $dy}]]
  }
  set rows [lsort -real -index 1 $rows]
  set across [lsort -real [lmap row $rows {lindex $row 2}]]
  set length [expr {max(1.0, [lindex $rows end 1] - [lindex $rows 0 1])}]
  set width [expr {max(1.0, [lindex $across end] - [lindex $across 0])}]
  set slabs [expr {min($count, max(1, round(sqrt($count * $length / (3.0 * $width)))))}]

  lassign $entry entry_x entry_y
  set entry_across [expr {$entry_y * $dx - $entry_x * $dy}]
  set rising [expr {abs($entry_across - [lindex $across 0]) <= abs($entry_across - [lindex $across end])}]
  set order {}
  for {set slab 0} {$slab < $slabs} {incr slab} {
    set first [expr {$slab * $count / $slabs}]
    set last [expr {($slab + 1) * $count / $slabs - 1}]
    set rows_in_slab [lsort -real [expr {$rising ? "-increasing" : "-decreasing"}] -index 2 \
      [lrange $rows $first $last]]
    foreach row $rows_in_slab {
      lappend order [lindex $row 0]
    }
    set rising [expr {!$rising}]
  }
  return $order
}

proc path_length {units start end} {
  global unit_x unit_y
  set length 0.0
  set last $start
  foreach unit $units {
    set here [list $unit_x($unit) $unit_y($unit)]
    set length [expr {$length + [manhattan $last $here]}]
    set last $here
  }
  return [expr {$length + [manhattan $last $end]}]
}

# The shortest of a few serpentines from start to end: straight along each axis and along
# the line from start to end, or out over one half and back over the other.
proc best_path {units start end} {
  global unit_x unit_y
  if {[llength $units] < 2} {
    return $units
  }
  set best {}
  set best_length inf
  set directions [list {1.0 0.0} {-1.0 0.0} {0.0 1.0} {0.0 -1.0} [direction $start $end]]
  foreach heading $directions {
    lassign $heading dx dy
    set candidates [list [serpentine $units $dx $dy $start]]

    set halves [split_units $units "\$unit_y(\$unit) * $dx - \$unit_x(\$unit) * $dy" 2]
    set start_across [expr {[lindex $start 1] * $dx - [lindex $start 0] * $dy}]
    set end_across [expr {[lindex $end 1] * $dx - [lindex $end 0] * $dy}]
    if {$start_across > $end_across} {
      set halves [lreverse $halves]
    }
    set out [serpentine [lindex $halves 0] $dx $dy $start]
    set turn $start
    if {[llength $out] > 0} {
      set turn [list $unit_x([lindex $out end]) $unit_y([lindex $out end])]
    }
    lappend candidates [concat $out [serpentine [lindex $halves 1] [expr {-$dx}] [expr {-$dy}] $turn]]

    foreach candidate $candidates {
      set length [path_length $candidate $start $end]
      if {$length < $best_length} {
        set best $candidate
        set best_length $length
      }
    }
  }
  return $best
}

# Splits units into parts of about equal flop count, in order of the given key.
proc split_units {units key parts} {
  global unit_x unit_y unit_flops
  set rows [lsort -real -index 1 [lmap unit $units {list $unit [expr $key]}]]
  set total [unit_count $units]
  set result {}
  set part {}
  set count 0
  set boundary 1
  foreach row $rows {
    set unit [lindex $row 0]
    lappend part $unit
    incr count [llength $unit_flops($unit)]
    if {$boundary < $parts && $count * $parts >= $boundary * $total} {
      lappend result $part
      set part {}
      incr boundary
    }
  }
  lappend result $part
  while {[llength $result] < $parts} {
    lappend result {}
  }
  return $result
}

# A synchronizer never starts or ends a segment, nor does a flop whose output also
# drives a port end one.
proc fix_ends {order} {
  global unit_sync unit_flops
  set block [ord::get_db_block]
  set count [llength $order]
  if {$count == 0} {
    return $order
  }
  for {set pick 0} {$pick < $count} {incr pick} {
    if {!$unit_sync([lindex $order $pick])} break
  }
  if {$pick == $count} {
    error "scan: a chain holds synchronizers only"
  }
  set order [linsert [lreplace $order $pick $pick] 0 [lindex $order $pick]]
  for {set pick [expr {$count - 1}]} {$pick >= 0} {incr pick -1} {
    set unit [lindex $order $pick]
    set output [[[$block findInst [lindex $unit_flops($unit) end]] findITerm Q] getNet]
    if {!$unit_sync($unit) && ($output eq "NULL" || [llength [$output getBTerms]] == 0)} break
  }
  if {$pick < 0 || ($pick == 0 && $count > 1)} {
    error "scan: no flop can end a chain"
  }
  return [linsert [lreplace $order $pick $pick] end [lindex $order $pick]]
}

# Takes from the named list the unit nearest to a place that may start (or end) a chain.
proc take_nearest {pool_variable place end} {
  global unit_x unit_y unit_sync unit_flops
  upvar $pool_variable pool
  set block [ord::get_db_block]
  set best -1
  set best_distance inf
  set position 0
  foreach unit $pool {
    set distance [manhattan $place [list $unit_x($unit) $unit_y($unit)]]
    if {$distance < $best_distance && !$unit_sync($unit)} {
      set output [[[$block findInst [lindex $unit_flops($unit) end]] findITerm Q] getNet]
      if {!$end || $output eq "NULL" || [llength [$output getBTerms]] == 0} {
        set best $position
        set best_distance $distance
      }
    }
    incr position
  }
  if {$best < 0} {
    error "scan: no flop can [expr {$end ? "end" : "start"}] a chain"
  }
  set unit [lindex $pool $best]
  set pool [lreplace $pool $best $best]
  return $unit
}

# spliced chains
# Each flop goes to the partition whose segments' path from the last partition pin to the
# chain's scan_out takes the smallest detour to pass it, within an equal share per chain.
# The flops of one partition are then split across its chains, side by side.
foreach clock $spliced_domains {
  set units {}
  if {[info exists domain_units($clock)]} {
    set units $domain_units($clock)
  }
  set spliced [lmap index $chains {
    if {$chain_domain($index) ne $clock} continue
    set index
  }]

  # The flop nearest to each scan_out ends its chain, so that the port's path is short.
  foreach index $spliced {
    set tail_place($index) [iterm_place $chain_tail($index)]
    set port_place($index) [center [$chain_out($index) getBBox]]
    if {[llength $units] > 0} {
      set last_unit($index) [take_nearest units $port_place($index) 1]
    }
  }
  set share [expr {int(ceil(double([unit_count $units]) / [llength $spliced]))}]

  set groups {}
  foreach index $spliced {
    set partition [[$chain_tail($index) getInst] getName]
    if {$partition ni $groups} {
      lappend groups $partition
    }
    lappend group_chains($partition) $index
  }
  foreach group $groups {
    set sx 0.0
    set sy 0.0
    set px 0.0
    set py 0.0
    foreach index $group_chains($group) {
      set px [expr {$px + [lindex $tail_place($index) 0]}]
      set py [expr {$py + [lindex $tail_place($index) 1]}]
      set sx [expr {$sx + [lindex $port_place($index) 0]}]
      set sy [expr {$sy + [lindex $port_place($index) 1]}]
    }
    set members [llength $group_chains($group)]
    set group_start($group) [list [expr {$px / $members}] [expr {$py / $members}]]
    set group_end($group) [list [expr {$sx / $members}] [expr {$sy / $members}]]
    set group_room($group) [expr {$share * $members}]
    set group_units($group) {}
  }

  set ranked {}
  foreach unit $units {
    set place [list $unit_x($unit) $unit_y($unit)]
    set costs [lsort -real -index 1 [lmap group $groups {
      list $group [expr {[manhattan $group_start($group) $place] + [manhattan $place $group_end($group)]
        - [manhattan $group_start($group) $group_end($group)]}]
    }]]
    set regret [expr {[llength $costs] > 1 ? [lindex $costs 1 1] - [lindex $costs 0 1] : 0.0}]
    lappend ranked [list $unit $regret $costs]
  }
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    lassign $entry unit regret costs
    set size [llength $unit_flops($unit)]
    set taken 0
    foreach cost $costs {
      set group [lindex $cost 0]
      if {$group_room($group) >= $size} {
        lappend group_units($group) $unit
        incr group_room($group) -$size
        set taken 1
        break
      }
    }
    if {!$taken} {
      lappend group_units([lindex $costs 0 0]) $unit
    }
  }

  foreach group $groups {
    lassign [direction $group_start($group) $group_end($group)] dx dy
    set members [lsort -real -index 1 [lmap index $group_chains($group) {
      set mid_x [expr {([lindex $tail_place($index) 0] + [lindex $port_place($index) 0]) / 2.0}]
      set mid_y [expr {([lindex $tail_place($index) 1] + [lindex $port_place($index) 1]) / 2.0}]
      list $index [expr {$mid_y * $dx - $mid_x * $dy}]
    }]]
    set parts [split_units $group_units($group) "\$unit_y(\$unit) * $dx - \$unit_x(\$unit) * $dy" [llength $members]]
    foreach member $members part $parts {
      set index [lindex $member 0]
      if {![info exists last_unit($index)]} {
        set chain_order($index) {}
        continue
      }
      set last $last_unit($index)
      set last_place [list $unit_x($last) $unit_y($last)]
      set chain_order($index) [fix_ends [concat [best_path $part $tail_place($index) $last_place] [list $last]]]
    }
  }
}

# free chains
# The chains of one clock take strips side by side along the edge that holds their ports,
# in the order of the ports.
if {[llength $free_chains] > 0} {
  set units $domain_units([lindex $free_domains 0])
  set die [$block getDieArea]
  set px 0.0
  set py 0.0
  foreach index $free_chains {
    foreach port [list $chain_in($index) $chain_out($index)] {
      lassign [center [$port getBBox]] x y
      set px [expr {$px + $x}]
      set py [expr {$py + $y}]
    }
  }
  set px [expr {$px / (2 * [llength $free_chains])}]
  set py [expr {$py / (2 * [llength $free_chains])}]
  set edges [lsort -real -index 1 [list \
    [list x [expr {$py - [$die yMin]}]] [list x [expr {[$die yMax] - $py}]] \
    [list y [expr {$px - [$die xMin]}]] [list y [expr {[$die xMax] - $px}]]]]
  set along [lindex $edges 0 0]
  set axis [expr {$along eq "x" ? 0 : 1}]

  set ordered_chains [lsort -real -index 1 [lmap index $free_chains {
    set in_place [center [$chain_in($index) getBBox]]
    set out_place [center [$chain_out($index) getBBox]]
    list $index [expr {([lindex $in_place $axis] + [lindex $out_place $axis]) / 2.0}] $in_place $out_place
  }]]

  # Each chain starts and ends next to its ports, so that the long hops to and from its
  # strip run between flops and not on the ports' budgets.
  foreach chain $ordered_chains {
    lassign $chain index middle in_place out_place
    set first_unit($index) [take_nearest units $in_place 0]
    set last_unit($index) [take_nearest units $out_place 1]
  }
  set strips [split_units $units "\$unit_${along}(\$unit)" [llength $ordered_chains]]
  foreach chain $ordered_chains strip $strips {
    lassign $chain index middle in_place out_place
    set first $first_unit($index)
    set last $last_unit($index)
    set path [best_path $strip [list $unit_x($first) $unit_y($first)] [list $unit_x($last) $unit_y($last)]]
    set chain_order($index) [fix_ends [concat [list $first] $path [list $last]]]
  }
}

# every flop once
set placed_flops 0
foreach index $chains {
  if {![info exists chain_order($index)]} {
    set chain_order($index) {}
  }
  incr placed_flops [unit_count $chain_order($index)]
  if {[llength $chain_segments($index)] == 0 && [llength $chain_order($index)] == 0} {
    error "scan: chain $index holds no flop"
  }
}
if {$placed_flops != [llength $scan_flops]} {
  error "scan: $placed_flops of [llength $scan_flops] flops are in chains"
}

# wiring
# Drops a net that feeds nothing any more, with the tie cells and buffers that served it
# alone.
proc prune_net {net} {
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[repeater $inst] eq "" && ![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      prune_net $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc flop_output {name} {
  set block [ord::get_db_block]
  set output [[$block findInst $name] findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_scan_out]
  }
  return [$output getNet]
}

foreach index $chains {
  set flops [concat {*}[lmap unit $chain_order($index) {set unit_flops($unit)}]]
  if {[llength $flops] == 0} {
    continue
  }
  set out_port $chain_out($index)
  set former [$out_port getNet]
  if {[info exists chain_tail($index)]} {
    $chain_tail($index) disconnect
    set source [odb::dbNet_create $block "scan_chain_${index}_entry"]
    $chain_tail($index) connect $source
  } else {
    set source [$chain_in($index) getNet]
  }

  foreach name $flops {
    set scan_data [[$block findInst $name] findITerm SCD]
    set held [$scan_data getNet]
    $scan_data disconnect
    $scan_data connect $source
    if {$held ne "NULL" && [$held getITermCount] == 0 && [$held getBTermCount] == 0} {
      odb::dbNet_destroy $held
    }
    set source [flop_output $name]
  }

  # The port takes the last output net under the port's own name.
  $out_port disconnect
  prune_net $former
  set port_name [$out_port getName]
  if {[$block findNet $port_name] ne "NULL"} {
    [$block findNet $port_name] rename "${port_name}_former"
  }
  set port_net [odb::dbNet_create $block $port_name]
  $out_port connect $port_net
  foreach iterm [$source getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbNet_destroy $source
}

# walk back from each scan_out
foreach index $chains {
  set net [$chain_out($index) getNet]
  set count 0
  set clocks {}
  while {1} {
    set driver [source_of $net net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst getName] in $partitions} {
      regexp {scan_out\[([0-9]+)\]} [[$driver getMTerm] getName] -> bit
      lappend clocks $domain([$inst getName])
      set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
      continue
    }
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      error "scan: chain $index meets [$inst getName] on its way back"
    }
    lappend clocks $domain([$inst getName])
    incr count
    set net [[$inst findITerm SCD] getNet]
  }
  if {"scan_in\[$index\]" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
    error "scan: chain $index does not lead back to scan_in\[$index\]"
  }
  if {[llength [lsort -unique $clocks]] != 1} {
    error "scan: chain $index changes clock"
  }
  if {$count != [unit_count $chain_order($index)]} {
    error "scan: chain $index holds $count flops on its way back, [unit_count $chain_order($index)] were placed"
  }
}

# chain list
set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list_file "# chain, clock, ports, own flops; then partition segments and flops from scan_in"
foreach index $chains {
  set flops [concat {*}[lmap unit $chain_order($index) {set unit_flops($unit)}]]
  puts $list_file "chain $index $chain_domain($index) [$chain_in($index) getName] [$chain_out($index) getName] [llength $flops]"
  foreach segment $chain_segments($index) {
    lassign $segment partition bit
    puts $list_file "partition $partition scan_in\[$bit\] scan_out\[$bit\]"
  }
  foreach name $flops {
    puts $list_file $name
  }
  puts [format "scan: chain %d on %s, %d own flops, %d partition segments" $index \
    $chain_domain($index) [llength $flops] [llength $chain_segments($index)]]
}
close $list_file
puts "scan: [llength $scan_flops] flops in [llength $chains] chains, $synchronizers synchronizers kept whole"
