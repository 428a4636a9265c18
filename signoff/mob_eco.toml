include = ["signoff/mob_eco.limits.toml", "signoff/mob_bumps.toml"]
name = "mob_eco"
design = "eco/design.json"
patience = 4

# Flow run and variant that hold the layout; the synthesized netlist is the patched RTL's own run
[vars]
place = "base"
run = "base"
variant = "mob_eco"
stage = "6_final"
start = "base_eco"

[files]
synth = "build/flow/eco/results/asap7/mob/mob_eco/1_synth.v"
odb = "build/flow/$run/results/asap7/mob/$variant/$stage.odb"
gds = "build/flow/$run/results/asap7/mob/$variant/6_final.gds"

# The layout is the routed base with the changed cones patched in
# Placement is not kept, since base logic that the change leaves without loads is removed.
[frozen]
start = "build/flow/$run/results/asap7/mob/$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["*snoop_mask*_reg", "byte_check_en_reg", "request_wdata[0]_reg"]
reason = "the 18 flops that the revision adds (the snoop masks of both banks, the CTRL byte check and the captured write data bit 0) hang on existing clock leaves as new sinks"

# Cells added and moved by the patch, together
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macro views without their own power groups
# The specified macro power is added to the Liberty's, which already holds clock and leakage power, so the
# copies from make macro-libs keep the timing and drop the power. They exist only in the build folder.
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]
lib = "build/flow/macro_libs/fakeram7_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
lib = "build/flow/macro_libs/fakeregfile_64x64.lib"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement. With scan_en low the scan flops and clock gates act as the synthesized ones"

# Register access handshake, pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["request_reg", "apb_reset_reg"]
reason = "the request level and the registered APB reset reach clk through the two-flop synchronizers in mob_csr"

[[crossing]]
scheme = "qualified"
from = ["request_write_reg", "request_address*", "request_wdata*"]
reason = "held by the APB slave from before the request rises until the acknowledge has come back, and sampled in clk only on the rising edge of the synchronized request"

# Register access handshake, clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_reg"]
reason = "the acknowledge level reaches pclk through the two-flop synchronizer in mob_apb"

[[crossing]]
scheme = "qualified"
from = ["response_rdata*", "response_error_reg"]
reason = "written in clk when a request is served and held until the request falls, and sampled in pclk only once the synchronized acknowledge has risen"

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]",
  "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]",
  "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]",
  "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "CTRL bits 0 and 1 are the only register bits that a write sets, and the counters clear on any write"

[[allow]]
what = "unread_input"
names = ["st_addr[0]", "st_addr[1]", "st_addr[2]"]
reason = "a store names a doubleword by st_addr bits 39 to 3, and st_mask selects its bytes"
