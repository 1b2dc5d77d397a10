set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCKS
# A chain never mixes clocks. SCAN_CHAIN_CLOCKS gives pairs of clock port and chain count,
# numbered from SCAN_FIRST_CHAIN; without it all flops share SCAN_CHAINS chains from 0.
# A flop's clock is traced back through clock gates and buffers to its port.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set groups [expr {[info exists ::env(SCAN_CHAIN_CLOCKS)] ? $::env(SCAN_CHAIN_CLOCKS) : [list "" $::env(SCAN_CHAINS)]}]
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]

# ORDER
# The flops are walked in bands across the core, west to east and back (Tcl sorts are
# stable, so the order within a band survives the sort by band), and the walk is
# cut into equal chains, so that each chain is a compact strip and no link is long.
set core [$block getCoreArea]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set by_clock {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
        error "Scan flop [$inst getName] is not placed"
    }
    set clock [expr {[dict exists $groups ""] ? "" : [clock_root [[$inst findITerm CLK] getNet]]}]
    if {![dict exists $groups $clock]} {
        error "Scan flop [$inst getName] is clocked by '$clock', which has no chains"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend by_clock $clock [list $row $key [$inst getName] $inst]
}

# CLOCK ORDER
# With SCAN_ORDER = clock, each chain runs from the latest clock to the earliest, so that
# a link between leaves of different arrival launches late and captures early and needs
# no hold delay. Flops behind two gates come first, then behind one, then ungated. Within
# a rank the flops of one leaf net stay together, and the leaves follow the walk by their
# first flop.
proc gate_depth {net} {
    set depth 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            incr depth
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $depth
}

proc clock_order {flops} {
    set index 0
    set keyed {}
    set first {}
    foreach flop $flops {
        set inst [lindex $flop 3]
        set leaf [[$inst findITerm CLK] getNet]
        set flop_rank [expr {2 - min(2, [gate_depth $leaf])}]
        set group "$flop_rank [$leaf getName]"
        if {![dict exists $first $group]} {
            dict set first $group $index
        }
        lappend keyed [list $flop_rank [dict get $first $group] $index $flop]
        incr index
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set ordered {}
    foreach item $keyed {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_q]
        $pin connect $net
    }
    return $net
}

# SHARED CHAINS
# A scan_out port wired to a partition's scan_out pin ends a chain through that
# partition. With SCAN_BLOCK_CHAINS naming the partition's chain report, the top's flops
# of the partition's clock are spread over its own chains and these, behind the
# partition's pin, so that every chain of a clock comes out about equally long. The
# partition's scan_in pins keep their ports, as in the RTL.
set block_lengths {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)] && $::env(SCAN_BLOCK_CHAINS) ne ""} {
    set handle [open $::env(SCAN_BLOCK_CHAINS)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^chain (\d+) on '[^']*' (\d+) flops} $line -> index length]} {
            dict set block_lengths $index $length
        }
    }
    close $handle
    if {![dict size $block_lengths]} {
        error "No chain lengths in $::env(SCAN_BLOCK_CHAINS)"
    }
}
set shared {}
foreach port [$block getBTerms] {
    if {![regexp "^$::env(SCAN_OUT_PORT)\\\[(\\d+)\\\]\$" [$port getName] -> index]} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![[$inst getMaster] isBlock]} continue
        if {![regexp "^$::env(SCAN_OUT_PORT)\\\[(\\d+)\\\]\$" [[$pin getMTerm] getName] -> inner]} continue
        if {![dict size $block_lengths]} {
            error "Chain $index runs through [$inst getName], but SCAN_BLOCK_CHAINS is not given"
        }
        if {![dict exists $block_lengths $inner]} {
            error "No length for chain $inner of [$inst getName]"
        }
        set clock [clock_root [[$inst findITerm $::env(SCAN_BLOCK_CLOCK_PIN)] getNet]]
        dict lappend shared $clock [list $index $pin [dict get $block_lengths $inner]]
    }
}

# LINKS
# SDFH has only an inverted output, so every link inverts: a chain of n flops hands
# scan_out the shifted data inverted n times.
proc stitch {block flops previous} {
    foreach flop $flops {
        set inst [lindex $flop 3]
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [output_net $block $inst]
        puts $::scan_report "  [$inst getName]"
    }
    return $previous
}

set ::scan_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set report $::scan_report
set removed {}
set chain $first_chain
set total 0
dict for {clock chains} $groups {
  set flops [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
  set flops [lsort -integer -index 1 [lsort -dictionary -index 2 $flops]]
  set flops [lsort -integer -index 0 $flops]
  if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "clock"} {
      set flops [clock_order $flops]
  }
  set count [llength $flops]
  incr total $count

  # Each shared chain takes what brings it to the clock's mean length.
  set through [expr {[dict exists $shared $clock] ? [lsort -integer -index 0 [dict get $shared $clock]] : {}}]
  set inside 0
  foreach entry $through {
      incr inside [lindex $entry 2]
  }
  set mean [expr {round(double($count + $inside) / ($chains + [llength $through]))}]
  set next 0
  foreach entry $through {
    lassign $entry index block_pin length
    set segment [expr {min(max(0, $mean - $length), $count - $next)}]
    set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
    set partition [[$block_pin getInst] getName]
    puts $report "chain $index on '$clock' [expr {$length + $segment}] flops to [$out_port getName]:\
        $length in $partition to [[$block_pin getMTerm] getName], then $segment of the top"
    if {$segment} {
        # The partition's pin gets a net of its own, and the port's net goes with the port.
        set port_net [$block_pin getNet]
        set tail [odb::dbNet_create $block "${partition}_scan_out_$index"]
        $block_pin disconnect
        $block_pin connect $tail
        $out_port disconnect
        set previous [stitch $block [lrange $flops $next [expr {$next + $segment - 1}]] $tail]
        $out_port connect $previous
        if {![llength [$port_net getITerms]] && ![llength [$port_net getBTerms]]} {
            odb::dbNet_destroy $port_net
        }
        incr next $segment
    }
  }
  set flops [lrange $flops $next end]
  set count [llength $flops]
  if {$count < $chains} {
      error "Only $count scan flops on '$clock' for $chains chains"
  }

  for {set link 0} {$link < $chains} {incr link; incr chain} {
    set first [expr {$link * $count / $chains}]
    set last [expr {($link + 1) * $count / $chains - 1}]
    set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "Scan ports of chain $chain not found"
    }
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$in_port getName]]
        $in_port connect $previous
    }
    puts $report "chain $chain on '$clock' [expr {$last - $first + 1}] flops from [$in_port getName] to [$out_port getName]"
    set previous [stitch $block [lrange $flops $first $last] $previous]

    # The port keeps its buffer, whose input moves from the tie to the chain.
    set port_net [$out_port getNet]
    set driver NULL
    if {$port_net ne "NULL"} {
        foreach pin [$port_net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
    }
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        lappend removed [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        if {$port_net ne "NULL"} {
            $out_port disconnect
            lappend removed $port_net
        }
        $out_port connect $previous
    }
  }
}
close $report

# Ties that fed the scan outputs are left without loads.
foreach net [lsort -unique $removed] {
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lappend drivers [$pin getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
        odb::dbInst_destroy [lindex $drivers 0]
        odb::dbNet_destroy $net
    }
}
puts "Scan: $total flops stitched into [expr {$chain - $first_chain}] chains"
