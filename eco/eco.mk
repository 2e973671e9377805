# LEAKAGE-RECOVERY ECO
# The closed design stays as it is. The ECO swaps threshold voltages on a
# copy of its final database and leaves it as the fill stage of the flow
# variant eco, from which the final report and the GDS are made as usual.
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/iqc/eco
ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/iqc/eco
ECO_LOGS = $(FLOW_BUILD)/logs/asap7/iqc/eco

# Setup and hold margins in ps, derived in the specification (Leakage recovery).
ECO_SETUP_MARGIN = 3
ECO_HOLD_MARGIN = 5

.PHONY: eco eco-checks signoff-eco

eco: $(ECO_RESULTS)/6_final.gds eco-checks

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb eco/leakage_swap.tcl constraints/iqc_func.sdc \
  constraints/iqc_flow.sdc
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	IQC_ECO_START=$(RESULTS)/6_final.odb IQC_ECO_SPEF=$(RESULTS)/6_final.spef \
	  IQC_ECO_SDC=$(CURDIR)/constraints/iqc_func.sdc \
	  IQC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) IQC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  IQC_ECO_SWAPS=$(ECO_REPORTS)/swaps.txt IQC_ECO_REPORT=$(ECO_REPORTS)/leakage_swap.txt \
	  IQC_ECO_RESULT=$@.tmp \
	  $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/eco/leakage_swap.tcl RUN_LOG_NAME_STEM=6_0_leakage_swap run
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	mv $@.tmp $@
	cat $(ECO_REPORTS)/leakage_swap.txt

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco do-gds

# ECO TARGETS
# Shares by threshold on the ECO database (the own measurements with the RVT
# floor), standard-cell leakage at TT before and after the swap, and the
# routed netlist after reset in four-state simulation.
eco-checks: $(ECO_RESULTS)/6_final.odb
	status=0; \
	IQC_ODB=$(ECO_RESULTS)/6_final.odb IQC_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb IQC_ECO=1 \
	  IQC_MEASURE_REPORT=$(ECO_REPORTS)/own_measure.txt \
	  openroad -exit -no_splash scripts/own_measure.tcl || status=1; \
	IQC_BEFORE_ODB=$(RESULTS)/6_final.odb IQC_AFTER_ODB=$(ECO_RESULTS)/6_final.odb \
	  IQC_SPEF=$(ECO_RESULTS)/6_final.spef IQC_REPORT=$(ECO_REPORTS)/own_leakage.txt \
	  openroad -exit -no_splash scripts/own_leakage.tcl || status=1; \
	bash scripts/own_xcheck.sh $(ECO_RESULTS)/6_final.v build/own/xcheck_eco || status=1; \
	exit $$status

# The ECO's sign-off run, then its own targets.
signoff-eco: $(ECO_RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/iqc_eco.toml -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status
