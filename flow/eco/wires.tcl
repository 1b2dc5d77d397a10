# Puts the routed wiring of the touched nets into the patched database, which keeps
# every setting of release 1.1's routed top that a DEF does not carry.
read_db $::env(ECO_EDITED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set file [open $::env(ECO_WIRES)]
set paths [dict create]
while {[gets $file line] >= 0} {
    dict lappend paths [lindex $line 0] [lrange $line 1 end]
}
close $file

set encoder [odb::dbWireEncoder]
dict for {name net_paths} $paths {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "ECO: $name is missing or still has wiring"
    }
    $encoder begin [odb::dbWire_create $net]
    foreach path $net_paths {
        lassign $path layer_name points kind value
        $encoder newPath [$tech findLayer $layer_name] ROUTED
        foreach point $points {
            $encoder addPoint {*}$point
        }
        switch $kind {
            via {
                set via [$tech findVia $value]
                if {$via eq "NULL"} {
                    error "ECO: via $value of $name is not in the technology"
                }
                $encoder addTechVia $via
            }
            rect {
                $encoder addRect {*}$value
            }
        }
    }
    $encoder end
    puts "ECO wired [format %-22s $name] [llength $net_paths] paths"
}
write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
