# PER-PAIR FREEZE
# A functional ECO on the routed database of iqc_eco. The RTL, testbench and
# AHB unit test changes are patches that are applied to copies under
# build/pairfreeze/src. The patched RTL is synthesized with the released
# settings, the points whose function differs are found by comparing the
# released netlist with the new one, and their cones are copied into the
# routed database, placed, scanned, clocked, routed and repaired stage by
# stage. Each stage saves its database and reruns only when its inputs change.
PF_RESULTS = $(FLOW_BUILD)/results/asap7/iqc/pairfreeze
PF_REPORTS = $(FLOW_BUILD)/reports/asap7/iqc/pairfreeze
PF_LOGS = $(FLOW_BUILD)/logs/asap7/iqc/pairfreeze
PF_STAMPS = $(STAMPS)/pairfreeze
PF_SOURCE = build/pairfreeze/src
PF_CONFIG = eco/pairfreeze/config.mk
PF_PATCHES = eco/pairfreeze/rtl.patch eco/pairfreeze/tb.patch eco/pairfreeze/ahb_unit.patch
PF_COPIED = $(patsubst $(CURDIR)/%,%,$(RTL_FILES)) tb/iqc_tb.sv tests/unit/ahb/iqc_ahb_tb.sv tests/unit/ahb/run.sh
ORFS_PF_COMMAND = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(PF_CONFIG) WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=pairfreeze
ORFS_PF_SYNTH = $(ORFS_PF_COMMAND) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)'
ORFS_PF = $(ORFS_PF_COMMAND) DONT_USE_CELLS='$(DONT_USE_CELLS)'
PF_LIBERTY = $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT,$(group)_$(vt)_TT_nldm_*.lib.gz))))

PF_SOURCE_STAMP := $(shell $(STAMP) $(PF_STAMPS)/source $(PF_COPIED) $(PF_PATCHES))
PF_NETLIST_STAMP := $(shell $(STAMP) $(PF_STAMPS)/netlist --after $(PF_SOURCE_STAMP) $(CONFIG) --section DESIGN \
  --section MACROS --section "LIBRARIES AND CORNERS" --section SYNTHESIS --config-section $(PF_CONFIG) "PER-PAIR FREEZE" \
  --text '$(SYNTH_DONT_USE_CELLS)' --text '$(DESIGN_FIELDS)' scripts/flow_design.py flow/iqc/layer_rc.tcl \
  flow/iqc/synth_keep.tcl)
ifeq ($(PF_NETLIST_STAMP),)
$(error The stage stamps of the per-pair freeze could not be computed)
endif

.PHONY: pairfreeze-source pairfreeze-synth pairfreeze-points

# PATCHED COPIES
pairfreeze-source: $(PF_SOURCE)/applied

