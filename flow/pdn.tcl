# ==============================================================================
# pdn.tcl -- power grid from the rails to the M9 pins
# ==============================================================================

source flow/settings.tcl
source flow/load.tcl
suppress_message STA 1212
load_stage $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 and M7 take the widths of the kit's wide power via rules, so each V2,
# V4 and V6 bar spans its strap as the deck wants. M7 at half the old width
# is laid at half the pitch to keep its conductance.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch  5.40 -offset 0.400
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.192 -pitch  5.40 -offset 1.000
# The pairs on M8 and M9 stand 1 um apart, as M8.S.8 and M9.S.8 ask of
# wires 1 um wide or wider.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 21.60 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 21.60 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1
add_pdn_connect -grid core -layers {M5 M6} -max_columns 2
# pdngen's default V6 array breaks the deck's cut spacing, and its V8 array
# the GDS check, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# Over the SRAMs a single V4 cut must fill the strap, so the macro straps
# are 24 nm wide. A wider strap gets a V4 pad as tall as the 96 nm pin,
# which M4.W.3 forbids.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.024 -spacing 0.072 -pitch  2.70 -offset 0.400
add_pdn_connect -grid macros -layers {M4 M5} -max_rows 1
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# pdngen ends each macro strap flush with the last M6 strap it crosses, and
# the V5 bar there then lacks the deck's 11 nm end enclosure. The ends are
# pulled out to the next 24 nm step past that enclosure.
set m5 [[ord::get_db_tech] findLayer M5]
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDX] != 24} { continue }
            set bottom [expr {(([$box yMin] - 11) / 24) * 24}]
            set top    [expr {(([$box yMax] + 11 + 23) / 24) * 24}]
            set left   [$box xMin]
            set right  [$box xMax]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $wire $m5 $left $bottom $right $top STRIPE
        }
    }
}

# ------------------------------------------------------------------------------
# Checks and write
# ------------------------------------------------------------------------------

set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} { fail "[llength $open_pins] supply pins are on no net, [lrange $open_pins 0 4]" }

foreach net {VDD VSS} {
    if {[catch {tee -quiet -variable text [list check_power_grid -net $net]} message]} { puts $text; fail "check_power_grid $net: $message" }
    puts $text
    if {[regexp -nocase -line {^.*(warning|error).*$} $text line]} { fail "check_power_grid $net: $line" }
}

write_stage $build_dir/3_pdn.odb
