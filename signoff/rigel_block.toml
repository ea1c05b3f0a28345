# Rigel-DSP: what both speed grades share, included by signoff/rigel.toml (137 MHz) and signoff/rigel_150.toml (150 MHz), which judge the same build
design = "design.json"
patience = 4

[files]
synth = "build/rigel/1_synth.v"
odb = "build/rigel/6_final.odb"
gds = "build/rigel/6_final.gds"


[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the flow after synthesis"
# Port budgets beyond the specification's: functional ports held to their func budgets in shift, and drivers on the clock, reset and test inputs
[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "done"
modes = ["shift"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_4"
load_ff = 20

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_core_control.done", "u_control.u_core_control.irq", "u_control.u_core_control.running", "u_control.u_halt_crossing.acknowledge_toggle", "u_control.u_halt_crossing.request_toggle", "u_control.u_irq_clear_crossing.acknowledge_toggle", "u_control.u_irq_clear_crossing.request_toggle", "u_control.u_start_crossing.acknowledge_toggle", "u_control.u_start_crossing.request_toggle"]
reason = "status levels to pclk and command toggles each way, every one through its own flop chain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_control.u_core_reset.u_sync.stage"]
reason = "the core reset request is synchronized to clk before it asserts, so that SRAM inputs change only at clock edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_control.u_apb_reset_sync.stage"]
reason = "APB reset, asynchronous assertion and release through two pclk flops"

[[crossing]]
scheme = "reset"
from = ["u_control.u_apb_reset_sync.stage[1]", "u_control.u_core_reset.core_reset_q"]
reason = "each domain's reset state is synchronized into the other domain as the mask of its command and status receivers"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_regs.launch_word", "u_control.u_apb_regs.launch_irq_enable"]
reason = "START_PC and IRQ_ENABLE are held in launch registers from the START write until its acknowledge, and the core copies them on the synchronized start command"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_core_control.cycles"]
reason = "the cycle counter stops at done, and APB reads it only while the synchronized DONE is 1"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pstrb[2]", "apb_pstrb[3]"]
reason = "the widest writable register is START_PC with 10 bits, so the upper write data bits and their strobes are reserved"

# Floorplan target of the specification: cells and macros over the core
[[goal]]
figure = "utilisation_pct"
min = 55.0
max = 57.0

# Hand-off views kept in the repository, written by make views and copied by make views-commit
[[rebuilt]]
committed = "views/rigel.lef"
built = "build/views/rigel.lef"

[[rebuilt]]
committed = "views/rigel_*.lib"
built = "build/views/rigel_*.lib"

