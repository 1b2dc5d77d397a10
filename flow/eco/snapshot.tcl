read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

# The database is checked against release 1.3's routed DEF through the DEF it writes.
write_def $::env(ECO_BASE_DEF)

# CONNECTIONS
# Each row is instance, pin and the net that the pin takes. The spares' inputs leave their
# cluster's tie-low net and their outputs were open. Nets that the base lacks are created.
set patch {
    spare_ahb_oai22                 A1  _00003_
    spare_ahb_oai22                 A2  _00494_
    spare_ahb_oai22                 B1  _07428_
    spare_ahb_oai22                 B2  _00002_
    spare_ahb_oai22                 Y   eco_reset_request
    _16929_                         B2  eco_reset_request

    spare_ahb_flop                  D   eco_sent_next
    spare_ahb_flop                  QN  eco_sent_n
    spare_ahb_inv                   A   eco_sent_n
    spare_ahb_inv                   Y   eco_sent

    spare_ahb_nand2                 A   eco_sent
    spare_ahb_nand2                 B   _00003_
    spare_ahb_nand2                 Y   eco_lost_n
    spare_ahb_nand2_1               A   _00495_
    spare_ahb_nand2_1               B   eco_lost_n
    spare_ahb_nand2_1               Y   eco_wait_or_lost
    _16933_                         A2  eco_wait_or_lost
    _16933_                         A3  eco_wait_or_lost
    _17715_                         C   eco_wait_or_lost

    spare_ahb_xor2                  A   _10062_
    spare_ahb_xor2                  B   _00002_
    spare_ahb_xor2                  Y   eco_busy_n
    spare_ahb_nor2                  A   _00003_
    spare_ahb_nor2                  B   eco_busy_n
    spare_ahb_nor2                  Y   eco_live_busy
    _17715_                         B   eco_live_busy

    spare_ahb_aoi22                 A1  _10156_
    spare_ahb_aoi22                 A2  _10156_
    spare_ahb_aoi22                 B1  eco_live_busy
    spare_ahb_aoi22                 B2  eco_sent
    spare_ahb_aoi22                 Y   eco_sent_hold_n
    spare_ahb_nor2_1                A   _07372_
    spare_ahb_nor2_1                B   eco_sent_hold_n
    spare_ahb_nor2_1                Y   eco_sent_next

    spare_10_aoi22                  A1  _10831_
    spare_10_aoi22                  A2  _10831_
    spare_10_aoi22                  B1  _07372_
    spare_10_aoi22                  B2  _10827_
    spare_10_aoi22                  Y   eco_clear_hold_n
    spare_10_inv                    A   eco_clear_hold_n
    spare_10_inv                    Y   eco_clear_hold_next
    u_cdc.clear_hold$_SDFFE_PP0P_   D   eco_clear_hold_next

    spare_10_oai22                  A1  _00535_
    spare_10_oai22                  A2  _00498_
    spare_10_oai22                  B1  _07645_
    spare_10_oai22                  B2  _00467_
    spare_10_oai22                  Y   eco_ack_select
    spare_10_nand2                  A   _07367_
    spare_10_nand2                  B   eco_ack_select
    spare_10_nand2                  Y   eco_ack_toggle_n
    spare_10_nand2_1                A   _07645_
    spare_10_nand2_1                B   _07644_
    spare_10_nand2_1                Y   eco_live_ack_n
    spare_10_xor2                   A   eco_ack_toggle_n
    spare_10_xor2                   B   eco_live_ack_n
    spare_10_xor2                   Y   eco_ack_next
    u_cdc.snapshot_ack$_DFFE_PP_    D   eco_ack_next
}

# The spare cells and their tie nets are dont_touch, which also bars new connections, so
# the flag is lifted for the edit and set again after it.
set touched {}
set kept {}
foreach {inst_name pin_name net_name} $patch {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: $inst_name is not in the base"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "ECO: $net_name is not in the base"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "ECO: $inst_name has no pin $pin_name"
    }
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
foreach object [lsort -unique $kept] {
    $object setDoNotTouch 1
}

# TOUCHED NETS
# The wires of every net whose pins changed are removed, and only those nets are routed
# again. A clock, supply or spine trunk net must never be among them, since their shapes
# are kept. Any other rule a touched net has stays with it for the router.
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || $rule_name in {clock_net spine_trunk}} {
        error "ECO: $name is a [$net getSigType] net with rule $rule_name and keeps its shapes"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "ECO touched [format %-22s $name] [format %3d [llength [$net getITerms]]] pins, rule $rule_name"
}
puts "ECO touched nets [llength $touched]"

set out [open $::env(ECO_TOUCHED) w]
puts $out [join $touched \n]
close $out
write_def $::env(ECO_EDITED_DEF)
write_verilog $::env(ECO_EDITED_NETLIST)
write_db $::env(ECO_EDITED_ODB)
