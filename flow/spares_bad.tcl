# ==============================================================================
# spares_bad.tcl -- faulty copy of a placed database for the spare check
# ==============================================================================

source flow/settings.tcl
source flow/load.tcl

set database_in  $::env(SPARES_IN)
set database_out $::env(SPARES_OUT)
if {![file exists $database_in]} { fail "no database $database_in" }
read_db $database_in
set block [ord::get_db_block]

# The faults stand for a stage that ignored dont_touch, so each touched cell
# and its tie net lose it first.
proc spare_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "no spare $name in the database" }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch 0 }
    }
    return $inst
}

# One spare removed
odb::dbInst_destroy [spare_inst spare_10_nand2]

# One input left floating
[[spare_inst spare_20_xor2] findITerm A] disconnect

# One spare moved by a site
set inst [spare_inst spare_30_nor3]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 54}] $y
$inst setPlacementStatus FIRM

# One spare resized
[spare_inst spare_40_inv] swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_R]

write_db $database_out
puts "wrote $database_out with four faults: spare_10_nand2 removed, spare_20_xor2/A open, spare_30_nor3 moved, spare_40_inv resized"
