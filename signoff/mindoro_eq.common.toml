# Top sign-off settings shared by every release of the layout

[[mode]]
name = "func"
sdc = ["constraints/mindoro_eq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mindoro_eq.sdc"]

# scan capture: scan_mode high, scan_en low, every root on scan_clk
[[mode]]
name = "capture"
sdc = ["constraints/mindoro_eq_capture.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "eq_slice"
lef = "build/eq_slice/eq_slice.lef"
gds = "build/eq_slice/final.gds"
lib = { slow = "build/eq_slice/eq_slice_slow.lib", fast = "build/eq_slice/eq_slice_fast.lib", typical = "build/eq_slice/eq_slice_typical.lib" }

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# scan chain ports in functional mode: 40% of the period of the chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, resets and mode pins in functional mode
[[timing.port]]
name = ["dsp_clk", "adc_clk", "cfg_clk", "scan_clk", "dsp_rst_n", "adc_rst_n", "cfg_rst_n", "scan_mode", "scan_en"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# scan shift: the tester drives and samples every port on scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan capture: the same tester budgets as in shift
[[timing.port]]
name = "*"
modes = ["capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The reset pins are asynchronous to every clock and each passes a
# two-flop synchronizer of its own domain.
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "adc_rst_n", "cfg_rst_n"]
reason = "outside reset pins, synchronized in their own domain by eq_reset_sync"

# Toggles, Gray pointers and running flags, each through a two-flop
# synchronizer of the receiving domain
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.notice_register", "u_config.ack_toggle", "u_config.request_toggle", "u_sample_fifo.clear_toggle", "u_sample_fifo.read_pointer_gray", "u_sample_fifo.read_running"]
reason = "configuration request and acknowledge toggles, the dsp reset notice, the FIFO read pointer in Gray code, the read side's running flag and the status clear toggle"

# The dsp_clk synchronizers are cleared by the internal dsp reset, which is
# the synchronized pin delayed by the reset sequence, not the pin itself.
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_pointer_gray", "u_sample_fifo.write_running", "u_sample_fifo.overflow"]
gated_by = ["u_clock_control.reset_register"]
reason = "FIFO write pointer in Gray code, the write side's running flag and the sticky overflow bit, into dsp_clk"

# Held configuration fields and read data
[[crossing]]
scheme = "qualified"
from = ["u_config.ack_data", "u_config.request_address", "u_config.request_data", "u_config.request_write"]
reason = "held for the whole handshake and sampled only in the cycle after the synchronized toggle shows the change"

# scan_clk in capture, with the figures that the specification's limits give it
# in shift: the limits list scan_clk under the shift mode only, and the same
# 10 ns scan_clk clocks the capture cycle
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
