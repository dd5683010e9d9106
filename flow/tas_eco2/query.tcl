# cone of each bit of the decision SNR register, two gates deep, on the routed top of release 2.1
read_db $::env(QUERY_DB)
set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc describe {net depth indent} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
        puts "$indent[$net getName] <- port or open"
        return
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs "[[$input getMTerm] getName]=[[$input getNet] getName]"
        }
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    puts "$indent[$net getName] <- [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] ($loads loads) [join $inputs]"
    if {$depth == 0 || [string match *DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} return
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            describe [$input getNet] [expr {$depth - 1}] "$indent  "
        }
    }
}

foreach bit {0 1 2 3 4 5 6 7} {
    set inst [$block findInst "u_snr_offset.out_snr\[$bit\]\$_SDFFE_PP0P_"]
    puts "out_snr\[$bit\] [[$inst getMaster] getName]"
    describe [[$inst findITerm D] getNet] 2 "  "
}
