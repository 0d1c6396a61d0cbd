PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_DIR)/flow/common.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
MAKEFLAGS += --no-builtin-rules

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
OPENROAD ?= openroad
ENGINE := $(BUILD_DIR)/mvc_engine
TOP := $(BUILD_DIR)/mvc_top
SCRATCH := $(BUILD_DIR)/flow_scratch
SCRIPTS := $(PROJECT_DIR)/flow/scripts

# Every stage reruns only when the content of its inputs changes. The key of
# a stage is a hash over its input files and settings, and the file is
# rewritten only when that hash changes, so its date moves with the content.
# File names stay out of the hash, so that a build moved to another checkout
# keeps its keys.
define content_key
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | cut -d ' ' -f 1; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call run_openroad,LEVEL_DIR,SCRIPT,LOG,SDC,MORE_ENVIRONMENT)
define run_openroad
	@mkdir -p $(1)/logs
	cd $(1) && PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  LEVEL_DIR=$(1) SDC_FILE=$(4) $(5) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(SCRIPTS)/$(2) 2>&1 | tee $(1)/logs/$(3).log
endef

ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory NUM_CORES=$(THREADS) \
  ENGINE_SDC=$(ENGINE_SDC) TOP_SDC=$(TOP_SDC)

.PHONY: all synth-engine floorplan-engine place-engine abstract-engine \
  synth-top floorplan-top place-top ci-engine-gpl images clean FORCE congestion-map-top power-sources \
  cts-engine grt-engine route-engine final-engine cts-top grt-top route-top final-top \
  handoff handoff-views checks flat-timing clock-tree signoff

all: place-top

# SRAM VIEWS

