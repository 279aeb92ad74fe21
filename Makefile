FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
THREADS = 8

# Placement, repair and routing give another layout at another thread count, so every stage that writes a
# database or a hand-off view runs at the count that the committed views come from. THREADS sets the checks.
override LAYOUT_THREADS := 8

BUILD = $(CURDIR)/build/flow
RESULTS = $(BUILD)/results
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
STAMPS = $(BUILD)/stamps

RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ASAP7_USE_VT = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)

.PHONY: all synth floorplan place cts route final gds clocks check-floorplan early function ci FORCE
.DELETE_ON_ERROR:
all: place

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/taps.odb
place: $(RESULTS)/place.odb $(REPORTS)/place.png
cts: $(RESULTS)/cts.odb
route: $(RESULTS)/detail_route.odb
final: $(RESULTS)/final.odb
gds: $(RESULTS)/final.gds $(REPORTS)/final.png

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes. The stamp is rewritten only then, so file dates play no part.
INPUTS_synth = $(RTL) flow/config.mk flow/cac_func.sdc
INPUTS_floorplan = $(RESULTS)/1_synth.odb flow/floorplan.tcl flow/pin_order.txt
INPUTS_pdn = $(RESULTS)/floorplan.odb flow/pdn.tcl flow/setup.tcl
INPUTS_taps = $(RESULTS)/pdn.odb flow/taps.tcl flow/setup.tcl
INPUTS_scan_swap = $(RESULTS)/taps.odb flow/scan_swap.tcl flow/setup.tcl
INPUTS_global_place = $(RESULTS)/scan_swap.odb flow/global_place.tcl flow/setup.tcl flow/cac_func.sdc flow/config.mk
INPUTS_scan_stitch = $(RESULTS)/global_place.odb flow/scan_stitch.tcl flow/setup.tcl
INPUTS_place = $(RESULTS)/scan_stitch.odb flow/place.tcl flow/setup.tcl flow/cac_func.sdc flow/config.mk
INPUTS_cts = $(RESULTS)/place.odb flow/cts.tcl flow/scan_order.tcl flow/setup.tcl flow/cac_func.sdc flow/cac_shift.sdc flow/config.mk
INPUTS_global_route = $(RESULTS)/cts.odb flow/global_route.tcl flow/setup.tcl flow/cac_func.sdc flow/config.mk
INPUTS_detail_route = $(RESULTS)/global_route.odb flow/detail_route.tcl flow/setup.tcl
INPUTS_eco_route = $(RESULTS)/detail_route.odb $(RESULTS)/detail_route.spef flow/eco_route.tcl flow/setup.tcl flow/cac_func.sdc flow/config.mk
INPUTS_eco = $(RESULTS)/eco_route.odb $(RESULTS)/eco_route.spef flow/eco.tcl flow/setup.tcl flow/cac_func.sdc flow/config.mk
INPUTS_final = $(RESULTS)/eco.odb flow/final.tcl flow/setup.tcl flow/cac_func.sdc flow/cac_shift.sdc flow/config.mk

STAGES = floorplan pdn taps scan_swap global_place scan_stitch place cts global_route detail_route eco_route eco final

.SECONDEXPANSION:
$(foreach stage,synth $(STAGES),$(STAMPS)/$(stage).hash): $(STAMPS)/%.hash: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  NUM_CORES=$(LAYOUT_THREADS) VERILOG_FILES='$(abspath $(RTL))' RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(BUILD)/objects \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth

# OPENROAD STAGES
STAGE = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT='$(ASAP7_USE_VT)' \
  openroad -no_init -threads $(LAYOUT_THREADS) -exit

$(foreach stage,$(filter-out eco_route,$(STAGES)),$(RESULTS)/$(stage).odb): $(RESULTS)/%.odb: $(STAMPS)/%.hash
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $@
	$(STAGE) flow/$*.tcl > $(LOGS)/$*.log 2>&1 || { tail -20 $(LOGS)/$*.log; exit 1; }
	@test -f $@

