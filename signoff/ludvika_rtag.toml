# Ludvika-RTAG sign-off configuration

include = "signoff/ludvika_rtag.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# The outline goal (bounding box of the L at 45% utilization) stands in the
# locked limits. The notch of 1,400 x 1,550 um is held by the project's
# floorplan check.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ludvika_rtag_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ludvika_rtag_shift.sdc"]

# SRAM macros, with the run-time LEF that carries gate areas for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

[[allow]]
what = "unread_input"
names = ["calo_data[0]", "calo_data[1]", "hburst", "hprot", "htrans[0]", "hwdata[14]", "hwdata[15]",
         "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]"]
reason = "reserved tower bits; AHB-Lite burst and protection, which the slave ignores, and SEQ versus NONSEQ; write data bits that no register field holds"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.snap_req", "u_apply.cfg_ack", "u_apply.cfg_need", "u_counters.snap_ack",
        "u_counters.readout_alive", "u_hits.u_frame.running"]
reason = "handshake and status bits between hclk and clk_bx, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_hold"]
to = ["u_apply.cfg_active"]
reason = "the configuration hold register is stable while cfg_req is high, and the readout copies it only after seeing cfg_req through its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
to = ["u_regs.hrdata"]
reason = "the snapshot is stable while snap_ack is high, and hrdata loads it only after seeing snap_ack through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "readout reset, asserted asynchronously and released through one synchroniser per domain; the divider clear has its own two stages without reset"

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["u_hits.u_bank*.u_lane*.u_macro/addr*", "u_hits.u_bank*.u_lane*.u_macro/wmask0*",
        "u_towers.u_sums.u_map*.u_macro/addr*", "u_towers.u_sums.u_map*.u_macro/wmask0*"]
reason = "the macros' 0.04 ns input slew limit, which no sky130hd cell meets at ss: an inverter pair beside each pin reached 0.065 to 0.094 ns in the placed block (run r02) and 0.047 ns at best alone"
