# ==============================================================================
# check_models.tcl -- the timing models as a top reads them
# ==============================================================================

# Run in sta, OpenSTA alone, with one corner (VIEWS_CORNER). The late model is read with read_liberty -max and
# the early one with -min (or one model alone with MODELS_EARLY unset), the
# block is instantiated in a wrapper netlist (MODELS_WRAPPER, written by
# flow/check_models.py), and each arc is read back from report_checks at the
# SDC's point: every input, the clocks too, driven by the SDC's driving cell,
# the outputs at its load, and the clocks propagated from ports wired
# straight to the block's pins. Clock to output and insertion are counted
# from the clock's arrival at the block's pin. The figures go to
# MODELS_TABLE in the form of flow/models.tcl, for flow/check_models.py.

source flow/settings.tcl
source flow/load.tcl

# The text that a report command prints
proc report_text {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message options]
    set text [sta::redirect_string_end]
    if {$failed} { return -options $options $message }
    return $text
}

set corner  $::env(VIEWS_CORNER)
set late    $::env(MODELS_LATE)
set early   [expr {[info exists ::env(MODELS_EARLY)] ? $::env(MODELS_EARLY) : ""}]
set wrapper $::env(MODELS_WRAPPER)
set table   $::env(MODELS_TABLE)
foreach file [concat $late $early $wrapper] {
    if {![file exists $file]} { fail "no file $file" }
}

# The driving cell's library, then the models.
foreach lib [liberty_files $corner R] {
    if {[string match *INVBUF* $lib]} { read_liberty $lib }
}
if {$early eq ""} {
    read_liberty $late
} else {
    read_liberty -max $late
    read_liberty -min $early
}
read_verilog $wrapper
link_design ${design}_wrapper

set clock_ports {core_clk ring_clk}
set static_ports {scan_en test_mode}
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
# Propagated clocks. With ideal clocks the timer takes the ideal arrival for
# that of the block's internal registers and moves the pin back by the
# models' insertion delay ("macro clock tree delay"), which is not what the
# pin figures are checked for.
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_crpr_enabled 0

# Each pin's related clock, from the model.
set related {}
set channel [open $late]
set pin ""
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin ?\("([^"]+)"\)} $line -> pin]} continue
    if {$pin ne "" && [regexp {related_pin : "([^"]+)"} $line -> clock]} { dict set related $pin $clock }
}
close $channel

set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $static_ports} continue
    if {![dict exists $related $name]} { fail "$name has no arc in $late" }
    if {[sta::port_direction $port] eq "input"} { lappend inputs $name } else { lappend outputs $name }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports [concat $inputs $clock_ports]]
set_load 4 [get_ports $outputs]
foreach name $inputs {
    set_input_delay 0 -clock [dict get $related $name] [get_ports $name]
}
foreach name $outputs {
    set_output_delay 0 -clock [dict get $related $name] [get_ports $name]
}

