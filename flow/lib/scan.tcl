# scan insertion by database edits: flops are swapped after the floorplan and stitched by place

set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# synchronizer flops stay plain, so that no chain passes through a first stage
proc scan_excluded {inst} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# the scan twin has more pins, so the flop is replaced by a new instance of the same name and nets
proc scan_replace {inst master enable} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    return $twin
}

proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $name] || [scan_excluded $inst]} {
            continue
        }
        scan_replace $inst [$db findMaster [dict get $::scan_twins $name]] $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped"
}

# the port that clocks a register, through clock gates and buffers
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && $iterm ne ""} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
}

# registers of one clock in serpentine order over the rows
proc scan_ordered {clock} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set keyed {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCD] eq ""} {
            continue
        }
        if {[scan_clock_root $inst] ne $clock} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $row_height}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# the RTL ties scan outputs low: the port leaves its tie cell and takes the chain's last net
proc scan_end {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        foreach iterm [$old getITerms] {
            set cell [$iterm getInst]
            if {[string match sg13g2_tie* [[$cell getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $cell
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# join cells into one chain from a scan-in net to a scan-out net
proc scan_link {cells from_net chain} {
    set block [ord::get_db_block]
    set net $from_net
    set index 0
    foreach inst $cells {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_chain${chain}_$index]
            $q connect $net
        }
        incr index
    }
    return $net
}

# split an ordered list into count chains of nearly equal length
proc scan_split {cells count} {
    set total [llength $cells]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [lrange $cells $first $last]
    }
    return $chains
}
