# ==============================================================================
# synth.tcl -- Yosys synthesis to ASAP7 cells
# ==============================================================================

yosys -import
source flow/settings.tcl

set netlist $build_dir/1_synth.v
set reports $build_dir/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

set liberty [liberty_files $synth_corner $synth_vts]
foreach lib [concat $liberty $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions]
foreach dir $::env(VERILOG_INCLUDE) { lappend slang_args -I $dir }
foreach define $::env(VERILOG_DEFINES) { lappend slang_args -D $define }
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
hierarchy -check -top $design

# ------------------------------------------------------------------------------
# Coarse and fine
# ------------------------------------------------------------------------------

# Each unit stays a module until mapping is done, so cells can be counted by
# unit and equal registers in different lanes are not merged. Constants and
# unread outputs are still carried across the module edges (-hieropt).
synth -top $design -booth -hieropt -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

# Flops are named after the register they hold, for the equivalence proof.
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty [lindex [lsearch -all -inline $liberty *SEQ_RVT*] 0] {*}$dont_use_args
opt
setundef -zero

# ------------------------------------------------------------------------------
# Logic
# ------------------------------------------------------------------------------

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraints -D $clock_period]
foreach lib $liberty { lappend abc_args -liberty $lib }
abc {*}$abc_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

tee -q -o $reports/synth_stat.txt stat -top $design {*}[concat {*}[lmap lib [concat $liberty $macro_libs] {list -liberty $lib}]]

set rows {}
set total_cells 0
set total_flops 0
foreach module [lsort [tee -q -s result.string select -list-mod *]] {
    set cells [llength [tee -q -s result.string select -list $module/t:*_ASAP7_75t_* $module/t:fake*]]
    set flops [llength [tee -q -s result.string select -list $module/t:DFF* $module/t:SDF* $module/t:DHL* $module/t:DLL*]]
    set path [expr {[string first \$ $module] < 0 ? $design : [string range $module [expr {[string first . $module] + 1}] end]}]
    set unit [lindex [split $module \$] 0]
    lappend rows [list $path $unit $cells $flops]
    incr total_cells $cells
    incr total_flops $flops
}
set channel [open $build_dir/synth_cells_by_unit.txt w]
puts $channel [format "%-40s %-18s %8s %8s" Instance Module Cells Flops]
foreach row $rows { puts $channel [format "%-40s %-18s %8d %8d" {*}$row] }
puts $channel [format "%-40s %-18s %8d %8d" Total "" $total_cells $total_flops]
close $channel

# ------------------------------------------------------------------------------
# Flatten and write
# ------------------------------------------------------------------------------

flatten
opt_clean -purge
tee -q -o $reports/synth_check.txt check -assert

# flat netlist
set flat_cells [llength [tee -q -s result.string select -list $design/t:*_ASAP7_75t_* $design/t:fake*]]
set flat_flops [llength [tee -q -s result.string select -list $design/t:DFF* $design/t:SDF* $design/t:DHL* $design/t:DLL*]]
set channel [open $build_dir/synth_cells_by_unit.txt a]
puts $channel [format "%-40s %-18s %8d %8d" "Flat netlist" "" $flat_cells $flat_flops]
close $channel
tee -q -o $reports/synth_area.txt stat {*}[concat {*}[lmap lib [concat $liberty $macro_libs] {list -liberty $lib}]]
write_verilog -noexpr -noattr -nohex -nodec $netlist
