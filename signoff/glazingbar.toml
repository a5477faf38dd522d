include = "signoff/glazingbar.limits.toml"
design = "design.json"
patience = 4

# the pad cells' views for each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[files]
synth = "build/glazingbar/synth/glazingbar.v"
odb = "build/glazingbar/final/glazingbar.odb"
gds = "build/glazingbar/final/glazingbar.gds"

# the chains and their lockup latches are stitched after global placement and rewire each framer's
# scan_in; the functional mode holds them still
[[inserted]]
ports = []
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops replace the registers before placement, and lockup latches and the chain wiring are added after global placement; each framer keeps its scan_in on its ttc_data pad as synthesized, and the top segment behind its scan_out ends on the link pad's test multiplexer, which the framer's scan_out drove before; no port is added or rewired, and scan_en and test_mode are held at 0 where the final netlist is compared with the synthesized one"

[[mode]]
name = "func"
sdc = ["constraints/glazingbar.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glazingbar.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/glazingbar.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "link_framer"
lef = "views/link_framer.lef"
gds = "build/link_framer/final/link_framer.gds"
lib = { slow = "views/link_framer_slow_1p08V_125C.lib", typical = "views/link_framer_typ_1p20V_25C.lib", fast = "views/link_framer_fast_1p32V_m40C.lib" }

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# the committed abstract of link_framer, which the top is placed with, equals the one rebuilt from its RTL
[[rebuilt]]
committed = "views/link_framer.lef"
built = "build/link_framer/abstract/link_framer.lef"

[[rebuilt]]
committed = "views/link_framer_*.lib"
built = "build/link_framer/abstract/link_framer_*.lib"

# the kit's output pads are rated below the 10 pF board load, although their tables reach it, so their pad
# pins are held to the tables' range
[[timing.macro_pin]]
name = ["g_link_data*.u_pad/pad", "g_link_clk*.u_pad/pad", "u_pad_ring_out/pad", "g_status*.u_pad/pad"]
reason = "the 10 pF board load of the specification lies above the pad cells' rated capacitance and inside their tables"

# the SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF, which no net meets; the SDC sets 64 fF
[[timing.macro_pin]]
name = ["u_schedule.g_bank*.u_bank.u_sram/A_DOUT*"]
reason = "the kit's SRAM Liberty states the output limit as 6.4e-14 pF, a unit slip for the 64 fF that its tables reach"

# lockup latches of the scan chains, added by the stitching in the flow
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lockup latch holds a chain's bit across a change of clock tree, transparent while the register in front has its clock low"

# crossings between core_clk, ttc_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_reg", "error_summary_reg", "ready_reg", "request_reg", "ring_parity_error_reg", "u_capture.u_fall_sync.d[*]_reg"]
reason = "single-bit handshake and status flags, and the Gray write pointer of the TTC buffer, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "other"
from = ["ttc_data"]
to = ["g_link[*].u_framer.scan_in"]
reason = "each TTC pad also heads its scan chain at the framer's scan_in, which the framer reads only while scan_en is high; functional mode holds scan_en low, and in shift mode every register runs on core_clk"

[[crossing]]
scheme = "other"
from = ["ttc_data"]
to = ["u_capture.g_entry[*].data[*]_reg"]
modes = ["capture"]
reason = "in the capture cycle of a scan pattern the TTC buffer entries run on the tester's core_clk through the TTC test multiplexer, and the tester drives ttc_data within its 10 ns of the 40 ns period, so the pins are synchronous there and the capture mode times them for setup and hold"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_reset_ctrl.u_ttc_sync.second_stage_reg", "u_reset_ctrl.ttc_soft_reset_reg"]
modes = ["func"]
reason = "the chip reset and the TTC soft reset assert asynchronously and are released through the reset synchronizer of each domain"

[[crossing]]
scheme = "qualified"
from = ["u_capture.g_entry[*].data[*]_reg"]
to = ["u_capture.word[*]_reg"]
reason = "a TTC buffer entry is read at least two core cycles after it is written, selected by the synchronized Gray pointer, and is held for eight ttc_clk cycles"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_shift[*]_reg"]
to = ["cfg_we_reg", "sched_wdata[*]_reg", "u_regs.access_address[*]_reg"]
reason = "the request fields stay still while the four-phase handshake is open and are taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["response_data[*]_reg", "response_status[*]_reg"]
to = ["u_ring.response_shift[*]_reg"]
reason = "the response fields stay still while the handshake is open and the ring side loads them after the synchronized acknowledge"

