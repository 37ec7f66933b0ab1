include = "signoff/usr.limits.toml"
design = "design.json"
patience = 4

# The flow variant whose results are judged (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/usr/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/usr/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/usr/$variant/6_final.gds"

# Peak workload for power, IR drop and supply EM: the stretch of test=workload
# with 64-byte segments, the smallest that the block sustains at the full
# input rate, on every channel with most flows out of order, from the start
# of its output window to the end of that phase. The run prints both times.
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/usr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usr.sdc"]

# One functional edge with test_mode held, in which the tester pulses one
# clock domain at a time
[[mode]]
name = "capture"
sdc = ["constraints/usr.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/usr.sdc"]

# Capture runs on the 40 ns tester clock of shift
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Port budgets that the specification leaves to the implementation
# Reset pins come from the same kind of driver as the data ports, and the
# clock pins from a stronger clock driver.
[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "reg_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "core_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "reg_rst_n"
driver = "sg13g2_buf_2"

# The scan outputs show functional flops outside shift, and keep the shift
# budget of a quarter of the core_clk period.
[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 2.127]
driver = "sg13g2_buf_2"
load_ff = 10

# In shift and capture the tester holds the functional inputs and ignores
# the functional outputs, and the functional budgets stand unchanged at 40 ns.
[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "s_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "csr_*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "tap_*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Scan is stitched by the flow: the netlist drives scan_out from the chains
# where the RTL ties it low, and scan_in reaches the first flop of each chain.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "eight scan chains stitched by the flow after placement, idle with scan_en and test_mode low"

# Registers are 32-bit words with at most 16 writable bits, so the byte
# address bits and the upper half of the write data are not read.
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "word-aligned register port whose registers take writes in bits 15:0 only"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "negative-level lockup latch between the reg_clk head of chain 0 and its core_clk flops"

# Clock-domain crossings between core_clk and reg_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request", "u_regfile.response", "u_regfile.core_ready", "u_tap.bist_start", "u_mbist.done"]
reason = "four-phase handshakes of the register port and the BIST start and done levels, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.request_write", "u_csr_port.request_addr", "u_csr_port.request_wdata"]
reason = "held by the register port from before its request level rises until the acknowledge, and taken by the core domain on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.response_rdata"]
reason = "held by the core domain from before its response level rises, and taken by the register port on the synchronised response"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail", "u_mbist.fail_vector"]
reason = "the BIST result holds once done rises, and the TAP captures it only after the synchronised done"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins of the block, each into its domain's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
modes = ["func", "mbist"]
reason = "the core domain's reset enters reg_clk only through its own reset synchroniser there, u_reg_core_reset, which clears the register port's handshake and the TAP's synchronised BIST done"

# The kit's main rules only, as a release run of over 10,000 cells takes them.
# Its extra rules ran for more than two and a half hours on this die without
# finishing (run release1), and sign-off prints that they are left out.
[decks]
extra_rules = false
