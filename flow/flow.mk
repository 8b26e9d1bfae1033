# Block flow through ORFS

BLOCK ?= cpr_tile
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= rtl
WORK ?= build/$(BLOCK)

CONFIG := flow/$(BLOCK)/config.mk
RESULTS := $(WORK)/results/asap7/$(BLOCK)/base
REPORTS := $(WORK)/reports/asap7/$(BLOCK)/base
STAMPS := $(WORK)/stamps
VIEWS := $(WORK)/views

# Keep DFFHQx4 out so that every flop maps to DFFHQN and can take a scan
# twin. The platform overwrites this list unless it comes from the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(abspath $(WORK)) \
	NUM_CORES=$(NUM_CORES) RTL_DIR=$(abspath $(RTL_DIR)) 'DONT_USE_CELLS=$(DONT_USE)'

orfs_value = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
stamp = python3 flow/stamp.py $(STAMPS)/$(1) --config $(CONFIG) --sections $(2) --files $(3)
timed = start=$$(date +%s) && $(1) && echo "$(BLOCK) $(2): $$(( $$(date +%s) - start )) s"

.PHONY: synth floorplan gpl checks place cts grt route final trial views handoff report picture routed-picture FORCE
.DELETE_ON_ERROR:

FORCE:

# Synthesis
synth: $(RESULTS)/1_synth.odb

$(STAMPS)/synth: FORCE
	@$(call stamp,synth,Design Synthesis,$(call orfs_value,VERILOG_FILES) $(call orfs_value,SDC_FILE) $(call orfs_value,ADDITIONAL_LIBS))

$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	@$(call timed,$(ORFS) do-yosys-canonicalize do-yosys do-1_synth,synthesis)
	@cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	@python3 flow/unit_cells.py $(RESULTS)/1_2_yosys.v $(BLOCK) > $(REPORTS)/synth_units.txt
	@cat $(REPORTS)/synth_units.txt

# Floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan: FORCE
	@$(call stamp,floorplan,Floorplan,$(wildcard flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl flow/$(BLOCK)/fastroute.tcl) flow/lib/scan_swap.tcl $(call orfs_value,ADDITIONAL_LEFS))

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	@$(call timed,$(ORFS) do-floorplan,floorplan)

# Placement
gpl: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb

$(STAMPS)/place: FORCE
	@$(call stamp,place,Placement,flow/lib/scan_stitch.tcl flow/lib/pre_resize.tcl flow/lib/post_place.tcl $(wildcard flow/$(BLOCK)/place.tcl))

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	@$(call timed,$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,global placement)

