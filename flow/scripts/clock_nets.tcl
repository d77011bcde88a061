# clock net helpers shared by the top's clock tree and global route stages

# The clock nets' layers after the tree, and the wire that the tree is built to. The global route gives
# the clock nets M4 to M7, the only set of four tried that routed without overflow (runs/top_backend.rst).
# A tree built to M6's wire alone (set_wire_rc -clock -layer M6) came out 100 to 190 ps slower on the
# global route's parasitics, and unevenly so: 459.5 against 357.9 ps on the ungated trunk, 318.8 against
# 252.9 ps below the collector's clock gate. The estimate now takes these four layers' wire, averaged by
# direction (M4 and M6 across, M5 and M7 up).
set tree_clock_layers {M4 M5 M6 M7}

proc gate_above {net} {
    # first clock gate (or the root) on the way up from a clock net
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq {}} { return root }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return root }
    }
}
