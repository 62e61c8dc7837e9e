# THREAD COUNTS
# Release 1.1 is built at these counts. Placement, the tree and routing
# depend on them, so a build at other counts gives another layout. The
# detailed router takes its own count (ROUTE_THREADS in flow/flow.mk),
# which sets its peak memory.
THREADS ?= 8
BUILD := build/grunion_vru
CONFIG := signoff/grunion_vru.toml
export TMPDIR := /tmp

.PHONY: test ci function early floorplan-check xcheck reset-crossings formal model synth power-share scan-shift ir-maps hold-buffers signoff release clean

# CI
# The function checks run beside synthesis and placement, each with threads
# of its own, and the output of each target is kept together.
FUNCTION_THREADS ?= $(THREADS)

test:
	$(MAKE) -j 4 --output-sync=target ci

ci: function place early floorplan-check xcheck reset-crossings formal

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_THREADS) --out build/signoff/function

early: place
	signoff run $(CONFIG) --early $(BUILD)/3_place.odb -j $(THREADS) --out build/signoff/early

floorplan-check: place
	scripts/check_floorplan $(BUILD)/3_place.odb $(BUILD)/reports/scan_chains.txt

xcheck:
	scripts/xcheck

# Reset pins and asynchronously reset flops reach each clock only through
# synchronizers. The reset block of 128e966, whose bridge flops are cleared
# by the far domain's pin and feed logic directly, must fail the same check.
RESET_CASE := tests/cases/reset_bridge_asynchronous
RESET_CASE_OUT := build/reset_crossings_case

