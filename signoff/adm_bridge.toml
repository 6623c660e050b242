# adm_bridge: the 1.0 layout with the APB bridge repair, an ECO on its routed database
include = "signoff/adm.limits.toml"
design = "eco/bridge/adm_bridge.json"

[files]
synth = "build/adm_bridge/1_synth.v"
def = "build/adm_bridge/7_final.def"
gds = "build/adm_bridge/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adm_shift.sdc"]

# The repair adds gates in the APB bridge and leaves the outline, ports,
# pins and their order, the clock tree and every start cell's place of 1.0
# as they were.
[frozen]
start = "build/adm/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "The repair changes the next state of the bridge's p_state register, a functional change, so logic and netlist cannot be kept, and the new gates stand on the base layers, so base_layers cannot."

# From the change with a margin of about a third: four gates and a delay
# cell on the one new path into p_state, and the 14 nets of those cells and
# of the state register's D pin.
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 19

# hand-off views of the repaired layout, in both modes, made again by make adm_bridge
[[rebuilt]]
committed = "views/adm_bridge/adm.lef"
built = "build/adm_bridge/views/adm.lef"

[[rebuilt]]
committed = "views/adm_bridge/adm_*.lib"
built = "build/adm_bridge/views/adm_*.lib"

# own models: the kit's regfile models have other pin names than the LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["desc_hash[9]", "desc_hash[10]", "desc_hash[11]", "desc_hash[12]", "desc_hash[13]", "desc_hash[14]",
         "desc_hash[15]", "desc_hash[16]", "desc_hash[17]", "desc_hash[18]", "desc_hash[19]", "desc_hash[20]",
         "desc_hash[21]", "desc_hash[22]", "desc_hash[23]", "desc_hash[24]", "desc_hash[25]", "desc_hash[26]",
         "desc_hash[27]",
         "desc_hash[41]", "desc_hash[42]", "desc_hash[43]", "desc_hash[44]", "desc_hash[45]", "desc_hash[46]",
         "desc_hash[47]", "desc_hash[48]", "desc_hash[49]", "desc_hash[50]", "desc_hash[51]", "desc_hash[52]",
         "desc_hash[53]", "desc_hash[54]", "desc_hash[55]", "desc_hash[56]", "desc_hash[57]", "desc_hash[58]",
         "desc_hash[59]",
         "desc_hash[73]", "desc_hash[74]", "desc_hash[75]", "desc_hash[76]", "desc_hash[77]", "desc_hash[78]",
         "desc_hash[79]", "desc_hash[80]", "desc_hash[81]", "desc_hash[82]", "desc_hash[83]", "desc_hash[84]",
         "desc_hash[85]", "desc_hash[86]", "desc_hash[87]", "desc_hash[88]", "desc_hash[89]", "desc_hash[90]",
         "desc_hash[91]",
         "desc_hash[105]", "desc_hash[106]", "desc_hash[107]", "desc_hash[108]", "desc_hash[109]", "desc_hash[110]",
         "desc_hash[111]", "desc_hash[112]", "desc_hash[113]", "desc_hash[114]", "desc_hash[115]", "desc_hash[116]",
         "desc_hash[117]", "desc_hash[118]", "desc_hash[119]", "desc_hash[120]", "desc_hash[121]", "desc_hash[122]",
         "desc_hash[123]",
         "apb_addr[0]", "apb_addr[1]",
         "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "hash bits 9 to 27 of each lane take no part in the indices at 16 flow banks (the bank is the top four bits of hash[31:16] times 16); registers are word-aligned and at most 26 bits wide"

# clock-domain crossings and asynchronous inputs, functional mode
[[crossing]]
scheme = "synchroniser"
from = ["init_done_all", "u_apb.ack", "u_apb.req"]
reason = "core-ready flag, request and acknowledge of the four-phase APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted at once and released through its synchronizers"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata"]
reason = "held stable in the APB domain while the request is up; the core half samples them only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata"]
reason = "held in the core domain while the acknowledge is up; the APB half loads it only after the acknowledge has passed its synchronizer"

# shift mode: the tester holds every functional input
[[crossing]]
scheme = "other"
from = ["desc_valid", "desc_hash", "desc_queue", "desc_length", "desc_tag", "bm_fill", "bm_tick", "apb_sel", "apb_write", "apb_addr", "apb_wdata", "rst_n", "presetn"]
modes = ["shift"]
reason = "the functional inputs, resets included, are held constant by the tester while chains shift; only scan_in moves"
