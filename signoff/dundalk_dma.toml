include = "signoff/dundalk_dma.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/layout"                 # another layout folder: -D layout=DIR

[files]
synth = "build/synth/dundalk_dma.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "FULL"
sdc = ["constraints/dundalk_dma_full.sdc"]

[[mode]]
name = "HALF"
sdc = ["constraints/dundalk_dma_half.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/dundalk_dma_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# EAST PORT BRANCH
[[timing.offset]]
name = ["u_wreng.u_rq.data_q[*]$*", "u_wreng.u_rq.header_q[*]$*", "u_wreng.u_rq.keep_q[*]$*", "u_wreng.u_rq.last_q$*", "u_wreng.u_rq.valid_q$*", "u_wreng.u_rq.ready_q$*",
        "u_wreng.u_cpl.data_q[*]$*", "u_wreng.u_cpl.tag_q[*]$*", "u_wreng.u_cpl.status_q[*]$*", "u_wreng.u_cpl.valid_q$*", "u_wreng.u_cpl.ready_q$*"]
reason = "the east port registers, the first behind each east input and the last before each east output, take their clock from an early branch off the core mux, ahead of the main core tree, because the east budgets count from the clock pins (the specification, Budgets, East port)"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location into 16 chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one scan chain passes from the detector tree to the APB tree through a lockup latch clocked by the detector tree"

# POWER
# Bump feed points on M9 under each 16 um pad, as written by flow/pdn.tcl
[power]
sources.VDD = [["M9", 15.930, 26.730], ["M9", 15.930, 21.330], ["M9", 15.930, 15.930], ["M9", 10.530, 26.730], ["M9", 10.530, 21.330], ["M9", 10.530, 15.930], ["M9", 15.930, 75.330], ["M9", 15.930, 69.930], ["M9", 15.930, 64.530], ["M9", 10.530, 75.330], ["M9", 10.530, 69.930], ["M9", 10.530, 64.530], ["M9", 15.930, 123.930], ["M9", 15.930, 118.530], ["M9", 15.930, 113.130], ["M9", 10.530, 123.930], ["M9", 10.530, 118.530], ["M9", 10.530, 113.130], ["M9", 15.930, 172.530], ["M9", 15.930, 167.130], ["M9", 15.930, 161.730], ["M9", 10.530, 172.530], ["M9", 10.530, 167.130], ["M9", 10.530, 161.730], ["M9", 15.930, 226.530], ["M9", 15.930, 221.130], ["M9", 15.930, 215.730], ["M9", 10.530, 226.530], ["M9", 10.530, 221.130], ["M9", 10.530, 215.730], ["M9", 69.930, 26.730], ["M9", 69.930, 21.330], ["M9", 69.930, 15.930], ["M9", 64.530, 26.730], ["M9", 64.530, 21.330], ["M9", 64.530, 15.930], ["M9", 59.130, 26.730], ["M9", 59.130, 21.330], ["M9", 59.130, 15.930], ["M9", 69.930, 75.330], ["M9", 69.930, 69.930], ["M9", 69.930, 64.530], ["M9", 64.530, 75.330], ["M9", 64.530, 69.930], ["M9", 64.530, 64.530], ["M9", 59.130, 75.330], ["M9", 59.130, 69.930], ["M9", 59.130, 64.530], ["M9", 69.930, 123.930], ["M9", 69.930, 118.530], ["M9", 69.930, 113.130], ["M9", 64.530, 123.930], ["M9", 64.530, 118.530], ["M9", 64.530, 113.130], ["M9", 59.130, 123.930], ["M9", 59.130, 118.530], ["M9", 59.130, 113.130], ["M9", 69.930, 172.530], ["M9", 69.930, 167.130], ["M9", 69.930, 161.730], ["M9", 64.530, 172.530], ["M9", 64.530, 167.130], ["M9", 64.530, 161.730], ["M9", 59.130, 172.530], ["M9", 59.130, 167.130], ["M9", 59.130, 161.730], ["M9", 69.930, 226.530], ["M9", 69.930, 221.130], ["M9", 69.930, 215.730], ["M9", 64.530, 226.530], ["M9", 64.530, 221.130], ["M9", 64.530, 215.730], ["M9", 59.130, 226.530], ["M9", 59.130, 221.130], ["M9", 59.130, 215.730], ["M9", 118.530, 26.730], ["M9", 118.530, 21.330], ["M9", 118.530, 15.930], ["M9", 113.130, 26.730], ["M9", 113.130, 21.330], ["M9", 113.130, 15.930], ["M9", 107.730, 26.730], ["M9", 107.730, 21.330], ["M9", 107.730, 15.930], ["M9", 118.530, 75.330], ["M9", 118.530, 69.930], ["M9", 118.530, 64.530], ["M9", 113.130, 75.330], ["M9", 113.130, 69.930], ["M9", 113.130, 64.530], ["M9", 107.730, 75.330], ["M9", 107.730, 69.930], ["M9", 107.730, 64.530], ["M9", 118.530, 123.930], ["M9", 118.530, 118.530], ["M9", 118.530, 113.130], ["M9", 113.130, 123.930], ["M9", 113.130, 118.530], ["M9", 113.130, 113.130], ["M9", 107.730, 123.930], ["M9", 107.730, 118.530], ["M9", 107.730, 113.130], ["M9", 118.530, 172.530], ["M9", 118.530, 167.130], ["M9", 118.530, 161.730], ["M9", 113.130, 172.530], ["M9", 113.130, 167.130], ["M9", 113.130, 161.730], ["M9", 107.730, 172.530], ["M9", 107.730, 167.130], ["M9", 107.730, 161.730], ["M9", 118.530, 226.530], ["M9", 118.530, 221.130], ["M9", 118.530, 215.730], ["M9", 113.130, 226.530], ["M9", 113.130, 221.130], ["M9", 113.130, 215.730], ["M9", 107.730, 226.530], ["M9", 107.730, 221.130], ["M9", 107.730, 215.730], ["M9", 167.130, 26.730], ["M9", 167.130, 21.330], ["M9", 167.130, 15.930], ["M9", 161.730, 26.730], ["M9", 161.730, 21.330], ["M9", 161.730, 15.930], ["M9", 156.330, 26.730], ["M9", 156.330, 21.330], ["M9", 156.330, 15.930], ["M9", 167.130, 75.330], ["M9", 167.130, 69.930], ["M9", 167.130, 64.530], ["M9", 161.730, 75.330], ["M9", 161.730, 69.930], ["M9", 161.730, 64.530], ["M9", 156.330, 75.330], ["M9", 156.330, 69.930], ["M9", 156.330, 64.530], ["M9", 167.130, 123.930], ["M9", 167.130, 118.530], ["M9", 167.130, 113.130], ["M9", 161.730, 123.930], ["M9", 161.730, 118.530], ["M9", 161.730, 113.130], ["M9", 156.330, 123.930], ["M9", 156.330, 118.530], ["M9", 156.330, 113.130], ["M9", 167.130, 172.530], ["M9", 167.130, 167.130], ["M9", 167.130, 161.730], ["M9", 161.730, 172.530], ["M9", 161.730, 167.130], ["M9", 161.730, 161.730], ["M9", 156.330, 172.530], ["M9", 156.330, 167.130], ["M9", 156.330, 161.730], ["M9", 167.130, 226.530], ["M9", 167.130, 221.130], ["M9", 167.130, 215.730], ["M9", 161.730, 226.530], ["M9", 161.730, 221.130], ["M9", 161.730, 215.730], ["M9", 156.330, 226.530], ["M9", 156.330, 221.130], ["M9", 156.330, 215.730]]
sources.VSS = [["M9", 7.830, 51.030], ["M9", 7.830, 45.630], ["M9", 7.830, 40.230], ["M9", 2.430, 51.030], ["M9", 2.430, 45.630], ["M9", 2.430, 40.230], ["M9", 7.830, 99.630], ["M9", 7.830, 94.230], ["M9", 7.830, 88.830], ["M9", 2.430, 99.630], ["M9", 2.430, 94.230], ["M9", 2.430, 88.830], ["M9", 7.830, 148.230], ["M9", 7.830, 142.830], ["M9", 7.830, 137.430], ["M9", 2.430, 148.230], ["M9", 2.430, 142.830], ["M9", 2.430, 137.430], ["M9", 7.830, 196.830], ["M9", 7.830, 191.430], ["M9", 7.830, 186.030], ["M9", 2.430, 196.830], ["M9", 2.430, 191.430], ["M9", 2.430, 186.030], ["M9", 61.830, 51.030], ["M9", 61.830, 45.630], ["M9", 61.830, 40.230], ["M9", 56.430, 51.030], ["M9", 56.430, 45.630], ["M9", 56.430, 40.230], ["M9", 51.030, 51.030], ["M9", 51.030, 45.630], ["M9", 51.030, 40.230], ["M9", 61.830, 99.630], ["M9", 61.830, 94.230], ["M9", 61.830, 88.830], ["M9", 56.430, 99.630], ["M9", 56.430, 94.230], ["M9", 56.430, 88.830], ["M9", 51.030, 99.630], ["M9", 51.030, 94.230], ["M9", 51.030, 88.830], ["M9", 61.830, 148.230], ["M9", 61.830, 142.830], ["M9", 61.830, 137.430], ["M9", 56.430, 148.230], ["M9", 56.430, 142.830], ["M9", 56.430, 137.430], ["M9", 51.030, 148.230], ["M9", 51.030, 142.830], ["M9", 51.030, 137.430], ["M9", 61.830, 196.830], ["M9", 61.830, 191.430], ["M9", 61.830, 186.030], ["M9", 56.430, 196.830], ["M9", 56.430, 191.430], ["M9", 56.430, 186.030], ["M9", 51.030, 196.830], ["M9", 51.030, 191.430], ["M9", 51.030, 186.030], ["M9", 110.430, 51.030], ["M9", 110.430, 45.630], ["M9", 110.430, 40.230], ["M9", 105.030, 51.030], ["M9", 105.030, 45.630], ["M9", 105.030, 40.230], ["M9", 99.630, 51.030], ["M9", 99.630, 45.630], ["M9", 99.630, 40.230], ["M9", 110.430, 99.630], ["M9", 110.430, 94.230], ["M9", 110.430, 88.830], ["M9", 105.030, 99.630], ["M9", 105.030, 94.230], ["M9", 105.030, 88.830], ["M9", 99.630, 99.630], ["M9", 99.630, 94.230], ["M9", 99.630, 88.830], ["M9", 110.430, 148.230], ["M9", 110.430, 142.830], ["M9", 110.430, 137.430], ["M9", 105.030, 148.230], ["M9", 105.030, 142.830], ["M9", 105.030, 137.430], ["M9", 99.630, 148.230], ["M9", 99.630, 142.830], ["M9", 99.630, 137.430], ["M9", 110.430, 196.830], ["M9", 110.430, 191.430], ["M9", 110.430, 186.030], ["M9", 105.030, 196.830], ["M9", 105.030, 191.430], ["M9", 105.030, 186.030], ["M9", 99.630, 196.830], ["M9", 99.630, 191.430], ["M9", 99.630, 186.030], ["M9", 159.030, 51.030], ["M9", 159.030, 45.630], ["M9", 159.030, 40.230], ["M9", 153.630, 51.030], ["M9", 153.630, 45.630], ["M9", 153.630, 40.230], ["M9", 148.230, 51.030], ["M9", 148.230, 45.630], ["M9", 148.230, 40.230], ["M9", 159.030, 99.630], ["M9", 159.030, 94.230], ["M9", 159.030, 88.830], ["M9", 153.630, 99.630], ["M9", 153.630, 94.230], ["M9", 153.630, 88.830], ["M9", 148.230, 99.630], ["M9", 148.230, 94.230], ["M9", 148.230, 88.830], ["M9", 159.030, 148.230], ["M9", 159.030, 142.830], ["M9", 159.030, 137.430], ["M9", 153.630, 148.230], ["M9", 153.630, 142.830], ["M9", 153.630, 137.430], ["M9", 148.230, 148.230], ["M9", 148.230, 142.830], ["M9", 148.230, 137.430], ["M9", 159.030, 196.830], ["M9", 159.030, 191.430], ["M9", 159.030, 186.030], ["M9", 153.630, 196.830], ["M9", 153.630, 191.430], ["M9", 153.630, 186.030], ["M9", 148.230, 196.830], ["M9", 148.230, 191.430], ["M9", 148.230, 186.030]]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.hold_q", "u_ingest.reset_pending_q", "u_ingest.rgray_q", "u_ingest.wgray_q", "u_regs.cmd_req_q", "u_regs.enable_q", "u_regs.event_seen_q", "u_regs.rate_ready", "u_regs.u_core.cmd_ack", "u_regs.u_core.event_toggle"]
reason = "Gray pointers and the reset hand-shake of the ingest FIFO, the register unit's request, acknowledge and event toggles, the stream enables and the rate-ready flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_clk.fall_a_q", "u_core_clk.fall_b_q", "u_det_clk.fall_a_q", "u_det_clk.fall_b_q"]
to = ["u_regs.u_legs_sync.stage1_q"]
reason = "the muxes' leg enables, synchronized into the APB domain for RATE.READY"

