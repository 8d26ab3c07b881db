# Trim of hold delay cells on paths short of setup
# Sourced by the ECO round after its repair. Hold repair places its delay
# cells by estimate and at both corners, and on the reference stream's port
# paths it left up to 0.13 ns more hold at the fast corner than the margin
# asks, which costs about 0.3 ns of setup at the slow one, more than that
# path has. On each path under the setup target at the slow corner, delay
# cells are swapped one at a time for the next shorter one, no wider, while
# the endpoint keeps the flow's hold margin at both corners and no other
# endpoint that the cell feeds falls below it. The target
# leaves 0.25 ns because the port budgets count from the register nearest
# the mean arrival, and sign-off's timing picked one whose late arrival lay
# 0.09 ns after the flow's pick, on the same layout.
set trim_target 0.25
set trim_guard $::env(HOLD_SLACK_MARGIN)
set shorter {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
set trimmed 0

foreach path [find_timing_paths -path_delay max -sort_by_slack -slack_max $trim_target \
        -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set from [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || $from ni [lrange $shorter 0 end-1]} continue
        if {[get_property $endpoint slack_max] >= $trim_target} break
        set to [lindex $shorter [expr {[lsearch $shorter $from] + 1}]]
        # A delay cell may feed other endpoints too: no endpoint of the design
        # may fall below the guard, or below the worst hold before the swap.
        set floor [expr {min($trim_guard, [worst_slack -min])}]
        $inst swapMaster [[ord::get_db] findMaster $to]
        if {[get_property $endpoint slack_min] < $trim_guard || [worst_slack -min] < $floor} {
            $inst swapMaster [[ord::get_db] findMaster $from]
            continue
        }
        incr trimmed
        puts "trim: [$inst getName] $from to $to for [get_full_name $endpoint]"
    }
}
puts "trim: $trimmed delay cells made shorter"
