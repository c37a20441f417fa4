yosys -import
set level upstream_shaper
source [expr {[info exists ::env(LEVEL_CONFIG)] && $::env(LEVEL_CONFIG) ne "" ? $::env(LEVEL_CONFIG) : "flow/$level/config.tcl"}]

# partitions as black boxes
# The top is synthesized around its hardened partitions. The common script reads the RTL with
# read_slang, which flattens every module it elaborates, so the command is wrapped here to keep
# each partition as a black box cell. yosys -import in the common script leaves this proc in place.
proc read_slang {args} {
  set blackboxes {}
  foreach module $::synth_blackboxes {
    lappend blackboxes --blackboxed-module $module
  }
  yosys read_slang {*}$blackboxes {*}$args
}

# partition memories
# read_slang still checks the partition's own modules, so their memories must be known too
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach partition $synth_blackboxes {
  set reader [interp create]
  $reader eval [list source flow/$partition/config.tcl]
  foreach macro [$reader eval {set macro_masters}] {
    if {$macro ni $macro_masters} {
      read_liberty -lib $sram_dir/lib/${macro}_slow_1p08V_125C.lib
    }
  }
  interp delete $reader
}

source flow/synth.tcl