[[crossing]]
scheme = "reset"
modes = ["FULL", "HALF"]
from = ["pcie_rst_n", "det_rst_n", "apb_rst_n"]
to = ["u_apb_clk.u_bus_rst_sync.stage1_q", "u_apb_clk.u_cfg_rst_sync.stage1_q", "u_core_clk.u_rst_sync.stage1_q", "u_det_clk.u_rst_sync.stage1_q"]
reason = "outside reset pins, asserted asynchronously and taken into each domain by a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core_clk.fall_a_q", "u_core_clk.fall_b_q", "u_det_clk.fall_a_q", "u_det_clk.fall_b_q", "u_regs.rate_half"]
to = ["u_core_clk.rise_a_q", "u_core_clk.rise_b_q", "u_det_clk.rise_a_q", "u_det_clk.rise_b_q"]
reason = "glitch-free rate mux: each leg's request is the rate select and the other leg's enable, both held while a hand-over runs, into a two-flop chain on the leg's own clock; the switch simulation checks the hand-over"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cmd_wdata_q", "u_regs.cmd_stream_q", "u_regs.cmd_code_q", "u_regs.cmd_write_q"]
reason = "command word of the register unit, held until the core acknowledges, and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.event_bits", "u_regs.u_core.cmd_rdata"]
reason = "event word and read data of the core part, held until the APB side has taken them after the synchronized toggle or acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.g_side[*].entry_q"]
reason = "FIFO sideband words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "static"
from = ["u_regs.g_stream[*].desc_hi_q", "u_regs.g_stream[*].desc_lo_q", "u_regs.g_stream[*].wptr_hi_q", "u_regs.g_stream[*].wptr_lo_q", "u_regs.g_stream[*].ring_log2_q"]
reason = "ring setup, written only after the core has answered through the command handshake that the stream is disabled by its synchronized enable and drained, or in error, not re-arming, with every slot but its open one drained (other writes are refused); the core reads it for an enabled, draining or re-arming stream only, and the registers that take it while it may change (ring room of a refused fragment, a parked stream's window restart, addresses picked up by a drain in error) are unused until the next synchronized enable"

