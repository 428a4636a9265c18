include = ["signoff/mob.limits.toml", "signoff/mob_bumps.toml"]
design = "design.json"
patience = 4

# Flow run and variant that hold the layout; the synthesized netlist comes from the run that placed it
[vars]
place = "base"
run = "base"
variant = "base_eco"

[files]
synth = "build/flow/$place/results/asap7/mob/base/1_synth.v"
odb = "build/flow/$run/results/asap7/mob/$variant/6_final.odb"
gds = "build/flow/$run/results/asap7/mob/$variant/6_final.gds"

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
