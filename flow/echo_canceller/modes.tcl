# Both modes on the built tree

# Read the constraints of both modes again
# The port delays then count from the registers' mean clock arrival, as sign-off reads them. The flow has
# unset SDC_FILE by now, so the paths come under names of their own. In shift mode the two clocks run in phase
# and the crossings between them are timed, so the shift mode gets scenes of its own at both corners, and the
# stage's repairs pad its hold too.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_propagated_clock [all_clocks]

# Keep the functional mode for the commands and the constraints that the stage writes
set_mode func
