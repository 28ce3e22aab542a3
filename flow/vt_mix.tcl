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
# standard cell must name its flavour, else the mix is not known.
set count [dict create R 0 L 0 SL 0]
set area  [dict create R 0.0 L 0.0 SL 0.0]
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
    dict incr count $flavour
    dict set area $flavour [expr {[dict get $area $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $unknown]} { fail "[llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]" }

set cells [tcl::mathop::+ {*}[dict values $count]]
set total [tcl::mathop::+ {*}[dict values $area]]
if {!$cells} { fail "no standard cells in $database" }

set lines [list [format "%-6s %8s %7s %12s %7s" flavour cells % "area um2" %]]
foreach flavour {R L SL} {
    lappend lines [format "%-6s %8d %6.1f%% %12.1f %6.1f%%" [dict get {R RVT L LVT SL SLVT} $flavour] \
        [dict get $count $flavour] [expr {100.0 * [dict get $count $flavour] / $cells}] \
        [dict get $area $flavour] [expr {100.0 * [dict get $area $flavour] / $total}]]
}
lappend lines [format "%-6s %8d %7s %12.1f" total $cells "" $total]

set report [file rootname $database].vt_mix.txt
set channel [open $report w]
puts $channel "Vt mix of $database (fill, taps and decaps excluded)"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

set slvt [expr {100.0 * [dict get $count SL] / $cells}]
set rvt  [expr {100.0 * [dict get $count R] / $cells}]
if {$slvt > [dict get $vt_mix_limits slvt_max] || $rvt < [dict get $vt_mix_limits rvt_min]} {
    puts [format "VT MIX FAIL: SLVT %.1f%% (at most %s%%), RVT %.1f%% (at least %s%%), %s" \
        $slvt [dict get $vt_mix_limits slvt_max] $rvt [dict get $vt_mix_limits rvt_min] $report]
    exit 1
}
puts [format "VT MIX PASS: SLVT %.1f%%, RVT %.1f%%, %s" $slvt $rvt $report]
