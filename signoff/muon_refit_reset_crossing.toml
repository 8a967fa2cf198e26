# Sign-off of muon_refit release 2.2: release 2.1 with the core reset crossings repaired, laid out anew
# with spare cell islands

include = "signoff/muon_refit_160.limits.toml"
design = "eco/reset_crossing/design.json"
patience = 3

# Stage whose layout is judged; a trial run names an earlier one with -D layout=3_place
[vars]
layout = "6_final"

[files]
synth = "build/reset_crossing/synth/muon_refit.v"
def = "build/reset_crossing/flow/$layout.def"
gds = "build/reset_crossing/flow/6_final.gds"

# The chip takes either grade in the same place, so the grade keeps release 1.1's outline, pins and
# pin order. The supply taps, keep-out and layers of the abstract are held by the project's own
# floorplan check and abstract comparison.
[frozen]
start = "build/flow/6_final.def"
keep = ["outline", "pins", "pin_order"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["grade_160/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade_160/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["grade_160/constraints/mbist.sdc"]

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
from = ["u_ahb_registers.u_ahb_slave.request", "u_ahb_registers.u_core_registers.acknowledge", "u_ahb_registers.u_ahb_slave.core_reset_seen", "u_lane*.u_bist.done", "u_lane*.u_bist.running"]
reason = "the register handshake's request and acknowledge, the AHB side's view of the core reset flag, and each engine's busy and done flags are single bits, each into a two-flop synchronizer"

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
reason = "the engine's status flops take no reset and change only from a start to the edge that sets done, and the TCK side captures them only through the synchronized done"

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
reason = "the AHB side's core reset flag is set by the pin itself, so a pulse shorter than an hclk period is never missed, and is read only through two hclk flops, so every register of the slave sees its assertion and its release at the same edge. Its D input is 1 whenever the set is released, because only the synchronized end of the core reset clears it, so the release cannot make it metastable"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer in each domain that it resets"