# The ECO router can stop on a pin without an access point. The stage then lists that pin's net in
# eco_route_nets.txt and runs again, up to three times, with the net's wires removed too.
$(RESULTS)/eco_route.odb: $(STAMPS)/eco_route.hash
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $@ $(RESULTS)/eco_route_nets.txt
	@for attempt in 1 2 3; do \
	  echo "$(STAGE) flow/eco_route.tcl > $(LOGS)/eco_route.log (attempt $$attempt)"; \
	  if $(STAGE) flow/eco_route.tcl > $(LOGS)/eco_route.log 2>&1; then exit 0; fi; \
	  cp $(LOGS)/eco_route.log $(LOGS)/eco_route_attempt$$attempt.log; \
	  grep -q "^retry:" $(LOGS)/eco_route.log || { tail -20 $(LOGS)/eco_route.log; exit 1; }; \
	done; \
	tail -20 $(LOGS)/eco_route.log; exit 1
	@test -f $@

# The routed database's parasitics, for the ECO stages
$(RESULTS)/detail_route.spef $(RESULTS)/eco_route.spef: $(RESULTS)/%.spef: $(RESULTS)/%.odb flow/extract.tcl
	EXTRACT_STAGE=$* $(STAGE) flow/extract.tcl > $(LOGS)/extract_$*.log 2>&1 || { tail -20 $(LOGS)/extract_$*.log; exit 1; }

# LAYOUT PICTURE
LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_USE_VT),asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
  fakeram7_256x256.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

$(REPORTS)/place.png: $(RESULTS)/place.odb flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd def_file=$(RESULTS)/place.def -rd png=$@ -rd lefs="$(LEFS)"

# GDS
$(RESULTS)/final.gds: $(RESULTS)/final.odb flow/gds.py
	klayout -zz -rd def_file=$(RESULTS)/final.def -rd gds_file=$@ -rd platform_dir=$(PLATFORM_DIR) \
	  -rd vts='$(ASAP7_USE_VT:VT=)' -r flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# The floorplan picture for the README, drawn from the routed GDS
$(REPORTS)/final.png: $(RESULTS)/final.gds flow/route_image.py
	klayout -zz -rd gds_file=$< -rd png=$@ -rd picture_width=600 -rd platform_dir=$(PLATFORM_DIR) -r flow/route_image.py

# STATIC DROP ESTIMATE
# The flow's own drop analysis on the placed database, to judge a grid before routing.
DROP_DB ?= $(RESULTS)/place.odb

.PHONY: drop
drop: $(DROP_DB) flow/drop.tcl
	DROP_DB=$(DROP_DB) $(STAGE) flow/drop.tcl > $(LOGS)/drop.log 2>&1 || { tail -20 $(LOGS)/drop.log; exit 1; }
	@grep -E "^(Net|Average IR drop|Worstcase IR drop|Percentage drop)" $(LOGS)/drop.log

# CHECKS
# The core_clk insertion delay and skew over every sink, macro clock pins included, at SS, TT and FF.
clocks: $(RESULTS)/final.odb flow/clock_report.tcl
	CLOCK_DB=$< $(STAGE) flow/clock_report.tcl > $(REPORTS)/clocks.rpt 2>&1 || { tail -20 $(REPORTS)/clocks.rpt; exit 1; }

# The floorplan and scan check holds a database to the outline, keep-outs, pin sides, ring pin match, macro
# orientation and scan chains. The tree stage orders the chains again by clock leaf, so the sign-off runs it on
# the final database as well as the placed one.
FLOORPLAN_DB ?= $(RESULTS)/place.odb

check-floorplan: $(FLOORPLAN_DB)
	CHECK_DB=$(FLOORPLAN_DB) openroad -no_init -threads 1 -exit flow/check_floorplan.tcl > $(LOGS)/check_floorplan_$(basename $(notdir $(FLOORPLAN_DB))).log 2>&1 \
	  || { grep -E "FAIL|check" $(LOGS)/check_floorplan_$(basename $(notdir $(FLOORPLAN_DB))).log; exit 1; }
	@grep -E "^(outline|utilization|scan flops|floorplan check)" $(LOGS)/check_floorplan_$(basename $(notdir $(FLOORPLAN_DB))).log

final-check-floorplan: $(RESULTS)/final.odb
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(RESULTS)/final.odb

early: $(RESULTS)/place.odb
	signoff run signoff/cac.toml --early $(RESULTS)/place.odb -j $(THREADS)

function:
	signoff run signoff/cac.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# OWN CHECKS
# Targets that the sign-off run does not measure: scan shift through every chain, unknown outputs after
# each reset alone, and the SLVT share of the placed cells.
CHECKS = $(CURDIR)/build/checks
CHECK_DB ?= $(RESULTS)/place.odb
SLVT_LIMIT = 35