$(PF_SOURCE)/applied: $(PF_SOURCE_STAMP)
	rm -rf $(PF_SOURCE)
	mkdir -p $(PF_SOURCE)
	cp --parents $(PF_COPIED) $(PF_SOURCE)/
	for patch in $(PF_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -F0 -d $(PF_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# SYNTHESIS
# The whole patched copy is synthesized from inside its folder, so that
# source names read as in the released netlist. Yosys numbers its internal
# names over the whole run, and the new modules moved ABC's result in five
# unchanged ones, so the level's netlist takes only the modules whose RTL the
# patch changes from this run and keeps every other module as released.
pairfreeze-synth: $(PF_RESULTS)/1_2_yosys.v

$(PF_RESULTS)/1_2_yosys_whole.v: $(PF_SOURCE)/applied $(PF_NETLIST_STAMP)
	mkdir -p $(PF_RESULTS) $(PF_REPORTS) $(PF_LOGS)
	cd $(PF_SOURCE) && $(ORFS_PF_SYNTH) do-yosys-canonicalize do-yosys
	mv $(PF_RESULTS)/1_2_yosys.v $@

$(PF_RESULTS)/1_2_yosys.v: $(RESULTS)/1_2_yosys.v $(PF_RESULTS)/1_2_yosys_whole.v eco/pairfreeze/merge_netlist.py
	python3 eco/pairfreeze/merge_netlist.py $(RESULTS)/1_2_yosys.v $(PF_RESULTS)/1_2_yosys_whole.v \
	  --patch eco/pairfreeze/rtl.patch --output $@

# CHANGED POINTS
# Every register input, clock gate and macro input and every output port of
# the new netlist is compared with the released one: equal cones by
# structure, the rest by a Yosys equivalence proof over the shared registers,
# ports and macro pins.
pairfreeze-points: $(PF_RESULTS)/eco_cones.txt

$(PF_RESULTS)/eco_cones.txt: $(RESULTS)/1_2_yosys.v $(PF_RESULTS)/1_2_yosys.v eco/pairfreeze/changed_points.py \
  eco/pairfreeze/netlist.py
	python3 eco/pairfreeze/changed_points.py $(RESULTS)/1_2_yosys.v $(PF_RESULTS)/1_2_yosys.v \
	  --liberty $(PF_LIBERTY) --points $(PF_REPORTS)/changed_points.txt --cones $@.tmp \
	  --log $(PF_LOGS)/changed_points.log | tee $(PF_REPORTS)/changed_points_summary.txt
	mv $@.tmp $@

# ECO STAGES
# Each stage is an OpenROAD script on the database of the stage before, run
# through the flow's own make so that it has the flow's settings and logs.
PF_RUN = IQC_PF_RESULTS=$(PF_RESULTS) IQC_PF_REPORTS=$(PF_REPORTS) IQC_PF_CONES=$(PF_RESULTS)/eco_cones.txt \
  $(ORFS_PF) RUN_LOG_NAME_STEM

# Copy the cones into the routed database of iqc_eco and remove the start
# cells that they replace.
$(PF_RESULTS)/7_1_cones.odb: $(ECO_RESULTS)/6_final.odb $(PF_RESULTS)/eco_cones.txt eco/pairfreeze/copy_cones.tcl
	IQC_PF_START=$(ECO_RESULTS)/6_final.odb IQC_PF_RESULT=$@.tmp IQC_PF_REPORT=$(PF_REPORTS)/cones.txt \
	  IQC_PF_REMOVED=$(PF_REPORTS)/removed_cells.txt IQC_PF_ADDED=$(PF_REPORTS)/added_cells.txt \
	  IQC_PF_TOUCHED=$(PF_REPORTS)/touched_cones.txt \
	  $(PF_RUN)=7_1_cones RUN_SCRIPT=$(CURDIR)/eco/pairfreeze/copy_cones.tcl run
	mv $@.tmp $@
	cat $(PF_REPORTS)/cones.txt

# Place the new cells in free sites beside the logic that they connect to,
# with every start cell locked.
$(PF_RESULTS)/7_2_place.odb: $(PF_RESULTS)/7_1_cones.odb eco/pairfreeze/place_cells.tcl constraints/iqc_func.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(PF_RESULTS)/pairfreeze.sdc
	IQC_PF_START=7_1_cones.odb IQC_PF_SDC=pairfreeze.sdc IQC_PF_FUNC_SDC=$(CURDIR)/constraints/iqc_func.sdc \
	  IQC_PF_PLACE_SETUP_MARGIN=20 IQC_PF_SLEW_MARGIN=20 IQC_PF_RESULT=$@.tmp IQC_PF_REPORT=$(PF_REPORTS)/place.txt \
	  IQC_PF_ADDED=$(PF_REPORTS)/added_place.txt \
	  IQC_PF_FILL=$(PF_RESULTS)/start_fill.txt \
	  $(PF_RUN)=7_2_place RUN_SCRIPT=$(CURDIR)/eco/pairfreeze/place_cells.tcl run
	mv $@.tmp $@
	cat $(PF_REPORTS)/place.txt

# Make every new flop part of a scan chain, and write the chain description.
# The released chain description is written by the released level's global
# placement and has no rule of its own, so the stage depends on the routed
# database of iqc_eco, which comes after it.
$(PF_RESULTS)/7_3_scan.odb: $(PF_RESULTS)/7_2_place.odb $(ECO_RESULTS)/6_final.odb eco/pairfreeze/scan.tcl
	IQC_PF_START=$< IQC_PF_RESULT=$@.tmp IQC_PF_REPORT=$(PF_REPORTS)/scan.txt \
	  IQC_PF_CHAINS=$(RESULTS)/scan_chains.json IQC_PF_CHAINS_OUT=$(PF_RESULTS)/scan_chains.json \
	  IQC_PF_TOUCHED=$(PF_REPORTS)/touched_scan.txt IQC_PF_REMOVED=$(PF_REPORTS)/removed_scan.txt \
	  IQC_PF_ADDED=$(PF_REPORTS)/added_scan.txt IQC_PF_SCAN_REACH=0 \
	  $(PF_RUN)=7_3_scan RUN_SCRIPT=$(CURDIR)/eco/pairfreeze/scan.tcl run
	mv $@.tmp $@
	cat $(PF_REPORTS)/scan.txt

# Clock each new flop from the nearest leaf of its tree, or from a clone of
# its clock gate beside the released ones.
$(PF_RESULTS)/7_4_clock.odb: $(PF_RESULTS)/7_3_scan.odb eco/pairfreeze/clock.tcl
	IQC_PF_START=7_3_scan.odb IQC_PF_RESULT=$@.tmp IQC_PF_REPORT=$(PF_REPORTS)/clock.txt \
	  IQC_PF_TOUCHED=$(PF_REPORTS)/touched_clock.txt IQC_PF_ADDED=$(PF_REPORTS)/added_clock.txt \
	  IQC_PF_LEAF_GROUP=8 IQC_PF_GATE_GROUP=8 \
	  $(PF_RUN)=7_4_clock RUN_SCRIPT=$(CURDIR)/eco/pairfreeze/clock.tcl run
	mv $@.tmp $@
	cat $(PF_REPORTS)/clock.txt

# Route the touched nets again, keeping every other wire.
PF_TOUCHED = $(PF_REPORTS)/touched_cones.txt $(PF_REPORTS)/touched_scan.txt $(PF_REPORTS)/touched_clock.txt

$(PF_RESULTS)/7_5_route.odb: $(PF_RESULTS)/7_4_clock.odb eco/pairfreeze/route.tcl
	cp $(ECO_RESULTS)/6_1_fill.sdc $(PF_RESULTS)/pairfreeze.sdc
	IQC_PF_START=7_4_clock.odb IQC_PF_SDC=pairfreeze.sdc IQC_PF_RESULT=$@.tmp IQC_PF_TOUCHED="$(PF_TOUCHED)" \
	  IQC_PF_ADDED="$(addprefix $(PF_REPORTS)/,added_place.txt added_scan.txt added_clock.txt)" \
	  $(PF_RUN)=7_5_route RUN_SCRIPT=$(CURDIR)/eco/pairfreeze/route.tcl run
	mv $@.tmp $@

# Setup and hold are read on the routed ECO with its own extraction, and
# repaired on the ECO's cells alone, with the released margins of the
# leakage-recovery ECO. The nets that the repair touches are routed again.
$(PF_RESULTS)/7_6_repair.odb: $(PF_RESULTS)/7_5_route.odb eco/pairfreeze/extract.tcl eco/pairfreeze/repair.tcl \
  constraints/iqc_func.sdc
	IQC_PF_START=$< IQC_PF_SPEF=$(PF_RESULTS)/7_5_route.spef \
	  $(PF_RUN)=7_6_extract RUN_SCRIPT=$(CURDIR)/eco/pairfreeze/extract.tcl run
	IQC_PF_START=7_5_route.odb IQC_PF_SDC=pairfreeze.sdc IQC_PF_FUNC_SDC=$(CURDIR)/constraints/iqc_func.sdc \
	  IQC_PF_SPEF=$(PF_RESULTS)/7_5_route.spef IQC_PF_RESULT=$@.tmp IQC_PF_REPORT=$(PF_REPORTS)/repair.txt \
	  IQC_PF_SETUP_MARGIN=$(ECO_SETUP_MARGIN) IQC_PF_HOLD_MARGIN=$(ECO_HOLD_MARGIN) IQC_PF_HOLD_STEP=15 \
	  IQC_PF_ADDED="$(addprefix $(PF_REPORTS)/,added_place.txt added_scan.txt added_clock.txt)" \
	  IQC_PF_ADDED_OUT=$(PF_REPORTS)/added_repair.txt \
	  IQC_PF_TOUCHED=$(PF_REPORTS)/touched_repair.txt \
	  $(PF_RUN)=7_6_repair RUN_SCRIPT=$(CURDIR)/eco/pairfreeze/repair.tcl run
	mv $@.tmp $@
	cat $(PF_REPORTS)/repair.txt

$(PF_RESULTS)/7_7_route.odb: $(PF_RESULTS)/7_6_repair.odb eco/pairfreeze/route.tcl
	IQC_PF_START=7_6_repair.odb IQC_PF_SDC=pairfreeze.sdc IQC_PF_RESULT=$@.tmp \
	  IQC_PF_TOUCHED=$(PF_REPORTS)/touched_repair.txt IQC_PF_ADDED=$(PF_REPORTS)/added_repair.txt \
	  $(PF_RUN)=7_7_route RUN_SCRIPT=$(CURDIR)/eco/pairfreeze/route.tcl run
	mv $@.tmp $@

# A last check on the routed repair, which may swap thresholds only.
$(PF_RESULTS)/7_8_swap.odb: $(PF_RESULTS)/7_7_route.odb eco/pairfreeze/extract.tcl eco/pairfreeze/repair.tcl
	IQC_PF_START=$< IQC_PF_SPEF=$(PF_RESULTS)/7_7_route.spef \
	  $(PF_RUN)=7_8_extract RUN_SCRIPT=$(CURDIR)/eco/pairfreeze/extract.tcl run
	IQC_PF_START=7_7_route.odb IQC_PF_SDC=pairfreeze.sdc IQC_PF_FUNC_SDC=$(CURDIR)/constraints/iqc_func.sdc \
	  IQC_PF_SPEF=$(PF_RESULTS)/7_7_route.spef IQC_PF_RESULT=$@.tmp IQC_PF_REPORT=$(PF_REPORTS)/swap.txt \
	  IQC_PF_SETUP_MARGIN=$(ECO_SETUP_MARGIN) IQC_PF_HOLD_MARGIN=$(ECO_HOLD_MARGIN) IQC_PF_HOLD_STEP=15 \
	  IQC_PF_SWAP_ONLY=1 IQC_PF_ADDED="$(addprefix $(PF_REPORTS)/,added_place.txt added_scan.txt added_clock.txt added_repair.txt)" \
	  IQC_PF_ADDED_OUT=$(PF_REPORTS)/added_swap.txt IQC_PF_TOUCHED=$(PF_REPORTS)/touched_swap.txt \
	  $(PF_RUN)=7_8_swap RUN_SCRIPT=$(CURDIR)/eco/pairfreeze/repair.tcl run
	mv $@.tmp $@
	cat $(PF_REPORTS)/swap.txt

# Fill is placed again, and each start filler back on its site keeps its name.
$(PF_RESULTS)/6_1_fill.odb: $(PF_RESULTS)/7_8_swap.odb eco/pairfreeze/fill.tcl
	IQC_PF_START=$< IQC_PF_RESULT=$@.tmp IQC_PF_REPORT=$(PF_REPORTS)/fill.txt \
	  IQC_PF_FILL=$(PF_RESULTS)/start_fill.txt IQC_PF_REMOVED_FILL=$(PF_REPORTS)/removed_fill.txt \
	  $(PF_RUN)=7_9_fill RUN_SCRIPT=$(CURDIR)/eco/pairfreeze/fill.tcl run
	cp $(ECO_RESULTS)/6_1_fill.sdc $(PF_RESULTS)/6_1_fill.sdc
	mv $@.tmp $@
	cat $(PF_REPORTS)/fill.txt

# FINAL DATABASE AND GDS
$(PF_RESULTS)/6_final.odb: $(PF_RESULTS)/6_1_fill.odb
	$(ORFS_PF) do-6_report

$(PF_RESULTS)/6_final.gds: $(PF_RESULTS)/6_final.odb
	$(ORFS_PF) do-gds

.PHONY: pairfreeze
pairfreeze: $(PF_RESULTS)/6_final.gds

# FLOORPLAN FOR THE UTILIZATION TARGET
# Utilization is judged as on the released level, on the floorplan before
# placement adds buffers. The level's netlist is read into the released
# outline (337 rows) for that measurement alone.
$(PF_RESULTS)/2_floorplan.odb: $(PF_RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(PF_RESULTS)/1_2_yosys.sdc
	$(ORFS_PF) IQC_ROWS=337 do-1_synth do-floorplan

# OWN CHECKS
# The committed [frozen] exceptions against this build's, utilization on the
# level's floorplan, threshold shares and the clock tree
# at SS on the routed layout, the mean clk arrival at the port registers
# against iqc_eco at SS and FF (5 ps), standard-cell leakage at TT against
# iqc_eco, the floorplan and scan check, the scan chains shifted through the
# final netlist, and the netlist after reset in four-state simulation.
.PHONY: pairfreeze-checks
pairfreeze-checks: $(PF_RESULTS)/6_final.odb $(PF_RESULTS)/2_floorplan.odb $(ECO_RESULTS)/6_final.odb \
  $(PF_REPORTS)/frozen_except.toml
	status=0; \
	cmp $(PF_REPORTS)/frozen_except.toml signoff/iqc_pairfreeze_frozen.toml \
	  || { echo "FAIL  frozen exceptions: the ECO removed other start cells than signoff/iqc_pairfreeze_frozen.toml lists"; status=1; }; \
	IQC_ODB=$(PF_RESULTS)/6_final.odb IQC_FLOORPLAN_ODB=$(PF_RESULTS)/2_floorplan.odb \
	  IQC_LEVEL=iqc_pairfreeze IQC_MEASURE_REPORT=$(PF_REPORTS)/own_measure.txt \
	  openroad -exit -no_splash scripts/own_measure.tcl || status=1; \
	IQC_ODB=$(PF_RESULTS)/6_final.odb IQC_SPEF=$(PF_RESULTS)/6_final.spef IQC_LEVEL=iqc_pairfreeze \
	  IQC_RELEASED_ODB=$(ECO_RESULTS)/6_final.odb IQC_RELEASED_SPEF=$(ECO_RESULTS)/6_final.spef \
	  IQC_RELEASED_LEVEL=iqc_eco IQC_LIMITS=eco/pairfreeze/own_limits.txt \
	  IQC_MEASURE_REPORT=$(PF_REPORTS)/own_port_arrival.txt \
	  openroad -exit -no_splash scripts/own_measure.tcl || status=1; \
	IQC_ODB=$(ECO_RESULTS)/6_final.odb IQC_SPEF=$(ECO_RESULTS)/6_final.spef \
	  IQC_REPORT=$(PF_REPORTS)/own_leakage_iqc_eco.txt openroad -exit -no_splash scripts/own_leakage.tcl || status=1; \
	IQC_ODB=$(PF_RESULTS)/6_final.odb IQC_SPEF=$(PF_RESULTS)/6_final.spef \
	  IQC_REPORT=$(PF_REPORTS)/own_leakage.txt openroad -exit -no_splash scripts/own_leakage.tcl || status=1; \
	IQC_PLACED_ODB=$(PF_RESULTS)/6_final.odb IQC_FLOW_CONFIG="flow/config.mk" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl || status=1; \
	python3 scripts/own_scan_shift.py $(PF_RESULTS)/6_final.v --chains $(PF_RESULTS)/scan_chains.json \
	  --build build/own/scan_pairfreeze || status=1; \
	bash scripts/own_xcheck.sh $(PF_RESULTS)/6_final.v build/own/xcheck_pairfreeze || status=1; \
	exit $$status

# UNIT TESTS
# The unit tests of the changed modules run on the patched copy. The loop and
# pairing tests get their own patches and their own copy, so that a change to
# them reruns no ECO stage. The runners find the model and the cell models
# from their own root, so those files are copied beside them.
PF_UNIT = build/pairfreeze/unit
PF_UNIT_PATCHES = eco/pairfreeze/rtl.patch eco/pairfreeze/loop_unit.patch eco/pairfreeze/pairing_unit.patch
PF_UNIT_COPIED = $(patsubst $(CURDIR)/%,%,$(RTL_FILES)) tests/unit/loop/iqc_loop_tb.sv tests/unit/loop/run_loop_test.py \
  tests/unit/front/iqc_pairing_tb.sv tests/unit/front/iqc_front_tb.sv tests/unit/front/run_front_test.py \
  model/iqc_model.py model/coefficients.py macros/fakeregfile_32x46.sv tests/models/ICGx1_ASAP7_75t_R.v

.PHONY: pairfreeze-unit
pairfreeze-unit: $(PF_SOURCE)/applied
	rm -rf $(PF_UNIT)
	mkdir -p $(PF_UNIT)
	cp --parents $(PF_UNIT_COPIED) $(PF_UNIT)/
	for patch in $(PF_UNIT_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -F0 -d $(PF_UNIT) < $$patch || exit 1; \
	done
	status=0; \
	python3 $(PF_UNIT)/tests/unit/loop/run_loop_test.py --rtl $(PF_UNIT)/rtl --build $(PF_UNIT)/build/loop \
	  || status=1; \
	python3 $(PF_UNIT)/tests/unit/loop/run_loop_test.py --simulator icarus --rtl $(PF_UNIT)/rtl \
	  --build $(PF_UNIT)/build/loop_icarus || status=1; \
	python3 $(PF_UNIT)/tests/unit/front/run_front_test.py --rtl $(PF_UNIT)/rtl --build $(PF_UNIT)/build/front \
	  || status=1; \
	sh $(PF_SOURCE)/tests/unit/ahb/run.sh || status=1; \
	exit $$status

# LAYOUT PICTURE
# The routed ECO with its cells in red over the start layout in grey.
PF_ADDED_LISTS = $(addprefix $(PF_REPORTS)/,added_place.txt added_scan.txt added_clock.txt added_repair.txt)

$(PF_REPORTS)/route.png: $(PF_RESULTS)/6_final.odb scripts/flow_image.tcl scripts/flow_image.py
	IQC_ROOT=$(CURDIR) IQC_ODB=$< IQC_PNG=$@ IQC_HIGHLIGHT="$(PF_ADDED_LISTS)" \
	  openroad -exit -no_splash scripts/flow_image.tcl


# FROZEN EXCEPTIONS
# The removed start cells, from the ECO's own lists, as the sign-off's
# [frozen] exceptions. make pairfreeze-frozen writes the committed file, and
# the own checks fail when a rebuild removes other cells.
.PHONY: pairfreeze-frozen
$(PF_REPORTS)/frozen_except.toml: $(PF_RESULTS)/6_1_fill.odb eco/pairfreeze/frozen_except.py
	python3 eco/pairfreeze/frozen_except.py $(PF_REPORTS) $@

pairfreeze-frozen: $(PF_REPORTS)/frozen_except.toml
	cp $< signoff/iqc_pairfreeze_frozen.toml
