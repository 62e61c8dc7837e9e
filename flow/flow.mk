# PHYSICAL FLOW STAGES
# A stage runs again only when the hash of its inputs changes: each stamp is
# rewritten by scripts/stage_hash only when the content of a script, the SDC,
# the upstream netlist or database, or a setting differs from the last run.
OPENROAD ?= openroad
THREADS ?= 8
FLOW_BUILD ?= $(BUILD)
SYNTH_NETLIST ?= $(FLOW_BUILD)/1_synth.v
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
CORNERS ?= ss
DR_END_ITER ?= 64
ROUTE_THREADS ?= 10
SHELL := /bin/bash

flow_env = DR_END_ITER=$(DR_END_ITER) ROUTE_THREADS=$(ROUTE_THREADS) BUILD_DIR=$(FLOW_BUILD) SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	CORNERS="$(CORNERS)" THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen
openroad_version = $(shell $(OPENROAD) -version 2>/dev/null | tr -d ' ')
# The stage script runs from a copy in the log folder, since openroad reads
# its command file as it goes and an edit during a run would corrupt it.
run_stage = set -o pipefail; mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports; \
	cp flow/$(1).tcl $(FLOW_BUILD)/logs/$(2).tcl; \
	$(3) $(flow_env) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(FLOW_BUILD)/logs/$(2).tcl \
	2>&1 | tee $(FLOW_BUILD)/logs/$(2).log

stage_settings = 'openroad=$(openroad_version)' 'platform=$(FLOW_HOME)/platforms/asap7' 'corners=$(CORNERS)'
floorplan_inputs = flow/setup.tcl flow/scan.tcl flow/floorplan.tcl flow/pdn.tcl $(SYNTH_NETLIST) $(stage_settings)
place_inputs = flow/setup.tcl flow/scan.tcl flow/place.tcl $(FUNC_SDC) $(FLOW_BUILD)/2_floorplan.odb $(stage_settings)
cts_inputs = flow/setup.tcl flow/cts.tcl $(FUNC_SDC) $(FLOW_BUILD)/3_place.odb $(stage_settings)
global_inputs = flow/setup.tcl flow/shift_hold.tcl flow/global_route.tcl scripts/clock_gate_liberty $(FUNC_SDC) $(SHIFT_SDC) \
	$(FLOW_BUILD)/4_cts.odb $(stage_settings)
route_inputs = flow/setup.tcl flow/route.tcl flow/port_reference.tcl $(FUNC_SDC) $(FLOW_BUILD)/5_1_global.odb $(stage_settings) \
	'dr_end_iter=$(DR_END_ITER)' 'route_threads=$(ROUTE_THREADS)'
rework_inputs = flow/setup.tcl flow/rework.tcl flow/port_registers.tcl flow/port_reference.tcl $(FUNC_SDC) $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route.spef \
	$(stage_settings)
rework_route_inputs = flow/setup.tcl flow/eco_route.tcl flow/port_reference.tcl $(FUNC_SDC) $(FLOW_BUILD)/5_rework_edited.odb $(stage_settings) \
	'dr_end_iter=$(DR_END_ITER)' 'route_threads=$(ROUTE_THREADS)'
eco_inputs = flow/setup.tcl flow/eco.tcl flow/port_registers.tcl flow/eco_route.tcl flow/port_reference.tcl scripts/clock_gate_liberty $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_BUILD)/5_rework.odb $(FLOW_BUILD)/5_rework.spef $(stage_settings) 'dr_end_iter=$(DR_END_ITER)' 'route_threads=$(ROUTE_THREADS)'
finish_inputs = flow/setup.tcl flow/finish.tcl flow/port_reference.tcl scripts/stream_gds.py $(FUNC_SDC) $(FLOW_BUILD)/5_eco.odb $(stage_settings)

.PHONY: floorplan place cts global-route route rework eco finish bumps flow-stamps

floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
global-route: $(FLOW_BUILD)/5_1_global.odb
route: $(FLOW_BUILD)/5_route.odb
rework: $(FLOW_BUILD)/5_rework.odb
eco: $(FLOW_BUILD)/5_eco.odb
finish: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/2_floorplan.hash: flow-stamps $(SYNTH_NETLIST)
	scripts/stage_hash $@ $(floorplan_inputs)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.hash
	$(call run_stage,floorplan,2_floorplan)

