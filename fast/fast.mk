# FASTER SPEED GRADE
# The level iqc_fast is the flow variant fast: the released RTL synthesized
# again for 833 ps, placed and routed in the released outline with the
# released pins, macro row and feed points, and ended by its own recovery
# stage. Its stamps hash the released sections together with its own, so the
# released stages never rerun for it.
FAST_RESULTS = $(FLOW_BUILD)/results/asap7/iqc/fast
FAST_REPORTS = $(FLOW_BUILD)/reports/asap7/iqc/fast
FAST_LOGS = $(FLOW_BUILD)/logs/asap7/iqc/fast
FAST_STAMPS = $(STAMPS)/fast
FAST_CONFIG = fast/config.mk
FAST_SDC = $(CURDIR)/constraints/iqc_fast_flow.sdc
FAST_FUNC_SDC = $(CURDIR)/constraints/iqc_fast_func.sdc
ORFS_FAST_COMMAND = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FAST_CONFIG) WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) \
  FLOW_VARIANT=fast SDC_FILE=$(FAST_SDC)
# Synthesis, floorplan and placement use LVT and RVT only, so the placement
# gate is met without SLVT. Repair after the tree and routing may use SLVT.
ORFS_FAST_LVT_RVT = $(ORFS_FAST_COMMAND) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)'
ORFS_FAST = $(ORFS_FAST_COMMAND) DONT_USE_CELLS='$(DONT_USE_CELLS)'

FAST_SECTION = --config-section $(FAST_CONFIG)
FAST_NETLIST_STAMP := $(shell $(STAMP) $(FAST_STAMPS)/netlist $(CONFIG) --section DESIGN \
  --section MACROS --section "LIBRARIES AND CORNERS" --section SYNTHESIS \
  $(FAST_SECTION) "FASTER SPEED GRADE" $(FAST_SECTION) "FAST SYNTHESIS" \
  --text '$(SYNTH_DONT_USE_CELLS)' --text '$(DESIGN_FIELDS)' scripts/flow_design.py flow/iqc/layer_rc.tcl \
  flow/iqc/synth_keep.tcl $(RTL_FILES))
FAST_SYNTH_STAMP := $(shell $(STAMP) $(FAST_STAMPS)/synth --after $(FAST_NETLIST_STAMP) \
  --text '$(DONT_USE_CELLS)' $(FAST_SDC))
FAST_FLOORPLAN_STAMP := $(shell $(STAMP) $(FAST_STAMPS)/floorplan --after $(FAST_SYNTH_STAMP) $(CONFIG) \
  --section FLOORPLAN $(FAST_SECTION) "FAST FLOORPLAN" $(FLOORPLAN_SCRIPTS) fast/floorplan_post.tcl \
  fast/threshold_floor.tcl)
FAST_PLACE_STAMP := $(shell $(STAMP) $(FAST_STAMPS)/place --after $(FAST_FLOORPLAN_STAMP) $(CONFIG) \
  --section PLACEMENT $(FAST_SECTION) "FAST PLACEMENT" $(PLACE_SCRIPTS) \
  fast/place_repair.tcl)
FAST_CTS_STAMP := $(shell $(STAMP) $(FAST_STAMPS)/cts --after $(FAST_PLACE_STAMP) $(CONFIG) \
  --section "CLOCK TREE" $(FAST_SECTION) "FAST CLOCK TREE" flow/iqc/cts_pre.tcl flow/iqc/cts_post.tcl)
FAST_ROUTE_STAMP := $(shell $(STAMP) $(FAST_STAMPS)/route --after $(FAST_CTS_STAMP) $(CONFIG) \
  --section ROUTING $(FAST_SECTION) "FAST ROUTING" flow/iqc/route_layers.tcl)
ifeq ($(FAST_ROUTE_STAMP),)
$(error The stage stamps of the faster speed grade could not be computed)
endif

.PHONY: fast fast-synth fast-floorplan fast-place fast-cts fast-route fast-congestion fast-gds fast-ci-flow

fast: $(FAST_RESULTS)/6_final.gds $(FAST_REPORTS)/route_timing.txt $(FAST_REPORTS)/route.png \
  $(FAST_REPORTS)/congestion.txt

# SYNTHESIS
fast-synth: $(FAST_RESULTS)/1_synth.odb

$(FAST_RESULTS)/1_2_yosys.v: $(FAST_NETLIST_STAMP)
	mkdir -p $(FAST_RESULTS) $(FAST_REPORTS) $(FAST_LOGS)
	$(ORFS_FAST_LVT_RVT) do-yosys-canonicalize do-yosys

