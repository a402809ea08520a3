# Tramore-MOCO sign-off configuration, following the implementation

include = ["signoff/moco.limits.toml", "signoff/moco_power.toml"]
design = "design.json"
# The gate-level runs of the workload test take 15 to 17 minutes of the
# sign-off's 20-minute limit on a quiet machine, and one ran out of time
# with density and DRC runs beside it; the limits are doubled.
patience = 2

[vars]
results = "build/moco"
# the final DEF; make fill-timing gives the DEF with the fill as grounded metal
layout = "6_final"

[files]
synth = "$results/synth/synth.v"
def = "$results/$layout.def"
gds = "$results/6_filled.gds"

# pin orders written for the neighbours
[[rebuilt]]
committed = "views/moco_*_pins.txt"
built = "$results/views/moco_*_pins.txt"

# fingerprints of the frozen database: each rebuild must give the same
[[rebuilt]]
committed = "views/moco_frozen_sha256.txt"
built = "$results/views/moco_frozen_sha256.txt"

# Release 1.2 aims of the specification (section "Release 1.2: clock tree
# balanced through the gates"), as goals of the frozen layout; the clock
# check and the size account hold the aims that the command does not measure
[[goal]]
figure = "synth_cells"             # synthesized cells
max = 42000

[[goal]]
figure = "placed_cells"            # routed standard cells, release 1.1's count
max = 54115

[[goal]]
figure = "power_mw"                # at the workload, typical corner: release 1.1's 24.27 mW plus 2%
max = 24.75

[[goal]]
figure = "clock_latency_ns"        # clk mean insertion delay, slow corner
max = 2.5

[[goal]]
figure = "clock_skew_ns"           # register skew, slow corner
max = 0.25

[[mode]]
name = "func"
sdc = ["constraints/moco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moco_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after the floorplan, and the chains are stitched after the first global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rec_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain; the shift-field band unit and the record FIFO's write side take their resets retimed by two more clk edges (moco_reset_retime), so that an assertion changes the logic that loads the FIFO pointers, words and drop count only at a clk edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "rec_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so that the tester drives every reset pin directly"

# record FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_record.u_write.write_gray", "u_record.u_read.read_gray", "u_record.u_write.flush_request", "u_record.u_read.flush_ack", "u_record.u_read.read_running"]
reason = "Gray-coded FIFO pointers, the level flush handshake and the rec_clk side's running status, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_record.u_write.g_word*.fifo_word"]
reason = "a FIFO word is read only after the synchronized write pointer has passed it"

# In functional mode the scan ports keep the tester's budgets and loads of
# scan shift, since the chains still run from and to them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The chip drives clk and rst_n as it drives the ports.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"