$(SRAM_VIEW_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef $(SCRIPTS)/macro_views.py
	@mkdir -p $(@D)
	python3 $(SCRIPTS)/macro_views.py lef $< $@

$(SRAM_VIEW_DIR)/%.lib: $(SRAM_DIR)/lib/%.lib $(SCRIPTS)/macro_views.py
	@mkdir -p $(@D)
	python3 $(SCRIPTS)/macro_views.py lib $< $@

# SYNTHESIS

synth-engine: $(ENGINE)/1_synth.v
synth-top: $(TOP)/1_synth.v

$(ENGINE)/synth.key: FORCE
	$(call content_key,$@,$(ENGINE_RTL) $(ENGINE_SDC) $(PROJECT_DIR)/flow/engine/config.mk $(PROJECT_DIR)/flow/common.mk)

$(TOP)/synth.key: $(SRAM_LIBS) FORCE
	$(call content_key,$@,$(TOP_RTL) $(TOP_SDC) $(SRAM_LIBS) $(PROJECT_DIR)/flow/top/config.mk $(PROJECT_DIR)/flow/common.mk $(SCRIPTS)/synth_arrays.tcl)

# The black-box engines keep their parameters in the top netlist, which the
# OpenROAD reader does not accept, so they are dropped from the copy.
$(BUILD_DIR)/%/1_synth.v: $(BUILD_DIR)/%/synth.key
	$(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(patsubst mvc_%,%,$*)/config.mk \
	  WORK_HOME=$(BUILD_DIR)/$*/orfs do-yosys-canonicalize do-yosys
	perl -0pe 's/\bmvc_engine\s+#\(.*?\)\s*(u_\w+)/mvc_engine $$1/gs' \
	  $(BUILD_DIR)/$*/orfs/results/$(PLATFORM)/$*/base/1_2_yosys.v > $@
	cp $(BUILD_DIR)/$*/orfs/reports/$(PLATFORM)/$*/base/synth_stat.txt $(BUILD_DIR)/$*/1_synth_stat.txt
	python3 $(SCRIPTS)/cell_count.py $(BUILD_DIR)/$*/1_synth_stat.txt | tee $(BUILD_DIR)/$*/1_synth_cells.txt

# ENGINE

LOAD := $(SCRIPTS)/load.tcl
SIZES_INPUTS := $(SCRIPTS)/sizes.tcl $(ENGINE)/1_synth.v $(ENGINE)/1_synth_stat.txt $(TOP)/1_synth_stat.txt $(SRAM_LEFS)
ENGINE_VIEWS := $(ENGINE)/views/mvc_engine.lef $(ENGINE)/views/mvc_engine_slow.lib \
  $(ENGINE)/views/mvc_engine_typical.lib $(ENGINE)/views/mvc_engine_fast.lib

floorplan-engine: $(ENGINE)/2_floorplan.odb
place-engine: $(ENGINE)/4_place_timing.rpt
abstract-engine: $(ENGINE_VIEWS)

$(ENGINE)/floorplan.key: $(ENGINE)/1_synth.v $(TOP)/1_synth.v $(SRAM_LEFS) FORCE
	$(call content_key,$@,$(SIZES_INPUTS) $(LOAD) $(SCRIPTS)/floorplan_engine.tcl $(ENGINE_SDC))
$(ENGINE)/2_floorplan.odb: $(ENGINE)/floorplan.key
	$(call run_openroad,$(ENGINE),floorplan_engine.tcl,2_floorplan,$(ENGINE_SDC))

$(ENGINE)/pdn.key: $(ENGINE)/2_floorplan.odb FORCE
	$(call content_key,$@,$(ENGINE)/2_floorplan.odb $(LOAD) $(SCRIPTS)/pdn_engine.tcl $(ENGINE_SDC))
$(ENGINE)/3_pdn.odb: $(ENGINE)/pdn.key
	$(call run_openroad,$(ENGINE),pdn_engine.tcl,3_pdn,$(ENGINE_SDC))

$(ENGINE)/place.key: $(ENGINE)/3_pdn.odb FORCE
	$(call content_key,$@,$(ENGINE)/3_pdn.odb $(LOAD) $(SCRIPTS)/place.tcl $(ENGINE_SDC))
$(ENGINE)/4_place.odb: $(ENGINE)/place.key
	$(call run_openroad,$(ENGINE),place.tcl,4_place,$(ENGINE_SDC))

# The views come from the routed engine once it exists, and from the placed
# one before that, as in CI. Each corner is written in a session of its own,
# because with several corners loaded every view gets the slow corner's
# clock-to-output.
ENGINE_VIEW_STAGE ?= $(if $(wildcard $(ENGINE)/6_final.odb),6_final,4_place)
ENGINE_VIEW_INPUTS := $(ENGINE)/$(ENGINE_VIEW_STAGE).odb \
  $(if $(filter 6_final,$(ENGINE_VIEW_STAGE)),$(foreach c,slow typical fast,$(ENGINE)/6_final_$(c).spef))

$(ENGINE)/abstract.key: $(ENGINE)/$(ENGINE_VIEW_STAGE).odb FORCE
	$(call content_key,$@,$(ENGINE_VIEW_INPUTS) $(LOAD) $(SCRIPTS)/abstract.tcl $(SCRIPTS)/macro_views.py $(ENGINE_SDC),$(ENGINE_VIEW_STAGE))
$(ENGINE_VIEWS) &: $(ENGINE)/abstract.key
	$(call run_openroad,$(ENGINE),abstract.tcl,5_abstract_slow,$(ENGINE_SDC),CORNERS=slow ABSTRACT_STAGE=$(ENGINE_VIEW_STAGE))
	$(call run_openroad,$(ENGINE),abstract.tcl,5_abstract_typical,$(ENGINE_SDC),CORNERS=typical ABSTRACT_STAGE=$(ENGINE_VIEW_STAGE))
	$(call run_openroad,$(ENGINE),abstract.tcl,5_abstract_fast,$(ENGINE_SDC),CORNERS=fast ABSTRACT_STAGE=$(ENGINE_VIEW_STAGE))

# TOP

floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/4_place_timing.rpt

$(TOP)/floorplan.key: $(TOP)/1_synth.v $(ENGINE)/1_synth.v $(ENGINE_VIEWS) $(SRAM_LEFS) FORCE
	$(call content_key,$@,$(SIZES_INPUTS) $(TOP)/1_synth.v $(ENGINE_VIEWS) $(LOAD) $(SCRIPTS)/floorplan_top.tcl $(TOP_SDC))
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.key
	$(call run_openroad,$(TOP),floorplan_top.tcl,2_floorplan,$(TOP_SDC))

$(TOP)/pdn.key: $(TOP)/2_floorplan.odb FORCE
	$(call content_key,$@,$(TOP)/2_floorplan.odb $(ENGINE_VIEWS) $(LOAD) $(SCRIPTS)/pdn_top.tcl $(TOP_SDC))
$(TOP)/3_pdn.odb: $(TOP)/pdn.key
	$(call run_openroad,$(TOP),pdn_top.tcl,3_pdn,$(TOP_SDC))

$(TOP)/place.key: $(TOP)/3_pdn.odb FORCE
	$(call content_key,$@,$(TOP)/3_pdn.odb $(ENGINE_VIEWS) $(LOAD) $(SCRIPTS)/place.tcl $(TOP_SDC))
$(TOP)/4_place.odb: $(TOP)/place.key
	$(call run_openroad,$(TOP),place.tcl,4_place,$(TOP_SDC))

# CONGESTION MAP
# A short global route of the placed top, drawn over its cells by unit, for
# judging a floorplan at placement.
congestion-map-top: $(TOP)/4_place_congestion.png
$(TOP)/4_place_congestion.png: $(TOP)/4_place.odb $(SCRIPTS)/congestion_map.tcl $(SCRIPTS)/congestion_map.py
	cd $(TOP) && MAP_DB=$< MAP_OUT=$(TOP)/4_place_map \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(SCRIPTS)/congestion_map.tcl 2>&1 | tee $(TOP)/logs/4_place_map.log
	python3 $(SCRIPTS)/congestion_map.py $(TOP)/4_place_map $@

# POWER FEED POINTS
# Sign-off feeds the top at both ends of every met5 strap, as the package
# does, and not along the straps' whole length. The list is committed and
# written again from the power grid with this target when the grid changes.
power-sources: $(TOP)/3_pdn.odb $(SCRIPTS)/power_sources.tcl
	SOURCES_DB=$(TOP)/3_pdn.odb SOURCES_OUT=$(PROJECT_DIR)/signoff/mvc_top.sources.toml \
	  $(OPENROAD) -exit -no_init $(SCRIPTS)/power_sources.tcl

# CLOCK TREE, ROUTING AND FINISH
# The stages below serve both levels. The top's take the engine's views and
# the SRAMs' run-time copies as further inputs. The top is routed only
# against the routed engine's views, so its targets build the engine first
# and then run make again, which then picks those views.

level_sdc = $(if $(filter mvc_top,$(1)),$(TOP_SDC),$(ENGINE_SDC))
level_views = $(if $(filter mvc_top,$(1)),$(ENGINE_VIEWS) $(SRAM_LEFS) $(SRAM_LIBS))

cts-engine: $(ENGINE)/5_cts_timing.rpt
grt-engine: $(ENGINE)/5_grt_timing.rpt
route-engine: $(ENGINE)/6_route.odb
eco-engine: $(ENGINE)/6_eco.odb
final-engine: $(ENGINE)/6_final_timing.rpt $(ENGINE)/6_final.gds

cts-top-target := $(TOP)/5_cts_timing.rpt
grt-top-target := $(TOP)/5_grt_timing.rpt
route-top-target := $(TOP)/6_route.odb
eco-top-target := $(TOP)/6_eco.odb
final-top-target := $(TOP)/6_final_timing.rpt $(TOP)/6_final.gds
.PHONY: eco-engine eco-top
cts-top grt-top route-top eco-top final-top: %-top:
	$(MAKE) final-engine
	$(MAKE) $($*-top-target)

# The top builds its tree with a script of its own, which hangs the SRAMs
# and engines on the register tree by hand.
level_tree = $(if $(filter mvc_top,$(1)),cts_top.tcl,cts.tcl)

$(BUILD_DIR)/%/cts.key: $(BUILD_DIR)/%/4_place.odb FORCE
	$(call content_key,$@,$(BUILD_DIR)/$*/4_place.odb $(call level_views,$*) $(LOAD) $(SCRIPTS)/$(call level_tree,$*) $(SCRIPTS)/cts_repair.tcl $(call level_sdc,$*))
$(BUILD_DIR)/%/5_cts.odb: $(BUILD_DIR)/%/cts.key
	$(call run_openroad,$(BUILD_DIR)/$*,$(call level_tree,$*),5_cts_tree,$(call level_sdc,$*),CORNERS=slow)
	$(call run_openroad,$(BUILD_DIR)/$*,cts_repair.tcl,5_cts,$(call level_sdc,$*))

# The top also routes globally with a script of its own, which repairs on
# placement parasitics and leaves diodes to the detailed route.
level_grt = $(if $(filter mvc_top,$(1)),grt_top.tcl,grt.tcl)

$(BUILD_DIR)/%/grt.key: $(BUILD_DIR)/%/5_cts.odb FORCE
	$(call content_key,$@,$(BUILD_DIR)/$*/5_cts.odb $(call level_views,$*) $(LOAD) $(SCRIPTS)/$(call level_grt,$*) $(SCRIPTS)/grt_$*.tcl $(call level_sdc,$*))
$(BUILD_DIR)/%/5_grt.odb: $(BUILD_DIR)/%/grt.key
	$(call run_openroad,$(BUILD_DIR)/$*,$(call level_grt,$*),5_grt,$(call level_sdc,$*))

$(BUILD_DIR)/%/route.key: $(BUILD_DIR)/%/5_grt.odb FORCE
	$(call content_key,$@,$(BUILD_DIR)/$*/5_grt.odb $(call level_views,$*) $(LOAD) $(SCRIPTS)/route.tcl $(call level_sdc,$*))
$(BUILD_DIR)/%/6_route.odb: $(BUILD_DIR)/%/route.key
	$(call run_openroad,$(BUILD_DIR)/$*,route.tcl,6_route,$(call level_sdc,$*))

# Routed wires can come out far longer than the global route's, so slew and
# capacitance are repaired again on extracted parasitics, and only the nets
# whose pins changed are routed again. The top repairs by sizing, with a
# script of its own.
level_eco = $(if $(filter mvc_top,$(1)),eco_top.tcl,eco.tcl)

$(BUILD_DIR)/%/eco.key: $(BUILD_DIR)/%/6_route.odb FORCE
	$(call content_key,$@,$(BUILD_DIR)/$*/6_route.odb $(call level_views,$*) $(LOAD) $(SCRIPTS)/$(call level_eco,$*) $(SCRIPTS)/grt_$*.tcl $(call level_sdc,$*))
$(BUILD_DIR)/%/6_eco.odb: $(BUILD_DIR)/%/eco.key
	$(call run_openroad,$(BUILD_DIR)/$*,$(call level_eco,$*),6_eco,$(call level_sdc,$*))

$(BUILD_DIR)/%/final.key: $(BUILD_DIR)/%/6_eco.odb FORCE
	$(call content_key,$@,$(BUILD_DIR)/$*/6_eco.odb $(call level_views,$*) $(LOAD) $(SCRIPTS)/final.tcl $(call level_sdc,$*))

# Each level's final files form an explicit group. As a grouped pattern
# rule, GNU make 4.4 ran final.tcl again for the second file of the group
# that a target asked for, once final.key had been checked in the same call.
FINAL_FILES := 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final_slow.spef 6_final_typical.spef 6_final_fast.spef
$(addprefix $(ENGINE)/,$(FINAL_FILES)) &: $(ENGINE)/final.key
	$(call run_openroad,$(ENGINE),final.tcl,6_final,$(ENGINE_SDC))
$(addprefix $(TOP)/,$(FINAL_FILES)) &: $(TOP)/final.key
	$(call run_openroad,$(TOP),final.tcl,6_final,$(TOP_SDC))

# GDS
# KLayout reads the LEF paths in its technology file relative to the DEF's
# folder, so the file is written there. Elsewhere the GDS would lose its
# signal vias with only a warning.
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
level_lefs = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(if $(filter mvc_top,$(1)),$(SRAM_LEFS) $(ENGINE)/views/mvc_engine.lef)
level_gds = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
  $(if $(filter mvc_top,$(1)),$(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) $(ENGINE)/6_final.gds)

$(TOP)/6_final.gds: $(ENGINE)/6_final.gds $(SRAM_LEFS)
$(BUILD_DIR)/%/6_final.gds: $(BUILD_DIR)/%/6_final.def $(FLOW_HOME)/util/def2stream.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/$(PLATFORM).lyt \
	  --output $(BUILD_DIR)/$*/klayout.lyt --reference-dir $(BUILD_DIR)/$* --lef-files $(call level_lefs,$*)
	cd $(BUILD_DIR)/$* && klayout -zz -rd design_name=$* -rd in_def=6_final.def \
	  -rd in_files="$(call level_gds,$*)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=6_final.gds -rd tech_file=klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee logs/6_gds.log

# REPORTS

$(BUILD_DIR)/%/4_place_timing.rpt: $(BUILD_DIR)/%/4_place.odb $(SCRIPTS)/report.tcl
	$(call run_openroad,$(BUILD_DIR)/$*,report.tcl,4_report,$(if $(filter mvc_top,$*),$(TOP_SDC),$(ENGINE_SDC)),STAGE=4_place)

# After placement the stem is LEVEL/STAGE.
$(BUILD_DIR)/%_timing.rpt: $(BUILD_DIR)/%.odb $(SCRIPTS)/report.tcl
	$(call run_openroad,$(BUILD_DIR)/$(*D),report.tcl,$(*F)_report,$(call level_sdc,$(*D)),STAGE=$(*F))

# CI

# The engine's flow through placement, then the checks. The run fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or cell, or a supply pin off the grid. Legality needs the legalized
# database and the scan check needs the stitched chains, so the checks read
# the placed database rather than the global placement alone.
ci-engine-gpl: $(ENGINE)/4_place.odb
	$(call run_openroad,$(ENGINE),ci_checks.tcl,ci_checks,$(ENGINE_SDC))

# PICTURES

images: runs/mvc_engine_place.png runs/mvc_top_place.png runs/mvc_engine_route.png runs/mvc_top_route.png \
  runs/mvc_engine_eco_route.png

runs/mvc_engine_place.png runs/mvc_engine_route.png: IMAGE_SIZE := IMAGE_WIDTH=800 IMAGE_HEIGHT=400
runs/mvc_top_place.png runs/mvc_top_route.png: IMAGE_SIZE := IMAGE_WIDTH=1000 IMAGE_HEIGHT=400
runs/%_place.png: $(BUILD_DIR)/%/4_place.odb $(SCRIPTS)/image.tcl $(SCRIPTS)/image.py
	@mkdir -p runs
	$(call run_openroad,$(BUILD_DIR)/$*,image.tcl,image,$(if $(filter mvc_top,$*),$(TOP_SDC),$(ENGINE_SDC)),IMAGE=$(PROJECT_DIR)/$@ $(IMAGE_SIZE))
runs/%_route.png: $(BUILD_DIR)/%/6_final.odb $(SCRIPTS)/image.tcl $(SCRIPTS)/image.py
	@mkdir -p runs
	$(call run_openroad,$(BUILD_DIR)/$*,image.tcl,image_route,$(call level_sdc,$*),IMAGE=$(PROJECT_DIR)/$@ $(IMAGE_SIZE) STAGE=6_final)

# HAND-OFF VIEWS
# The top must be routed against the routed engine's views, so final-top
# builds both levels and a second make, which then sees every final file,
# makes the copies. Each copy has its own rule and follows its source.
LEVELS := mvc_engine mvc_top
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow typical fast

HANDOFF_GDS := $(foreach level,$(LEVELS),$(HANDOFF)/$(level).gds)
HANDOFF_NETLISTS := $(foreach level,$(LEVELS),$(HANDOFF)/$(level).v)
HANDOFF_SDC := $(foreach level,$(LEVELS),$(HANDOFF)/$(level).sdc)
HANDOFF_FINAL_SDC := $(foreach level,$(LEVELS),$(HANDOFF)/$(level)_final.sdc)
HANDOFF_ENGINE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mvc_engine_$(corner).spef)
HANDOFF_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mvc_top_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mvc_engine_$(corner).lib)
HANDOFF_FILES := $(HANDOFF_GDS) $(HANDOFF_NETLISTS) $(HANDOFF_SDC) $(HANDOFF_FINAL_SDC) \
  $(HANDOFF_ENGINE_SPEF) $(HANDOFF_TOP_SPEF) $(HANDOFF)/mvc_engine.lef $(HANDOFF_LIBS)

