# Check of the single-cut supply stacks of the top (check_single_cut_stacks in
# flow/scripts/supply_stacks.tcl) on a database given as STACK_DB:
#
#   openroad -no_init -exit scripts/stack_check.tcl   with STACK_DB=<database of the top>
#
# Prints the number of stacks checked, or stops with the first stack that fails.
if {![info exists ::env(STACK_DB)] || $::env(STACK_DB) eq ""} {
    error "STACK_DB is not set"
}
read_db $::env(STACK_DB)
source flow/scripts/supply_stacks.tcl
puts "single-cut supply stacks checked: [check_single_cut_stacks]"
