# ============================================================================
# flat_hold_list.tcl : top endpoints short of hold in flat timing
# ============================================================================
# Usage: make eco-hold-list (one corner a session, CORNER=SS|TT|FF)
# Loads the design as the flat timing report does (both netlists of the
# sign-off runs, their extracted parasitics, the top's functional SDC) and
# writes every endpoint whose hold slack is under HOLD_MARGIN ps, one line
# each: pin, corner, slack. The top's flow times the tiles by their views,
# whose ports it budgets from the top's own mean clock arrival; flat, the
# mean takes in every tile register and lies later, so some top input paths
# are shorter of hold there than the flow sees. The ECO stage of the top
# reads the list (flow/top/eco.tcl).

set flat_design_only 1
source scripts/flat_timing.tcl

set margin $::env(HOLD_MARGIN)
set out [open $::env(LIST) w]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    puts $out [format "%s %s %.2f" [get_full_name [get_property $path endpoint]] \
        $::env(CORNER) [get_property $path slack]]
}
close $out
