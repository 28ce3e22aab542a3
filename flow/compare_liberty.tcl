# ==============================================================================
# compare_liberty.tcl -- timing model against flat timing at the ports
# ==============================================================================

source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

set corner   $::env(VIEWS_CORNER)
set database $::env(VIEWS_DB)
set name     [string tolower $corner]
set liberty  [expr {[info exists ::env(VIEWS_LIB)] ? $::env(VIEWS_LIB) : "$build_dir/${design}_$name.lib"}]
set spef     [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$build_dir/$design.spef"}]
foreach file [list $database $liberty $spef] {
    if {![file exists $file]} { fail "no file $file" }
}

# A model figure may differ from the flat one by rounding, and a delay also
# by the reading of its load table at the port load, which stays under a
# picosecond. Anything larger is a different path or a different setting.
# The flat timing is read as signed off, derates included, and again
# without them.
set tolerance   1.0
# as set_load in the SDC, fF
set output_load 4.0

# ------------------------------------------------------------------------------
# Model figures
# ------------------------------------------------------------------------------

# {pin {type {clock value}}}: constraints are the worse of the rise and fall
# tables, delays the later of the two edges at the output load.
proc read_model {path load} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel

    set units {}
    set templates {}
    set figures {}
    set pin ""
    set template ""
    set table ""
    foreach line $lines {
        if {[regexp {time_unit\s*:\s*"([^"]+)"} $line -> unit]} { dict set units time $unit }
        if {[regexp {capacitive_load_unit\s*\(([^)]+)\)} $line -> unit]} { dict set units load [string map {" " ""} $unit] }
        if {[regexp {lu_table_template\((\w+)\)} $line -> template]} continue
        if {$pin eq "" && $template ne "" && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
            dict set templates $template [split [string map {" " ""} $index] ,]
            set template ""
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
        if {$pin eq ""} continue
        if {[regexp {^\s*timing\(\)} $line]} { set clock ""; set type ""; continue }
        if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} continue
        if {[regexp {timing_type\s*:\s*(\w+);} $line -> type]} continue
        if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> table template_name]} {
            set index [expr {[dict exists $templates $template_name] ? [dict get $templates $template_name] : {}}]
            continue
        }
        if {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} { set table ""; continue }
        if {$table ne "" && [regexp {index_1\("([^"]+)"\)} $line -> list]} { set index [split [string map {" " ""} $list] ,]; continue }
        if {$table eq "" || ![regexp {values\("([^"]+)"\)} $line -> list]} continue

        set values [split [string map {" " ""} $list] ,]
        if {[llength $values] == 1} {
            set value [lindex $values 0]
        } else {
            if {[llength $index] != [llength $values]} { fail "$path: $pin $type $table has [llength $values] values for [llength $index] loads" }
            set i 1
            while {$i < [llength $index] - 1 && [lindex $index $i] < $load} { incr i }
            set x0 [lindex $index [expr {$i - 1}]]
            set x1 [lindex $index $i]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            set value [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
        }
        set key [list $pin $type]
        if {![dict exists $figures {*}$key] || $value > [lindex [dict get $figures {*}$key] 1]} {
            dict set figures {*}$key [list $clock $value]
        }
        set table ""
    }
    if {[dict get $units time] ne "1ps" || [dict get $units load] ne "1,fF"} { fail "$path: units [dict get $units time] and [dict get $units load], the comparison reads ps and fF" }
    return $figures
}

set model [read_model $liberty $output_load]

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

foreach lib [concat [liberty_files $corner $place_vts] $macro_libs] { read_liberty $lib }
read_db $database
read_spef $spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::SIGNOFF_MODE func
set failed [catch {tee -quiet -variable text {uplevel #0 {source flow/constraints/lamballe_dme_views.sdc}}} message]
puts $text
if {$failed} { fail "the views constraints stopped: $message" }
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
read_spef $spef

# The worst path of a port, from report_checks, split into the launch and
# the capture side. Times in ps.
proc worst_path {direction port side} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    tee -quiet -variable text [list report_checks $option [get_ports $port] -path_delay $side -format full -digits 3]
    if {[string match "*No paths found*" $text]} { return {} }
    set path {}
    set part launch
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
            if {$part eq "launch"} { dict set path arrival $time }
            set part capture
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?(.*?)\s*$} $line -> delay time what]} {
            if {[regexp {^clock (\S+) \((rise|fall) edge\)} $what -> clock edge]} {
                dict set path $part clock $clock
                dict set path $part edge $time
            }
            switch -glob -- $what {
                "clock network delay*"  { dict set path $part latency $delay }
                "input external delay"  { dict set path external $time }
                "library setup time"    { dict set path check [expr {-$delay}] }
                "library hold time"     { dict set path check $delay }
            }
        }
    }
    return $path
}

proc need {path keys port} {
    foreach key $keys {
        if {![dict exists $path {*}$key]} { fail "$port: the worst path has no [join $key { }]" }
    }
}

# {pin {type {clock value}}} in the model's terms, and the ports left out
proc flat_figures {} {
    set flat {}
    set skipped {}
    foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
        set object [get_ports $port]
        set direction [sta::port_direction $object]
        if {$direction in {power ground} || $port in {core_clk ring_clk scan_en test_mode}} continue
        # The reset pins are bound by set_max_delay, which the model does not carry.
        if {$port in {core_rst_n ring_rst_n}} { lappend skipped $port; continue }

        if {$direction eq "input"} {
            set path [worst_path input $port max]
            if {[llength $path]} {
                need $path {external arrival {capture clock} {capture latency} check} $port
                set value [expr {[dict get $path arrival] - [dict get $path external] - [dict get $path capture latency] + [dict get $path check]}]
                dict set flat $port setup_rising [list [dict get $path capture clock] $value]
            }
            set path [worst_path input $port min]
            if {[llength $path]} {
                need $path {external arrival {capture clock} {capture latency} check} $port
                set value [expr {[dict get $path capture latency] + [dict get $path check] - ([dict get $path arrival] - [dict get $path external])}]
                dict set flat $port hold_rising [list [dict get $path capture clock] $value]
            }
        } else {
            foreach {side type} {max rising_edge min rising_edge_min} {
                set path [worst_path output $port $side]
                if {![llength $path]} continue
                need $path {arrival {launch clock} {launch edge}} $port
                dict set flat $port $type [list [dict get $path launch clock] [expr {[dict get $path arrival] - [dict get $path launch edge]}]]
            }
        }
    }
    return [list $flat $skipped]
}

