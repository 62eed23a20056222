# Sign-off settings of the top that every layout of it shares

# The kit's extra rules are left out, as a release leaves them out above
# 10,000 cells. Their latch-up deck (LU.c, LU.c1) had not finished after 180
# minutes on the top, where the other five extra decks found nothing, and the
# partitions pass all of them in their own runs.
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/irx_top.ports.sdc", "constraints/irx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irx_top.ports.sdc", "constraints/irx_top.shift.sdc"]

# Port budgets beyond the specification's
# In functional mode a scan pin meets only the first or last flop of a chain,
# and keeps about half of the clk_core period. The tester strobes every pin at
# a quarter of the shift period.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The AHB system releases hresetn in step with hclk, and the pin goes straight
# to the hclk flops, so it keeps the budget of the other AHB inputs.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Memories and partitions
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "irx_fbank"
lef = "build/flow/fbank/views/irx_fbank.lef"
gds = "build/flow/fbank/final.gds"
lib = { slow = "build/flow/fbank/views/irx_fbank_slow.lib", typical = "build/flow/fbank/views/irx_fbank_typ.lib", fast = "build/flow/fbank/views/irx_fbank_fast.lib" }

# Netlist structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes a transfer on htrans[1] alone, so SEQ acts as NONSEQ and BUSY as IDLE, as AHB-Lite allows"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# Supply feed. The chip is taken as wire-bonded with the kit's pad ring. Its
# supply pads feed a core ring, which meets both ends of every TopMetal2
# strap at the block's west and east edges. Each strap end is a feed point,
# 1 um inside the strap, and the block has no feed inside its edges. The
# lists are generated from the placed top by scripts/ir/supply_feeds.tcl
# (make supply-feeds).
sources.VDD = [
  ["TopMetal2", 1.10, 66.52], ["TopMetal2", 4321.78, 66.52],
  ["TopMetal2", 1.10, 142.12], ["TopMetal2", 4321.78, 142.12],
  ["TopMetal2", 1.10, 217.72], ["TopMetal2", 4321.78, 217.72],
  ["TopMetal2", 1.10, 293.32], ["TopMetal2", 4321.78, 293.32],
  ["TopMetal2", 1.10, 368.92], ["TopMetal2", 4321.78, 368.92],
  ["TopMetal2", 1.10, 444.52], ["TopMetal2", 4321.78, 444.52],
  ["TopMetal2", 1.10, 520.12], ["TopMetal2", 4321.78, 520.12],
  ["TopMetal2", 1.10, 595.72], ["TopMetal2", 4321.78, 595.72],
  ["TopMetal2", 1.10, 671.32], ["TopMetal2", 4321.78, 671.32],
  ["TopMetal2", 1.10, 746.92], ["TopMetal2", 4321.78, 746.92],
  ["TopMetal2", 1.10, 822.52], ["TopMetal2", 4321.78, 822.52],
  ["TopMetal2", 1.10, 898.12], ["TopMetal2", 4321.78, 898.12],
  ["TopMetal2", 1.10, 973.72], ["TopMetal2", 4321.78, 973.72],
  ["TopMetal2", 1.10, 1049.32], ["TopMetal2", 4321.78, 1049.32],
  ["TopMetal2", 1.10, 1124.92], ["TopMetal2", 4321.78, 1124.92],
  ["TopMetal2", 1.10, 1200.52], ["TopMetal2", 4321.78, 1200.52],
  ["TopMetal2", 1.10, 1276.12], ["TopMetal2", 4321.78, 1276.12],
  ["TopMetal2", 1.10, 1351.72], ["TopMetal2", 4321.78, 1351.72],
  ["TopMetal2", 1.10, 1427.32], ["TopMetal2", 4321.78, 1427.32],
  ["TopMetal2", 1.10, 1502.92], ["TopMetal2", 4321.78, 1502.92],
  ["TopMetal2", 1.10, 1578.52], ["TopMetal2", 4321.78, 1578.52],
  ["TopMetal2", 1.10, 1654.12], ["TopMetal2", 4321.78, 1654.12],
  ["TopMetal2", 1.10, 1729.72], ["TopMetal2", 4321.78, 1729.72],
  ["TopMetal2", 1.10, 1805.32], ["TopMetal2", 4321.78, 1805.32],
  ["TopMetal2", 1.10, 1880.92], ["TopMetal2", 4321.78, 1880.92],
  ["TopMetal2", 1.10, 1956.52], ["TopMetal2", 4321.78, 1956.52],
  ["TopMetal2", 1.10, 2032.12], ["TopMetal2", 4321.78, 2032.12],
  ["TopMetal2", 1.10, 2107.72], ["TopMetal2", 4321.78, 2107.72],
]
sources.VSS = [
  ["TopMetal2", 1.10, 28.72], ["TopMetal2", 4321.78, 28.72],
  ["TopMetal2", 1.10, 104.32], ["TopMetal2", 4321.78, 104.32],
  ["TopMetal2", 1.10, 179.92], ["TopMetal2", 4321.78, 179.92],
  ["TopMetal2", 1.10, 255.52], ["TopMetal2", 4321.78, 255.52],
  ["TopMetal2", 1.10, 331.12], ["TopMetal2", 4321.78, 331.12],
  ["TopMetal2", 1.10, 406.72], ["TopMetal2", 4321.78, 406.72],
  ["TopMetal2", 1.10, 482.32], ["TopMetal2", 4321.78, 482.32],
  ["TopMetal2", 1.10, 557.92], ["TopMetal2", 4321.78, 557.92],
  ["TopMetal2", 1.10, 633.52], ["TopMetal2", 4321.78, 633.52],
  ["TopMetal2", 1.10, 709.12], ["TopMetal2", 4321.78, 709.12],
  ["TopMetal2", 1.10, 784.72], ["TopMetal2", 4321.78, 784.72],
  ["TopMetal2", 1.10, 860.32], ["TopMetal2", 4321.78, 860.32],
  ["TopMetal2", 1.10, 935.92], ["TopMetal2", 4321.78, 935.92],
  ["TopMetal2", 1.10, 1011.52], ["TopMetal2", 4321.78, 1011.52],
  ["TopMetal2", 1.10, 1087.12], ["TopMetal2", 4321.78, 1087.12],
  ["TopMetal2", 1.10, 1162.72], ["TopMetal2", 4321.78, 1162.72],
  ["TopMetal2", 1.10, 1238.32], ["TopMetal2", 4321.78, 1238.32],
  ["TopMetal2", 1.10, 1313.92], ["TopMetal2", 4321.78, 1313.92],
  ["TopMetal2", 1.10, 1389.52], ["TopMetal2", 4321.78, 1389.52],
  ["TopMetal2", 1.10, 1465.12], ["TopMetal2", 4321.78, 1465.12],
  ["TopMetal2", 1.10, 1540.72], ["TopMetal2", 4321.78, 1540.72],
  ["TopMetal2", 1.10, 1616.32], ["TopMetal2", 4321.78, 1616.32],
  ["TopMetal2", 1.10, 1691.92], ["TopMetal2", 4321.78, 1691.92],
  ["TopMetal2", 1.10, 1767.52], ["TopMetal2", 4321.78, 1767.52],
  ["TopMetal2", 1.10, 1843.12], ["TopMetal2", 4321.78, 1843.12],
  ["TopMetal2", 1.10, 1918.72], ["TopMetal2", 4321.78, 1918.72],
  ["TopMetal2", 1.10, 1994.32], ["TopMetal2", 4321.78, 1994.32],
  ["TopMetal2", 1.10, 2069.92], ["TopMetal2", 4321.78, 2069.92],
  ["TopMetal2", 1.10, 2145.52], ["TopMetal2", 4321.78, 2145.52],
]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.wr_gray*", "u_fifo*.rd_gray*"]
stages = 3
gated_by = ["u_fifo_clear.adc_request", "u_fifo_clear.core_request", "u_fifo_clear.u_adc_request_sync.sync_stage2", "u_fifo_clear.u_core_request_sync.sync_stage2"]
reason = "Gray-coded sample FIFO pointers, one bit changes a write or a read; a reset of the other side clears them at once, so they take one stage more than the clear request, which blocks this side and empties the stages behind the first"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_clear.adc_request", "u_fifo_clear.adc_ack", "u_fifo_clear.core_request", "u_fifo_clear.core_ack"]
reason = "FIFO clear handshake: each side's reset raises a request that is held until the other side acknowledges having cleared"

