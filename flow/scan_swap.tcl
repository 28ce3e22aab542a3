# ==============================================================================
# scan_swap.tcl -- replace plain flops by scan flops
# ==============================================================================

# The kit's SDFH flops have QN only, like the DFFHQN flops that synthesis
# maps to, so D, CLK and QN move across unchanged and the chains invert.
# swapMaster refuses masters with more pins, so each flop is rebuilt under
# its own name. Flops with an asynchronous clear (the first two stages of
# each reset synchronizer) have no scan twin and stay as they are.

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master_name]} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master_name]] $name]
    dict for {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"
if {$swapped == 0} { fail "no flop was replaced by a scan flop" }
