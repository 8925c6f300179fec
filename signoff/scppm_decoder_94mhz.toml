# SIGN-OFF OF RELEASE 1.5 AT 93.75 MHZ. The locked 93.75 MHz limits, with the modes,
# macros, scan, port budgets, crossings, structure and power goal of release 1.4.1.
include = "signoff/scppm_decoder_94mhz.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/scppm_decoder.v"
def = "build/flow/results/14_eco.def"
gds = "build/flow/handoff/scppm_decoder.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by place during layout; the RTL ties the scan outputs low"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Scan ports in functional mode take the budgets of the interface on their edge.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.8]

# In shift every port has a fifth of the tester's period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SRAM PINS
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns, which no cell meets at the slow corner; they are held to the constraints' design limit instead"

# CROSSINGS
# Handshake levels and toggles, each into a two-flop synchronizer of the other clock.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.u_config_crossing.request", "u_ahb_registers.u_config_crossing.acknowledge", "u_ahb_registers.u_status_crossing.snapshot_toggle", "u_ahb_registers.u_status_crossing.acknowledge_toggle"]
reason = "four-phase request and acknowledge of the configuration pull, and the toggle handshake of the status copy"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["dec_rst_n"]
reason = "the decoder reset asserts asynchronously and releases through u_dec_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_dec_reset_sync.stage2"]
reason = "the released decoder reset also clears the HCLK halves of the configuration and status crossings, through u_hclk_cross_reset"

# In test mode both reset synchronizers are bypassed, so that shift never resets a flop.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["dec_rst_n"]
reason = "test_mode selects each reset synchronizer's bypass, so the tester's dec_rst_n reaches every clk_dec reset pin, the clock gates' reset terms and, through u_hclk_cross_reset, the configuration and status crossings' HCLK halves directly; the tester holds it high through shift and capture, and the scan shift check sees every flop behind the bypasses reset and released by it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.u_memtest_crossing.request", "u_memory_test.acknowledge"]
reason = "four-phase request and acknowledge of the memory test's START; the request, the waiting START (u_ahb_registers.u_memtest_crossing.waiting) and the acknowledge synchronizer are HCLK registers reset by HRESETn alone, and the decoder reset reaches them only through the acknowledge, which it clears"

# Words held in one clock while a synchronized handshake tells the other to take them.
[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.u_memtest_crossing.mask_hold"]
to = ["u_memory_test.test_select"]
reason = "the held mask changes only at a START that is taken or waits, while no request is pending and none waits, so it is stable while request_seen is high, and the memory test takes it only at the take edge, with request_seen high"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.u_config_crossing.hold"]
to = ["u_ahb_registers.u_config_crossing.cfg_pulled"]
reason = "the held configuration is stable from before the acknowledge until the request falls, and is taken only when the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.u_status_crossing.snapshot", "u_ahb_registers.u_status_crossing.snapshot_events"]
to = ["u_ahb_registers.u_status_crossing.copy", "u_ahb_registers.u_status_crossing.copy_events"]
reason = "the snapshot holds until the synchronized acknowledge returns, and the HCLK copy is loaded only on the synchronized toggle"

# In functional mode a scan output carries the last flop of its chain, which nothing
# outside reads; the chains are read only in shift, where both clocks are one.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_ahb_registers.*"]
to = ["scan_out"]
reason = "a scan chain that ends on an HCLK flop of the register file drives its scan output, which is timed on clk_dec and unused in functional mode"

# In shift the chains are read, and both clocks come from the tester's one source.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_ahb_registers.*"]
to = ["scan_out"]
reason = "in shift and capture the tester drives HCLK and clk_dec from one source, and the shift constraints time both clocks together, so the last flop of a chain on HCLK reaches its scan output on a timed path with its real skew"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other, added when the chains are stitched"

[[allow]]
what = "constant_output"
names = ["HREADYOUT", "HRESP"]
reason = "the specification has HREADYOUT always high and HRESP always OKAY, since no access waits for clk_dec"

[[allow]]
what = "unread_input"
names = ["HADDR[0]", "HADDR[1]", "HSIZE", "HTRANS[0]", "HWDATA[3]", "HWDATA[6]", "HWDATA[7]", "HWDATA[22]", "HWDATA[23]", "HWDATA[24]", "HWDATA[25]", "HWDATA[26]", "HWDATA[27]", "HWDATA[28]", "HWDATA[29]", "HWDATA[30]", "HWDATA[31]"]
reason = "every access is a word access and HSIZE is ignored; HTRANS[1] alone tells an active transfer; the register map has no field on these data bits"

