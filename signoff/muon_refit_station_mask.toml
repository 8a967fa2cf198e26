# Sign-off of muon_refit release 1.2: the station mask, as an ECO on release 1.1's final layout

include = "signoff/muon_refit.limits.toml"
design = "eco/station_mask/design.json"
patience = 3

# The patched RTL synthesized on its own is the reference of equivalence; the layout is the ECO's
[files]
synth = "build/station_mask/synth/muon_refit.v"
def = "build/station_mask/flow/6_final.def"
gds = "build/station_mask/flow/6_final.gds"

# The ECO starts from release 1.1's final layout, as make rebuilds it, and keeps its abstract,
# placement and clock tree
[frozen]
start = "build/flow/6_final.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = [
    "u_ahb_registers.u_core_registers.station_mask[0]$_SDFFE_PP0P_",
    "u_ahb_registers.u_core_registers.station_mask[1]$_SDFFE_PP0P_",
    "u_ahb_registers.u_core_registers.station_mask[2]$_SDFFE_PP0P_",
    "u_ahb_registers.u_core_registers.station_mask[3]$_SDFFE_PP0P_",
    "u_ahb_registers.u_core_registers.station_mask[4]$_SDFFE_PP0P_",
    "u_ahb_registers.u_core_registers.station_mask[5]$_SDFFE_PP0P_",
    "u_ahb_registers.u_core_registers.station_mask[6]$_SDFFE_PP0P_",
    "u_ahb_registers.u_core_registers.station_mask[7]$_SDFFE_PP0P_",
    "u_ahb_registers.u_core_registers.station_mask[8]$_SDFFE_PP0P_",
    "u_ahb_registers.u_core_registers.station_mask[9]$_SDFFE_PP0P_",
    "u_ahb_registers.u_core_registers.station_mask[10]$_SDFFE_PP0P_",
    "u_ahb_registers.u_core_registers.station_mask[11]$_SDFFE_PP0P_",
    "eco_clock_leaf_lane0",
    "eco_clock_leaf_lane1"
]
reason = "The twelve STATION_MASK flops are new sinks of clk. Those of lane 2 hang on leaves of lane 2's ungated tree that had fanout to spare, 38 to 82 um away. No leaf within 120 um of the mask flops of lanes 0 and 1 had a free sink and no macro among its sinks, so each of those lanes has one new leaf buffer, of its neighbour leaves' master, on a branch net that drives only leaf buffers. The ECO also takes out 284 fill cells where its cells stand and fills the rest of each gap with 235 new ones. Fill is not a placed cell for the placement check, and the ECO's record lists each fill cell removed."

# Bounds on what the ECO may disturb, from the ECO's own record of this layout
[[goal]]
figure = "cells_added"
max = 158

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
max = 292

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Scan chains are stitched by the layout, which rewires the chain outputs that the RTL ties low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
workload = "test=workload"

# AHB-Lite inputs that a slave of single 32-bit transfers needs no part of
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "every transfer is a single word, so the burst type, the protection and the BUSY-or-SEQ bit of htrans change nothing that the slave does"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.u_ahb_slave.request", "u_ahb_registers.u_core_registers.acknowledge", "u_lane*.u_bist.done", "u_lane*.u_bist.running"]
reason = "the register handshake's request and acknowledge and each engine's busy and done flags are single bits, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_tdr*.control"]
to = ["u_lane*.u_bist.u_run_sync.stage1"]
reason = "RUN of the BIST data register enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist_tdr*.control"]
to = ["u_lane*.u_bist.background_taken", "u_lane*.u_bist.mask_taken"]
reason = "background and mask are taken only on the start that the synchronized RUN gives, and the host holds them while RUN is set"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_bist.fail_address", "u_lane*.u_bist.macro_done", "u_lane*.u_bist.macro_fail"]
to = ["u_bist_tdr*.shift_register"]
reason = "the engine holds its status while done is set, and the TCK side captures it only through the synchronized done"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.u_ahb_slave.request_addr", "u_ahb_registers.u_ahb_slave.request_data", "u_ahb_registers.u_ahb_slave.request_write"]
reason = "the request payload changes only while request and acknowledge are both low, and the core reads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.u_core_registers.response_data", "u_ahb_registers.u_core_registers.response_error"]
reason = "the response changes only while acknowledge is low, and the AHB side reads it only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ahb_registers.u_ahb_slave.core_reset_flag"]
reason = "the AHB side's core reset flag is set by the pin itself, so a pulse shorter than an hclk period is never missed. Its D input is 1 whenever the set is released, because only the synchronized end of the core reset clears it, so the release cannot make it metastable"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer in each domain that it resets"