handoff: final-top
	$(MAKE) handoff-views

handoff-views: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

$(HANDOFF_FILES): | $(HANDOFF)
$(HANDOFF):
	mkdir -p $@

$(HANDOFF_GDS): $(HANDOFF)/%.gds: $(BUILD_DIR)/%/6_final.gds
	cp $< $@
$(HANDOFF_NETLISTS): $(HANDOFF)/%.v: $(BUILD_DIR)/%/6_final.v
	cp $< $@
$(HANDOFF_ENGINE_SPEF): $(HANDOFF)/mvc_engine_%.spef: $(ENGINE)/6_final_%.spef
	cp $< $@
$(HANDOFF_TOP_SPEF): $(HANDOFF)/mvc_top_%.spef: $(TOP)/6_final_%.spef
	cp $< $@
$(HANDOFF)/mvc_engine.lef: $(ENGINE)/views/mvc_engine.lef
	cp $< $@
$(HANDOFF_LIBS): $(HANDOFF)/%.lib: $(ENGINE)/views/%.lib
	cp $< $@

# The committed constraints hold both modes and take SIGNOFF_MODE. The flow's
# copy is the routed database's own, in the flow's mode (12.5 ns with scan_en
# free) with propagated clocks, and needs no other file.
$(HANDOFF_SDC): $(HANDOFF)/%.sdc: $(PROJECT_DIR)/sdc/%.sdc
	cp $< $@
