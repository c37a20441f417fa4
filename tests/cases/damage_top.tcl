read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

proc move {inst x y orientation} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# u_port1 ten microns east, so that its channel to u_port0 is 49.84 um
set copy [$block findInst u_port1]
lassign [$copy getLocation] x y
move $copy [expr {$x + 10000}] $y R0

# u_port2 unmirrored, its notch turned away from the centre
set copy [$block findInst u_port2]
lassign [$copy getLocation] x y
move $copy $x $y R0

# the western group memory turned so that its pins face south
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lassign [$inst getLocation] x y
    move $inst $x $y R0
    break
  }
}

# clk_pon taken from the west end to the north edge
place_pin -pin_name clk_pon -layer Metal4 -location {100.08 1148.62} -pin_size {0.2 1.0}

# chain 0 passes from u_port3 to u_port2 without its lockup latch
set leaving [[[$block findInst u_port3] findITerm {scan_out[0]}] getNet]
foreach iterm [$leaving getITerms] {
  if {[[$iterm getMTerm] getName] eq "D"} {
    set latch [$iterm getInst]
  }
}
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $leaving
  }
}
[$latch findITerm D] disconnect
puts "chain 0: [$latch getName] taken out between u_port3 and u_port2"

# chain 1's latch out of u_port3 moved beside the scan input of u_port2
set leaving [[[$block findInst u_port3] findITerm {scan_out[1]}] getNet]
foreach iterm [$leaving getITerms] {
  if {[[$iterm getMTerm] getName] eq "D"} {
    set latch [$iterm getInst]
  }
}
set pin [[[$block findInst u_port2] findITerm {scan_in[1]}] getBBox]
move $latch [$pin xMin] [expr {[$pin yMax] + 5000}] R0
puts "chain 1: [$latch getName] moved beside u_port2/scan_in\[1\]"

write_db $::env(DAMAGED_DB)
