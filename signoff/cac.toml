include = "signoff/cac.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/cac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cac_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# PORT BUDGETS, DRIVERS AND LOADS
# The specification gives the functional budgets of the data ports. These entries add the ports that it
# leaves open, the scan shift mode, and the drivers and loads that the constraints assume.
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "apb_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_rst_n"
input_ns = [0.0, 2.25]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "lay_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_w_*"
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "ring_e_*"
modes = ["shift"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned, so the byte address bits select nothing"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_regs.core_hold", "u_apb.u_slave.apb_hold"]
reason = "each domain's stretched reset indication, taken into the other domain as a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_slave.request_toggle", "u_apb.u_regs.answer_toggle"]
stages = 3
reason = "request and answer toggles of the APB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_slave.request_index", "u_apb.u_slave.request_write", "u_apb.u_slave.request_data", "u_apb.u_slave.request_select"]
reason = "the held APB request, captured on core_clk only when the synchronized request toggle shows a new request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_regs.answer_data"]
reason = "the held core answer, taken into prdata on apb_clk only when the synchronized answer toggle arrives"

# HAND-OFF VIEWS
# Committed copies of the views that make handoff writes from the final database
[[rebuilt]]
committed = "handoff/cac.lef"
built = "build/handoff/cac.lef"

[[rebuilt]]
committed = "handoff/cac_ss.lib"
built = "build/handoff/cac_ss.lib"

[[rebuilt]]
committed = "handoff/cac_tt.lib"
built = "build/handoff/cac_tt.lib"

[[rebuilt]]
committed = "handoff/cac_ff.lib"
built = "build/handoff/cac_ff.lib"

[[rebuilt]]
committed = "handoff/cac_pins.txt"
built = "build/handoff/cac_pins.txt"

# FAULTS
[[fault]]
name = "turned_stat_ram"
build = "openroad -no_init -threads 1 -exit tests/cases/faults/turn_stat_ram.tcl"
command = "openroad -no_init -threads 1 -exit flow/check_floorplan.tcl"
says = "has orientation MY, not R0"
needs = ["build/flow/results/place.odb"]

[[fault]]
name = "swapped_scan_links"
build = "openroad -no_init -threads 1 -exit tests/cases/faults/swap_scan_links.tcl"
command = "make scan-shift CHECK_DB=build/flow/results/final.odb"
says = "not scan_out"
needs = ["build/flow/results/final.odb"]

[[fault]]
name = "cells_swapped_to_slvt"
build = "openroad -no_init -threads 1 -exit tests/cases/faults/swap_cells_to_slvt.tcl"
command = "make slvt-share CHECK_DB=build/flow/results/place.odb"
says = "over the limit"
needs = ["build/flow/results/place.odb"]

[[fault]]
name = "fifo_pointer_reset"
patch = "tests/cases/faults/fifo_pointer_reset.patch"
command = "make xcheck"
says = "xcheck: failed"

[[fault]]
name = "apb_hold_unmasked"
patch = "tests/cases/faults/apb_hold_unmasked.patch"
command = "make bench-probes"
says = "without a transfer of its own"

[[fault]]
name = "lbuf_row_wrap"
patch = "tests/cases/faults/lbuf_row_wrap.patch"
command = "make mutant-proof"
says = "window 2 tail mutant not proved equal"

[[fault]]
name = "mutant_proof_low_bit"
patch = "tests/cases/faults/mutant_proof_low_bit.patch"
command = "make mutant-proof"
says = "window 2 tail mutant not proved equal"

[[fault]]
name = "stat_s1_gate_open"
patch = "tests/cases/faults/stat_s1_gate_open.patch"
command = "make bench-probes"
says = "after a cycle with nothing to load"

[[fault]]
name = "stat_ram_falling_write"
patch = "tests/cases/faults/stat_ram_falling_write.patch"
command = "make bench-probes"
says = "while the clock was low"

[[fault]]
name = "threshold_load_late"
patch = "tests/cases/faults/threshold_load_late.patch"
command = "make bench-probes"
says = "thresholds not staged a cycle before"

[[fault]]
name = "ring_hop_port_reset"
patch = "tests/cases/faults/ring_hop_port_reset.patch"
command = "make ring-reset"
says = "ring-reset: FAIL"

[[fault]]
name = "model_arc_shifted"
build = "python3 tests/cases/handoff/shift_model_arc.py handoff/cac_ss.lib"
command = "make model-accuracy"
says = "model accuracy: FAIL"
needs = ["build/handoff/cac.v", "build/handoff/cac_ss.spef", "build/handoff/cac_tt.spef", "build/handoff/cac_ff.spef"]

[[fault]]
name = "ring_output_slow"
build = "python3 tests/cases/handoff/slow_ring_output.py handoff/cac_ss.lib"
command = "make ring-closure"
says = "ring closure: FAIL"

[[fault]]
name = "ring_pins_swapped"
build = "python3 tests/cases/handoff/swap_ring_pins.py handoff/cac.lef"
command = "make pin-match"
says = "pin match: FAIL"

# EXTRA BENCHES
[[extra_bench]]
top = "cac_ring_reset_tb"
files = ["tests/cases/ring/cac_ring_reset_tb.sv"]
plusargs = ["+test=ring_reset"]
