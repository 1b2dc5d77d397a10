# STATUS bit 3 (CORE_LIVE) on release 1.1's spare gates beside the register slave.
# The register's next state gains one term, taken while STATUS is addressed:
#   hrdata3_next = hrdata3_next_old | (hresetn & live_fabric & haddr[11:2] == 1)
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

# The database is checked against release 1.1's routed DEF through the DEF it writes.
write_def $::env(ECO_BASE_DEF)

# NEW NETS
foreach name {eco_core_live eco_status_low eco_status_live_n eco_hrdata3_old_n eco_hrdata3_next} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
}

# CONNECTIONS
# Each row is instance, pin and the net that the pin takes. The spares' inputs leave the
# cluster's tie-low net and their outputs were open.
set patch {
    spare_ahb_nor2    A   _07370_
    spare_ahb_nor2    B   _00449_
    spare_ahb_nor2    Y   eco_core_live
    spare_ahb_nor2_1  A   _10828_
    spare_ahb_nor2_1  B   _10870_
    spare_ahb_nor2_1  Y   eco_status_low
    spare_ahb_nand2   A   eco_core_live
    spare_ahb_nand2   B   eco_status_low
    spare_ahb_nand2   Y   eco_status_live_n
    spare_ahb_inv     A   _11052_
    spare_ahb_inv     Y   eco_hrdata3_old_n
    spare_ahb_oai22   A1  eco_status_live_n
    spare_ahb_oai22   A2  _10864_
    spare_ahb_oai22   B1  eco_hrdata3_old_n
    spare_ahb_oai22   Y   eco_hrdata3_next
    {u_ahb.ahb_hrdata[3]$_SDFFE_PP0P_}  D  eco_hrdata3_next
}

# The spare gates and their tie net are dont_touch, which also bars new connections, so
# the flag is lifted for the edit and set again after it.
set touched {}
set kept {}
foreach {inst_name pin_name net_name} $patch {
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "ECO: $inst_name or $net_name is not in the base"
    }
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            lappend kept $object
            $object setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend touched [$old getName]
    }
    $iterm connect $net
    lappend touched $net_name
}
foreach object $kept {
    $object setDoNotTouch 1
}

# The wires of every net whose pins changed are removed, and only those nets are routed
# again. The tie net is one of them, since its wires still reach the freed pins.
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "ECO touched [format %-22s $name] [llength [$net getITerms]] pins"
}

set out [open $::env(ECO_TOUCHED) w]
puts $out [join $touched \n]
close $out
write_def $::env(ECO_EDITED_DEF)
write_verilog $::env(ECO_EDITED_NETLIST)
write_db $::env(ECO_EDITED_ODB)