# MUTANTS
# The SRAM models give read data 3 ns after the falling edge and drive unknown
# data 1 ns after the rising edge; without those delays their reads race the
# capture registers, so they are simulated as written.
[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "simulation model of the SRAM macro, whose delays are its timing"

[[mutants.keep]]
module = "sky130_sram_1kbyte_1rw1r_32x256_8"
reason = "simulation model of the SRAM macro, whose delays are its timing"

# POWER
# The chip's met5 joins the block's straps where they end at the west and east core
# edges, so each strap that runs the whole width is fed a micron inside each end and
# nowhere else. The points follow the power grid of the current floorplan.
[power]
sources.VDD = [
  ["met5", 11.12, 43.71], ["met5", 2484.84, 43.71],
  ["met5", 11.12, 99.18], ["met5", 2484.84, 99.18],
  ["met5", 11.12, 159.18], ["met5", 2484.84, 159.18],
  ["met5", 11.12, 219.18], ["met5", 2484.84, 219.18],
  ["met5", 11.12, 279.18], ["met5", 2484.84, 279.18],
  ["met5", 11.12, 339.18], ["met5", 2484.84, 339.18],
  ["met5", 11.12, 399.18], ["met5", 2484.84, 399.18],
  ["met5", 11.12, 459.18], ["met5", 2484.84, 459.18],
  ["met5", 11.12, 512.23], ["met5", 2484.84, 512.23],
  ["met5", 11.12, 579.18], ["met5", 2484.84, 579.18],
  ["met5", 11.12, 639.18], ["met5", 2484.84, 639.18],
  ["met5", 11.12, 715.55], ["met5", 2484.84, 715.55],
  ["met5", 11.12, 759.18], ["met5", 2484.84, 759.18],
  ["met5", 11.12, 819.18], ["met5", 2484.84, 819.18],
  ["met5", 11.12, 879.18], ["met5", 2484.84, 879.18],
  ["met5", 11.12, 939.18], ["met5", 2484.84, 939.18],
  ["met5", 11.12, 999.18], ["met5", 2484.84, 999.18],
  ["met5", 11.12, 1066.43], ["met5", 2484.84, 1066.43],
  ["met5", 11.12, 1119.18], ["met5", 2484.84, 1119.18],
  ["met5", 11.12, 1179.18], ["met5", 2484.84, 1179.18],
  ["met5", 11.12, 1239.18], ["met5", 2484.84, 1239.18],
  ["met5", 11.12, 1299.18], ["met5", 2484.84, 1299.18],
  ["met5", 11.12, 1359.18], ["met5", 2484.84, 1359.18],
  ["met5", 11.12, 1419.18], ["met5", 2484.84, 1419.18],
  ["met5", 11.12, 1479.18], ["met5", 2484.84, 1479.18],
  ["met5", 11.12, 1539.18], ["met5", 2484.84, 1539.18],
  ["met5", 11.12, 1599.18], ["met5", 2484.84, 1599.18],
  ["met5", 11.12, 1659.18], ["met5", 2484.84, 1659.18],
  ["met5", 11.12, 1719.18], ["met5", 2484.84, 1719.18],
  ["met5", 11.12, 1738.27], ["met5", 2484.84, 1738.27],
]
sources.VSS = [
  ["met5", 11.12, 40.31], ["met5", 2484.84, 40.31],
  ["met5", 11.12, 102.58], ["met5", 2484.84, 102.58],
  ["met5", 11.12, 162.58], ["met5", 2484.84, 162.58],
  ["met5", 11.12, 222.58], ["met5", 2484.84, 222.58],
  ["met5", 11.12, 282.58], ["met5", 2484.84, 282.58],
  ["met5", 11.12, 342.58], ["met5", 2484.84, 342.58],
  ["met5", 11.12, 402.58], ["met5", 2484.84, 402.58],
  ["met5", 11.12, 462.58], ["met5", 2484.84, 462.58],
  ["met5", 11.12, 515.63], ["met5", 2484.84, 515.63],
  ["met5", 11.12, 582.58], ["met5", 2484.84, 582.58],
  ["met5", 11.12, 642.58], ["met5", 2484.84, 642.58],
  ["met5", 11.12, 718.95], ["met5", 2484.84, 718.95],
  ["met5", 11.12, 762.58], ["met5", 2484.84, 762.58],
  ["met5", 11.12, 822.58], ["met5", 2484.84, 822.58],
  ["met5", 11.12, 882.58], ["met5", 2484.84, 882.58],
  ["met5", 11.12, 942.58], ["met5", 2484.84, 942.58],
  ["met5", 11.12, 1002.58], ["met5", 2484.84, 1002.58],
  ["met5", 11.12, 1063.03], ["met5", 2484.84, 1063.03],
  ["met5", 11.12, 1122.58], ["met5", 2484.84, 1122.58],
  ["met5", 11.12, 1182.58], ["met5", 2484.84, 1182.58],
  ["met5", 11.12, 1242.58], ["met5", 2484.84, 1242.58],
  ["met5", 11.12, 1302.58], ["met5", 2484.84, 1302.58],
  ["met5", 11.12, 1362.58], ["met5", 2484.84, 1362.58],
  ["met5", 11.12, 1422.58], ["met5", 2484.84, 1422.58],
  ["met5", 11.12, 1482.58], ["met5", 2484.84, 1482.58],
  ["met5", 11.12, 1542.58], ["met5", 2484.84, 1542.58],
  ["met5", 11.12, 1602.58], ["met5", 2484.84, 1602.58],
  ["met5", 11.12, 1662.58], ["met5", 2484.84, 1662.58],
  ["met5", 11.12, 1722.58], ["met5", 2484.84, 1722.58],
  ["met5", 11.12, 1741.67], ["met5", 2484.84, 1741.67],
]

# TARGETS OF RELEASE 1.5 AT 93.75 MHZ, as releases 1.4 and 1.4.1
# Power at the workload, typical corner, with the memory test idle. Release 1.3's
# goal of 121.5 mW was 71.5 mW of cells, the SRAMs' own Liberty energy included, and
# 50 mW of SRAM allowance. Both scale with the clock by 93.75 / 78.125 = 1.2, to 85.8
# and 60 mW, and 4.2 mW (about 5% of the cells' part) is kept for the stronger
# drivers and repair buffers of the shorter period.
[[goal]]
figure = "power_mw"
max = 150.0

# The specification's run time of a test from an idle block: s_ready is low for
# 30,720 operation cycles, the drain of 3 and 2 cycles of claim.
[[goal]]
figure = "bench_memtest_cycles"
max = 30725
