# clock net helpers shared by the top's clock tree and global route stages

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