[[crossing]]
scheme = "static"
from = ["u_regs.idle_flush_q"]
reason = "idle time, written only while every stream is disabled (other writes are refused), and used by the core only for an enabled stream, whose enable comes through a synchronizer"

# UNREAD INPUTS

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are word accesses, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["det_tuser[15]"]
reason = "reserved bit of the fragment header"

[[allow]]
what = "unread_input"
names = ["pcie_cpl_tkeep", "pcie_cpl_tlast", "pcie_cpl_thdr[11]", "pcie_cpl_thdr[12]", "pcie_cpl_thdr[13]", "pcie_cpl_thdr[14]", "pcie_cpl_thdr[15]", "pcie_cpl_thdr[16]", "pcie_cpl_thdr[17]", "pcie_cpl_thdr[18]", "pcie_cpl_thdr[19]", "pcie_cpl_thdr[20]", "pcie_cpl_thdr[21]", "pcie_cpl_thdr[22]", "pcie_cpl_thdr[23]", "pcie_cpl_thdr[24]", "pcie_cpl_thdr[25]", "pcie_cpl_thdr[26]", "pcie_cpl_thdr[27]", "pcie_cpl_thdr[28]", "pcie_cpl_thdr[29]", "pcie_cpl_thdr[30]", "pcie_cpl_thdr[31]", "pcie_cpl_thdr[32]", "pcie_cpl_thdr[33]", "pcie_cpl_thdr[34]", "pcie_cpl_thdr[35]", "pcie_cpl_thdr[36]", "pcie_cpl_thdr[37]", "pcie_cpl_thdr[38]", "pcie_cpl_thdr[39]", "pcie_cpl_thdr[40]", "pcie_cpl_thdr[41]", "pcie_cpl_thdr[42]", "pcie_cpl_thdr[43]", "pcie_cpl_thdr[44]", "pcie_cpl_thdr[45]", "pcie_cpl_thdr[46]", "pcie_cpl_thdr[47]", "pcie_cpl_thdr[48]", "pcie_cpl_thdr[49]", "pcie_cpl_thdr[50]", "pcie_cpl_thdr[51]", "pcie_cpl_thdr[52]", "pcie_cpl_thdr[53]", "pcie_cpl_thdr[54]", "pcie_cpl_thdr[55]", "pcie_cpl_thdr[56]", "pcie_cpl_thdr[57]", "pcie_cpl_thdr[58]", "pcie_cpl_thdr[59]", "pcie_cpl_thdr[60]", "pcie_cpl_thdr[61]", "pcie_cpl_thdr[62]", "pcie_cpl_thdr[63]", "pcie_cpl_thdr[64]", "pcie_cpl_thdr[65]", "pcie_cpl_thdr[66]", "pcie_cpl_thdr[67]", "pcie_cpl_thdr[68]", "pcie_cpl_thdr[69]", "pcie_cpl_thdr[70]", "pcie_cpl_thdr[71]", "pcie_cpl_thdr[72]", "pcie_cpl_thdr[73]", "pcie_cpl_thdr[74]", "pcie_cpl_thdr[75]", "pcie_cpl_thdr[76]", "pcie_cpl_thdr[77]", "pcie_cpl_thdr[78]", "pcie_cpl_thdr[79]", "pcie_cpl_thdr[80]", "pcie_cpl_thdr[81]", "pcie_cpl_thdr[82]", "pcie_cpl_thdr[83]", "pcie_cpl_thdr[84]", "pcie_cpl_thdr[85]", "pcie_cpl_thdr[86]", "pcie_cpl_thdr[87]", "pcie_cpl_thdr[88]", "pcie_cpl_thdr[89]", "pcie_cpl_thdr[90]", "pcie_cpl_thdr[91]", "pcie_cpl_thdr[92]", "pcie_cpl_thdr[93]", "pcie_cpl_thdr[94]", "pcie_cpl_thdr[95]"]
reason = "each descriptor read completes in one full beat, so the completion's dword enables, last flag, byte count and the upper header are not needed"

