# Synthesis of one level at the slow corner

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Libraries
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(TECH_LEF)

# Sources
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)

# FIFOs and path state are built from flops on purpose, and some exceed the
# default memory limit.
set_memory_limit 65536

# Registers stay by name and polarity, so that the RTL check of sign-off and
# the equivalence check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates on register groups with an enable
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_GATE_MIN_BITS) \
    -max_bits $::env(SYNTH_GATE_MAX_BITS)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Always-enabled gates of the RTL would otherwise be dropped as buffers.
set kept_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $kept_gates]} {
    set_dont_touch $kept_gates
}

synthesize -effort medium -stages $out/stages
write_hints $out/hints

# Results
report_results > $out/results.txt
report_checks -path_count 20 -format end > $out/ends.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
write_netlist $out/$top.v
write_register_record $out/registers.tsv
