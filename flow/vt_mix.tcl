# ==============================================================================
# vt_mix.tcl -- threshold-voltage mix of the placed cells
# ==============================================================================

source flow/settings.tcl
source flow/load.tcl

set database $::env(VT_DB)
if {![file exists $database]} { fail "no database $database" }
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Count by flavour
# ------------------------------------------------------------------------------

# Fill, taps and decaps are left out, since they carry no logic. Every other
# standard cell must name its flavour, else the mix is not known. Spare cells
# and the ties that hold them (spare_*) are counted apart: the targets hold
# for the design's own cells, and the mix with the spares is given beside.
set count [dict create R 0 L 0 SL 0]
set area  [dict create R 0.0 L 0.0 SL 0.0]
set spare_count [dict create R 0 L 0 SL 0]
set spare_area  [dict create R 0.0 L 0.0 SL 0.0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
        dict incr spare_count $flavour
        dict set spare_area $flavour [expr {[dict get $spare_area $flavour] + $cell_area}]
        continue
    }
    dict incr count $flavour
    dict set area $flavour [expr {[dict get $area $flavour] + $cell_area}]
}
if {[llength $unknown]} { fail "[llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]" }

set cells [tcl::mathop::+ {*}[dict values $count]]
set total [tcl::mathop::+ {*}[dict values $area]]
if {!$cells} { fail "no standard cells in $database" }
set spares [tcl::mathop::+ {*}[dict values $spare_count]]
set spare_total [tcl::mathop::+ {*}[dict values $spare_area]]

set lines [list [format "%-6s %8s %7s %12s %7s   %8s %7s %12s %7s" flavour cells % "area um2" % "+spares" % "area um2" %]]
foreach flavour {R L SL} {
    set all_count [expr {[dict get $count $flavour] + [dict get $spare_count $flavour]}]
    set all_area  [expr {[dict get $area $flavour] + [dict get $spare_area $flavour]}]
    lappend lines [format "%-6s %8d %6.1f%% %12.1f %6.1f%%   %8d %6.1f%% %12.1f %6.1f%%" [dict get {R RVT L LVT SL SLVT} $flavour] \
        [dict get $count $flavour] [expr {100.0 * [dict get $count $flavour] / $cells}] \
        [dict get $area $flavour] [expr {100.0 * [dict get $area $flavour] / $total}] \
        $all_count [expr {100.0 * $all_count / ($cells + $spares)}] \
        $all_area [expr {100.0 * $all_area / ($total + $spare_total)}]]
}
lappend lines [format "%-6s %8d %7s %12.1f %7s   %8d %7s %12.1f" total $cells "" $total "" [expr {$cells + $spares}] "" [expr {$total + $spare_total}]]
lappend lines [format "spare cells: %d, %.1f um2, all RVT: %s" $spares $spare_total [expr {$spares == [dict get $spare_count R] ? "yes" : "no"}]]

set report [file rootname $database].vt_mix.txt
set channel [open $report w]
puts $channel "Vt mix of $database (fill, taps and decaps excluded; design cells, then with the spare cells)"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

set slvt [expr {100.0 * [dict get $count SL] / $cells}]
set rvt  [expr {100.0 * [dict get $count R] / $cells}]
if {$spares != [dict get $spare_count R]} {
    puts "VT MIX FAIL: [expr {$spares - [dict get $spare_count R]}] spare cells are not RVT, $report"
    exit 1
}
if {$slvt > [dict get $vt_mix_limits slvt_max] || $rvt < [dict get $vt_mix_limits rvt_min]} {
    puts [format "VT MIX FAIL: SLVT %.1f%% (at most %s%%), RVT %.1f%% (at least %s%%), %s" \
        $slvt [dict get $vt_mix_limits slvt_max] $rvt [dict get $vt_mix_limits rvt_min] $report]
    exit 1
}
puts [format "VT MIX PASS: SLVT %.1f%%, RVT %.1f%%, %s" $slvt $rvt $report]
