# ==============================================================================
# port_timing.tcl -- the block's flat timing seen from its pins
# ==============================================================================

# Procedures shared by the model writer (flow/models.tcl) and the model check
# (flow/check_models.tcl). Each figure is taken from a path of report_checks
# in the full_clock_expanded form and is counted from the block's pins: the
# time at a data or clock port is the time after the SDC's driving cell, so
# the driving cell's delay stays outside the figure and its slew inside.
# Times in ps.
#
#   setup, hold   input requirement: data delay from the pin to the register
#                 and the register's setup or hold, against the capture
#                 clock's delay from the clock pin to the register
#   recovery      a reset pin under set_max_delay -ignore_clock_latency: the
#                 delay from the pin to its endpoint and the endpoint's check
#   late, early   clock to output: from the clock pin to the output pin, on
#                 the late (max) and early (min) path
#
# Clock uncertainty is not in any figure. The derates of the SDC are, since
# the timer applies them to every delay of the paths read.

namespace eval pt {
    variable clock_ports {core_clk ring_clk}
    # scan_en and test_mode are held constant in func.
    variable static_ports {scan_en test_mode}
    variable reset_ports {core_rst_n ring_rst_n}
    # each reset's synchronizer and so the clock that its model arc names
    variable reset_clocks {core_rst_n core_clk ring_rst_n ring_clk}
}

