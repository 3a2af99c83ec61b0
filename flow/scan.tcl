set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every flop is swapped for its scan twin of the same drive, keeping its name
# and connections. scan_replace picks the twins with an extra Q_N output
# (sdfrbp, sedfxbp), which are larger, so the swap is made here by hand.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set name [$inst getName]
    set flop [[$inst getMaster] getName]
    set twin [$db findMaster [regsub {__} $flop {__s}]]
    if {$twin eq "NULL"} {
        utl::error FLW 931 "flop $name ($flop) has no scan twin"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable

    # Until the chains are stitched by location after global placement, each
    # flop shifts from its own output, so that no scan input is left open.
    set output [[$scan_flop findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_Q"]
        [$scan_flop findITerm Q] connect $output
    }
    [$scan_flop findITerm SCD] connect $output
}

utl::info FLW 932 "[llength $flops] flops replaced by scan flops"