# Constraints, macros and supplies after global placement
checks: $(RESULTS)/3_3_place_gp.odb
	@$(call timed,$(ORFS) run RUN_SCRIPT=$(abspath flow/lib/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_checks,flow checks)

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	@$(call timed,$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,detailed placement)

# Clock tree
cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts: FORCE
	@$(call stamp,cts,CTS,flow/lib/post_cts.tcl $(wildcard flow/$(BLOCK)/clock*.tcl flow/$(BLOCK)/strip_wires.tcl))

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts
	@$(call timed,$(ORFS) do-cts,clock tree)

# Global route
grt: $(RESULTS)/5_1_grt.odb

$(STAMPS)/grt: FORCE
	@$(call stamp,grt,Routing,$(wildcard flow/$(BLOCK)/global_route.tcl flow/$(BLOCK)/strip_wires.tcl))

# A block with a global route script of its own runs it in place of the
# stock stage
GRT_SCRIPT := $(wildcard flow/$(BLOCK)/global_route.tcl)
GRT_STAGE = $(if $(GRT_SCRIPT),run RUN_SCRIPT=$(abspath $(GRT_SCRIPT)) RUN_LOG_NAME_STEM=5_1_grt,do-5_1_grt)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt
	@$(call timed,$(ORFS) $(GRT_STAGE),global route)
	@test -f $@

# Detailed route and fill cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	@$(call timed,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,detailed route)

# Metal fill, final report with extraction, netlist and GDS
final: $(RESULTS)/6_final.gds

# A block with a routed ECO script runs it on the filled database, and its
# result takes the filled database's place ahead of the final report. Such a
# block finishes in two stages, each with a database of its own: the ECOs
# that route again (repair, hold and the markers' nets) start from 5_route.odb and end in
# 6_1_routed_eco.odb; the threshold-voltage rounds and the final report
# start from that, so that a change to the rounds alone keeps the routed
# ECOs, which took 78 minutes at 12 threads in the run of 83055ec
ECO_SCRIPT := $(wildcard flow/$(BLOCK)/eco.tcl)
EXTRACT_SCRIPT := $(wildcard flow/$(BLOCK)/eco_extract.tcl)
REPAIR_SCRIPT := $(wildcard flow/$(BLOCK)/eco_repair.tcl)
HOLD_SCRIPT := $(wildcard flow/$(BLOCK)/eco_hold.tcl)
DRC_SCRIPT := $(wildcard flow/$(BLOCK)/eco_drc.tcl)
ROUTE_ECO_FILES := $(EXTRACT_SCRIPT) $(REPAIR_SCRIPT) $(HOLD_SCRIPT) $(DRC_SCRIPT) $(wildcard flow/$(BLOCK)/eco_route.tcl flow/$(BLOCK)/tile_view_margin.tcl)

ifeq ($(ECO_SCRIPT),)
$(STAMPS)/final: FORCE
	@$(call stamp,final,Finishing,$(wildcard flow/$(BLOCK)/final.tcl) $(call orfs_value,ADDITIONAL_GDS))
else
$(STAMPS)/final_route: FORCE
	@$(call stamp,final_route,Finishing,$(ROUTE_ECO_FILES))

$(STAMPS)/final: FORCE
	@$(call stamp,final,Finishing,$(wildcard flow/$(BLOCK)/final.tcl) $(EXTRACT_SCRIPT) $(ECO_SCRIPT) $(wildcard flow/$(BLOCK)/tile_view_margin.tcl) $(call orfs_value,ADDITIONAL_GDS))
endif

# Extraction of the filled database for the ECO rounds (6_1_eco.spef)
eco_extract = $(call timed,$(ORFS) run RUN_SCRIPT=$(abspath $(EXTRACT_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco_extract$(1),routed ECO extraction) && test -f $(RESULTS)/6_1_eco.spef
# The repair ECO, routed again, in the filled database's place
eco_repair = $(call eco_extract,_repair) && \
	$(call timed,$(ORFS) run RUN_SCRIPT=$(abspath $(REPAIR_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco_repair,routed repair ECO) && \
	test -f $(RESULTS)/6_1_eco_repair.odb && mv $(RESULTS)/6_1_eco_repair.odb $(RESULTS)/6_1_fill.odb
# The hold ECO at every corner on the repaired database's extraction, routed
# again, in the filled database's place
eco_hold = $(call eco_extract,_hold) && \
	$(call timed,$(ORFS) run RUN_SCRIPT=$(abspath $(HOLD_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco_hold,routed hold ECO) && \
	test -f $(RESULTS)/6_1_eco_hold.odb && mv $(RESULTS)/6_1_eco_hold.odb $(RESULTS)/6_1_fill.odb
# The nets of the last route's markers routed again, when it left any
eco_drc = if grep -q '^violation type' $(REPORTS)/$(1)_drc.rpt; then \
	$(call timed,$(ORFS) run RUN_SCRIPT=$(abspath $(DRC_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco_drc ECO_DRC_SOURCE=$(1),routed DRC ECO) && \
	test -f $(RESULTS)/6_1_eco_drc.odb && mv $(RESULTS)/6_1_eco_drc.odb $(RESULTS)/6_1_fill.odb; fi

ifeq ($(ECO_SCRIPT),)
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final
	@$(call timed,$(ORFS) do-finish,final report)
else
$(RESULTS)/6_1_routed_eco.odb: $(RESULTS)/5_route.odb $(STAMPS)/final_route
	@rm -f $(RESULTS)/6_1_eco.spef $(RESULTS)/6_1_eco_clock.odb $(RESULTS)/6_1_eco.odb $(RESULTS)/6_1_eco_repair.odb $(RESULTS)/6_1_eco_hold.odb $(RESULTS)/6_1_eco_drc.odb $(REPORTS)/6_0_eco_drc_drc.rpt $@
	@$(call timed,$(ORFS) do-6_1_fill do-6_1_fill.sdc,metal fill)
ifneq ($(REPAIR_SCRIPT),)
	@$(call eco_repair)
endif
ifneq ($(HOLD_SCRIPT),)
	@$(call eco_hold)
endif
ifneq ($(DRC_SCRIPT),)
	@$(call eco_drc,$(if $(HOLD_SCRIPT),6_0_eco_hold,6_0_eco_repair))
endif
	@cp $(RESULTS)/6_1_fill.odb $@

$(RESULTS)/6_final.odb: $(RESULTS)/6_1_routed_eco.odb $(STAMPS)/final
	@rm -f $(RESULTS)/6_1_eco.spef $(RESULTS)/6_1_eco_clock.odb $(RESULTS)/6_1_eco.odb
	@cp $(RESULTS)/6_1_routed_eco.odb $(RESULTS)/6_1_fill.odb
	@$(call eco_extract,)
	@$(call timed,$(ORFS) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco_clock ECO_ROUND=clock,routed ECO clock round)
	@test -f $(RESULTS)/6_1_eco_clock.odb
	@$(call timed,$(ORFS) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco_data ECO_ROUND=data,routed ECO data rounds)
	@test -f $(RESULTS)/6_1_eco.odb
	@rm -f $(RESULTS)/6_1_eco_clock.odb $(RESULTS)/6_1_eco.spef
	@mv $(RESULTS)/6_1_eco.odb $(RESULTS)/6_1_fill.odb
	@$(call timed,$(ORFS) do-6_final.sdc do-6_report elapsed,final report)
endif

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	@$(call timed,$(ORFS) do-gds,GDS)

# Trial global route of the placed or clocked block, for congestion and cuts
TRIAL_SOURCE ?= 3_place

trial: $(RESULTS)/trial_grt.odb

$(RESULTS)/trial_grt.odb: $(RESULTS)/$(TRIAL_SOURCE).odb
	@$(call timed,$(ORFS) run RUN_SCRIPT=$(abspath flow/lib/trial_route.tcl) RUN_LOG_NAME_STEM=trial_route TRIAL_SOURCE=$(TRIAL_SOURCE),trial route)
	@cat $(REPORTS)/trial_route.txt
	@if [ $(BLOCK) = cpr_top ]; then python3 flow/spine_report.py $(abspath $@) | tee $(REPORTS)/spine.txt; fi

# Timing views, one session a corner
VIEW_SOURCE ?= 6_final

views: $(VIEWS)/$(BLOCK).lef

$(STAMPS)/views: FORCE
	@$(call stamp,views,Design,flow/lib/write_views.tcl $(call orfs_value,SDC_FILE) $(RESULTS)/$(VIEW_SOURCE).odb)

$(VIEWS)/$(BLOCK).lef: $(RESULTS)/$(VIEW_SOURCE).odb $(STAMPS)/views
	@mkdir -p $(VIEWS)
	@for corner in slow fast typical; do \
		$(call timed,$(ORFS) run RUN_SCRIPT=$(abspath flow/lib/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) VIEWS_DIR=$(abspath $(VIEWS)),$$corner view) || exit 1; \
	done
	@echo $(VIEW_SOURCE) > $(VIEWS)/source.txt

# Hand-off views of the final database: GDS, LEF, Liberty at SS, TT and FF,
# netlist, SPEF, SDC by mode, pin order and the floorplan with its scripts.
# The platform has one extraction rule set, so one SPEF serves every corner.
HANDOFF := $(WORK)/handoff
HANDOFF_MODES := func shift

handoff: $(HANDOFF)/$(BLOCK).gds

$(HANDOFF)/$(BLOCK).gds: $(RESULTS)/6_final.gds $(VIEWS)/$(BLOCK).lef $(RESULTS)/2_floorplan.odb
	@test "$$(cat $(VIEWS)/source.txt)" = 6_final || { echo "handoff: views are not from 6_final"; exit 1; }
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@cp $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK)_slow.lib $(VIEWS)/$(BLOCK)_typical.lib $(VIEWS)/$(BLOCK)_fast.lib $(HANDOFF)/
	@cp $(RESULTS)/6_final.v $(HANDOFF)/$(BLOCK).v
	@cp $(RESULTS)/6_final.spef $(HANDOFF)/$(BLOCK).spef
	@for mode in $(HANDOFF_MODES); do \
		$(call timed,$(ORFS) run RUN_SCRIPT=$(abspath flow/lib/write_mode_sdc.tcl) RUN_LOG_NAME_STEM=handoff_$$mode \
			SDC_MODE=$$mode HANDOFF_DIR=$(abspath $(HANDOFF)) > /dev/null,$$mode SDC) || exit 1; \
	done
	@python3 scripts/pin_order.py $(RESULTS)/6_final.odb $(HANDOFF)/$(BLOCK)_pins.csv
	@$(ORFS) run RUN_SCRIPT=$(abspath flow/lib/write_floorplan.tcl) RUN_LOG_NAME_STEM=handoff_floorplan \
		HANDOFF_DIR=$(abspath $(HANDOFF)) > /dev/null
	@python3 scripts/floorplan_sources.py $(STAMPS)/floorplan $(HANDOFF)/floorplan
	@cp $(RESULTS)/6_final.gds $@
	@python3 scripts/handoff_contents.py $(BLOCK) $(HANDOFF)
	@ls -l $(HANDOFF)

# Placement report
report: $(REPORTS)/place_summary.txt

$(REPORTS)/place_summary.txt: $(RESULTS)/3_place.odb
	@$(call timed,$(ORFS) run RUN_SCRIPT=$(abspath flow/lib/report_place.tcl) RUN_LOG_NAME_STEM=report_place,placement report)
	@python3 flow/unit_cells.py $(RESULTS)/1_2_yosys.v $(BLOCK) --placed $(REPORTS)/place_instances.txt > $(REPORTS)/place_units.txt
	@cat $@ $(REPORTS)/place_units.txt

# Layout pictures, placed and routed
picture: $(REPORTS)/place.png

$(REPORTS)/place.png: $(RESULTS)/3_place.odb
	@PICTURE_ODB=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -gui -exit -no_init -no_splash -threads $(NUM_CORES) flow/lib/picture.tcl
	@convert $@ -resize 360x -colors 16 PNG8:$(REPORTS)/place_small.png

routed-picture: $(REPORTS)/final.png

$(REPORTS)/final.png: $(RESULTS)/6_final.odb
	@PICTURE_ODB=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
		openroad -gui -exit -no_init -no_splash -threads $(NUM_CORES) flow/lib/picture.tcl
	@convert $@ -resize 360x -colors 32 PNG8:$(REPORTS)/final_small.png
