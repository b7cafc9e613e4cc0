# Top level, release 1.5: release 1.1 with the mends of releases 1.3, 1.4 and 1.5, laid out again.
# The RTL and bench are copied under build/v1_5/src.
include = "signoff/mogote_tag.limits.toml"
design = "build/v1_5/src/design.json"
patience = 3

[files]
synth = "build/mogote_tag_v1_5/synth.v"
def = "build/mogote_tag_v1_5/final.def"
gds = "build/mogote_tag_v1_5/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mogote_tag.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mogote_tag.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "mogote_chan"
lef = "build/mogote_chan/mogote_chan.lef"
gds = "build/mogote_chan/final.gds"
lib = { SS = "build/mogote_chan/mogote_chan_SS.lib", TT = "build/mogote_chan/mogote_chan_TT.lib", FF = "build/mogote_chan/mogote_chan_FF.lib" }

# Port budgets beyond the specification's
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous core and register resets, each synchronized by a sync_2ff in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_lnk*_n"]
to = ["u_chan*.rst_lnk_n"]
modes = ["func"]
reason = "link resets go straight to the partitions, whose own sign-off checks the synchronizer behind the pin"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]"]
reason = "OKAY and EXOKAY pass and SLVERR and DECERR are errors, so bit 1 alone decides"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within it is not decoded"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
