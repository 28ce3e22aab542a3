# ==============================================================================
# scan_netlist.tcl -- netlist and scan chain trace of a database
# ==============================================================================

set database $::env(SCAN_DB)
set netlist  $::env(SCAN_NETLIST)
set chains   $::env(SCAN_CHAINS)

proc fail {message} {
    puts "SCAN_FLUSH FAIL: $message"
    exit 1
}

if {![file readable $database]} { fail "database $database not readable" }
read_db $database
set block [ord::get_db_block]

if {$netlist ne ""} {
    # Fill cells carry no signal pin and have no simulation model.
    set fill {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "CORE_SPACER"} { lappend fill [$master getName] }
        }
    }
    write_verilog -remove_cells $fill $netlist
    puts "wrote $netlist"
}

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

proc driver_of {net} {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1} { return "" }
    return [lindex $drivers 0]
}

# Each chain is walked back from its scan_out pin, because a flop output also
# drives functional loads while a scan input has exactly one driver.
# Spare flops (spare_*) stand outside the chains by design and are not counted.
set scan_flops [llength [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? $inst : [continue]}
}]]
set traced     0
set output     [open $chains w]

for {set chain 0} {$chain < 8} {incr chain} {
    set output_pin [$block findBTerm "scan_out\[$chain\]"]
    set input_pin  [$block findBTerm "scan_in\[$chain\]"]
    if {$output_pin eq "NULL" || $input_pin eq "NULL"} { fail "chain $chain has no scan_in or scan_out pin" }

    set net        [$output_pin getNet]
    set flops      0
    set latches    0
    set inversions 0
    while {$net ne "NULL" && [$net getName] ne [[$input_pin getNet] getName]} {
        set driver [driver_of $net]
        if {$driver eq ""} { fail "chain $chain: net [$net getName] has no single driver" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$driver getMTerm] getName]
        switch -glob -- "$master/$pin" {
            SDFH*/QN { incr flops; incr inversions; set net [[$inst findITerm SI] getNet] }
            DLL*/Q   { incr latches; set net [[$inst findITerm D] getNet] }
            BUF*/Y   { set net [[$inst findITerm A] getNet] }
            INV*/Y   { incr inversions; set net [[$inst findITerm A] getNet] }
            default  { fail "chain $chain: [$inst getName] ($master) drives the chain" }
        }
        if {$flops > $scan_flops} { fail "chain $chain: the trace loops" }
    }
    if {$net eq "NULL"} { fail "chain $chain: an unconnected scan input" }

    puts "scan trace: chain $chain holds $flops flops and $latches latches, $inversions inversions"
    puts $output "+length$chain=$flops +invert$chain=[expr {$inversions % 2}]"
    incr traced $flops
}
close $output

if {$traced != $scan_flops} { fail "the chains hold $traced of $scan_flops scan flops" }
puts "scan trace: $traced of $scan_flops scan flops in 8 chains"
