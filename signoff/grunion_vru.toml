include = ["signoff/grunion_vru.limits.toml", "signoff/grunion_vru.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/grunion_vru/1_synth.v"
odb = "build/grunion_vru/6_final.odb"
gds = "build/grunion_vru/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_single_port.sv", "sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_single_port.sv", "sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_single_port.sv", "sim/macros/fakeram7_256x32.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added by the flow after synthesis"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["grst_n"]
modes = ["func"]
reason = "outside reset pin, taken into each domain through a two-flop synchronizer of its assertion and its release"

[[crossing]]
scheme = "synchroniser"
from = ["command_queue.write_gray", "command_queue.read_gray", "command_queue.busy_done_gray", "command_queue.busy_done_binary[3]", "command_queue.completion_sync.data_in", "command_queue.hclk_flush_sync.data_in", "command_queue.gclk_flush_sync.data_in", "resets.hclk_reset_sync[0]"]
reason = "command queue pointers and completion counters, each Gray-coded and taken through a two-flop synchronizer, the flush states that each side of the queue waits for, and hrst_n as first registered in hclk, which gclk takes through its own two-flop synchronizer; synthesis merges a Gray counter's top bit with its binary counter's, and names some of the counters' flops after the synchronizer's input"

[[crossing]]
scheme = "qualified"
from = ["command_queue.entry"]
reason = "command words are written in hclk and read in gclk only once the synchronized write pointer covers them, and are held until the synchronized read pointer frees them"

# RESET TIMING
# hrst_n is AHB-Lite's HRESETn, released just after a rising hclk edge, and
# its release takes the hclk logic out of reset at the next edge, so it keeps
# the AHB-Lite budget of the specification's port table.
[[timing.port]]
name = "hrst_n"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CONSTANT AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]"]
reason = "every read address is aligned to a 32-byte beat"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock", "m_axi_arcache", "m_axi_arprot", "m_axi_arqos"]
reason = "bursts are INCR of at most 16 beats of 32 bytes, with fixed cache, protection and QoS attributes"

[[allow]]
what = "constant_output"
names = ["vd_slot[0]", "vd_slot[1]", "vd_slot[2]"]
reason = "a dispatch beat always starts at a multiple of eight slots"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "registers are whole words, a transfer is told from IDLE and BUSY by htrans[1] alone, and burst type and protection are ignored"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "a burst's end follows from its beat count"
