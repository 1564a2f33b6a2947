# ------------------------------------------------------------------
# scan_replace.tcl   flip-flops swapped for their scan twins
# ------------------------------------------------------------------

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set db    [ord::get_db]
set block [ord::get_db_block]

# Swap each flop in place. Scan input and enable stay open until the chains
# and the enable tree are built from the placement.
set plain_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        lappend plain_flops $inst
    }
}

foreach inst $plain_flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
}

global_connect
puts "scan: [llength $plain_flops] flip-flops replaced"
