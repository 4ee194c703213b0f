# CI checks on the globally placed partition
source flow/lib/openroad.tcl

read_kit
open_stage $::env(SOURCE)
read_constraints func

check_constraints
check_macros
check_supplies
puts "ci checks passed"