lassign [flat_figures] flat skipped

# write_timing_model leaves out set_timing_derate, so the flat timing is
# taken a second time without derates to tell that part of a difference
# from any other.
unset_timing_derate
lassign [flat_figures] nominal

# ------------------------------------------------------------------------------
# Table by interface group
# ------------------------------------------------------------------------------

proc group_of {port direction} {
    if {![regexp {^(s_main|s_peak|s_obs|m_coef|m_delay|ring|scan)_} $port -> prefix]} { return "" }
    return "$prefix [expr {$direction eq "input" ? "in" : "out"}]"
}

set rows {}
set misses {}
dict for {port types} $flat {
    set direction [sta::port_direction [get_ports $port]]
    set group [group_of $port $direction]
    if {$group eq ""} { lappend misses "$port belongs to no group"; continue }
    dict for {type entry} $types {
        lassign $entry clock flat_value
        # The model holds one clock-to-output table, the late one, so the
        # flat early figure is set against it and reported, not judged.
        set model_type [expr {$type eq "rising_edge_min" ? "rising_edge" : $type}]
        if {![dict exists $model $port $model_type]} { lappend misses "$port has no $model_type arc in the model"; continue }
        lassign [dict get $model $port $model_type] model_clock model_value
        if {$model_clock ne $clock} { lappend misses "$port $type: model against $model_clock, flat against $clock" }
        dict lappend rows [list $group $type $clock] [list $port $model_value $flat_value [lindex [dict get $nominal $port $type] 1]]
    }
}
dict for {port types} $model {
    if {$port in {core_clk ring_clk} || $port in $skipped} continue
    dict for {type entry} $types {
        if {![dict exists $flat $port $type]} { lappend misses "$port $type is in the model but has no flat path" }
    }
}

set labels {setup_rising "input setup" hold_rising "input hold" rising_edge "clock to output" rising_edge_min "clock to output, early"}
set report $build_dir/compare_$name.txt
set channel [open $report w]
set header [format "%-10s %-22s %-9s %5s %9s %9s %9s %9s %9s  %s" group check clock ports model flat diff nominal diff verdict]
puts $channel "# Generated by flow/compare_liberty.tcl: $liberty against flat timing at $corner in ps."
puts $channel "# Worst figure of the group, and the largest difference, model minus flat, of any"
puts $channel "# port. 'nominal' is the flat timing without the SDC's derates."
puts $channel $header
puts $header
foreach key [lsort -index 0 [dict keys $rows]] {
    lassign $key group type clock
    set pick [expr {$type eq "rising_edge_min" ? "min" : "max"}]
    set worst {}
    set diff {0.0 0.0}
    set worst_port ""
    foreach row [dict get $rows $key] {
        lassign $row port model_value flat_value nominal_value
        set values [list $model_value $flat_value $nominal_value]
        if {![llength $worst]} { set worst $values }
        set worst [lmap old $worst new $values { expr {$pick eq "min" ? min($old, $new) : max($old, $new)} }]
        set derated [expr {$model_value - $flat_value}]
        if {abs($derated) >= abs([lindex $diff 0])} { lset diff 0 $derated }
        set plain [expr {$model_value - $nominal_value}]
        if {abs($plain) >= abs([lindex $diff 1])} { set worst_port $port; lset diff 1 $plain }
    }
    # The model is judged against the flat timing without derates, since
    # write_timing_model leaves them out. The derated difference is the
    # margin that the top must add, and is reported only.
    if {$type eq "rising_edge_min"} {
        set verdict "not judged"
    } elseif {abs([lindex $diff 1]) <= $tolerance} {
        set verdict pass
    } else {
        set verdict "MISS $worst_port"
        lappend misses "$group [dict get $labels $type]: $worst_port differs by [format %.3f [lindex $diff 1]] ps from the nominal flat timing"
    }
    set line [format "%-10s %-22s %-9s %5d %9.3f %9.3f %+9.3f %9.3f %+9.3f  %s" $group [dict get $labels $type] $clock \
        [llength [dict get $rows $key]] [lindex $worst 0] [lindex $worst 1] [lindex $diff 0] [lindex $worst 2] [lindex $diff 1] $verdict]
    puts $channel $line
    puts $line
}
if {[llength $skipped]} { puts "not compared: $skipped, bound by set_max_delay" }
close $channel
puts "wrote $report"

if {[llength $misses]} {
    foreach miss [lrange $misses 0 19] { puts "MISS $miss" }
    puts "LIBERTY COMPARE FAIL: [llength $misses] misses, $liberty at $corner, tolerance $tolerance ps"
    exit 1
}
puts "LIBERTY COMPARE PASS: $liberty at $corner, every port within $tolerance ps"
