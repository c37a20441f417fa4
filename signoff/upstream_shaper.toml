include = "signoff/upstream_shaper.limits.toml"
design = "designs/upstream_shaper.json"
# the top is 7.9 mm2 of core with fill: its KLayout decks take hours, so every tool time-out is multiplied
patience = 4

# the level's build folder, as make's BUILD, and the partition's (signoff run ... -D build=FOLDER)
[vars]
build = "build/upstream_shaper"
partition = "build/port_scheduler"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/upstream_shaper.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upstream_shaper.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/upstream_shaper.capture.sdc"]

# memories of the partitions and of the group shaper
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# hardened partition, placed four times
[[macro]]
name = "port_scheduler"
lef = "$partition/views/port_scheduler.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/views/port_scheduler_slow.lib", typical = "$partition/views/port_scheduler_typ.lib", fast = "$partition/views/port_scheduler_fast.lib" }

# ports that the specification leaves to the project
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "pon*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_core_n", "rst_pon_n"]
reason = "test_mode routes each reset port straight to the flops, and the tester changes it only with the clocks stopped"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n", "rst_pon_n"]
to = ["u_port*.rst_core_n", "u_port*.rst_pon_n"]
reason = "each partition takes both reset ports as they are and synchronizes them in each of its clock domains, which the partition's own crossings check sees"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_core_n", "rst_pon_n"]
reason = "each reset port is sampled by a two-flop synchronizer in each clock domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_timer.sync_stretched_reg"]
reason = "the frame sync pulse is stretched to two clk_pon cycles, longer than a clk_core period, before its two-flop synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain leaves a partition, on the clock branch of that partition and open while the clock is low, so a bit shifted out of one partition holds for half a cycle over any skew to the next"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched to the scan ports, and the partitions' chains joined, after global placement"