$(FAST_RESULTS)/1_synth.odb: $(FAST_RESULTS)/1_2_yosys.v $(FAST_SYNTH_STAMP)
	cp $(FAST_SDC) $(FAST_RESULTS)/1_2_yosys.sdc
	$(ORFS_FAST_LVT_RVT) do-1_synth
	$(call count_cells,$@,$(FAST_REPORTS)/cells_synth.txt)

# FLOORPLAN
fast-floorplan: $(FAST_RESULTS)/2_floorplan.odb

$(FAST_RESULTS)/2_floorplan.odb: $(FAST_RESULTS)/1_synth.odb $(FAST_FLOORPLAN_STAMP)
	$(ORFS_FAST_LVT_RVT) do-floorplan
	cat $(FAST_REPORTS)/outline.txt

# PLACEMENT
fast-place: $(FAST_REPORTS)/place_timing_flow.txt $(FAST_REPORTS)/place_timing_func.txt \
  $(FAST_REPORTS)/place.png

$(FAST_RESULTS)/3_3_place_gp.odb: $(FAST_RESULTS)/2_floorplan.odb $(FAST_PLACE_STAMP)
	$(ORFS_FAST_LVT_RVT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Setup is repaired once after detailed placement, with LVT and RVT only,
# and the result is legalized again before the placement gate is read.
$(FAST_RESULTS)/3_place.odb: $(FAST_RESULTS)/3_3_place_gp.odb
	$(ORFS_FAST_LVT_RVT) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	$(ORFS_FAST_LVT_RVT) RUN_SCRIPT=$(CURDIR)/fast/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair run
	$(call count_cells,$@,$(FAST_REPORTS)/cells_place.txt)

$(FAST_REPORTS)/place.png: $(FAST_RESULTS)/3_place.odb scripts/flow_image.tcl scripts/flow_image.py
	IQC_ROOT=$(CURDIR) IQC_ODB=$< IQC_PNG=$@ openroad -exit -no_splash scripts/flow_image.tcl

$(FAST_REPORTS)/place_timing_flow.txt: $(FAST_RESULTS)/3_place.odb flow/iqc/place_report.tcl
	IQC_REPORT_MODE=flow IQC_REPORT_SDC=$(FAST_RESULTS)/3_place.sdc \
	  $(ORFS_FAST) RUN_SCRIPT=$(CURDIR)/flow/iqc/place_report.tcl RUN_LOG_NAME_STEM=3_report_flow run
	cat $@

$(FAST_REPORTS)/place_timing_func.txt: $(FAST_RESULTS)/3_place.odb flow/iqc/place_report.tcl
	IQC_REPORT_MODE=func IQC_REPORT_SDC=$(FAST_FUNC_SDC) \
	  $(ORFS_FAST) RUN_SCRIPT=$(CURDIR)/flow/iqc/place_report.tcl RUN_LOG_NAME_STEM=3_report_func run
	cat $@

# CLOCK TREE
fast-cts: $(FAST_REPORTS)/cts_timing.txt

$(FAST_RESULTS)/4_cts.odb: $(FAST_RESULTS)/3_place.odb $(FAST_CTS_STAMP)
	$(ORFS_FAST) do-4_1_cts do-4_cts
	$(call count_cells,$@,$(FAST_REPORTS)/cells_cts.txt)

$(FAST_REPORTS)/cts_timing.txt: $(FAST_RESULTS)/4_cts.odb flow/iqc/stage_report.tcl
	IQC_STAGE=cts $(ORFS_FAST) RUN_SCRIPT=$(CURDIR)/flow/iqc/stage_report.tcl RUN_LOG_NAME_STEM=4_report run
	cat $@

# ROUTING
# Judged at global routing before detailed routing starts: overflow and the
# congestion map by region.
fast-route: $(FAST_REPORTS)/route_timing.txt $(FAST_REPORTS)/route.png
fast-congestion: $(FAST_REPORTS)/congestion.txt

$(FAST_REPORTS)/congestion.png $(FAST_REPORTS)/congestion.txt &: $(FAST_RESULTS)/5_1_grt.odb \
  scripts/congestion_map.tcl scripts/congestion_map.py
	IQC_ROOT=$(CURDIR) IQC_ODB=$< IQC_PNG=$(FAST_REPORTS)/congestion.png \
	  IQC_REPORT=$(FAST_REPORTS)/congestion.txt openroad -exit -no_splash -threads 4 scripts/congestion_map.tcl
	cat $(FAST_REPORTS)/congestion.txt

$(FAST_RESULTS)/5_1_grt.odb: $(FAST_RESULTS)/4_cts.odb $(FAST_ROUTE_STAMP)
	$(ORFS_FAST) do-5_1_grt

$(FAST_RESULTS)/5_route.odb: $(FAST_RESULTS)/5_1_grt.odb
	$(ORFS_FAST) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call count_cells,$@,$(FAST_REPORTS)/cells_route.txt)

