# the technology and cell views that the flow reads
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

[routing]
top_layer = "TopMetal2"

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Pad cells, 1.2 V core and 3.3 V IO. The SRAMs' fast view is characterized
# at -55 C, against the chip's fast corner at -40 C.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# output pads
[[timing.macro_pin]]
name = [
  "u_pad_link_out_clk/pad",
  "u_pad_link_out_valid/pad",
  "g_link_out*u_pad/pad",
  "u_pad_ring_out/pad",
  "u_pad_bist_done/pad",
  "u_pad_bist_fail/pad",
]
reason = "the board's 10 pF lies above the output pads' own 2.1 to 2.6 pF limit, and within their delay tables"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_input_fifo.write_gray",
  "u_core.u_input_fifo.read_gray",
  "u_core.u_output_fifo.write_gray",
  "u_core.u_output_fifo.read_gray",
  "u_core.u_link_rx.u_framing_errors.count_gray",
  "u_core.u_link_rx.u_drop_overflow.count_gray",
]
reason = "FIFO pointers and link counters are Gray coded, so one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_reg_ring.request_toggle",
  "u_core.u_reg_ring.request_open",
  "u_core.u_reg_file.acknowledge_toggle",
  "u_core.u_core_control.ready",
  "u_core.u_mbist.done",
]
reason = "ring handshake toggles, core ready and BIST done are single flags"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_core_reset.second_q", "u_core.u_link_reset.second_q"]
reason = "each domain follows the other domains' synchronized resets to block its side of a crossing"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "link_rst_n"]
modes = ["shift", "capture"]
reason = "test mode takes each reset straight from its pin, so the other domains synchronize the pin itself"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode each reset pin clears its domain's registers directly, bypassing the synchronizers, the ring reset pin also the core's half of the ring handshake, and the tester moves a reset pin only in a cycle with no clock pulse"

[[crossing]]
scheme = "other"
from = ["link_in_data[0]", "link_in_data[1]", "link_in_data[2]", "link_in_data[3]", "link_in_data[4]", "link_in_data[5]", "link_in_data[6]", "link_in_data[7]"]
to = ["u_core.u_link_rx.data_q"]
reason = "the input link is synchronous to link_clk at its pads; these eight ports count as asynchronous only because their scan-data paths are cut outside shift, and their paths to the input registers are timed against link_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_input_fifo.memory", "u_core.u_output_fifo.memory"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = [
  "u_core.u_reg_ring.request_write",
  "u_core.u_reg_ring.request_address",
  "u_core.u_reg_ring.request_data",
  "u_core.u_reg_file.response_data",
  "u_core.u_reg_file.response_unknown",
  "u_core.u_reg_file.response_served",
  "u_core.u_mbist.fail",
]
reason = "handshake data and the BIST result are held while the synchronized toggle or done flag that enables their capture is open"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "each reset pin is released through a two-stage reset synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_ring_reset.second_q"]
modes = ["func", "mbist"]
reason = "the synchronized ring reset also clears the core's half of the ring handshake, released through its own two-stage reset synchronizer on core_clk"

[[crossing]]
scheme = "static"
from = ["test_mode", "bist_en"]
reason = "both pins are set before the core reset is released and held while the chip runs, and bist_en is read through synchronizers"

# scan
[[inserted]]
hold = { scan_en = 0 }
reason = "scan flops are swapped in and stitched after the floorplan, each chain ending on the A1 pin of its scan output mux (u_core.u_scan_out_*.u_mux/A1), which scan_en low leaves unused"


# Synthesis names each bit of an unpacked register array by element and bit
# (head[20][9]), where the RTL check's reader numbers the array's bits in one row
# (head[209]), so these registers find no partner by name. The equivalence job of
# make equivalence pairs them and proves the netlist equal to the RTL.
[[retimed]]
registers = [
  "u_core.u_trigger_path.u_trigger_wait.*",
  "u_core.u_trigger_path.u_record_decode.*",
  "u_core.u_trigger_path.fail_request*",
]
reason = "unpacked register arrays are named by element and bit in the netlist and by one bit index in the RTL check's reading; make equivalence proves these registers equal"
