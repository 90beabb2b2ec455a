# Power of one activity window: a netlist with its parasitics, annotated
# from the simulator's activity file

foreach name {OWN_LIBS OWN_NETLISTS OWN_TOP OWN_SPEFS OWN_SDC OWN_SAIF OWN_SCOPE OWN_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setting $name is not given"
        exit 1
    }
}
foreach path [concat $::env(OWN_LIBS) $::env(OWN_NETLISTS) $::env(OWN_SDC) $::env(OWN_SAIF)] {
    if {![file readable $path]} {
        puts "FAIL cannot read $path"
        exit 1
    }
}

catch {sta::suppress_msg_id STA 1212}
foreach library $::env(OWN_LIBS) { read_liberty $library }
foreach netlist $::env(OWN_NETLISTS) { read_verilog $netlist }
link_design $::env(OWN_TOP)

set missing {}
foreach entry $::env(OWN_SPEFS) {
    lassign [split $entry =] path spef
    if {![file readable $spef]} {
        lappend missing $entry
    } elseif {$path eq "top"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

set ::clock_tree_built 1
source $::env(OWN_SDC)
read_saif -scope $::env(OWN_SCOPE) $::env(OWN_SAIF)

set report [open $::env(OWN_REPORT) w]
foreach entry $missing { puts $report "MISSING $entry" }
sta::redirect_string_begin
report_activity_annotation
report_power
puts $report [sta::redirect_string_end]
puts $report "END"
close $report
exit 0