# The SDC of func, as signed off.
proc pt::read_func_sdc {files} {
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    set ::SIGNOFF_MODE func
    foreach file $files {
        set failed [catch {tee -quiet -variable text [list uplevel #0 [list source $file]]} message]
        puts $text
        if {$failed} { fail "$file stopped in func: $message" }
        if {[regexp -nocase -line {^.*(warning|error).*$} $text line]} { fail "$file in func: $line" }
    }
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    # Figures are read from arrivals, not slack; without the reconvergence
    # credit the worst slack path of a port is also its worst figure.
    sta::set_crpr_enabled 0
}

# Signal ports by kind: inputs with a clock check, reset inputs, outputs.
proc pt::ports {} {
    variable clock_ports
    variable static_ports
    variable reset_ports
    set inputs {}
    set outputs {}
    set resets {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [sta::port_direction $port]
        if {$direction in {power ground} || $name in $clock_ports || $name in $static_ports} continue
        if {$name in $reset_ports} {
            lappend resets $name
        } elseif {$direction eq "input"} {
            lappend inputs $name
        } elseif {$direction eq "output"} {
            lappend outputs $name
        } else {
            fail "port $name is $direction, which the models do not cover"
        }
    }
    return [list [lsort -dictionary $inputs] [lsort -dictionary $resets] [lsort -dictionary $outputs]]
}

# Paths of one report_checks call, each a dict:
#   start end group exception launch_clock launch_edge launch_clock_pin
#   data_pin data_pin_slew data_pin_cap arrival capture_clock capture_edge
#   capture_clock_pin capture_clock_pin_cap capture_reg margin end_slew
#   end_is_port
proc pt::paths {args} {
    tee -quiet -variable text [list report_checks {*}$args -format full_clock_expanded -fields {capacitance slew} -digits 3]
    if {[string match "*No paths found*" $text]} { return {} }
    set paths {}
    foreach chunk [lrange [regexp -all -inline -indices {Startpoint: } $text] 0 end] {
        lappend starts [lindex $chunk 0]
    }
    lappend starts [string length $text]
    foreach from [lrange $starts 0 end-1] to [lrange $starts 1 end] {
        lappend paths [pt::parse_path [string range $text $from [expr {$to - 1}]]]
    }
    return $paths
}

proc pt::parse_path {text} {
    set path [dict create exception "" margin 0.0]
    if {![regexp -line {^Startpoint: (\S+)} $text -> start]} { fail "path without a startpoint:\n$text" }
    if {![regexp -line {^Endpoint: (\S+)} $text -> end]} { fail "path without an endpoint:\n$text" }
    regexp -line {^Path Group: (.*)$} $text -> group
    dict set path start $start
    dict set path end $end
    dict set path group [string trim $group]
    set part launch
    set external 0
    set last_pin ""
    set read 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(-?[0-9][0-9.]*(?:\s+-?[0-9][0-9.]*)*)\s*([v^])?\s+(\S.*?)\s*$} $line -> numbers edge what]} continue
        set numbers [regexp -all -inline {\S+} $numbers]
        foreach number $numbers {
            if {![string is double -strict $number]} { fail "unread number '$number' in: $line" }
        }
        set time [lindex $numbers end]
        set delay [expr {[llength $numbers] >= 2 ? [lindex $numbers end-1] : ""}]
        set slew  [expr {[llength $numbers] >= 3 ? [lindex $numbers end-2] : ""}]
        set cap   [expr {[llength $numbers] >= 4 ? [lindex $numbers end-3] : ""}]
        if {[llength $numbers] > 4} { fail "unread report line: $line" }
        incr read
        if {$what eq "data arrival time"} {
            if {$part eq "launch"} { dict set path arrival $time }
            set part capture
            continue
        }
        if {$what eq "slack (MET)" || $what eq "slack (VIOLATED)" || $what eq "data required time"} continue
        if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $what -> clock clock_edge]} {
            dict set path ${part}_clock $clock
            dict set path ${part}_edge $time
            continue
        }
        if {[regexp {^(\S+) \(in\)$} $what -> port]} {
            if {$part eq "launch" && $external} {
                dict set path data_pin $time
                dict set path data_pin_slew $slew
                dict set path data_pin_cap $cap
            } else {
                dict set path ${part}_clock_pin $time
                dict set path ${part}_clock_pin_cap $cap
            }
            set last_pin $time
            continue
        }
        if {[regexp {^(\S+) \(out\)$} $what -> port]} {
            dict set path end_is_port 1
            dict set path end_slew $slew
            continue
        }
        switch -glob -- $what {
            "input external delay" { set external 1; continue }
            "output external delay" continue
            "clock source latency" continue
            "clock network delay*" { fail "path with a collapsed clock network: $line" }
            "clock uncertainty" -
            "clock reconvergence pessimism" {
                if {$part eq "capture"} { dict set path capture_reg $last_pin }
                continue
            }
            "max_delay" -
            "min_delay" { dict set path exception $what; continue }
            "library setup time" -
            "library recovery time" {
                if {$part eq "capture" && ![dict exists $path capture_reg] && $last_pin ne ""} { dict set path capture_reg $last_pin }
                dict set path margin [expr {-$delay}]
                continue
            }
            "library hold time" -
            "library removal time" {
                if {$part eq "capture" && ![dict exists $path capture_reg] && $last_pin ne ""} { dict set path capture_reg $last_pin }
                dict set path margin $delay
                continue
            }
        }
        if {[regexp {^\S+ \(\S+\)$} $what]} {
            set last_pin $time
            if {$part eq "launch"} { dict set path end_slew $slew }
            continue
        }
        fail "unread report line: $line"
    }
    if {!$read} { fail "no line read in:\n$text" }
    return $path
}

proc pt::need {path keys what} {
    foreach key $keys {
        if {![dict exists $path $key]} { fail "$what: the path [dict get $path start] -> [dict get $path end] has no $key" }
    }
}

# Worst figure of an input for one data edge (rise, fall): setup or hold.
# Returns {value endpoint slew clock cap} or {} when no path is timed; slew
# and cap are the pin's, on that path.
proc pt::input_figure {port edge side} {
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    set best {}
    foreach path [pt::paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 4 -endpoint_path_count 1] {
        if {[dict exists $path end_is_port]} { fail "$port: combinational path to [dict get $path end], which the models do not cover" }
        if {[dict get $path exception] ne ""} { fail "$port: path under [dict get $path exception] to [dict get $path end]" }
        pt::need $path {data_pin arrival capture_clock_pin capture_reg} "$port $side"
        set data [expr {[dict get $path arrival] - [dict get $path data_pin]}]
        set clock [expr {[dict get $path capture_reg] - [dict get $path capture_clock_pin]}]
        if {$side eq "setup"} {
            set value [expr {$data + [dict get $path margin] - $clock}]
        } else {
            set value [expr {$clock + [dict get $path margin] - $data}]
        }
        if {![llength $best] || $value > [lindex $best 0]} {
            set best [list $value [dict get $path end] [dict get $path data_pin_slew] [dict get $path capture_clock] [dict get $path data_pin_cap]]
        }
    }
    return $best
}

