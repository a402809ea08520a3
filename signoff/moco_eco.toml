# Tramore-MOCO sign-off configuration for the kit-update ECO on the frozen layout

include = ["signoff/moco.limits.toml", "signoff/moco_power.toml"]
design = "design.json"
# The gate-level runs of the workload test take 15 to 17 minutes of the
# sign-off's 20-minute limit on a quiet machine, and one ran out of time
# with density and DRC runs beside it; the limits are doubled.
patience = 2

# results holds the frozen layout and, under eco/, the ECO's; kit holds the
# updated copy of the kit
[vars]
results = "build/moco"
kit = "build/kit_update"
# the ECO's DEF; make eco-fill-timing gives the DEF with the fill as grounded metal
layout = "6_final"

[files]
synth = "$results/synth/synth.v"
def = "$results/eco/$layout.def"
gds = "$results/eco/6_filled.gds"

# The frozen layout, which [frozen] reads with these LEFs, still holds the
# banned cells, so the installed cell LEF stays here. The GDS is streamed with
# the updated cell LEF, which lacks them and stops on any instance left over.
[platform]
lef = ["$kit/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib = "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "$kit/IHP_rcx_patterns.rules"

# fingerprints of the ECO database: each rebuild must give the same
[[rebuilt]]
committed = "views/moco_eco_sha256.txt"
built = "$results/eco/views/moco_eco_sha256.txt"

[frozen]
start = "$results/6_final.def"
keep = ["pins", "pin_order", "outline", "logic"]
reason = "the kit update bans cells and raises wire capacitance after the database was frozen"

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

# At least 95% of the cells that stay legal keep their frozen place. Resized
# cells, the replaced banned ones among them, are left out of the base, which
# only raises the share.
[[goal]]
figure = "legal_cells_moved_pct"
value = "100.0 * cells_moved / (placed_cells - cells_added - cells_resized)"
max = 5

# Release 1.2 aim of the specification for the ECO layout: register skew at
# the slow corner (section "Release 1.2: clock tree balanced through the
# gates"); the clock check holds the hold cells that the ECO adds
[[goal]]
figure = "clock_skew_ns"
max = 0.30