$(HANDOFF_FINAL_SDC): $(HANDOFF)/%_final.sdc: $(BUILD_DIR)/%/6_final.sdc
	cp $< $@

# OWN CHECKS
# The checks build nothing and read the final files as they stand, so a
# missing database fails the checks that need it. A check passes when it
# exits with 0 and prints a PASS line but no FAIL or OPEN line, because an
# open item is still a miss at sign-off.
CHECK_DIR := $(BUILD_DIR)/checks
CHECK_TIMEOUT ?= 2h
CHECKS := check_floorplan scan_shift four_state pin_order bus_latency flat_timing clock_tree \
  eco_scan_shift eco_four_state eco_bus_latency eco_flat_timing eco_clock_tree

CHECK.check_floorplan = python3 scripts/check_floorplan.py --build $(BUILD_DIR) --engine-db $(ENGINE)/6_final.odb --top-db $(TOP)/6_final.odb mvc_engine mvc_top
CHECK.scan_shift = python3 scripts/scan_shift.py --engine-netlist $(ENGINE)/6_final.v \
  --top-netlist $(TOP)/6_final.v --out $(CHECK_DIR)/scan_shift
CHECK.four_state = python3 scripts/four_state.py --rtl $(PROJECT_DIR)/rtl --out $(CHECK_DIR)/four_state
CHECK.pin_order = python3 scripts/pin_order.py --engine-db $(ENGINE)/6_final.odb \
  --top-db $(TOP)/6_final.odb --out $(CHECK_DIR)/pin_order
CHECK.bus_latency = python3 scripts/bus_latency.py --engine-netlist $(ENGINE)/6_final.v \
  --top-netlist $(TOP)/6_final.v --out $(CHECK_DIR)/bus_latency
CHECK.flat_timing = python3 scripts/flat_timing.py
# One session for each corner, because with both loaded the tree's latency
# mixes them.
CHECK.clock_tree = bash -c "status=0; for corner in slow fast; do \
  CORNER=\$$corner SIGNOFF_MODE=func sta -no_splash -exit scripts/clock_tree.tcl || status=1; done; exit \$$status"

flat-timing: check-flat_timing
	@grep -q '^PASS' $(CHECK_DIR)/flat_timing.result
clock-tree: check-clock_tree
	@grep -q '^PASS' $(CHECK_DIR)/clock_tree.result

# Verdict line
check-%: FORCE
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/$*.result
	@cd $(PROJECT_DIR) && log=$(CHECK_DIR)/$*.log && status=0 && \
	  echo '+ $(CHECK.$*)' > $$log && \
	  PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) timeout $(CHECK_TIMEOUT) $(CHECK.$*) >> $$log 2>&1 || status=$$?; \
	  miss=$$(grep -m1 -E '^(FAIL|OPEN)' $$log || true); \
	  last=$$(grep -v '^\s*$$' $$log | tail -n 1); \
	  if [ $$status -eq 124 ]; then verdict="FAIL  $*: ran past $(CHECK_TIMEOUT)"; \
	  elif [ -n "$$miss" ]; then verdict="FAIL  $*: $$(echo "$$miss" | sed -E 's/^[A-Z]+ +//')"; \
	  elif [ $$status -ne 0 ]; then verdict="FAIL  $*: exit $$status, $$last"; \
	  elif ! grep -q '^PASS' $$log; then verdict="FAIL  $*: printed no PASS line"; \
	  else verdict="PASS  $*: $$last"; fi; \
	  echo "$$verdict" | tee $(CHECK_DIR)/$*.result

checks: $(addprefix check-,$(CHECKS))
	@passed=0; for check in $(CHECKS); do \
	  if grep -qs '^PASS' $(CHECK_DIR)/$$check.result; then passed=$$((passed + 1)); fi; \
	done; \
	echo "checks: $$passed of $(words $(CHECKS)) passed, logs in $(CHECK_DIR)"; \
	[ $$passed -eq $(words $(CHECKS)) ]

# ECO
# The rounded blend is kept as patches in eco/ and applied to a copy of the
# sources, so that the committed RTL and scripts still rebuild the frozen
# database. The copy's cases are written again from its patched model, since
# the bench reads its expected tiles from them. The copy takes runs/ as well,
# because the ECO variant's sign-off record stands in runs/signoff.csv.
# ECO_PATCHES may name another set of patches for a trial.
ECO_DIR := $(BUILD_DIR)/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))
ECO_COPIED := Makefile design.json designs doc flow model rtl runs scripts sdc signoff tb tests

.PHONY: eco-sources eco-bench

eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cd $(PROJECT_DIR) && cp -a $(ECO_COPIED) $(ECO_SOURCES)/
	for file in $(ECO_PATCHES); do echo "patch $$file"; patch -p1 -d $(ECO_SOURCES) < $$file; done
	cd $(ECO_SOURCES) && python3 model/make_cases.py

