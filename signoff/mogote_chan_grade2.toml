# Channel partition, speed grade 2. Its RTL is grade 1's, and it is tested where it stands in the
# grade's copy of the top and bench, under build/grade2/src.
include = "signoff/mogote_chan_grade2.limits.toml"
design = "build/grade2/src/mogote_chan.json"

[files]
synth = "build/mogote_chan_grade2/synth.v"
def = "build/mogote_chan_grade2/final.def"
gds = "build/mogote_chan_grade2/final.gds"

# The partition is tested where it stands, in the top's bench, which holds the ring's SRAMs
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/mogote_chan_grade2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mogote_chan_grade2.shift.sdc"]

# Port budgets, from the mean clock arrival at the partition's registers, except the PCS ports,
# which count from the clk_lnk pin as the top launches them. Named entries come ahead of the
# catch-all, which would otherwise hide their drivers.
[[timing.port]]
name = ["pcs_*"]
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
against = "pin"

[[timing.port]]
name = ["rec_ready"]
modes = ["func"]
input_ns = [0.0, 0.38866]

[[timing.port]]
name = ["rec_*", "ev_*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.57689]

[[timing.port]]
name = ["cfg_*", "rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.57689]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["clk_*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_lnk_n"]
modes = ["func"]
reason = "asynchronous link reset, synchronized in the link domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_wr_ptr.gray*", "u_fifo.u_rd_ptr.gray*"]
reason = "Gray coded FIFO pointers, one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_reset_handshake.lnk_req*", "u_fifo.u_reset_handshake.core_ack*", "u_fifo.u_reset_handshake.core_reset_req*"]
reason = "FIFO reset handshake levels, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_bad_frame_event.lnk_toggle*", "u_lock_loss_event.lnk_toggle*", "u_overflow_event.lnk_toggle*", "u_frame_lock.locked*"]
reason = "event toggles and the lock level, which change at most once in four link cycles"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*"]
reason = "FIFO entries, read only behind the synchronized write pointer"

[[allow]]
what = "constant_output"
names = ["rec_data[62]", "rec_data[63]"]
reason = "the record's channel field, which the partition drives as 0 and the top fills in"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