# {margin arrival clock_pin slew} of the worst path of a report_checks call:
# clock_pin is the launch clock's arrival at the block's clock pin, slew the
# slew at the block's data pin.
proc read_path {args} {
    set text [report_text [list report_checks {*}$args -format full_clock_expanded -fields {slew} -digits 3]]
    if {[string match "*No paths found*" $text]} { return {} }
    set margin ""
    set arrival ""
    set edge ""
    set slew ""
    set part launch
    foreach line [split $text \n] {
        if {![regexp {^\s*(-?[0-9][0-9.]*(?:\s+-?[0-9][0-9.]*)*)\s*([v^])?\s+(\S.*?)\s*$} $line -> numbers sign what]} continue
        set numbers [regexp -all -inline {\S+} $numbers]
        set time [lindex $numbers end]
        set delay [expr {[llength $numbers] >= 2 ? [lindex $numbers end-1] : ""}]
        if {$part eq "launch" && [regexp {^u_block/(core_clk|ring_clk) \(} $what]} { set edge $time }
        if {$what eq "data arrival time" && $part eq "launch"} { set arrival $time; set part capture }
        if {$part eq "launch" && [regexp {^u_block/\S+ \(} $what] && ![regexp {^u_block/(core_clk|ring_clk) \(} $what] \
                && [llength $numbers] >= 3} { set slew [lindex $numbers end-2] }
        switch -- $what {
            "library setup time" -
            "library recovery time" { set margin [expr {-$delay}] }
            "library hold time" -
            "library removal time" { set margin $delay }
        }
    }
    return [list $margin $arrival $edge $slew]
}

set channel [open $table w]
puts $channel "# Generated by flow/check_models.tcl: $late[expr {$early eq "" ? "" : " (-max) and $early (-min)"}] read back at $corner, in ps."
puts $channel "# kind\tport\tedge\tside\tpoint\tvalue\tslew\tcap\tpath\tclock"
proc row {args} {
    puts $::channel [join [lmap word $args { expr {$word eq "" ? "-" : $word} }] \t]
}

proc read_inputs {point} {
    global inputs related
    foreach name $inputs {
        set pin [get_pins u_block/$name]
        set clock [dict get $related $name]
        set kind [expr {$name in {core_rst_n ring_rst_n} ? "reset" : "input"}]
        foreach edge {rise fall} {
            set found 0
            # a reset pin's only check is its recovery
            set sides [expr {$kind eq "reset" ? {recovery max} : {setup max hold min}}]
            foreach {side delay} $sides {
                lassign [read_path -${edge}_to $pin -path_delay $delay] margin arrival launch slew
                if {$margin eq ""} continue
                row $kind $name $edge $side $point [format %.3f $margin] $slew "" "" $clock
                incr found
            }
            # an arc that the model lacks is left out here and fails the comparison
            if {!$found} { puts "note: $name $edge: no check read back at $point" }
        }
    }
}

proc read_outputs {point} {
    global outputs related
    foreach name $outputs {
        foreach edge {rise fall} {
            foreach {side delay} {late max early min} {
                lassign [read_path -${edge}_to [get_ports $name] -path_delay $delay] margin arrival launch slew
                if {$arrival eq ""} { puts "note: $name $edge: no $side path read back at $point"; continue }
                if {$launch eq ""} { fail "$name $edge: no arrival at the block's clock pin in the $side path" }
                row output $name $edge $side $point [format %.3f [expr {$arrival - $launch}]] "" "" "" [dict get $related $name]
            }
        }
    }
}

# Insertion, as the top's timer reports it: the latency to the block's clock
# pin with the block's internal latency, less that without it.
proc latencies {options} {
    set text [report_text [list report_clock_latency {*}$options -digits 3]]
    set figures {}
    set clock ""
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} continue
        if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> edge]} continue
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> low high]} {
            dict set figures $clock $edge [list $low $high]
        }
    }
    return $figures
}
proc read_clocks {point} {
    global clock_ports
    set with [latencies -include_internal_latency]
    set without [latencies {}]
    foreach clock $clock_ports {
        foreach edge {rise fall} {
            if {![dict exists $with $clock $edge] || ![dict exists $without $clock $edge]} { fail "$clock $edge: no latency reported" }
            lassign [dict get $with $clock $edge] low high
            lassign [dict get $without $clock $edge] pin_low pin_high
            row clock $clock $edge early $point [format %.3f [expr {$low - $pin_low}]] "" "" "" $clock
            row clock $clock $edge late $point [format %.3f [expr {$high - $pin_high}]] "" "" "" $clock
        }
    }
}

# The SDC's point.
read_inputs sdc
read_outputs sdc
read_clocks sdc

# With MODELS_SWEEP, every other point that flow/models.tcl timed flat: the
# data pins' drive (CELL:LOAD), the clock pins' (clock:CELL:LOAD), the output
# load (a number) and the tables' corners (cross:...). The SDC's settings
# are put back after each.
if {[info exists ::env(MODELS_SWEEP)]} {
    set points {}
    set sweep [open $::env(MODELS_SWEEP)]
    foreach line [split [read $sweep] \n] {
        if {[string match "#*" $line] || $line eq ""} continue
        set point [lindex [split $line \t] 4]
        if {$point ni {sdc sdc_again -} && $point ni $points} { lappend points $point }
    }
    close $sweep
    if {![llength $points]} { fail "$::env(MODELS_SWEEP) holds no point besides the SDC's" }
    set data_ports [get_ports $inputs]
    set clock_pins [get_ports $clock_ports]
    set output_ports [get_ports $outputs]
    proc drive {ports cell load} {
        set_driving_cell -lib_cell $cell -pin Y $ports
        set_load $load $ports
    }
    foreach point $points {
        set fields [split $point :]
        if {[string is double -strict $point]} {
            set_load $point $output_ports
            read_outputs $point
        } elseif {[lindex $fields 0] eq "clock" && [llength $fields] == 3} {
            drive $clock_pins [lindex $fields 1] [lindex $fields 2]
            read_inputs $point
            read_outputs $point
            read_clocks $point
        } elseif {[lindex $fields 0] eq "cross" && [llength $fields] == 7} {
            drive $data_ports [lindex $fields 1] [lindex $fields 2]
            drive $clock_pins [lindex $fields 4] [lindex $fields 5]
            set_load [lindex $fields 6] $output_ports
            read_inputs $point
            read_outputs $point
        } elseif {[llength $fields] == 2} {
            drive $data_ports [lindex $fields 0] [lindex $fields 1]
            read_inputs $point
        } else {
            fail "unread point $point in $::env(MODELS_SWEEP)"
        }
        drive $data_ports BUFx4_ASAP7_75t_R 0
        drive $clock_pins BUFx4_ASAP7_75t_R 0
        set_load 4 $output_ports
    }
    puts "read back at [llength $points] points besides the SDC's"
}
close $channel
puts "wrote $table"
