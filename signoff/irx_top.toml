# Inner receiver top-level sign-off

include = "signoff/irx_top.limits.toml"
design = "design.json"

# The layout to judge; -D layout=... names an earlier one, such as the placed DEF
[vars]
layout = "build/flow/top/final.def"

[files]
synth = "build/flow/top/synth/irx_top.v"
def = "$layout"
gds = "build/flow/top/final.gds"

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.wr_gray*", "u_fifo*.rd_gray*"]
reason = "Gray-coded sample FIFO pointers, one bit changes a write or a read"

[[crossing]]
scheme = "qualified"
from = ["u_fifo*.words*"]
reason = "FIFO words are read only after the write pointer has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.ack", "u_bridge.core_alive"]
reason = "four-phase request and acknowledge of the register bridge, and the core-ready flag into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_*"]
reason = "the bridge's holding registers stay unchanged from the request until its acknowledge has returned"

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
from = ["rst_core_n", "rst_adc_n", "hresetn", "u_rst_core_sync.sync_stage2", "u_rst_adc_sync.sync_stage2"]
modes = ["func"]
reason = "each reset pin, and the FIFO clear formed from both synchronized resets, is released through a two-stage synchronizer in the domain it clears"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "hresetn"]
modes = ["shift"]
reason = "test mode takes each reset from its pin to every flop of its domain, so that the tester controls it; the pins hold still while the chains shift"
