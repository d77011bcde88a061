source flow/scripts/setup.tcl

# the tiles' timing views, which the shared checks do not read
foreach name $blocks {
    read_liberty [block_view $name lib]
}
source flow/scripts/checks.tcl