$(FLOW_BUILD)/3_place.hash: flow-stamps $(FLOW_BUILD)/2_floorplan.odb
	scripts/stage_hash $@ $(place_inputs)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.hash
	$(call run_stage,place,3_place)
	@if [ -x scripts/vt_share ]; then \
		scripts/vt_share $@ > $(FLOW_BUILD)/reports/vt_share.txt 2>&1; \
		status=$$?; cat $(FLOW_BUILD)/reports/vt_share.txt; \
		[ $$status -eq 0 ] || echo "place: scripts/vt_share failed (exit $$status)"; \
	fi

$(FLOW_BUILD)/4_cts.hash: flow-stamps $(FLOW_BUILD)/3_place.odb
	scripts/stage_hash $@ $(cts_inputs)

# The clock report's limits are judged in make signoff on the final
# layout, so here its problems are printed and the build goes on. A
# register that lost or changed its clock gates stops the build.
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.hash
	$(call run_stage,cts,4_cts)
	scripts/clock_report $@ $(FLOW_BUILD)/reports/clock_report.txt || echo "cts: the clock report above lists problems"
	scripts/clock_gates $(FLOW_BUILD)/3_place.odb $@ || { rm -f $@; exit 1; }

$(FLOW_BUILD)/5_1_global.hash: flow-stamps $(FLOW_BUILD)/4_cts.odb
	scripts/stage_hash $@ $(global_inputs)

# Hold in shift is repaired in a session of its own under the shift
# constraints, with clock gate views that keep their clock arc in shift,
# and the session then hands its database to the global route.
$(FLOW_BUILD)/5_1_global.odb: $(FLOW_BUILD)/5_1_global.hash
	scripts/clock_gate_liberty $(FLOW_BUILD)/liberty --corners SS,FF
	$(call run_stage,shift_hold,4_2_shift_hold)
	$(call run_stage,global_route,5_1_global)

$(FLOW_BUILD)/5_route.hash: flow-stamps $(FLOW_BUILD)/5_1_global.odb
	scripts/stage_hash $@ $(route_inputs)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_route.hash
	$(call run_stage,route,5_route)

$(FLOW_BUILD)/5_route.spef: $(FLOW_BUILD)/5_route.odb

$(FLOW_BUILD)/5_rework_edited.hash: flow-stamps $(FLOW_BUILD)/5_route.odb
	scripts/stage_hash $@ $(rework_inputs)

# The edits that need new wires, and the route, each in a session of its
# own; the route session routes the whole design again from its guides and
# writes the database and its extraction.
$(FLOW_BUILD)/5_rework_edited.odb: $(FLOW_BUILD)/5_rework_edited.hash
	$(call run_stage,rework,5_rework_edit)

$(FLOW_BUILD)/5_rework.hash: flow-stamps $(FLOW_BUILD)/5_rework_edited.odb
	scripts/stage_hash $@ $(rework_route_inputs)

$(FLOW_BUILD)/5_rework.odb: $(FLOW_BUILD)/5_rework.hash
	$(call run_stage,eco_route,5_rework,ECO_ROUTE_INPUT=5_rework_edited ECO_ROUTE_OUTPUT=5_rework ECO_ROUTE_WHOLE=1)

$(FLOW_BUILD)/5_rework.spef: $(FLOW_BUILD)/5_rework.odb

$(FLOW_BUILD)/5_eco.hash: flow-stamps $(FLOW_BUILD)/5_rework.odb
	scripts/stage_hash $@ $(eco_inputs)

# The repair and the route of the ECO run in sessions of their own, so
# that the router does not share the memory with the parasitics.
$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_eco.hash
	$(call run_stage,eco,5_eco_repair)
	$(call run_stage,eco_route,5_eco)

$(FLOW_BUILD)/6_final.hash: flow-stamps $(FLOW_BUILD)/5_eco.odb
	scripts/stage_hash $@ $(finish_inputs)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.hash
	$(call run_stage,finish,6_final)

# Bump feed points for the sign-off IR analysis, from the floorplan's M9
# straps. The output is committed beside the sign-off configuration.
BUMPS_TOML ?= signoff/grunion_vru.bumps.toml
bumps: $(FLOW_BUILD)/2_floorplan.odb
	scripts/bumps $< $(BUMPS_TOML)

flow-stamps:
