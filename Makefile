# ============================================================================
# Makefile : ink_renderer flow from RTL to GDS and its checks
# ============================================================================

FLOW      ?= flow
BUILD     := build/$(FLOW)
THREADS   ?= 8
OVERRIDES ?=

export FLOW_BUILD     := $(BUILD)
export FLOW_OVERRIDES := $(OVERRIDES)
export THREADS
export TMPDIR ?= /tmp

OPENROAD := openroad -no_init -exit
TIMED     = /usr/bin/time -f "%e s, %M KB" -o $(BUILD)/$(1).time
RUN       = $(call TIMED,$(1)) $(2) > $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }

ifneq ($(wildcard design.json),)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(RTL),)
$(error design.json lists no files)
endif
else
RTL := rtl/ink_pkg.sv $(filter-out rtl/ink_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
       $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# settings.tcl enters each hash only through the sections its stage reads
SDC    := $(wildcard constraints/*.sdc)
COMMON := flow/load.tcl $(SDC) flow/scan_free.sdc

# Scan chains are stitched after global placement; SCAN_STITCH = 0 leaves
# them open (the trial netlist's flow)
SCAN_STITCH ?= 1
ifeq ($(SCAN_STITCH),1)
PLACE_INPUT := $(BUILD)/3_2_scan_stitch.odb
else
PLACE_INPUT := $(BUILD)/3_1_global_place.odb
endif
export FLOW_PLACE_INPUT := $(basename $(notdir $(PLACE_INPUT)))

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place report picture cts global-route congestion route eco final gds \
        final-report views signoff-build ci-flow check-floorplan clean-flow FORCE

all: report picture

# ============================================================================
# Content hashes
# ============================================================================

# A stage runs again only when the content of its inputs changes: its
# scripts, the settings sections it reads, the previous stage's output and
# any override file. The .sha file is rewritten only when the hash differs,
# so a fresh checkout over an existing build/ redoes nothing.
sections = awk -v want="$(1)" 'BEGIN { n = split(want, names, ",") } \
  /^\# =+$$/ { rule = 1; next } \
  rule && /^\# / { keep = 0; for (i = 1; i <= n; i++) if (substr($$0, 3) == names[i]) keep = 1 } \
  { rule = 0 } keep' flow/settings.tcl

define stage_hash
	@mkdir -p $(BUILD)
	@{ sha256sum $(1); $(call sections,Kit views$(comma)Timing$(comma)Routing$(comma)Overrides$(comma)$(2)) | sha256sum; \
	  $(if $(OVERRIDES),sha256sum $(OVERRIDES);) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef
comma := ,

$(BUILD)/1_synth.sha: FORCE
	$(call stage_hash,$(RTL) flow/synth.tcl flow/abc_delay.script,Synthesis)
$(BUILD)/2_1_floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stage_hash,$< flow/floorplan.tcl $(COMMON),Floorplan$(comma)Pins)
$(BUILD)/2_2_scan.sha: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stage_hash,$< flow/scan.tcl $(COMMON),Scan)
$(BUILD)/2_3_macros.sha: $(BUILD)/2_2_scan.odb FORCE
	$(call stage_hash,$< flow/macros.tcl $(COMMON),Macros)
$(BUILD)/2_floorplan.sha: $(BUILD)/2_3_macros.odb FORCE
	$(call stage_hash,$< flow/pdn.tcl $(COMMON),Power grid)
$(BUILD)/3_1_global_place.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stage_hash,$< flow/place.tcl $(COMMON),Placement)
$(BUILD)/3_2_scan_stitch.sha: $(BUILD)/3_1_global_place.odb FORCE
	$(call stage_hash,$< flow/scan_stitch.tcl $(COMMON),Scan)
$(BUILD)/3_place.sha: $(PLACE_INPUT) FORCE
	$(call stage_hash,$< flow/detail_place.tcl $(COMMON),Placement$(comma)Design repair)
$(BUILD)/3_place_report.sha: $(BUILD)/3_place.odb FORCE
	$(call stage_hash,$< flow/report.tcl $(COMMON),)
$(BUILD)/3_place_picture.sha: $(BUILD)/3_place.def FORCE
	$(call stage_hash,$< flow/picture.py,)
$(BUILD)/4_1_cts_tree.sha: $(BUILD)/3_place.odb FORCE
	$(call stage_hash,$< flow/cts.tcl flow/clock_trunk.tcl flow/clock_leaves.tcl flow/clock_advance.tcl $(COMMON),Clock tree)
$(BUILD)/4_1_cts.sha: $(BUILD)/4_1_cts_tree.odb FORCE
	$(call stage_hash,$< flow/cts_sram.tcl flow/clock_trunk.tcl flow/clock_advance.tcl $(COMMON),Clock tree)
$(BUILD)/4_cts.sha: $(BUILD)/4_1_cts.odb FORCE
	$(call stage_hash,$< flow/cts_repair.tcl flow/port_skew.tcl flow/clock_advance.tcl $(COMMON),Timing repair$(comma)Design repair)
$(BUILD)/5_1_global_route.sha: $(BUILD)/4_cts.odb FORCE
	$(call stage_hash,$< flow/global_route.tcl flow/macro_diodes.tcl $(COMMON),Global route$(comma)Timing repair$(comma)Clock tree$(comma)Design repair)
$(BUILD)/5_route.sha: $(BUILD)/5_1_global_route.odb FORCE
	$(call stage_hash,$< flow/detail_route.tcl $(COMMON),Detailed route$(comma)Fill)
$(BUILD)/5_4_eco_extract.sha: $(BUILD)/5_route.odb FORCE
	$(call stage_hash,$< flow/eco_extract.tcl flow/parasitics.tcl $(COMMON),Views)
$(BUILD)/5_eco.sha: $(BUILD)/5_route.spef FORCE
	$(call stage_hash,$< $(BUILD)/5_route.odb flow/eco.tcl flow/eco_procs.tcl flow/macro_diodes.tcl flow/clock_trunk.tcl flow/clock_advance.tcl flow/parasitics.tcl $(COMMON),ECO$(comma)Clock tree$(comma)Global route$(comma)Detailed route$(comma)Fill$(comma)Design repair$(comma)Timing repair$(comma)Views)
$(BUILD)/5_1_congestion.sha: $(BUILD)/5_1_global_route.odb FORCE
	$(call stage_hash,$< flow/congestion_map.tcl flow/congestion_map.py,)
$(BUILD)/5_5_eco_fix_extract.sha: $(BUILD)/5_eco.odb FORCE
	$(call stage_hash,$< flow/eco_extract.tcl flow/parasitics.tcl $(COMMON),Views)
$(BUILD)/5_eco_fix.sha: $(BUILD)/5_eco.spef FORCE
	$(call stage_hash,$< $(BUILD)/5_eco.odb flow/eco_fix.tcl flow/eco_procs.tcl flow/macro_diodes.tcl flow/port_skew.tcl flow/clock_advance.tcl flow/parasitics.tcl $(COMMON),ECO fix$(comma)Detailed route$(comma)Fill$(comma)Views)
$(BUILD)/6_final.sha: $(BUILD)/5_eco_fix.odb FORCE
	$(call stage_hash,$< flow/final.tcl $(COMMON),)
$(BUILD)/6_final_gds.sha: $(BUILD)/6_final.def FORCE
	$(call stage_hash,$< flow/gds.py,)
$(BUILD)/6_final_report.sha: $(BUILD)/6_final.odb FORCE
	$(call stage_hash,$< flow/final_report.tcl flow/clock_advance.tcl flow/parasitics.tcl $(COMMON),Views)
$(BUILD)/6_final_picture.sha: $(BUILD)/6_final.gds FORCE
	$(call stage_hash,$< flow/layout_picture.py,)
$(BUILD)/6_views.sha: $(BUILD)/6_final.odb FORCE
	$(call stage_hash,$< flow/views.tcl $(COMMON),Views)

# ============================================================================
# Stages
# ============================================================================

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sha
	@$(call RUN,1_synth,env FLOW_RTL="$(RTL)" yosys -c flow/synth.tcl)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.sha
	@$(call RUN,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/2_2_scan.odb: $(BUILD)/2_2_scan.sha
	@$(call RUN,2_2_scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/2_3_macros.odb: $(BUILD)/2_3_macros.sha
	@$(call RUN,2_3_macros,$(OPENROAD) flow/macros.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sha
	@$(call RUN,2_4_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/3_1_global_place.odb: $(BUILD)/3_1_global_place.sha
	@$(call RUN,3_1_global_place,$(OPENROAD) flow/place.tcl)

$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_2_scan_stitch.sha
	@$(call RUN,3_2_scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(BUILD)/3_place.sha
	@$(call RUN,3_3_detail_place,$(OPENROAD) flow/detail_place.tcl)

$(BUILD)/3_place_timing.rpt $(BUILD)/3_place_summary.txt &: $(BUILD)/3_place_report.sha
	@$(call RUN,3_4_report,$(OPENROAD) flow/report.tcl)
	@cat $(BUILD)/3_place_summary.txt

$(BUILD)/3_place.png: $(BUILD)/3_place_picture.sha
	@$(call RUN,3_5_picture,klayout -zz -r flow/picture.py -rd layout=$(BUILD)/3_place.def -rd png=$@)

$(BUILD)/4_1_cts_tree.odb: $(BUILD)/4_1_cts_tree.sha
	@$(call RUN,4_1_cts_tree,$(OPENROAD) flow/cts.tcl)

$(BUILD)/4_1_cts.odb: $(BUILD)/4_1_cts.sha
	@$(call RUN,4_2_cts_sram,$(OPENROAD) flow/cts_sram.tcl)
	@cat $(BUILD)/4_1_cts_advance.rpt

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.sha
	@$(call RUN,4_3_cts_repair,$(OPENROAD) flow/cts_repair.tcl)

$(BUILD)/5_1_global_route.odb: $(BUILD)/5_1_global_route.sha
	@$(call RUN,5_1_global_route,$(OPENROAD) flow/global_route.tcl)

$(BUILD)/congestion/congestion_summary.txt: $(BUILD)/5_1_congestion.sha
	@$(call RUN,5_1_congestion,$(OPENROAD) flow/congestion_map.tcl)
	@$(call RUN,5_1_congestion_picture,klayout -zz -r flow/congestion_map.py -rd grid=$(BUILD)/congestion/congestion_grid.txt -rd out=$(BUILD)/congestion)

$(BUILD)/5_route.odb: $(BUILD)/5_route.sha
	@$(call RUN,5_2_detail_route,$(OPENROAD) flow/detail_route.tcl)

$(BUILD)/5_route.spef: $(BUILD)/5_4_eco_extract.sha
	@$(call RUN,5_4_eco_extract,$(OPENROAD) flow/eco_extract.tcl)

$(BUILD)/5_eco.odb: $(BUILD)/5_eco.sha
	@$(call RUN,5_4_eco,$(OPENROAD) flow/eco.tcl)
	@cat $(BUILD)/5_4_eco_before.rpt

$(BUILD)/5_eco.spef: $(BUILD)/5_5_eco_fix_extract.sha
	@$(call RUN,5_5_eco_fix_extract,env FLOW_EXTRACT_STAGE=5_eco $(OPENROAD) flow/eco_extract.tcl)

$(BUILD)/5_eco_fix.odb: $(BUILD)/5_eco_fix.sha
	@$(call RUN,5_5_eco_fix,$(OPENROAD) flow/eco_fix.tcl)
	@cat $(BUILD)/5_5_eco_fix_before.rpt $(BUILD)/5_5_eco_fix_after.rpt

$(BUILD)/6_final.odb $(BUILD)/6_final.def &: $(BUILD)/6_final.sha
	@$(call RUN,6_1_final,$(OPENROAD) flow/final.tcl)

$(BUILD)/6_final.gds: $(BUILD)/6_final_gds.sha
	@$(call RUN,6_2_gds,klayout -zz -r flow/gds.py -rd layout=$(BUILD)/6_final.def -rd gds=$@)

$(BUILD)/6_final_timing.rpt $(BUILD)/6_final_summary.txt &: $(BUILD)/6_final_report.sha
	@$(call RUN,6_3_report,$(OPENROAD) flow/final_report.tcl)
	@cat $(BUILD)/6_final_summary.txt

$(BUILD)/6_final.png: $(BUILD)/6_final_picture.sha
	@$(call RUN,6_4_picture,klayout -zz -r flow/layout_picture.py -rd layout=$(BUILD)/6_final.gds -rd png=$@ -rd small=$(BUILD)/6_final_small.png)

$(BUILD)/6_views.done: $(BUILD)/6_views.sha $(BUILD)/6_final_timing.rpt
	@$(call RUN,6_5_views_slow,env FLOW_VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)
	@$(call RUN,6_5_views_typ,env FLOW_VIEW_CORNER=typ $(OPENROAD) flow/views.tcl)
	@$(call RUN,6_5_views_fast,env FLOW_VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)
	@touch $@

synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_floorplan.odb
place:        $(BUILD)/3_place.odb
report:       $(BUILD)/3_place_timing.rpt
picture:      $(BUILD)/3_place.png
cts:          $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_global_route.odb
congestion:   $(BUILD)/congestion/congestion_summary.txt
route:        $(BUILD)/5_route.odb
eco:          $(BUILD)/5_eco.odb
final:        $(BUILD)/6_final.odb
gds:          $(BUILD)/6_final.gds
final-report: $(BUILD)/6_final_timing.rpt $(BUILD)/6_final.png
views:        $(BUILD)/6_views.done

# Everything from a clean checkout to the GDS, its report and the views
signoff-build: gds final-report views congestion

# ============================================================================
# Checks
# ============================================================================

# The flow stops on an unconstrained endpoint or a constraint that matches
# nothing (load.tcl), an illegal macro placement (macros.tcl) and an
# unconnected supply pin (pdn.tcl).
ci-flow: $(BUILD)/3_place.odb check-floorplan

check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD)

-include mk/*.mk