reset-crossings:
	scripts/reset_crossings
	@mkdir -p $(RESET_CASE_OUT); rm -f $(RESET_CASE_OUT)/result.log; \
	copy=$$(mktemp -d) || exit 1; \
	cp rtl/*.sv $$copy && cp $(RESET_CASE)/*.sv $$copy && \
	scripts/reset_crossings --rtl $$copy --out $(RESET_CASE_OUT) > $(RESET_CASE_OUT)/result.log; \
	status=$$?; \
	rm -rf $$copy; \
	grep -s -e '^resets\.' -e '^reset_crossings:' -e '^RESET CROSSINGS' $(RESET_CASE_OUT)/result.log; \
	if [ $$status -eq 0 ] || ! grep -q '^RESET CROSSINGS FAIL$$' $(RESET_CASE_OUT)/result.log \
	        || ! grep -q '^resets\.hrst_gclk_reset_sync\[1\] (gclk) is set or reset at once by hrst_n' $(RESET_CASE_OUT)/result.log \
	        || ! grep -q '^resets\.grst_hclk_reset_sync\[1\] (hclk) is set or reset at once by grst_n' $(RESET_CASE_OUT)/result.log; then \
	    echo "reset-crossings: $(RESET_CASE) did not fail on its reset bridge (output in $(RESET_CASE_OUT)/result.log)"; \
	    exit 1; \
	fi; \
	echo "reset-crossings: $(RESET_CASE) fails on its reset bridge, as it must ($$(grep -c ' (gclk) \| (hclk) ' $(RESET_CASE_OUT)/result.log) violations)"

# Reorder buffer queue indices, proved in range
formal:
	tests/formal/run

# BENCH AT BATCH 8
# The bench may not set the design's parameters, so a copy of its top with
# BATCH 8 on dut is built here, and VRU_BATCH sets the reference model to
# match. Not part of CI.
BATCH8_DIR ?= build/bench-batch8
BATCH8_RUNS := "+test=latency +seed=1" "+test=formats +seed=1" "+test=greset_completion +seed=1"
BENCH_JOBS ?= 4

.PHONY: bench-batch8
bench-batch8:
	mkdir -p $(BATCH8_DIR)
	sed 's/^\( *\)grunion_vru dut (/\1grunion_vru #(.BATCH(8)) dut (/' tb/grunion_vru_tb.sv > $(BATCH8_DIR)/grunion_vru_tb.sv
	grep -q 'grunion_vru #(.BATCH(8)) dut' $(BATCH8_DIR)/grunion_vru_tb.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(BENCH_JOBS) --Mdir $(BATCH8_DIR)/obj --top-module grunion_vru_tb -o bench \
	    -DVRU_BATCH=8 $(sort $(wildcard rtl/*.sv)) sim/macros/*.sv tests/formal/ICGx4DC_ASAP7_75t_R.sv \
	    tb/vru_reference.sv tb/vru_stimulus.sv tb/vru_testbench.sv $(BATCH8_DIR)/grunion_vru_tb.sv \
	    > $(BATCH8_DIR)/build.log
	status=0; \
	for run in $(BATCH8_RUNS); do \
	    log=$(BATCH8_DIR)/run.$$(echo $$run | tr -d '+' | tr ' ' ',').log; \
	    $(BATCH8_DIR)/obj/bench $$run +period_ns=0.889 > $$log 2>&1; \
	    echo "$$run:"; grep -E '^(FIGURE|MISMATCH|BENCH)' $$log; \
	    grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log || status=1; \
	done; \
	exit $$status

# POWER-UP SWEEP
# The three power-up cases of the bench, each from POWERUP_SEEDS start
# states at BATCH 16 and 8. Verilator gives every variable a random value at
# run time with +verilator+rand+reset+2, and each run passes the same seed to
# that draw and to the bench, which takes its reset times from it.
# POWERUP_RTL takes another copy of the RTL. Not part of CI.
POWERUP_DIR ?= build/bench-powerup
POWERUP_RTL ?= rtl
POWERUP_SEEDS ?= 64

.PHONY: bench-powerup
bench-powerup:
	mkdir -p $(POWERUP_DIR)/16 $(POWERUP_DIR)/8
	cp tb/grunion_vru_tb.sv $(POWERUP_DIR)/16/grunion_vru_tb.sv
	sed 's/^\( *\)grunion_vru dut (/\1grunion_vru #(.BATCH(8)) dut (/' tb/grunion_vru_tb.sv > $(POWERUP_DIR)/8/grunion_vru_tb.sv
	grep -q 'grunion_vru #(.BATCH(8)) dut' $(POWERUP_DIR)/8/grunion_vru_tb.sv
	for batch in 16 8; do \
	    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	        -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(BENCH_JOBS) --Mdir $(POWERUP_DIR)/$$batch/obj --top-module grunion_vru_tb \
	        -o bench -DVRU_BATCH=$$batch $(sort $(wildcard $(POWERUP_RTL)/*.sv)) sim/macros/*.sv \
	        tests/formal/ICGx4DC_ASAP7_75t_R.sv tb/vru_reference.sv tb/vru_stimulus.sv tb/vru_testbench.sv \
	        $(POWERUP_DIR)/$$batch/grunion_vru_tb.sv > $(POWERUP_DIR)/$$batch/build.log || exit 1; \
	done
	runs=0; failed=0; \
	for batch in 16 8; do \
	    for case in 1 2 3; do \
	        for seed in $$(seq 1 $(POWERUP_SEEDS)); do \
	            log=$(POWERUP_DIR)/$$batch/run.powerup$$case.seed$$seed.log; \
	            $(POWERUP_DIR)/$$batch/obj/bench +test=powerup +seed=$$seed +powerup=$$case \
	                +verilator+rand+reset+2 +verilator+seed+$$seed +period_ns=0.889 > $$log 2>&1; \
	            status=$$?; \
	            runs=$$((runs + 1)); \
	            if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q -e '^BENCH FAIL' -e '%Error' $$log; then \
	                failed=$$((failed + 1)); \
	                echo "BATCH $$batch, power-up $$case, seed $$seed: $$(grep -m 1 -e '^MISMATCH' -e '%Error' -e '^BENCH FAIL' $$log)"; \
	            fi; \
	        done; \
	    done; \
	done; \
	echo "bench-powerup: $$failed of $$runs runs failed"; \
	[ $$failed -eq 0 ]

# SYNTHESIS
RTL_FILES := $(sort $(wildcard rtl/*.sv))
BATCH ?= 16
LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY := $(foreach group,AO OA SIMPLE INVBUF,$(wildcard $(LIBERTY)/asap7sc7p5t_$(group)_LVT_SS_*.lib.gz $(LIBERTY)/asap7sc7p5t_$(group)_SLVT_SS_*.lib.gz)) \
	$(wildcard $(LIBERTY)/asap7sc7p5t_SEQ_LVT_SS_*.lib $(LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_*.lib) \
	$(foreach macro,64x256 128x64 256x32,$(LIBERTY)/fakeram7_$(macro).lib)

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.hash: FORCE
	mkdir -p $(BUILD)
	scripts/stage_hash $@ flow/synth.tcl $(RTL_FILES) $(SYNTH_LIBERTY) batch=$(BATCH) 'yosys=$(shell yosys -V | tr -d " ()")'

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	TMPDIR=/tmp YOSYS_MAX_THREADS=$(THREADS) BATCH=$(BATCH) OUT_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" \
	    yosys -q -l $(BUILD)/1_synth.log -c flow/synth.tcl
	scripts/vt_share $@

# POWER BUDGETS
NETLIST ?= $(BUILD)/6_final.v
SPEF ?= $(BUILD)/6_final.spef

power-share:
	scripts/power_share $(NETLIST) $(SPEF) --threads $(THREADS) --out $(BUILD)/power

# Idle and quarter-load reports in $(BUILD)/power/reports. They are written
# even when a budget fails, and the target then fails.
.PHONY: power-reports
power-reports:
	status=0; \
	scripts/power_share $(NETLIST) $(SPEF) --threads $(THREADS) --out $(BUILD)/power || status=1; \
	scripts/power/reports.py $(BUILD)/power || status=1; \
	exit $$status

# SCAN SHIFT
scan-shift:
	scripts/scan_shift $(NETLIST) $(BUILD)/reports/scan_chains_final.txt --threads $(THREADS) --out build/scan-shift/run

# HOLD BUFFERS BY ENDPOINT CLASS
hold-buffers:
	for stage in 4_cts 5_1_global 6_final; do \
		scripts/hold_buffers --strict --units --output $(BUILD)/reports/hold_buffers_$$stage.txt $(BUILD)/$$stage.odb || exit 1; \
	done

# PROTOCOL MODELS
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model all THREADS=$(THREADS)

# IR MAPS
# Drawn from the drop files of the last whole sign-off run.
SIGNOFF_OUT := build/signoff/grunion_vru

ir-maps:
	scripts/ir_maps $(SIGNOFF_OUT) $(BUILD)/ir_maps --bumps signoff/grunion_vru.bumps.toml

# SIGN-OFF
# The command and every own script run even when an earlier one fails, and
# the target fails if any of them did.
SIGNOFF_FLAGS ?=

signoff: finish
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) --record $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in ir-maps power-reports scan-shift; do $(MAKE) $$check || status=1; done; \
	scripts/vt_share $(BUILD)/6_final.odb || status=1; \
	scripts/clock_report $(BUILD)/6_final.odb $(BUILD)/reports/clock_report_final.txt || status=1; \
	scripts/clock_gates $(BUILD)/3_place.odb $(BUILD)/6_final.odb || status=1; \
	scripts/clock_tree_picture $(BUILD)/6_final.odb $(BUILD)/reports/clock_tree.png || status=1; \
	$(MAKE) hold-buffers || status=1; \
	exit $$status

# RELEASE
# The whole sign-off run under the release bars, where nothing may be
# open, with the project's own scripts after it as in make signoff.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

clean:
	rm -rf $(BUILD) build/signoff

FORCE:

include flow/flow.mk

# HAND-OFF VIEWS
# Built from the final database that make finish leaves in BUILD, and never
# committed. The check reads every view back and compares its figures with
# the last whole sign-off run, which must have run on the same database.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff handoff-check

handoff:
	scripts/handoff $(BUILD) $(HANDOFF) --threads $(THREADS)

handoff-check:
	scripts/handoff_check $(HANDOFF) --build $(BUILD) --signoff $(SIGNOFF_OUT) --threads $(THREADS)
