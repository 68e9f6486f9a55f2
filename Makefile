# Marjoram-TBN build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout
THREADS := 6

BUILD := build/flow
PLATFORM_DIR := build/platform/asap7_m7
ORFS_WORK := $(BUILD)/orfs
FINAL := $(BUILD)/final
# Parasitics of the final wires, extracted by the last routing stage (fill adds no wire)
FINAL_SPEF := $(BUILD)/route_shift.spef
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/tbn/base
TBN_VERILOG ?= $(sort $(wildcard rtl/*.sv))
SDC := constraints/tbn_func.sdc constraints/tbn_shift.sdc constraints/tbn_common.sdc
FLOW_TCL := flow/common.tcl flow/settings.tcl

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS, so the list is given here.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(ORFS_WORK)) \
	PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(abspath $(TBN_VERILOG))" \
	DONT_USE_CELLS="$(DONT_USE)" \
	OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	YOSYS_EXE=$(shell command -v yosys)

RUN := $(OPENROAD) -no_init -threads $(THREADS) -exit
# Detailed routing takes the most time and scales with threads, so it gets twelve
THREADS_detail_route := 12
# The ECO holds three corners' parasitics beside the router. The repair stage that did so up to
# run 19 peaked at 28.8 GB with eight threads (run 16), so twelve fit in 48 GB with nothing else running.
THREADS_eco := 12
# The threshold swaps hold the same three corners' parasitics, without the router
THREADS_route_swap := 8
THREADS_route_shift := 8
stage_run = $(OPENROAD) -no_init -threads $(or $(THREADS_$(1)),$(THREADS)) -exit

# Run one stage script, keep its log, and show its own report lines
define stage
	@mkdir -p $(BUILD)/logs
	@echo "stage $(1): $(call stage_run,$(1)) flow/$(1).tcl"
	@$(call stage_run,$(1)) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -25 $(BUILD)/logs/$(1).log; exit 1; }
	@grep -E "^tbn:|^worst slack|^tns|^Design area|ERROR" $(BUILD)/logs/$(1).log || true
endef

# Run one check on a database and keep its log
define check
	@mkdir -p $(BUILD)/logs
	@$(4) TBN_CHECK_DB=$(2) $(RUN) scripts/$(1).tcl > $(BUILD)/logs/$(1)$(3).log 2>&1; status=$$?; \
	grep -E "^$(1):" $(BUILD)/logs/$(1)$(3).log || tail -5 $(BUILD)/logs/$(1)$(3).log; \
	exit $$status
endef

.PHONY: all platform synth floorplan placed routed eco route_swap route_shift final gds handoff layout-checks check-floorplan grid-track-share \
	ir-estimate worst-paths cell-count ci-flow picture picture-routed picture-readme clean-flow FORCE

all: final layout-checks

# A stage reruns when the content of its scripts changes, not their dates. Each stamp is
# rewritten only when the checksums of the files behind it differ from the last run.
STAMPS := $(BUILD)/stamps
define stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef
FORCE:

# Seven-layer platform, then the clock gate arcs that the flow's timer needs
platform: $(PLATFORM_DIR)/CLOCK_GATE_ARCS
$(eval $(call stamp,platform,scripts/reduce_platform.py scripts/clock_gate_arcs.py))

$(PLATFORM_DIR)/GENERATED: $(STAMPS)/platform.sum
	$(PYTHON) scripts/reduce_platform.py --target $(PLATFORM_DIR)

$(PLATFORM_DIR)/CLOCK_GATE_ARCS: $(PLATFORM_DIR)/GENERATED
	$(PYTHON) scripts/clock_gate_arcs.py --platform $(PLATFORM_DIR)

# Synthesis
synth: $(BUILD)/synth.odb
$(eval $(call stamp,synth,flow/config.mk flow/synth_registers.tcl $(TBN_VERILOG) $(SDC),$(DONT_USE) $(THREADS)))

$(BUILD)/synth.odb: $(PLATFORM_DIR)/CLOCK_GATE_ARCS $(STAMPS)/synth.sum
	@mkdir -p $(BUILD)/logs
	@echo "synth: ORFS synthesis of $(words $(TBN_VERILOG)) files, log in $(BUILD)/logs/synth.log"
	@$(ORFS) clean_synth > $(BUILD)/logs/synth.log 2>&1
	@$(ORFS) synth >> $(BUILD)/logs/synth.log 2>&1 || { grep -hE "ERROR|error:" $(BUILD)/logs/synth.log \
		$(ORFS_WORK)/logs/asap7/tbn/base/1_*.log | head; exit 1; }
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	mkdir -p $(BUILD)/synth && cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/tbn/base/synth_stat.txt $(BUILD)/synth_stat.txt
	@grep -E "Chip area for top module" $(BUILD)/synth_stat.txt

# Own stages, each reading the database of the one before
floorplan: $(BUILD)/pdn.odb
placed: $(BUILD)/placed.odb
routed: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
route_swap: $(BUILD)/route_swap.odb
route_shift: $(BUILD)/route_shift.odb
final: $(FINAL)/tbn_final.odb
gds: $(FINAL)/tbn_final.gds

STAGES := floorplan:synth scan_swap:floorplan tapcell:scan_swap pdn:tapcell global_place:pdn \
	scan_stitch:global_place repair:scan_stitch detail_place:repair cts:detail_place cts_repair:cts \
	global_route:cts_repair detail_route:global_route eco:detail_route route_swap:eco \
	route_shift:route_swap
# Stage script, its input database and its output database
OUTPUT_detail_place := placed
OUTPUT_cts_repair := clock
OUTPUT_global_route := grt
OUTPUT_detail_route := route
stage_output = $(or $(OUTPUT_$(1)),$(1))
# Scripts that a stage sources besides the shared ones
SOURCES_cts := flow/clock_balance.tcl flow/clock_leaf_split.tcl flow/clock_gate_copy.tcl
SOURCES_eco := flow/clock_leaf_split.tcl flow/route_common.tcl
SOURCES_route_swap := flow/clock_leaf_split.tcl flow/route_common.tcl flow/swap_common.tcl
SOURCES_route_shift := flow/swap_common.tcl
define stage_rule
$(eval $(call stamp,$(1),flow/$(1).tcl $(SOURCES_$(1)) $(FLOW_TCL) $(SDC)))
$(BUILD)/$(call stage_output,$(1)).odb: $(BUILD)/$(call stage_output,$(2)).odb $(STAMPS)/$(1).sum
	$$(call stage,$(1))
endef
$(foreach pair,$(STAGES),$(eval $(call stage_rule,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# Fill and the final database, DEF and netlist
$(eval $(call stamp,finish,flow/finish.tcl $(FLOW_TCL)))
$(FINAL)/tbn_final.odb: $(BUILD)/route_shift.odb $(STAMPS)/finish.sum
	$(call stage,finish)

# GDS, streamed with the seven-layer platform's layer map
GDS_LEFS := $(addprefix $(abspath $(PLATFORM_DIR))/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef)
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(FINAL)/tbn_final.gds: $(FINAL)/tbn_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(FINAL)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FINAL)
	cd $(FINAL) && GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=tbn_top -rd in_def=tbn_final.def \
		-rd in_files="$(abspath $(GDS_CELLS))" -rd seal_file="" -rd out_file=tbn_final.gds \
		-rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > ../logs/gds.log 2>&1 \
		|| { tail -20 ../logs/gds.log; exit 1; }
	@grep -E "ERROR|Writing" $(BUILD)/logs/gds.log | head

# Hand-off views, each mode and corner in an OpenROAD session of its own
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
THREADS_handoff := 4
HANDOFF_LAYOUT := $(addprefix $(HANDOFF)/,tbn_top.lef tbn_top.v tbn_top_pg.v $(HANDOFF_CORNERS:%=tbn_top_%.spef))
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/tbn_top_$(mode)_%.lib))
HANDOFF_VIEWS := $(HANDOFF)/tbn_top.gds $(HANDOFF_LAYOUT) $(HANDOFF_MODES:%=$(HANDOFF)/tbn_top_%.sdc) $(HANDOFF_MODELS) \
	$(HANDOFF)/reduce_platform.py $(HANDOFF)/clock_gate_arcs.py

handoff: $(HANDOFF_VIEWS) $(HANDOFF_MODES:%=$(HANDOFF_WORK)/compare_%.log)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"
	@ls -l $(HANDOFF)

# Run one hand-off script with the given settings and keep its log
define handoff_session
	@mkdir -p $(BUILD)/logs $(HANDOFF) $(HANDOFF_WORK)
	@echo "handoff: $(1) $(3)"
	@$(3) $(call stage_run,handoff) flow/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/logs/$(2).log; exit 1; }
	@grep -E "^tbn:" $(BUILD)/logs/$(2).log
endef

$(HANDOFF)/tbn_top.gds: $(FINAL)/tbn_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/reduce_platform.py: scripts/reduce_platform.py
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/clock_gate_arcs.py: scripts/clock_gate_arcs.py
	@mkdir -p $(HANDOFF)
	cp $< $@

# Parasitics, abstract and netlists, which need no corner
$(HANDOFF_LAYOUT) &: $(FINAL)/tbn_final.odb flow/handoff.tcl flow/common.tcl
	$(call handoff_session,handoff,handoff)

# Clock arrivals, constraints and timing models. The constraints need the arrivals of every
# corner, and each model is written from its mode's constraints.
define handoff_mode
$(HANDOFF)/tbn_top_$(1).sdc: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/arrival_$(1)_%.txt) flow/handoff_sdc.tcl
	$$(call handoff_session,handoff_sdc,handoff_sdc_$(1),TBN_MODE=$(1))
$(HANDOFF_WORK)/compare_$(1).log: $(HANDOFF)/tbn_top_$(1).sdc $(HANDOFF)/tbn_top.v $(HANDOFF)/tbn_top_slow.spef \
		scripts/handoff_sdc_compare.sh scripts/handoff_sdc_slack.tcl
	@THREADS=$(THREADS_handoff) bash scripts/handoff_sdc_compare.sh $(1) slow > $$@.new 2>&1 || { cat $$@.new; exit 1; }
	@grep -v ": timing " $$@.new
	@mv $$@.new $$@
endef
define handoff_corner
$(HANDOFF_WORK)/arrival_$(1)_$(2).txt: $(HANDOFF)/tbn_top_$(2).spef constraints/tbn_$(1).sdc constraints/tbn_common.sdc \
		flow/handoff_arrival.tcl
	$$(call handoff_session,handoff_arrival,handoff_arrival_$(1)_$(2),TBN_MODE=$(1) TBN_CORNER=$(2))
$(HANDOFF)/tbn_top_$(1)_$(2).lib: $(HANDOFF)/tbn_top_$(1).sdc $(HANDOFF)/tbn_top_$(2).spef flow/handoff_model.tcl
	$$(call handoff_session,handoff_model,handoff_model_$(1)_$(2),TBN_MODE=$(1) TBN_CORNER=$(2))
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(mode),$(corner)))))

# Project checks on the placed database
layout-checks: check-floorplan grid-track-share ir-estimate

check-floorplan: $(BUILD)/placed.odb
	$(call check,check_floorplan,$<)
grid-track-share: $(BUILD)/placed.odb
	$(call check,grid_track_share,$<)
ir-estimate: $(BUILD)/placed.odb
	$(call check,ir_power,$<)
	$(call check,ir_estimate,$<)

# Worst setup paths at placement, for the RTL
worst-paths: $(BUILD)/placed.odb
	$(call check,worst_paths,$<)

# Synthesized cells by unit
cell-count: $(BUILD)/synth.odb
	$(call check,cell_count,$<,,TBN_DB=$<)

# CI: synthesis through global placement, then the constraint, macro and supply checks
ci-flow: $(BUILD)/scan_stitch.odb
	$(call check,check_floorplan,$<,_global,TBN_UNLEGALIZED=1)
	@mkdir -p $(BUILD)/logs
	@for mode in func shift; do \
		TBN_CHECK_DB=$< TBN_MODE=$$mode $(RUN) scripts/ci_flow_checks.tcl > $(BUILD)/logs/ci_flow_$$mode.log 2>&1; status=$$?; \
		grep -E "^ci_flow_checks:" $(BUILD)/logs/ci_flow_$$mode.log || tail -5 $(BUILD)/logs/ci_flow_$$mode.log; \
		if [ $$status -ne 0 ]; then exit 1; fi; \
	done

# Layout picture of the placed database
picture: $(BUILD)/placed.odb
	@echo 'read_db $<' > $(BUILD)/write_def.tcl
	@echo 'write_def $(BUILD)/placed.def' >> $(BUILD)/write_def.tcl
	$(RUN) $(BUILD)/write_def.tcl > $(BUILD)/logs/write_def.log 2>&1
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def=$(BUILD)/placed.def -rd out=runs/placed.png -rd width=900 \
		-rd lefs="$(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
		asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef)"

# Layout picture of the final, routed database
picture-routed: $(FINAL)/tbn_final.odb
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def=$(FINAL)/tbn_final.def -rd out=runs/routed.png -rd width=1200 \
		-rd routed=1 -rd lefs="$(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
		asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef)"

# README picture of the final database: macros, units, pin groups and a legend
picture-readme: $(FINAL)/tbn_final.odb
	$(KLAYOUT) -zz -r scripts/readme_picture.py -rd def=$(FINAL)/tbn_final.def -rd out=runs/layout.png -rd width=900 \
		-rd lefs="$(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
		asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef)"

clean-flow:
	rm -rf $(BUILD) $(PLATFORM_DIR)

include verify.mk
