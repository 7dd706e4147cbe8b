# Sign-off settings shared by every chip of the family: views, modes, corners, memories,
# power window, board load, scan, crossings and decks. Each chip's configuration
# (signoff/lapwing.toml, signoff/lapwing16.toml) includes its locked limits and this file,
# and names its design description, its build folder and its own goals.
# The chips are large for the decks and the timing tools, so their time-outs are tripled.
patience = 3

[files]
synth = "$build/1_synth.v"
def = "$build/$stage.def"
gds = "$build/6_final.gds"

# VIEWS
# The layout is built on the kit's own technology and cell LEF files, whose via rules the database names.
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# MODES
# Each chip's configuration names its modes, since the core clock's period is a variable of the
# constraints (CORE_PERIOD_NS) that each speed grade sets; every grade reads the same SDC files.

# PAD VIEWS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# POWER
# Power, and so the IR drop, is taken at peak load: from the moment every
# context is busy until the workload's first context finishes.
[power]
workload = "test=workload"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"

# BOARD LOAD
[[timing.macro_pin]]
name = ["u_pad_ring_out*/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "The 10 pF board load exceeds the output pad's own capacitance and transition limits, while its delay tables reach 15 pF (about 4.3 ns at 10 pF at the slow corner)."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, chain wiring and the test-mode gates on the scan ports are added by the layout flow after placement."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
stages = 3
gated_by = ["u_core.u_mbist.busy", "u_core.u_reset_control.*.sync_out"]
reason = "The pin reset is asserted asynchronously and released through the three flops of a reset synchronizer in each domain, the last of which also takes the soft reset and BIST clears."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_fifo.write_gray", "u_core.u_sample_fifo.read_gray", "u_core.u_sample_fifo.write_ready", "u_core.u_sample_fifo.read_ready_delay[3]"]
reason = "Gray pointers and ready flags of the sample FIFO, each bit through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_interface.core_request", "u_core.u_register_file.core_acknowledge", "u_core.u_ring_interface.bist_request", "u_core.u_mbist.start_acknowledge", "u_core.u_register_file.irq"]
reason = "Request and acknowledge levels of the register and BIST handshakes, and the interrupt level."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_interface.control", "u_core.u_mbist.busy", "u_core.u_reset_control.u_core_reset.held_rst_n", "u_core.u_reset_control.u_sample_reset.held_rst_n"]
reason = "Soft reset requests, the BIST busy level and the domain reset states, which feed the reset synchronizers' clears and the FIFO's release."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_fifo.storage"]
reason = "A FIFO word is read only after the synchronized write pointer shows it written, and it is not written again before the synchronized read pointer frees it."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_interface.core_write", "u_core.u_ring_interface.receive_shift"]
reason = "Address, data and direction of a register access are held from the request until its acknowledge is seen."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_file.core_aborted", "u_core.u_register_file.core_read_data"]
reason = "Read data and status are held from the acknowledge until the next request."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.fail_mask"]
reason = "The failing macro mask is held while BIST is done and idle."

# DECKS
# The kit's main, density and extra rules all run, as the limits set them under [decks]. The kit's
# antenna deck runs beside them on the final GDS, loaded from the kit by signoff/antenna.drc.
[decks]
own = ["signoff/antenna.drc"]