# The bench runs once, under the engine's configuration, because the top's
# runs are the same simulation. Both checks run even when the first fails. A
# pending row could turn a failed bench into an open item, so the target also
# asks for the bench's own PASS line.
eco-bench: eco-sources
	@cd $(ECO_SOURCES) && blend=PASS && bench=PASS && \
	  { python3 model/check_blend.py --rtl --work $(ECO_DIR)/blend_sweep || blend=FAIL; } && \
	  { signoff run signoff/mvc_engine.toml --only design,bench -j $(THREADS) \
	      --out $(ECO_DIR)/bench 2>&1 | tee $(ECO_DIR)/bench.log || bench=FAIL; } && \
	  { grep -q '^PASS  bench' $(ECO_DIR)/bench.log || bench=FAIL; } && \
	  echo "eco-bench: blend check $$blend, bench $$bench" && \
	  [ $$blend = PASS ] && [ $$bench = PASS ]

# ECO BUILD
# The patched copy is synthesised as the flow synthesises the engine, and
# flow/scripts/eco_lane.py takes from it each lane's sum and normalize gates.
# eco_blend.tcl copies them into the frozen routed database, places them,
# repairs their slew and capacitance on the global route and routes the
# changed nets for 30 iterations, and eco_route.tcl mends what that route
# leaves, puts in diodes and checks slew and capacitance on the extracted
# parasitics. It writes 6_eco.odb in place of the level's own post-route
# repair, which would change frozen cells. From there the ECO build runs the
# level's fill, GDS and view stages in its own folder. ECO_START may name a
# frozen database that another build folder holds.
ECO_ENGINE := $(ECO_DIR)/mvc_engine
ECO_START ?= $(ENGINE)/6_final.odb
ECO_FINAL := $(addprefix $(ECO_ENGINE)/,$(FINAL_FILES))
ECO_VIEWS := $(ECO_ENGINE)/views/mvc_engine.lef $(ECO_ENGINE)/views/mvc_engine_slow.lib \
  $(ECO_ENGINE)/views/mvc_engine_typical.lib $(ECO_ENGINE)/views/mvc_engine_fast.lib

.PHONY: eco-synth eco-layout eco-signoff

eco-synth: $(ECO_ENGINE)/1_synth.v
eco-layout: $(ECO_ENGINE)/6_final_timing.rpt $(ECO_ENGINE)/6_final.gds $(ECO_VIEWS)

$(ECO_ENGINE)/synth.key: FORCE
	$(call content_key,$@,$(ENGINE_RTL) $(ECO_PATCHES) $(ENGINE_SDC) $(PROJECT_DIR)/flow/engine/config.mk $(PROJECT_DIR)/flow/common.mk)
$(ECO_ENGINE)/1_synth.v: $(ECO_ENGINE)/synth.key
	$(MAKE) eco-sources
	$(ORFS) DESIGN_CONFIG=$(ECO_SOURCES)/flow/engine/config.mk WORK_HOME=$(ECO_ENGINE)/orfs do-yosys-canonicalize do-yosys
	cp $(ECO_ENGINE)/orfs/results/$(PLATFORM)/mvc_engine/base/1_2_yosys.v $@
	cp $(ECO_ENGINE)/orfs/reports/$(PLATFORM)/mvc_engine/base/synth_stat.txt $(ECO_ENGINE)/1_synth_stat.txt
	python3 $(SCRIPTS)/cell_count.py $(ECO_ENGINE)/1_synth_stat.txt | tee $(ECO_ENGINE)/1_synth_cells.txt

$(ECO_ENGINE)/lane_patch.tcl: $(ECO_ENGINE)/1_synth.v $(SCRIPTS)/eco_lane.py $(PROJECT_DIR)/scripts/netlists.py
	python3 $(SCRIPTS)/eco_lane.py $< $@

$(ECO_ENGINE)/patch.key: $(ECO_START) $(ECO_ENGINE)/lane_patch.tcl FORCE
	$(call content_key,$@,$(ECO_START) $(ECO_ENGINE)/lane_patch.tcl $(LOAD) $(SCRIPTS)/eco_common.tcl $(SCRIPTS)/eco_blend.tcl $(SCRIPTS)/grt_mvc_engine.tcl $(ENGINE_SDC))
$(ECO_ENGINE)/5_patch.odb $(ECO_ENGINE)/5_grt.odb $(ECO_ENGINE)/6_route_first.odb $(ECO_ENGINE)/6_route_first.drc &: $(ECO_ENGINE)/patch.key
	$(call run_openroad,$(ECO_ENGINE),eco_blend.tcl,6_route_first,$(ENGINE_SDC),ECO_START=$(ECO_START) ECO_PATCH=$(ECO_ENGINE)/lane_patch.tcl)

# The first route's leftover violations are mended in a stage of their own.
$(ECO_ENGINE)/route.key: $(ECO_ENGINE)/6_route_first.odb FORCE
	$(call content_key,$@,$(ECO_ENGINE)/6_route_first.odb $(ECO_ENGINE)/6_route_first.drc $(LOAD) $(SCRIPTS)/eco_common.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/grt_mvc_engine.tcl $(ENGINE_SDC))
$(ECO_ENGINE)/6_eco.odb: $(ECO_ENGINE)/route.key
	$(call run_openroad,$(ECO_ENGINE),eco_route.tcl,6_eco,$(ENGINE_SDC))