[[allow]]
what = "unread_input"
names = ["pcie_cpl_tdata[0]", "pcie_cpl_tdata[1]", "pcie_cpl_tdata[2]", "pcie_cpl_tdata[3]", "pcie_cpl_tdata[4]", "pcie_cpl_tdata[5]", "pcie_cpl_tdata[6]", "pcie_cpl_tdata[7]", "pcie_cpl_tdata[8]", "pcie_cpl_tdata[9]", "pcie_cpl_tdata[10]", "pcie_cpl_tdata[11]", "pcie_cpl_tdata[64]", "pcie_cpl_tdata[65]", "pcie_cpl_tdata[66]", "pcie_cpl_tdata[67]", "pcie_cpl_tdata[68]", "pcie_cpl_tdata[69]", "pcie_cpl_tdata[70]", "pcie_cpl_tdata[71]", "pcie_cpl_tdata[72]", "pcie_cpl_tdata[73]", "pcie_cpl_tdata[74]", "pcie_cpl_tdata[75]", "pcie_cpl_tdata[128]", "pcie_cpl_tdata[129]", "pcie_cpl_tdata[130]", "pcie_cpl_tdata[131]", "pcie_cpl_tdata[132]", "pcie_cpl_tdata[133]", "pcie_cpl_tdata[134]", "pcie_cpl_tdata[135]", "pcie_cpl_tdata[136]", "pcie_cpl_tdata[137]", "pcie_cpl_tdata[138]", "pcie_cpl_tdata[139]", "pcie_cpl_tdata[192]", "pcie_cpl_tdata[193]", "pcie_cpl_tdata[194]", "pcie_cpl_tdata[195]", "pcie_cpl_tdata[196]", "pcie_cpl_tdata[197]", "pcie_cpl_tdata[198]", "pcie_cpl_tdata[199]", "pcie_cpl_tdata[200]", "pcie_cpl_tdata[201]", "pcie_cpl_tdata[202]", "pcie_cpl_tdata[203]"]
reason = "bits 11 to 0 of each descriptor are ignored, since ring pages are 4 KB aligned"
