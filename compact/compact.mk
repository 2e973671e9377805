# COMPACT DERIVATIVE
# The level iqc_compact is the flow variant compact: the released netlist
# placed and routed again in the 304-row outline of compact/config.mk. It
# starts from the released synthesis, so both levels hold one netlist, and
# its own stamps hash the released sections together with its own, so the
# released stages never rerun for it.
COMPACT_RESULTS = $(FLOW_BUILD)/results/asap7/iqc/compact
COMPACT_REPORTS = $(FLOW_BUILD)/reports/asap7/iqc/compact
COMPACT_LOGS = $(FLOW_BUILD)/logs/asap7/iqc/compact
COMPACT_STAMPS = $(STAMPS)/compact
COMPACT_CONFIG = compact/config.mk
ORFS_COMPACT = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(COMPACT_CONFIG) WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) \
  FLOW_VARIANT=compact DONT_USE_CELLS='$(DONT_USE_CELLS)'

COMPACT_SECTION = --config-section $(COMPACT_CONFIG)
COMPACT_FLOORPLAN_STAMP := $(shell $(STAMP) $(COMPACT_STAMPS)/floorplan --after $(SYNTH_STAMP) $(CONFIG) \
  --section FLOORPLAN $(COMPACT_SECTION) "COMPACT DERIVATIVE" $(COMPACT_SECTION) "COMPACT FLOORPLAN" \
  $(FLOORPLAN_SCRIPTS))
COMPACT_PLACE_STAMP := $(shell $(STAMP) $(COMPACT_STAMPS)/place --after $(COMPACT_FLOORPLAN_STAMP) $(CONFIG) \
  --section PLACEMENT $(COMPACT_SECTION) "COMPACT PLACEMENT" $(PLACE_SCRIPTS))
COMPACT_CTS_STAMP := $(shell $(STAMP) $(COMPACT_STAMPS)/cts --after $(COMPACT_PLACE_STAMP) $(CONFIG) \
  --section "CLOCK TREE" $(COMPACT_SECTION) "COMPACT CLOCK TREE" flow/iqc/cts_pre.tcl flow/iqc/cts_post.tcl)
COMPACT_ROUTE_STAMP := $(shell $(STAMP) $(COMPACT_STAMPS)/route --after $(COMPACT_CTS_STAMP) $(CONFIG) \
  --section ROUTING $(COMPACT_SECTION) "COMPACT ROUTING" flow/iqc/route_layers.tcl)
COMPACT_ECO_STAMP := $(shell $(STAMP) $(COMPACT_STAMPS)/hold_eco --after $(COMPACT_ROUTE_STAMP) \
  $(COMPACT_SECTION) "COMPACT HOLD ECO" compact/hold_eco.tcl)
ifeq ($(COMPACT_ECO_STAMP),)
$(error The stage stamps of the compact derivative could not be computed)
endif

.PHONY: compact compact-floorplan compact-place compact-cts compact-route compact-congestion compact-hold-eco \
  compact-gds

compact: $(COMPACT_RESULTS)/6_final.gds $(COMPACT_REPORTS)/route_timing.txt $(COMPACT_REPORTS)/route.png \
  $(COMPACT_REPORTS)/congestion.txt

