# Nets named like an instance. The top's clock trunk names each tap's buffer and the net that it drives
# alike (tile_clock_<n>), and a SPEF reader takes a node <net>:<index> of such a net for a pin of that
# instance: reading the extracted top stopped at 1,000 warnings 'pin tile_clock_60:18 not found' and
# timed the SRAMs' clock pins 140 ps early on the nets' lost parasitics. Each such net gets the suffix
# _net (a number after it where that is taken too) before the netlist and the parasitics are written.
proc rename_colliding_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} {
            continue
        }
        set new ${name}_net
        set i 0
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
            set new ${name}_net[incr i]
        }
        if {![$net rename $new]} {
            error "net $name could not be renamed to $new"
        }
        incr renamed
    }
    puts "nets renamed apart from instances of the same name: $renamed"
    return $renamed
}
