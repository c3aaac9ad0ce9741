# Worst path of every endpoint, one a line
proc write_endpoint_slacks {file delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        error "no timed endpoint for $file"
    }
    set out [open $file w]
    puts $out "endpoint\tstartpoint\tslack_ps"
    foreach path $paths {
        puts $out [join [list [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]] [format %.4f [get_property $path slack]]] "\t"]
    }
    close $out
    return [llength $paths]
}