$(FAST_REPORTS)/route_timing.txt: $(FAST_RESULTS)/5_route.odb flow/iqc/stage_report.tcl
	IQC_STAGE=route $(ORFS_FAST) RUN_SCRIPT=$(CURDIR)/flow/iqc/stage_report.tcl RUN_LOG_NAME_STEM=5_3_report run
	cat $@

$(FAST_REPORTS)/route.png: $(FAST_RESULTS)/5_route.odb scripts/flow_image.tcl scripts/flow_image.py
	IQC_ROOT=$(CURDIR) IQC_ODB=$< IQC_PNG=$@ openroad -exit -no_splash scripts/flow_image.tcl

# FINAL DATABASE AND GDS
fast-gds: $(FAST_RESULTS)/6_final.gds

# ROUTED ECOS
# Three swaps between threshold flavours of one footprint on the routed
# layout, each timed on the routed stage's own extraction: gates on paths
# short of setup go to a faster flavour (SLVT only here and after the tree),
# gates on paths short of hold to a slower one, and then cells with slack to
# a higher threshold to recover leakage, with setup and hold still met. A
# swap keeps every pin and shape, so that extraction stays valid and nothing
# is routed again.
FAST_ECO_STAMP := $(shell $(STAMP) $(FAST_STAMPS)/routed_eco --after $(FAST_ROUTE_STAMP) \
  $(FAST_SECTION) "FAST ROUTED ECOS" fast/setup_eco.tcl compact/hold_eco.tcl eco/leakage_swap.tcl \
  $(FAST_FUNC_SDC) $(FAST_SDC))
FAST_ROUTED_SPEF = $(FAST_RESULTS)/route_report.spef

$(FAST_RESULTS)/6_1_fill.odb: $(FAST_RESULTS)/5_route.odb $(FAST_REPORTS)/route_timing.txt $(FAST_ECO_STAMP)
	$(ORFS_FAST) do-6_1_fill do-6_1_fill.sdc
	IQC_SETUP_ECO_SPEF=$(FAST_ROUTED_SPEF) IQC_SETUP_ECO_SDC=$(FAST_FUNC_SDC) \
	  IQC_SETUP_ECO_REPORT=$(FAST_REPORTS)/setup_eco.txt IQC_SETUP_ECO_RESULT=$@.setup \
	  $(ORFS_FAST) RUN_SCRIPT=$(CURDIR)/fast/setup_eco.tcl RUN_LOG_NAME_STEM=6_0_setup_eco run \
	  || (rm -f $@; exit 1)
	mv $@.setup $@
	IQC_ROOT=$(CURDIR) IQC_HOLD_ECO_SPEF=$(FAST_ROUTED_SPEF) \
	  IQC_HOLD_ECO_REPORT=$(FAST_REPORTS)/hold_eco.txt IQC_HOLD_ECO_RESULT=$@.hold \
	  $(ORFS_FAST) RUN_SCRIPT=$(CURDIR)/compact/hold_eco.tcl RUN_LOG_NAME_STEM=6_0_hold_eco run \
	  || (rm -f $@; exit 1)
	mv $@.hold $@
	IQC_ECO_START=$@ IQC_ECO_SPEF=$(FAST_ROUTED_SPEF) IQC_ECO_SDC=$(FAST_FUNC_SDC) \
	  IQC_ECO_SWAPS=$(FAST_REPORTS)/recovery_swaps.txt IQC_ECO_REPORT=$(FAST_REPORTS)/recovery.txt \
	  IQC_ECO_RESULT=$@.recovered \
	  $(ORFS_FAST) RUN_SCRIPT=$(CURDIR)/eco/leakage_swap.tcl RUN_LOG_NAME_STEM=6_0_recovery run \
	  || (rm -f $@; exit 1)
	mv $@.recovered $@
	cat $(FAST_REPORTS)/setup_eco.txt | tail -n 5
	cat $(FAST_REPORTS)/hold_eco.txt | tail -n 3
	cat $(FAST_REPORTS)/recovery.txt

$(FAST_RESULTS)/6_final.odb: $(FAST_RESULTS)/6_1_fill.odb
	$(ORFS_FAST) do-6_final.sdc do-6_report

$(FAST_RESULTS)/6_final.gds: $(FAST_RESULTS)/6_final.odb
	$(ORFS_FAST) do-gds

# CI
# Through global placement, then the checks that stop a landing.
fast-ci-flow: $(FAST_RESULTS)/3_3_place_gp.odb
	$(ORFS_FAST) RUN_SCRIPT=$(CURDIR)/flow/iqc/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks run
include fast/checks.mk