$(ECO_ENGINE)/final.key: $(ECO_ENGINE)/6_eco.odb FORCE
	$(call content_key,$@,$(ECO_ENGINE)/6_eco.odb $(LOAD) $(SCRIPTS)/final.tcl $(ENGINE_SDC))
$(ECO_FINAL) &: $(ECO_ENGINE)/final.key
	$(call run_openroad,$(ECO_ENGINE),final.tcl,6_final,$(ENGINE_SDC))

$(ECO_ENGINE)/6_final_timing.rpt: $(ECO_ENGINE)/6_final.odb $(SCRIPTS)/report.tcl
	$(call run_openroad,$(ECO_ENGINE),report.tcl,6_final_report,$(ENGINE_SDC),STAGE=6_final)

# The top cell keeps the engine's name, as the top's GDS expects.
$(ECO_ENGINE)/6_final.gds: $(ECO_ENGINE)/6_final.def $(FLOW_HOME)/util/def2stream.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/$(PLATFORM).lyt \
	  --output $(ECO_ENGINE)/klayout.lyt --reference-dir $(ECO_ENGINE) --lef-files $(call level_lefs,mvc_engine)
	cd $(ECO_ENGINE) && klayout -zz -rd design_name=mvc_engine -rd in_def=6_final.def \
	  -rd in_files="$(call level_gds,mvc_engine)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=6_final.gds -rd tech_file=klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee logs/6_gds.log

$(ECO_ENGINE)/abstract.key: $(ECO_ENGINE)/6_final.odb FORCE
	$(call content_key,$@,$(ECO_ENGINE)/6_final.odb $(foreach c,slow typical fast,$(ECO_ENGINE)/6_final_$(c).spef) $(LOAD) $(SCRIPTS)/abstract.tcl $(SCRIPTS)/macro_views.py $(ENGINE_SDC))
$(ECO_VIEWS) &: $(ECO_ENGINE)/abstract.key
	$(call run_openroad,$(ECO_ENGINE),abstract.tcl,5_abstract_slow,$(ENGINE_SDC),CORNERS=slow ABSTRACT_STAGE=6_final)
	$(call run_openroad,$(ECO_ENGINE),abstract.tcl,5_abstract_typical,$(ENGINE_SDC),CORNERS=typical ABSTRACT_STAGE=6_final)
	$(call run_openroad,$(ECO_ENGINE),abstract.tcl,5_abstract_fast,$(ENGINE_SDC),CORNERS=fast ABSTRACT_STAGE=6_final)

# PICTURE
# The routed ECO engine is drawn from its own build folder.
runs/mvc_engine_eco_route.png: IMAGE_SIZE := IMAGE_WIDTH=800 IMAGE_HEIGHT=400
runs/mvc_engine_eco_route.png: $(ECO_ENGINE)/6_final.odb $(SCRIPTS)/image.tcl $(SCRIPTS)/image.py
	$(call run_openroad,$(ECO_ENGINE),image.tcl,image_route,$(ENGINE_SDC),IMAGE=$(PROJECT_DIR)/$@ $(IMAGE_SIZE) STAGE=6_final)

# ECO TOP
# The top's layout stays as it is. Its database is read again from its own
# DEF with the ECO engine's abstract, so that the variant's frozen check
# compares it with the frozen top, and its GDS is streamed again with the
# ECO engine's GDS and abstract, with the LEF paths counted from the DEF's
# folder as above.
ECO_TOP := $(ECO_DIR)/mvc_top
ECO_TOP_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(SRAM_LEFS) $(ECO_ENGINE)/views/mvc_engine.lef
ECO_TOP_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) $(ECO_ENGINE)/6_final.gds

.PHONY: eco-top-gds
eco-top-gds: $(ECO_TOP)/6_final.gds $(ECO_TOP)/6_final.odb

$(ECO_TOP)/6_final.odb: $(TOP)/6_final.def $(ECO_VIEWS) $(SRAM_LEFS) $(SCRIPTS)/eco_top_db.tcl
	@mkdir -p $(ECO_TOP)/logs
	LEVEL_DIR=$(ECO_TOP) ECO_TOP_LEFS="$(ECO_TOP_LEFS)" TOP_DEF=$(TOP)/6_final.def \
	  $(OPENROAD) -exit -no_init $(SCRIPTS)/eco_top_db.tcl 2>&1 | tee $(ECO_TOP)/logs/6_final_db.log

$(ECO_TOP)/6_final.gds: $(TOP)/6_final.def $(ECO_ENGINE)/6_final.gds $(ECO_VIEWS) $(SRAM_LEFS) $(FLOW_HOME)/util/def2stream.py
	@mkdir -p $(ECO_TOP)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/$(PLATFORM).lyt \
	  --output $(ECO_TOP)/klayout.lyt --reference-dir $(TOP) --lef-files $(ECO_TOP_LEFS)
	cd $(ECO_TOP) && klayout -zz -rd design_name=mvc_top -rd in_def=$(TOP)/6_final.def \
	  -rd in_files="$(ECO_TOP_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=6_final.gds -rd tech_file=klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee logs/6_gds.log

# ECO SIGN-OFF
# The variant runs in the patched copy, so that the bench compares against
# the patched model's cases. The frozen database is given by path, because
# the copy's relative path to it holds only when ECO_START is the default.
SIGNOFF.mvc_engine-eco = (cd $(ECO_SOURCES) && signoff run signoff/mvc_engine.toml -D variant=eco \
  -D frozen=$(abspath $(ECO_START)) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/mvc_engine-eco)