# THE RELEASED NETLIST
$(COMPACT_RESULTS)/1_synth.odb: $(RESULTS)/1_synth.odb
	mkdir -p $(COMPACT_RESULTS) $(COMPACT_REPORTS) $(COMPACT_LOGS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(RESULTS)/1_synth.sdc $(COMPACT_RESULTS)/
	cp $(RESULTS)/1_synth.odb $@

# FLOORPLAN
compact-floorplan: $(COMPACT_RESULTS)/2_floorplan.odb

$(COMPACT_RESULTS)/2_floorplan.odb: $(COMPACT_RESULTS)/1_synth.odb $(COMPACT_FLOORPLAN_STAMP)
	$(ORFS_COMPACT) do-floorplan
	cat $(COMPACT_REPORTS)/outline.txt

# PLACEMENT
compact-place: $(COMPACT_REPORTS)/place_timing_flow.txt $(COMPACT_REPORTS)/place_timing_func.txt \
  $(COMPACT_REPORTS)/place.png

$(COMPACT_RESULTS)/3_3_place_gp.odb: $(COMPACT_RESULTS)/2_floorplan.odb $(COMPACT_PLACE_STAMP)
	$(ORFS_COMPACT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(COMPACT_RESULTS)/3_place.odb: $(COMPACT_RESULTS)/3_3_place_gp.odb
	$(ORFS_COMPACT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call count_cells,$@,$(COMPACT_REPORTS)/cells_place.txt)

$(COMPACT_REPORTS)/place.png: $(COMPACT_RESULTS)/3_place.odb scripts/flow_image.tcl scripts/flow_image.py
	IQC_ROOT=$(CURDIR) IQC_ODB=$< IQC_PNG=$@ openroad -exit -no_splash scripts/flow_image.tcl

$(COMPACT_REPORTS)/place_timing_flow.txt: $(COMPACT_RESULTS)/3_place.odb flow/iqc/place_report.tcl
	IQC_REPORT_MODE=flow IQC_REPORT_SDC=$(COMPACT_RESULTS)/3_place.sdc \
	  $(ORFS_COMPACT) RUN_SCRIPT=$(CURDIR)/flow/iqc/place_report.tcl RUN_LOG_NAME_STEM=3_report_flow run
	cat $@

$(COMPACT_REPORTS)/place_timing_func.txt: $(COMPACT_RESULTS)/3_place.odb flow/iqc/place_report.tcl
	IQC_REPORT_MODE=func IQC_REPORT_SDC=$(CURDIR)/constraints/iqc_func.sdc \
	  $(ORFS_COMPACT) RUN_SCRIPT=$(CURDIR)/flow/iqc/place_report.tcl RUN_LOG_NAME_STEM=3_report_func run
	cat $@

# CLOCK TREE
compact-cts: $(COMPACT_REPORTS)/cts_timing.txt

$(COMPACT_RESULTS)/4_cts.odb: $(COMPACT_RESULTS)/3_place.odb $(COMPACT_CTS_STAMP)
	$(ORFS_COMPACT) do-4_1_cts do-4_cts
	$(call count_cells,$@,$(COMPACT_REPORTS)/cells_cts.txt)

$(COMPACT_REPORTS)/cts_timing.txt: $(COMPACT_RESULTS)/4_cts.odb flow/iqc/stage_report.tcl
	IQC_STAGE=cts $(ORFS_COMPACT) RUN_SCRIPT=$(CURDIR)/flow/iqc/stage_report.tcl RUN_LOG_NAME_STEM=4_report run
	cat $@

# ROUTING
# The derivative is judged at global routing, before detailed routing
# starts: overflow and the congestion map by region.
compact-route: $(COMPACT_REPORTS)/route_timing.txt $(COMPACT_REPORTS)/route.png
compact-congestion: $(COMPACT_REPORTS)/congestion.txt

$(COMPACT_REPORTS)/congestion.png $(COMPACT_REPORTS)/congestion.txt &: $(COMPACT_RESULTS)/5_1_grt.odb \
  scripts/congestion_map.tcl scripts/congestion_map.py
	IQC_ROOT=$(CURDIR) IQC_ODB=$< IQC_PNG=$(COMPACT_REPORTS)/congestion.png \
	  IQC_REPORT=$(COMPACT_REPORTS)/congestion.txt openroad -exit -no_splash -threads 4 scripts/congestion_map.tcl
	cat $(COMPACT_REPORTS)/congestion.txt

$(COMPACT_RESULTS)/5_1_grt.odb: $(COMPACT_RESULTS)/4_cts.odb $(COMPACT_ROUTE_STAMP)
	$(ORFS_COMPACT) do-5_1_grt

$(COMPACT_RESULTS)/5_route.odb: $(COMPACT_RESULTS)/5_1_grt.odb
	$(ORFS_COMPACT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call count_cells,$@,$(COMPACT_REPORTS)/cells_route.txt)

$(COMPACT_REPORTS)/route_timing.txt: $(COMPACT_RESULTS)/5_route.odb flow/iqc/stage_report.tcl
	IQC_STAGE=route $(ORFS_COMPACT) RUN_SCRIPT=$(CURDIR)/flow/iqc/stage_report.tcl RUN_LOG_NAME_STEM=5_3_report run
	cat $@

$(COMPACT_REPORTS)/route.png: $(COMPACT_RESULTS)/5_route.odb scripts/flow_image.tcl scripts/flow_image.py
	IQC_ROOT=$(CURDIR) IQC_ODB=$< IQC_PNG=$@ openroad -exit -no_splash scripts/flow_image.tcl

# HOLD ECO
# Hold left short on the routed layout's own extraction is mended there by
# threshold swaps on the short paths, which keep every cell and wire.
compact-hold-eco: $(COMPACT_RESULTS)/6_1_fill.odb

$(COMPACT_RESULTS)/6_1_fill.odb: $(COMPACT_RESULTS)/5_route.odb $(COMPACT_REPORTS)/route_timing.txt \
  $(COMPACT_ECO_STAMP)
	$(ORFS_COMPACT) do-6_1_fill do-6_1_fill.sdc
	IQC_ROOT=$(CURDIR) IQC_HOLD_ECO_SPEF=$(COMPACT_RESULTS)/route_report.spef \
	  IQC_HOLD_ECO_REPORT=$(COMPACT_REPORTS)/hold_eco.txt IQC_HOLD_ECO_RESULT=$@.eco \
	  $(ORFS_COMPACT) RUN_SCRIPT=$(CURDIR)/compact/hold_eco.tcl RUN_LOG_NAME_STEM=6_0_hold_eco run \
	  || (rm -f $@; exit 1)
	mv $@.eco $@
	cat $(COMPACT_REPORTS)/hold_eco.txt

# FINAL DATABASE AND GDS
compact-gds: $(COMPACT_RESULTS)/6_final.gds

$(COMPACT_RESULTS)/6_final.odb: $(COMPACT_RESULTS)/6_1_fill.odb
	$(ORFS_COMPACT) do-6_final.sdc do-6_report

$(COMPACT_RESULTS)/6_final.gds: $(COMPACT_RESULTS)/6_final.odb
	$(ORFS_COMPACT) do-gds

# CI
# Through global placement, then the checks that stop a landing.
.PHONY: compact-ci-flow
compact-ci-flow: $(COMPACT_RESULTS)/3_3_place_gp.odb
	$(ORFS_COMPACT) RUN_SCRIPT=$(CURDIR)/flow/iqc/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks run
include compact/checks.mk