CELL_MODELS = tests/cases/scan/ICGx2_ASAP7_75t_L.sv tests/cases/scan/fakeram7_256x256.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv
KIT_MODELS = $(foreach family,AO OA SIMPLE INVBUF,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(family)_RVT_TT_201020.v)

.PHONY: scan-shift xcheck slvt-share bench-probes

scan-shift: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_DB) openroad -no_init -threads 1 -exit tests/cases/scan/scan_chains.tcl > $(CHECKS)/scan_chains.log 2>&1 \
	  || { grep -E "FAIL|Error|scan chains" $(CHECKS)/scan_chains.log; exit 1; }
	iverilog -g2012 -o $(CHECKS)/scan_shift.vvp -s cac_scan_tb tests/cases/scan/cac_scan_tb.sv tests/cases/scan/SDFHx1_ASAP7_75t_L.sv tests/cases/scan/SDFHx1_ASAP7_75t_SL.sv tests/cases/scan/ICGx2_ASAP7_75t_SL.sv \
	  $(CELL_MODELS) $(KIT_MODELS) $(CHECKS)/cac_place.v
	vvp -n $(CHECKS)/scan_shift.vvp +chains=$(CHECKS)/scan_chains.txt > $(CHECKS)/scan_shift.log 2>&1 \
	  || { grep -E "^(chain .*[1-9][0-9]* mismatches|scan shift)|FATAL" $(CHECKS)/scan_shift.log; exit 1; }
	@grep -E "^(chain|scan shift)" $(CHECKS)/scan_shift.log

# Icarus does not read the packed arrays and table parameters of the RTL, so Yosys elaborates it first and
# the cells and macros stay instances of their models.
xcheck: $(RTL)
	@mkdir -p $(CHECKS)/xcheck
	yosys -q -l $(CHECKS)/xcheck/yosys.log -p "read_slang $(RTL) $(CELL_MODELS) --top cac \
	  $(foreach model,$(CELL_MODELS),--blackboxed-module $(basename $(notdir $(model)))); write_verilog -noattr $(CHECKS)/xcheck/cac.v"
	iverilog -g2012 -o $(CHECKS)/xcheck/xcheck.vvp -s cac_xcheck_tb tests/cases/xcheck/cac_xcheck_tb.sv $(CHECKS)/xcheck/cac.v $(CELL_MODELS)
	@failed=0; \
	for first in apb core; do \
	  vvp -n $(CHECKS)/xcheck/xcheck.vvp +first=$$first > $(CHECKS)/xcheck/$$first.log 2>&1 || failed=$$((failed + 1)); \
	  grep -E "^[0-9.]+ ns:" $(CHECKS)/xcheck/$$first.log | head -3; \
	  grep -E "^(xcheck|FATAL)" $(CHECKS)/xcheck/$$first.log; \
	done; \
	test $$failed -eq 0

# The bench with the white-box probes and with synchronizer models that may settle a cycle late. It is
# compiled at -O0, which builds in under a minute where -Os takes three, and the runs go four at a time.
PROBE_MODELS = tests/cases/sync/cac_sync.sv tests/cases/sync/cac_sync_toggle.sv
PROBE_RUNS = $(foreach seed,$(shell seq 1 10),handshake_reset:$(seed)) $(foreach seed,1 2,core_reset:$(seed) apb_reset:$(seed)) \
  counter_forward:1

