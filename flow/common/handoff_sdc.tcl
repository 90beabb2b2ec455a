# One mode's constraints as a chip's timer reads them: the repository's SDC
# run on the routed layout with its clock trees, then written out resolved

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Slow and fast corners together, so that each port budget's reference
# register is the one nearest the mean arrival at both
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(HANDOFF_SDC).body

# The written file names no units, so they go on top
set design [[ord::get_db_block] getName]
set body [open $::env(HANDOFF_SDC).body]
set out [open $::env(HANDOFF_SDC) w]
puts $out "# $design, $::env(MODE) mode, from $::env(SDC_FILE) on the routed layout (ps, fF)"
puts $out "set_units -time ps -capacitance fF"
fcopy $body $out
close $body
close $out
file delete $::env(HANDOFF_SDC).body