SIGNOFF.mvc_top-eco = (cd $(ECO_SOURCES) && signoff run signoff/mvc_top.toml -D variant=eco \
  -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/mvc_top-eco)

# The copy has no lock to compare with, so the lock check runs from here.
eco-signoff: eco-sources
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/mvc_engine.toml -D variant=eco --only lock --out $(SIGNOFF_DIR)/mvc_engine-eco-lock
	$(SIGNOFF.mvc_engine-eco) 2>&1 | tee $(SIGNOFF_DIR)/mvc_engine-eco.log

CHECK.eco_scan_shift = python3 scripts/scan_shift.py mvc_engine --engine-netlist $(ECO_ENGINE)/6_final.v \
  --out $(CHECK_DIR)/eco_scan_shift

# The top stays frozen, so the ECO build's own checks read the frozen top
# with the ECO engine, and the four-state run reads the patched RTL.
CHECK.eco_four_state = python3 scripts/four_state.py --rtl $(ECO_SOURCES)/rtl --out $(CHECK_DIR)/eco_four_state
CHECK.eco_bus_latency = python3 scripts/bus_latency.py --engine-netlist $(ECO_ENGINE)/6_final.v \
  --top-netlist $(TOP)/6_final.v --out $(CHECK_DIR)/eco_bus_latency
CHECK.eco_flat_timing = python3 scripts/flat_timing.py --engine-dir $(ECO_ENGINE) --out $(CHECK_DIR)/eco_flat_timing
CHECK.eco_clock_tree = bash -c "status=0; for corner in slow fast; do \
  ENGINE_DIR=$(ECO_ENGINE) CORNER=\$$corner SIGNOFF_MODE=func sta -no_splash -exit scripts/clock_tree.tcl || status=1; done; exit \$$status"

# SIGNOFF
# The patched copy is made again before the sign-off runs, since the ECO
# build makes it only when the ECO engine's synthesis inputs change, and the
# ECO variants read their sign-off files, signoff/pending among them, from it.
# The builds, the command on each level and the own checks all run even after
# a failed step, so that one run shows every miss, and the summary at the end
# fails on any of them. A build is skipped once an earlier one has failed,
# because final-top would repeat the engine's failed stage for hours. The
# engine is judged first, because the top's levels check reads its run.
# The ECO build adds its target to SIGNOFF_BUILDS, and the variant eco of
# each configuration to SIGNOFF_RUNS. The runs of each level go side by side
# (SIGNOFF_STEPS, runs of a step joined by commas), the engines' first, each
# with SIGNOFF_JOBS threads, and each writes its own log.
SIGNOFF_DIR := $(BUILD_DIR)/signoff
SIGNOFF_BUILDS := final-engine final-top eco-layout eco-top-gds
SIGNOFF_RUNS := mvc_engine mvc_top mvc_engine-eco mvc_top-eco
SIGNOFF_STEPS := mvc_engine,mvc_engine-eco mvc_top,mvc_top-eco
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF.mvc_engine = signoff run signoff/mvc_engine.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/mvc_engine
SIGNOFF.mvc_top = signoff run signoff/mvc_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/mvc_top
comma := ,

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/*.built $(SIGNOFF_DIR)/*.log $(SIGNOFF_DIR)/summary.txt $(CHECK_DIR)/*.result
	-for build in $(SIGNOFF_BUILDS); do $(MAKE) $(SIGNOFF_DIR)/$$build.built || break; done
	-$(MAKE) eco-sources
	-cd $(PROJECT_DIR) && export PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) && \
	  $(foreach step,$(SIGNOFF_STEPS),{ $(foreach run,$(subst $(comma), ,$(step)),$(SIGNOFF.$(run)) \
	    >$(SIGNOFF_DIR)/$(run).log 2>&1 &) wait; } && \
	    $(foreach run,$(subst $(comma), ,$(step)),tail -n 3 $(SIGNOFF_DIR)/$(run).log &&)) true
	-$(MAKE) checks
	@{ echo; echo "=== sign-off summary"; \
	  for build in $(SIGNOFF_BUILDS); do \
	    if [ -e $(SIGNOFF_DIR)/$$build.built ]; then echo "PASS  $$build"; \
	    else echo "FAIL  $$build: did not finish"; fi; \
	  done; \
	  for run in $(SIGNOFF_RUNS); do \
	    verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_DIR)/$$run.log 2>/dev/null | tail -n 1 || true); \
	    case "$$verdict" in \
	      "SIGNOFF PASS "*) echo "PASS  $$run: $$verdict";; \
	      *) echo "FAIL  $$run: $${verdict:-no verdict in $(SIGNOFF_DIR)/$$run.log}";; \
	    esac; \
	  done; \
	  for check in $(CHECKS); do \
	    cat $(CHECK_DIR)/$$check.result 2>/dev/null || echo "FAIL  $$check: did not run"; \
	  done; } | tee $(SIGNOFF_DIR)/summary.txt
	@misses=$$(grep -c '^FAIL' $(SIGNOFF_DIR)/summary.txt || true); \
	  echo "signoff: $$misses missed, summary in $(SIGNOFF_DIR)/summary.txt"; \
	  [ $$misses -eq 0 ]

$(SIGNOFF_DIR)/%.built: FORCE
	@rm -f $@
	$(MAKE) $*
	@mkdir -p $(@D) && touch $@

clean:
	rm -rf $(ENGINE) $(TOP) $(SCRATCH)

FORCE:
