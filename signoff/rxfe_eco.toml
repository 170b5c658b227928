include = "signoff/rxfe.limits.toml"
name = "rxfe-eco"
design = "design.json"
patience = 6

# The closed database and its ECO; -D points them at another pass's folders
[vars]
closed_dir = "rxfe"
eco_dir = "rxfe_eco"

# The ECO changes cells only, so the synthesized netlist stays the reference
[files]
synth = "build/$closed_dir/1_synth.v"
odb = "build/$eco_dir/6_final.odb"
gds = "build/$eco_dir/6_final.gds"

# Corners on the kit update's raised wire capacitance
[[corner]]
name = "SS"
role = "slow"
rcx = "build/eco/rcx_patterns_raised.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/eco/rcx_patterns_raised.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/eco/rcx_patterns_raised.rules"

# What the top level has frozen around
# Macro places and the transit stage registers are held by eco/check_eco.py,
# because a placement keep would need an except entry for every replaced,
# resized and legalized cell by name. Logic is not kept either, because each
# AOI or OAI with a three-input group becomes two to four cells, which the
# logic keep does not allow. Equivalence with the synthesized netlist proves
# the function instead.
[frozen]
start = "build/$closed_dir/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the kit-update ECO may change only standard cells off the clock tree, and the top level is built around the closed block's outline, pins and clock tree"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rxfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxfe_shift.sdc"]

# Ports: drive and load of the SDCs, and the scan-shift budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Macros: the kit's views with our own behavioural models
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their enable and the chains are added after synthesis; the RTL ties scan_out low"

[power]
workload = "test=workload"

# Clock-domain crossings: the two register FIFOs between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["control.answer_fifo.read_gray", "control.answer_fifo.write_gray",
        "control.request_fifo.read_gray", "control.request_fifo.write_gray"]
reason = "Gray-coded FIFO pointers into two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["control.answer_fifo.gen_entry[*].word", "control.request_fifo.gen_entry[*].word"]
reason = "FIFO words, read only once the synchronized write pointer shows them written, so a word never changes while it is read"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["control.ring_reset_in_core.stage1", "ring_reset_sync.stage1"]
modes = ["func"]
reason = "sampled on the D input of a two-stage synchronizer in each domain, with no asynchronous clear, so the internal reset asserts and releases on a clock edge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["control.core_reset_in_ring.stage1", "core_reset_sync.stage1"]
modes = ["func"]
reason = "sampled on the D input of a two-stage synchronizer in each domain, with no asynchronous clear, so the internal reset asserts and releases on a clock edge"
