include = "signoff/port_scheduler_128.limits.toml"
design = "designs/port_scheduler_128.json"

# the level's build folder, as make's BUILD (signoff run ... -D build=FOLDER)
[vars]
build = "build/128/port_scheduler"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# derived outline. The derivative's RTL is frozen as it stands since e010476; the locked limits
# hold no outline for it, so the goal stands in this part:
# 1,287.84 x 1,073.52 um, about 1.2:1 at 47.3% of the free core area of the 128-bin synthesis
[[goal]]
figure = "die_area_um2"
max = 1382522

[[mode]]
name = "func"
sdc = ["constraints/port_scheduler.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_scheduler.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/port_scheduler.capture.sdc"]

# flow table, bin table and next table
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# the top's group memory, which the bench around the partition simulates
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# clocks, resets and test controls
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

# framer links
[[timing.port]]
name = "report_*"
input_ns = [0.0, 2.8]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "grant_*"
input_ns = [0.0, 2.8]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20

# port link to the top, which keeps 70% of the period
[[timing.port]]
name = "cfg_*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "shaper_*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "slot_strobe"
input_pct = [0.0, 70.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "time_*"
input_pct = [0.0, 70.0]
driver = "sg13g2_buf_2"

# scan pins, at a quarter of each mode's period
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_core_n", "rst_pon_n"]
reason = "test_mode routes each reset port straight to the flops, and the tester changes it only with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_core_n", "rst_pon_n"]
reason = "each reset port is sampled by a two-flop synchronizer in each clock domain that uses it"

# synthesis names a pointer register after whichever net it keeps, so the FIFO is named whole and
# the synchronizer stage picks the pointers out
[[crossing]]
scheme = "synchroniser"
from = ["u_report_intake.u_fifo.*", "u_grant_former.u_fifo.*"]
to = ["*u_fifo.u_wr_gray_sync.first*", "*u_fifo.u_rd_gray_sync.first*"]
reason = "Gray-coded pointers of the report and grant FIFOs, one bit changing per push or pop"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_reg", "u_pon_reset.second_reg"]
to = ["*_peer.first*"]
reason = "each side of a crossing FIFO takes the other side's early reset, a register of that side's reset synchronizer, through a two-flop synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_report_intake.accept_core_reg"]
to = ["u_report_intake.u_accept.first*"]
reason = "the port's run level, which changes once per configuration write or sweep, held in the framer domain to gate report_ready"

[[crossing]]
scheme = "qualified"
from = ["u_report_intake.u_fifo.*entry*", "u_grant_former.u_fifo.*entry*"]
reason = "FIFO words, written a full pointer synchronization before the read side's valid selects them and held until the read pointer passes"

[[allow]]
what = "unread_input"
names = ["report_data[20]", "report_data[21]", "report_data[22]", "report_data[23]", "report_data[24]", "report_data[25]", "report_data[26]", "report_data[27]", "report_data[28]", "report_data[29]", "report_data[30]", "report_data[31]"]
reason = "bits 31:20 of the report word are reserved, so the intake keeps only the flow and backlog fields"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched to the scan ports after global placement"