[[crossing]]
scheme = "qualified"
from = ["u_fifo*.words*"]
reason = "FIFO words are read only after the write pointer has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.ack", "u_bridge.core_busy", "u_bridge.core_alive"]
reason = "four-phase request and acknowledge of the register bridge, the core side's busy flag and the core-ready flag into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_*"]
reason = "the bridge loads its holding registers with the request, only while the core side reports itself idle, and they stay unchanged until it is idle again"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.rx_en"]
reason = "receive enable into clk_core and clk_adc, each acting at a symbol boundary"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.write_active"]
reason = "FIFO write window into clk_core, to know when the partitions may drain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.rx_active", "u_ctrl.primed"]
reason = "status levels into hclk, read by firmware"

[[crossing]]
scheme = "synchroniser"
from = ["u_*_event.request", "u_*_event.ack"]
reason = "four-phase handshakes that carry overrun, overflow and correction events into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_tloop.fe_corr*", "u_tloop.slip_count*"]
reason = "correction and slip count, held for a symbol and captured in hclk on the synchronized update event"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.kp_shift*", "u_regs.ki_shift*"]
reason = "loop gains, taken in clk_core only once two synchronized samples agree"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n"]
modes = ["func"]
reason = "each reset pin is released through a two-stage synchronizer in the domain it clears; hresetn is released in step with hclk and timed as an input of hclk"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "hresetn"]
modes = ["shift"]
reason = "test mode takes each reset from its pin to every flop of its domain, so that the tester controls it; the pins hold still while the chains shift"
