include = "signoff/rangiroa.limits.toml"
design = "designs/rangiroa.json"
patience = 3                        # a 3 mm die: the decks and extraction take several times a block's time

[vars]
corr_views = "build/corr/views"   # an early run may point -D corr_views at other views
chip = "build/rangiroa"           # a run may point -D chip at a copy of the chip's results

[files]
synth = "$chip/synth.v"
odb = "$chip/final.odb"
gds = "$chip/final.gds"

# PAD LIBRARIES
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rangiroa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rangiroa_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rangiroa_bist.sdc"]

# MEMORY MODEL
# The kit's behaviour, plus a stuck data bit that a bench run may plant
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_macro_model.sv"]

# CORRELATOR PARTITION
[[macro]]
name = "corr"
lef = "$corr_views/corr.lef"
gds = "$corr_views/corr.gds"
lib = { slow = "$corr_views/corr_slow.lib", typical = "$corr_views/corr_typ.lib", fast = "$corr_views/corr_fast.lib" }

# CLOCKS
[[timing.clock]]
name = "out_div"
modes = ["func", "bist"]
period_ns = 15.0235                 # clocks the output registers, core clock divided by 2

# PORTS
# Scan shift and capture run from the tester at 20 MHz. The tester changes
# inputs 5 to 20 ns after the clk edge at the pin and strobes outputs 20 ns
# before the next one.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_bist_*/pad"]
reason = "no output pad's Liberty allows the 10 pF board load (sg13g2_IOPadOut30mA allows 2.63 pF at the slow corner and its edge into 10 pF is 2.44 ns against 1.2 ns), although its delay tables reach 30 pF"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the chip reset is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["*adc_enable_q"]
modes = ["func", "bist"]
reason = "the ADC domain and FIFO reset is released on adc_clk through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["*spi_release"]
modes = ["func", "bist"]
reason = "the SPI logic leaves reset while spi_sclk is stopped: the core releases it only after it has seen spi_cs_n high, and no frame starts within the minimum spi_cs_n high time"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.*"]
to = ["u_adc_fifo.u_wr_pointer_sync.*", "u_adc_fifo.u_rd_pointer_sync.*", "u_adc_fifo.u_overflow_sync.*"]
reason = "the FIFO's Gray write and read pointers and its sticky overflow flag"

[[crossing]]
scheme = "synchroniser"
from = ["*req_toggle"]
reason = "the SPI request toggle into the core"

[[crossing]]
scheme = "synchroniser"
from = ["*ack_toggle"]
reason = "the core's acknowledge toggle into the SPI clock"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_regfile.u_cs_sync.*"]
modes = ["func", "bist"]
reason = "the core sees spi_cs_n high before it releases the SPI reset"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.g_entry*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["*req_read", "*req_addr*", "*req_wdata*"]
reason = "the held SPI request, taken by the core once the request toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["*ack_rdata*"]
reason = "read data held in the core, loaded into the SPI shift register only when the synchronized acknowledge matches the request"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chip's eight chain segments after synthesis"

# POWER
# Each supply pad feeds its own bus in the pad ring at the pad's centre. The
# flow draws the buses again over the pads' bus pins, so the drop includes
# the buses, the ring straps and the core ring.
[power]
workload = "test=workload"
sources.VDD = [
  ["TopMetal1", 289.0, 1710.695], ["TopMetal1", 289.0, 2091.62],
  ["TopMetal1", 1605.92, 289.0], ["TopMetal1", 1960.48, 289.0],
  ["TopMetal1", 380.955, 2787.92], ["TopMetal1", 990.515, 2787.92],
]
sources.VSS = [
  ["TopMetal1", 309.0, 1901.155], ["TopMetal1", 309.0, 2282.085],
  ["TopMetal1", 1783.2, 309.0], ["TopMetal1", 2137.76, 309.0],
  ["TopMetal1", 502.87, 2767.92], ["TopMetal1", 1112.43, 2767.92],
]
sources.IOVDD = [
  ["TopMetal1", 624.78, 2858.17], ["TopMetal1", 2575.37, 2858.17],
  ["TopMetal1", 2315.04, 218.75], ["TopMetal1", 2669.6, 218.75],
]
sources.IOVSS = [
  ["TopMetal1", 746.69, 2917.17], ["TopMetal1", 2697.285, 2917.17],
  ["TopMetal1", 2492.32, 159.75], ["TopMetal1", 2918.49, 1478.165],
]

# RELEASE 1.1 FLOORS
[[goal]]
figure = "setup_slack_ns"
min = 0.279

[[goal]]
figure = "hold_slack_ns"
min = 0.083

[[goal]]
figure = "power_mw"
max = 140
