# Report helpers

# Worst and total negative slack of the paths a clock captures, in ps
proc clock_slack {clock delay} {
    set ends [find_timing_paths -path_group $clock -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing [llength $ends]]
}

# Cells on a path: each cell is counted at its output pin
proc path_levels {end} {
    set levels 0
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        if {[get_property $pin direction] eq "output"} {
            incr levels
        }
    }
    return $levels
}

# One line per path: slack, levels, start and end
proc path_lines {clock delay count} {
    set lines {}
    foreach end [find_timing_paths -path_group $clock -path_delay $delay \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend lines [format "%9.1f %6d  %s -> %s" [get_property $end slack] [path_levels $end] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    return $lines
}