# A reset pin: the delay to its endpoint and the endpoint's check, under the
# SDC's set_max_delay -ignore_clock_latency. {value endpoint slew clock cap}
# or {}, where clock is that of the reset's synchronizer.
proc pt::reset_figure {port edge} {
    set best {}
    foreach path [pt::paths -${edge}_from [get_ports $port] -path_delay max -group_path_count 8 -endpoint_path_count 1] {
        if {[dict get $path exception] ne "max_delay"} { fail "$port: path to [dict get $path end] is not under set_max_delay" }
        pt::need $path {data_pin arrival} "$port recovery"
        set value [expr {[dict get $path arrival] - [dict get $path data_pin] + [dict get $path margin]}]
        if {![llength $best] || $value > [lindex $best 0]} {
            set best [list $value [dict get $path end] [dict get $path data_pin_slew] [dict get $::pt::reset_clocks $port] [dict get $path data_pin_cap]]
        }
    }
    return $best
}

# Clock to output for one output edge, late or early: {value start slew clock}.
proc pt::output_figure {port edge side} {
    set delay [expr {$side eq "late" ? "max" : "min"}]
    set best {}
    foreach path [pt::paths -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 4 -endpoint_path_count 1] {
        if {[dict get $path exception] ne ""} { fail "$port: path under [dict get $path exception] from [dict get $path start]" }
        pt::need $path {launch_clock_pin arrival end_slew launch_clock} "$port $side"
        set value [expr {[dict get $path arrival] - [dict get $path launch_clock_pin]}]
        set better [expr {$side eq "late" ? 1 : -1}]
        if {![llength $best] || $better * ($value - [lindex $best 0]) > 0} {
            set best [list $value [dict get $path start] [dict get $path end_slew] [dict get $path launch_clock]]
        }
    }
    return $best
}

# Insertion delay of a clock from its pin: early (min over the sinks) and
# late (max), for each edge, from report_clock_latency, less the pin's own
# arrival after its driving cell on the early and late side.
proc pt::insertion {clock pin_early pin_late} {
    tee -quiet -variable text [list report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 3]
    set figures {}
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
            if {$from ne $to} { fail "$clock: inverted latency $from -> $to" }
            set edge $from
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> low high]} {
            if {$edge eq ""} { fail "$clock: latency line without an edge" }
            dict set figures $edge min [expr {$low - $pin_early}]
            dict set figures $edge max [expr {$high - $pin_late}]
        }
    }
    foreach edge {rise fall} {
        if {![dict exists $figures $edge]} { fail "$clock: report_clock_latency gave no $edge latency" }
    }
    return $figures
}

# Arrival of a clock at its own pin after the driving cell, less its edge,
# and the pin's load: early from the capture side of a setup path, late from
# that of a hold path, both into the clock's own registers.
proc pt::clock_pin {clock} {
    set figures {}
    foreach {side delay} {early max late min} {
        set found 0
        foreach path [pt::paths -to [all_registers -clock [get_clocks $clock] -data_pins] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            if {[dict get $path exception] eq "" && [dict exists $path capture_clock_pin] && [dict get $path capture_clock] eq $clock} {
                dict set figures $side [expr {[dict get $path capture_clock_pin] - [dict get $path capture_edge]}]
                dict set figures cap_$side [dict get $path capture_clock_pin_cap]
                set found 1
                break
            }
        }
        if {!$found} { fail "$clock: no path to read its pin arrival from" }
    }
    return $figures
}
