# FUNCTIONAL MODE
set ::clock_tree_built 1
read_sdc -mode func $func_sdc

# SHIFT MODE
# The tester drives both clock pins from one clock, so every crossing becomes a timed path and the port budgets
# count from the mean arrival of both trees. The mode's scenes are made before its constraints are read, since
# the mean arrival is taken from a timed scene, and parasitics must already be estimated.
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_sdc -mode shift $shift_sdc
set_mode func
