include = "signoff/twb.limits.toml"
design = "design.json"

# About 190,000 cells with fill: give each tool three times its usual time
patience = 3

# A copy of the flow's views, taken by make views, so that a sign-off run reads one layout throughout
[files]
synth = "build/views/synth.v"
def = "build/views/final.def"
gds = "build/views/final.gds"

[decks]
# Over 10,000 cells the release runs the main rules alone, and so does every run here
extra_rules = false

# The layout is built from the kit's own LEFs
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/twb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twb_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Release 1.2 holds power and cell area near release 1.1's, with the write registers of the bank pairs in
[[goal]]
figure = "power_mw"
max = 35.6

[[goal]]
figure = "cell_area_um2"
max = 3030000

# Scan ports are timed in both modes, each chain on its own domain's clock in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# The APB bridge takes each access on apb_sel and answers four or more pclk cycles later, when apb_enable
# is always high for a master that keeps the protocol, so apb_enable is not read (Inveraray-TWB interface, APB)
[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "the bridge starts an access on apb_sel and its answer always falls in the access phase"

# Clock-domain crossings, as the Inveraray-TWB specification's crossing table gives them
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_elastic_buffer.wr_ptr_gray", "g_lane[*].u_elastic_buffer.rd_ptr_gray", "g_lane[*].u_elastic_buffer.wr_lane_up", "g_lane[*].u_elastic_buffer.rd_core_up", "g_lane[*].u_elastic_buffer.wr_overflow_toggle", "g_lane[*].u_elastic_buffer.rd_overflow_seen", "u_apb_bridge.request", "u_apb_bridge.core_state"]
reason = "Gray pointers of the elastic buffers, the lane and core up levels, the overflow toggle and its acknowledge, and the APB request and Gray-coded answer state, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_elastic_buffer.g_entry[*].entry_word"]
to = ["g_lane[*].u_elastic_buffer.stage_word"]
reason = "elastic-buffer words are read only below the synchronized write pointer, so they stand still when taken"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write", "u_apb_bridge.held_addr", "u_apb_bridge.held_wdata"]
to = ["u_apb_bridge.reg_write", "u_apb_bridge.reg_addr", "u_apb_bridge.reg_wdata"]
reason = "the APB access is held from before the request rises until the answer is seen, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.answer_err", "u_apb_bridge.answer_rdata"]
to = ["u_apb_bridge.apb_rdata", "u_apb_bridge.apb_slverr"]
reason = "the core holds its answer from before it moves to ANSWER until the request falls, and the APB side takes it on the synchronized state"

# Resets in the functional mode; in shift the synchronizers are bypassed by test_mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "core reset, asserted at once and released through its own reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func"]
reason = "APB reset, asserted at once and released through its own reset_sync"

[[crossing]]
scheme = "reset"
from = ["rx*_rst_n"]
to = ["g_lane[*].u_reset_sync.stage1", "g_lane[*].u_reset_sync.stage2"]
modes = ["func"]
reason = "lane resets, each asserted at once and released through its lane's reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
to = ["u_apb_bridge.u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the synchronized core reset enters pclk only as the level into the APB bridge's core-up synchronizer, which presetn sets. The lanes see the core only through rd_core_up, listed above"

# Synthesis splits the window buffer's gap flag arrays (one flag for each carrier: open, floor form and
# older gap) into one-bit registers that the rtl check cannot pair with the arrays. The project's two-step
# equivalence proof (tools/, make equivalence) proves the final netlist equal to the RTL, these registers
# included.
[[retimed]]
registers = ["u_window_buffer.gap_open*", "u_window_buffer.gap_floor*", "u_window_buffer.gap_below*"]
reason = "synthesis splits the gap flag arrays into one-bit registers named by carrier; the final netlist is proved equal to the RTL by make equivalence"

# Open-loop Doppler writes on every carrier, which the main bench makes on one carrier only
[[extra_bench]]
top = "tb_open_loop"
files = ["tests/unit/top/tb_open_loop.sv"]
plusargs = ["+test=open_loop"]

# Gap records held against a frozen keep pointer on every carrier, which the main bench does not reach
[[extra_bench]]
top = "tb_gap_hold"
files = ["tests/unit/top/tb_gap_hold.sv"]
plusargs = ["+test=gap_hold"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout"

# Code that the ports cannot reach
[[coverage.exclude]]
module = "elastic_buffer"
text = ["if (entry_write) begin"]
reason = "each entry's clock gate opens only for a write of that entry, so the register sees an edge without a write only while scan_en holds the gate open"

[[coverage.exclude]]
module = "reg_file"
text = ["end else if (this_write) begin", "end else if (this_update) begin"]
reason = "a carrier's settings and loop-state clocks are gated by that same write or update, so the final else is taken only while scan_en holds the gate open"

[[coverage.exclude]]
module = "reg_file"
text = ["state == ENABLE_WAIT ? held_wdata", "end else if (enable_write && check_busy) begin", "ENABLE_WAIT: begin", "if (!check_busy) begin"]
reason = "the start-position check settles two core cycles after a settings write, and the next APB access needs more than that to cross into the core, so an enable write never waits for it"

[[coverage.exclude]]
module = "reg_file"
text = ["default: begin"]
reason = "the access state register holds only its named codes from reset"

[[coverage.exclude]]
module = "frame_parser"
text = ["default: begin"]
reason = "the frame state register holds only its five named codes from reset"

[[coverage.exclude]]
module = "tracking_loop"
text = ["default: begin"]
reason = "the loop state register holds only its named codes from reset"
