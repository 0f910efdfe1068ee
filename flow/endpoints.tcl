# Endpoint slacks for correlation with sign-off

# Write the worst setup and hold endpoints, one path each, as
# side, endpoint and slack in ns, tab separated
proc write_endpoint_slacks {file count} {
    set channel [open $file w]
    foreach side {max min} {
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
            puts $channel [format "%s\t%s\t%.4f" $side [get_full_name [$end pin]] [get_property $end slack]]
        }
    }
    close $channel
    puts "endpoints: wrote $file"
}
