include = "signoff/ste.limits.toml"
design = "design.json"

# Stage folder, moved by -D stage=FOLDER to judge a kept copy of a run
[vars]
stage = "build/ste"

[files]
synth = "$stage/1_synth.v"
def = "$stage/7_final.def"
gds = "$stage/7_final.gds"

# The flow reads the kit's own technology LEF, whose via rules its DEF names, so sign-off reads the same
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after placement, and scan_en = 0 is functional operation"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dn_rst_n", "up_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released by a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_dn_fifo.write_pointer", "u_up_fifo.write_pointer"]
reason = "Gray write pointer of a record FIFO, one bit changing per write, into the read side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_dn_fifo.read_pointer", "u_up_fifo.read_pointer"]
reason = "Gray read pointer of a record FIFO, one bit changing per read, into the write side's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_dn_fifo.storage_entry*", "u_up_fifo.storage_entry*"]
reason = "FIFO words, loaded into the output register only for entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "synchroniser"
from = ["u_dn_capture.overflow_count", "u_dn_capture.malformed_count", "u_up_capture.overflow_count", "u_up_capture.malformed_count"]
reason = "Gray-coded port counters, one bit changing per count, into the command unit's two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_merge.hold"]
reason = "the clearing walk's hold, a registered level that falls once after core reset, taken by the write sides' reset synchronizers"

# Decks
# The block has over 10,000 cells, where a release leaves the kit's extra rules out. They run once on the filled
# release layout through signoff/extra_rules.toml.
# The kit's density rules stay off. On the filled layout (signoff/density.toml) every rule of a layer that the
# block draws passed, and only TM2.c failed, the global TopMetal2 minimum, since TopMetal2 is the chip's and the
# block draws none. make check-density holds the block's own layers to the kit's window and global rules.
[decks]
extra_rules = false
density = false

# Mutants
[[mutants.keep]]
module = "ste_clock_gate"
reason = "the kit's latch-based gate cell: read as plain logic without its timing, the gated clock rises a step after the data it must capture"

# Probes inside the design
# A bench of its own binds checks into the merge, the FIFOs and the command unit: the command-slot bound, the
# merge order, whole records in the merge register, and a read side that changes only at core edges. The main
# bench stays at the pins, so that it also runs on the netlists.
[[extra_bench]]
top = "ste_tb"
files = ["model/ste_model.sv", "tb/ste_tb_pkg.sv", "tb/ste_tb.sv", "tb/ste_probes.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_ports", "+test=overflow", "+test=tracker", "+test=host"]

# A second probe bench binds an SRAM access check into each update unit and a rule data check into the
# classifier. The enables that skip SRAM accesses and the operands held at zero outside a rule write save power
# and change no output, so only these probes can fail a mutant of them.
[[extra_bench]]
top = "ste_tb"
files = ["model/ste_model.sv", "tb/ste_tb_pkg.sv", "tb/ste_tb.sv", "tests/ste_power_probes.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=host", "+test=workload"]
