yosys -import

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
# the level's settings, or a derivative's (make BINS=128), which source them first
source [expr {[info exists ::env(LEVEL_CONFIG)] && $::env(LEVEL_CONFIG) ne "" ? $::env(LEVEL_CONFIG) : "flow/$level/config.tcl"}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# kit cells and memories as black boxes
read_liberty -lib -ignore_miss_func $slow_lib
set macro_libs {}
foreach macro $macro_masters {
  lappend macro_libs $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -lib $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# elaboration
# the design's defines select a derivative's setting
set rtl_defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend rtl_defines -D $define
  }
}
read_slang --top $top {*}$rtl_defines {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis
# flat, so that cells carry the dotted names that the constraints and
# sign-off use
synth -top $top -flatten -run :fine
chformal -remove
delete {t:$print}
synth -top $top -run fine:check
opt -purge

# register names
yosys rename -wire -suffix _reg {t:$_*FF*} {t:$_DLATCH*}

# flops
# every flop is mapped to one reset flop so that it has a scan twin. a flop
# without reset gets its reset pin tied inactive
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}
set flop_dont_use {}
foreach cell {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
              sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
              sg13g2_dllr_1 sg13g2_dllrq_1} {
  if {$cell ne $flop_cell} {
    lappend flop_dont_use -dont_use $cell
  }
}
dfflegalize -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
dfflibmap -liberty $slow_lib {*}$flop_dont_use
opt

# logic mapping
# the delay-mapping script; the default one leaves slow logic on this kit
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
set abc_dont_use {}
foreach cell $dont_use {
  lappend abc_dont_use -dont_use $cell
}
setundef -zero
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -liberty $slow_lib {*}$abc_dont_use {*}$flop_dont_use -constr $constraints \
  -D [expr {round($core_period * 1000)}]

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean

# reports
tee -o $reports/synth_check.txt check -assert -mapped
set liberty_args [list -liberty $slow_lib]
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat -top $top {*}$liberty_args
# cell counts
# abc's fanout buffers are stripped at the floorplan, so the count that
# sizes the partition leaves them out
proc count_cells {selection} {
  return [lindex [tee -q -s result.string select -count $selection] 0]
}
set file [open $reports/synth_cells.txt w]
puts $file "cells [count_cells {t:sg13g2_*}]"
puts $file "abc_buffers [count_cells {t:sg13g2_buf_*}]"
puts $file "cells_without_buffers [expr {[count_cells {t:sg13g2_*}] - [count_cells {t:sg13g2_buf_*}]}]"
puts $file "flops [count_cells {t:sg13g2_dfrbpq_1}]"
puts $file "clock_gates [count_cells {t:sg13g2_slgcp_1}]"
puts $file "macros [count_cells {t:RM_IHPSG13_*}]"
close $file

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
