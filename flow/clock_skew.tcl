# ==============================================================================
# clock_skew.tcl -- core_clk insertion delay and register-pair skew
# ==============================================================================

source flow/settings.tcl
source flow/load.tcl
suppress_message STA 1212
set_thread_count $threads

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# One corner is loaded per session, so that every latency comes from that
# corner's libraries and parasitics alone.
set corner [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : ""}]
if {$corner ni {SS FF}} { fail "set SKEW_CORNER to SS or FF" }

if {![info exists ::env(SKEW_DB)]} { fail "set SKEW_DB to the database" }
set database $::env(SKEW_DB)
if {![file exists $database]} { fail "no database $database" }
if {![info exists ::env(SKEW_SPEF_$corner)]} { fail "no SKEW_SPEF_$corner given for the $corner corner" }
set spef $::env(SKEW_SPEF_$corner)
if {![file exists $spef]} { fail "no parasitics $spef" }

if {[info exists ::env(SKEW_BUDGET_PS)]} {
    set budget $::env(SKEW_BUDGET_PS)
} elseif {[info exists skew_budget] && [dict exists $skew_budget $corner]} {
    set budget [dict get $skew_budget $corner]
} else {
    fail "no skew budget: set skew_budget in flow/settings.tcl or SKEW_BUDGET_PS"
}
if {![string is double -strict $budget] || $budget <= 0} { fail "skew budget $budget is no positive number of ps" }

set report_dir [expr {[info exists ::env(SKEW_REPORTS)] ? $::env(SKEW_REPORTS) : "$build_dir/reports"}]
set report $report_dir/clock_skew_$corner.txt

# ------------------------------------------------------------------------------
# Design with extracted parasitics
# ------------------------------------------------------------------------------

read_kit $corner
read_db $database
read_spef $spef

# A SPEF of another database leaves nets without parasitics, and their
# wires would then count as ideal. Outputs that drive nothing (the tree's
# dummy loads, unused SRAM read bits) have no net in the SPEF and are passed.
tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> listed names partial]} {
    fail "parasitic annotation report not understood"
}
set unannotated {}
foreach name [split [string trim $names] \n] {
    set iterm [lindex [sta::sta_to_db_pin [sta::find_pin [string trim $name]]] 0]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} { lappend unannotated [string trim $name] }
}
if {[llength $unannotated] || $partial} {
    fail "$spef leaves [llength $unannotated] driven nets of $database without parasitics (first [lindex $unannotated 0]) and $partial in part"
}

set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

# Register clock pins as the sign-off counts them: the SRAMs and clock gates
# are left out, and each latency lies midway between early and late.
set all [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $all core_clk]} { fail "core_clk reaches no register" }
set latency {}
dict for {pin corners} [dict get $all core_clk] {
    dict set latency [sta::get_full_name [$pin instance]] [expr {1e12 * [lindex [dict values $corners] 0]}]
}

set values [dict values $latency]
set count  [llength $values]
set mean   [expr {[tcl::mathop::+ {*}$values] / $count}]
set sorted [lsort -real -stride 2 -index 1 $latency]
lassign [lrange $sorted 0 1] earliest low
lassign [lrange $sorted end-1 end] latest high

# ------------------------------------------------------------------------------
# Skew over register pairs
# ------------------------------------------------------------------------------

# Every endpoint of core_clk gets its few worst setup and hold paths, and
# each path whose two ends are core_clk registers gives a pair. Skew is the
# capture register's latency less the launch register's.
set per_endpoint [expr {[info exists ::env(SKEW_PATHS_PER_ENDPOINT)] ? $::env(SKEW_PATHS_PER_ENDPOINT) : 4}]
set pairs     {}
set endpoints {}
set skipped   0
foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -path_group core_clk -group_path_count 1000000 \
        -endpoint_path_count $per_endpoint -unique_paths_to_endpoint]
    foreach end $ends {
        set launch  [sta::get_full_name [[get_property $end startpoint] instance]]
        set capture [sta::get_full_name [[get_property $end endpoint] instance]]
        if {![dict exists $latency $launch] || ![dict exists $latency $capture]} {
            incr skipped
            continue
        }
        dict set endpoints [sta::get_full_name [get_property $end endpoint]] 1
        dict set pairs [list $launch $capture] [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
    }
}
if {![dict size $pairs]} { fail "no register-to-register path of core_clk found" }

set late  {"" "" -1e9}
set early {"" "" 1e9}
dict for {pair skew} $pairs {
    if {$skew > [lindex $late 2]}  { set late  [list {*}$pair $skew] }
    if {$skew < [lindex $early 2]} { set early [list {*}$pair $skew] }
}
set worst [expr {max([lindex $late 2], -[lindex $early 2])}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines [list "core_clk skew at $corner, $database with $spef"]
lappend lines [format "%-24s %8d"              "register clock pins"  $count]
lappend lines [format "%-24s %8.1f ps"         "mean insertion delay" $mean]
lappend lines [format "%-24s %8.1f ps  %s"     "earliest"             $low $earliest]
lappend lines [format "%-24s %8.1f ps  %s"     "latest"               $high $latest]
lappend lines [format "%-24s %8.1f ps"         "spread"               [expr {$high - $low}]]
lappend lines [format "%-24s %8d"              "register pairs"       [dict size $pairs]]
lappend lines [format "%-24s %8d"              "endpoints with a pair" [dict size $endpoints]]
lappend lines [format "%-24s %8d"              "other paths"          $skipped]
lappend lines [format "%-24s %+8.1f ps  %s -> %s" "capture later (hold)" [lindex $late 2] {*}[lrange $late 0 1]]
lappend lines [format "%-24s %+8.1f ps  %s -> %s" "launch later (setup)" [lindex $early 2] {*}[lrange $early 0 1]]
lappend lines [format "%-24s %8.1f ps"         "worst pair skew"      $worst]
lappend lines [format "%-24s %8.1f ps"         "budget"               $budget]

file mkdir $report_dir
set channel [open $report w]
puts $channel [join $lines \n]
puts $channel ""
close $channel

# The tool's own search, which also counts the clock gating checks at the
# gates' CLK pins, is kept beside the figures for comparison.
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report

puts [join $lines \n]
if {$worst > $budget} {
    puts [format "CLOCK SKEW FAIL: %.1f ps at %s over the %.1f ps budget, see %s" $worst $corner $budget $report]
    exit 1
}
puts [format "CLOCK SKEW PASS: %.1f ps at %s within %.1f ps, %s" $worst $corner $budget $report]