bench-probes: $(RTL) $(PROBE_MODELS)
	@mkdir -p $(CHECKS)/probes
	verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
	  --top-module cac_tb -o bench --Mdir $(CHECKS)/probes/obj \
	  $(filter-out %/cac_sync.sv %/cac_sync_toggle.sv,$(RTL)) $(PROBE_MODELS) $(CELL_MODELS) \
	  model/cac_model.sv tb/cac_tb_pkg.sv tb/cac_tb.sv tb/cac_tb_probe.sv > $(CHECKS)/probes/build.log 2>&1 \
	  || { grep -m 5 "%Error" $(CHECKS)/probes/build.log; exit 1; }
	@printf "%s\n" $(PROBE_RUNS) | xargs -P 4 -I RUN sh -c 'run=RUN; test=$${run%:*}; seed=$${run#*:}; \
	  $(CHECKS)/probes/obj/bench +verilator+seed+$$seed +test=$$test +seed=$$seed +probes > $(CHECKS)/probes/$$test.$$seed.log 2>&1' || true
	@failed=0; \
	for run in $(PROBE_RUNS); do \
	  test=$${run%:*}; seed=$${run#*:}; log=$(CHECKS)/probes/$$test.$$seed.log; \
	  note=$$(grep -E "^NOTE (cover|resets with)" $$log | tail -1 | sed "s/^NOTE /, /"); \
	  if grep -q "^BENCH PASS" $$log && ! grep -q -E "BENCH FAIL|%Error" $$log; then echo "$$test seed $$seed: pass$$note"; \
	  else failed=$$((failed + 1)); echo "$$test seed $$seed: FAIL, $$(grep -m 1 -E "BENCH FAIL|%Error" $$log)"; fi; \
	done; \
	echo "bench-probes: $$failed of $(words $(PROBE_RUNS)) runs failed"; \
	test $$failed -eq 0

# The one-cycle core reset bench on its own. Sign-off runs it only under coverage and mutants, so the ring
# hop fault needs a command of its own.
RING_RESET_BENCH = tests/cases/ring/cac_ring_reset_tb.sv

.PHONY: ring-reset

ring-reset: $(RTL) $(RING_RESET_BENCH)
	@mkdir -p $(CHECKS)/ring_reset
	verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
	  --top-module cac_ring_reset_tb -o bench --Mdir $(CHECKS)/ring_reset/obj \
	  $(RTL) $(CELL_MODELS) $(RING_RESET_BENCH) > $(CHECKS)/ring_reset/build.log 2>&1 \
	  || { grep -m 5 "%Error" $(CHECKS)/ring_reset/build.log; exit 1; }
	$(CHECKS)/ring_reset/obj/bench +verilator+seed+1 > $(CHECKS)/ring_reset/run.log 2>&1 || true
	@grep -E "^(NOTE [a-z_]+: [0-9]+ misses|BENCH FAIL)" $(CHECKS)/ring_reset/run.log | head -8
	@if grep -q "^BENCH PASS" $(CHECKS)/ring_reset/run.log && ! grep -q -E "BENCH FAIL|%Error" $(CHECKS)/ring_reset/run.log; \
	then echo "ring-reset: pass"; else echo "ring-reset: FAIL"; exit 1; fi

slvt-share: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_DB) SLVT_LIMIT=$(SLVT_LIMIT) openroad -no_init -threads 1 -exit flow/slvt_share.tcl > $(CHECKS)/slvt_share.log 2>&1 \
	  || { grep -E "Error|slvt|cells" $(CHECKS)/slvt_share.log; exit 1; }
	@grep -E "^(standard cells|slvt)" $(CHECKS)/slvt_share.log

include tb/verify.mk
include flow/handoff.mk

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails, so that one landing shows every failure; the last line counts them.
# The function step (bench, coverage, mutants) runs beside the flow steps, with the cores split between them.
CI_STEPS = place check-floorplan scan-shift slvt-share xcheck bench-probes mutant-proof early
CI_FUNCTION_THREADS = 6
CI_FLOW_THREADS = 8

ci:
	@mkdir -p build; \
	( $(MAKE) --no-print-directory function THREADS=$(CI_FUNCTION_THREADS) > build/ci_function.log 2>&1; echo $$? > build/ci_function.status ) & \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(CI_FLOW_THREADS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	wait; \
	echo "== function"; cat build/ci_function.log; \
	if [ "$$(cat build/ci_function.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== function failed"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# The whole flow to GDS, the own checks on the final database, and the sign-off command in full, both modes and
# every corner. Each step runs even when an earlier one fails; the command lists its misses against
# signoff/pending, and the last line counts the steps.
FINAL = $(RESULTS)/final.odb
SIGNOFF_STEPS = gds handoff clocks check-floorplan final-check-floorplan final-scan-shift final-slvt-share xcheck bench-probes mutant-proof \
  signoff-run power-groups model-accuracy ring-closure pin-match

.PHONY: signoff final-check-floorplan final-scan-shift final-slvt-share signoff-run

final-scan-shift: $(FINAL)
	$(MAKE) --no-print-directory scan-shift CHECK_DB=$(FINAL)

final-slvt-share: $(FINAL)
	$(MAKE) --no-print-directory slvt-share CHECK_DB=$(FINAL)

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-run: $(RESULTS)/final.gds
	signoff run signoff/cac.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The sign-off power by group: standard cells, and the SRAMs by their Liberty tables and by the estimates
.PHONY: power-groups
power-groups:
	python3 flow/power_groups.py build/signoff/cac

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
