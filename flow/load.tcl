# ==============================================================================
# load.tcl -- kit, design and constraint loading for OpenROAD
# ==============================================================================

proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# Technology, cell and macro views, and Liberty of one corner.
proc read_kit {corner} {
    global tech_lef lef_dir place_vts macro_lefs macro_libs
    read_lef $tech_lef
    foreach vt $place_vts { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib [concat [liberty_files $corner $place_vts] $macro_libs] { read_liberty $lib }
}

# Wire parasitics from the platform. M8 and M9 get the extraction rules'
# resistance, which the platform leaves at zero, and the capacitance of M7.
proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
}

# The SDC of one mode. Any warning while it is read (a name that matches
# nothing, an unknown option) stops the flow.
proc read_constraints {mode} {
    set ::env(SIGNOFF_MODE) $mode
    set ::SIGNOFF_MODE $mode
    set failed [catch {tee -quiet -variable text {read_sdc flow/constraints/lamballe_dme.sdc}} message]
    puts $text
    if {$failed} { fail "the $mode constraints stopped: $message" }
    if {[regexp -nocase -line {^.*(warning|error).*$} $text line]} { fail "the $mode constraints: $line" }
}

# Every endpoint must be timed, and every clocked pin reached by a clock.
proc check_constrained {} {
    tee -quiet -variable text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    puts $text
    if {[string trim $text] ne ""} { fail "check_setup is not clean" }
}

proc load_stage {odb} {
    global threads
    set_thread_count $threads
    read_kit SS
    read_db $odb
    set_parasitics
    read_constraints func
}

proc write_stage {odb} {
    write_db $odb
    puts "wrote $odb"
}

# Pins by edge from the DFE port list, each bus expanded from bit 0. Every
# signal pin of the block must be listed exactly once.
proc dfe_pins {block} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> port index]} {
            dict lappend bits $port [list $index $name]
        } else {
            dict lappend bits $name [list 0 $name]
        }
    }

    set pins [dict create south {} west {} east {} north {}]
    set channel [open flow/dfe_ports.txt]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line edge port
        if {![dict exists $pins $edge]} { fail "dfe_ports.txt: unknown edge $edge" }
        if {![dict exists $bits $port]} { fail "dfe_ports.txt: $port is not a port of the block" }
        foreach bit [lsort -integer -index 0 [dict get $bits $port]] { dict lappend pins $edge [lindex $bit 1] }
        dict unset bits $port
    }
    close $channel
    if {[dict size $bits]} { fail "dfe_ports.txt leaves out [dict keys $bits]" }
    return $pins
}

# Macros by role, found by master and instance name.
proc capture_banks {block} {
    set banks {}
    foreach role {main peak obs} {
        set found [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match "*sram_${role}*" [$inst getName]] ? $inst : [continue]}
        }]
        if {[llength $found] != 1} { fail "expected one capture bank for $role, found [llength $found]" }
        dict set banks $role [lindex $found 0]
    }
    return $banks
}

proc matrix_banks {block} {
    set banks {}
    foreach role {bank0 bank1} {
        set found [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match "*${role}*" [$inst getName]] ? $inst : [continue]}
        }]
        if {[llength $found] != 1} { fail "expected one matrix bank $role, found [llength $found]" }
        dict set banks $role [lindex $found 0]
    }
    return $banks
}
