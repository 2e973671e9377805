SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD = $(CURDIR)/build/flow
RESULTS = $(FLOW_BUILD)/results/asap7/iqc/base
REPORTS = $(FLOW_BUILD)/reports/asap7/iqc/base
STAMPS = $(FLOW_BUILD)/stamps

export TMPDIR = /tmp
export SDC_FILE ?= $(CURDIR)/constraints/iqc_flow.sdc

# FLOW SETTINGS ON THE COMMAND LINE
# The platform overwrites DONT_USE_CELLS from the design settings, so the
# list goes on the command line. DFFHQx4 has no scan twin. Synthesis maps to
# LVT and RVT only, and SLVT is left to timing repair, which swaps it in on
# the paths that need it.
NUM_CORES = 12
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) *_ASAP7_75t_SL
# The flow's own steps are run one at a time, also under make -j.
ORFS_COMMAND = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES)
ORFS_SYNTH = $(ORFS_COMMAND) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)'
ORFS = $(ORFS_COMMAND) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# STAMPS
# Each stage reruns when the content of its inputs changes. A stamp is
# rewritten only when the hash of those inputs differs from the one it holds.
STAMP = python3 scripts/flow_stamp.py
CONFIG = --config flow/config.mk
RTL_FILES := $(shell python3 scripts/flow_design.py files)
# Synthesis reads only the top, the files and the macros of design.json, so
# a change to the testbench's runs reruns no stage.
DESIGN_FIELDS := $(shell python3 scripts/flow_design.py top) $(shell python3 scripts/flow_design.py macros)
PLACE_SCRIPTS = flow/iqc/supplies.tcl flow/iqc/global_place_post.tcl scripts/scan_stitch.tcl
FLOORPLAN_SCRIPTS = flow/iqc/outline.tcl flow/iqc/pins.tcl flow/iqc/macros.tcl \
  flow/iqc/tapcell.tcl flow/iqc/pdn.tcl scripts/scan_swap.tcl

NETLIST_STAMP := $(shell $(STAMP) $(STAMPS)/netlist $(CONFIG) --section DESIGN \
  --section MACROS --section "LIBRARIES AND CORNERS" --section SYNTHESIS \
  --text '$(SYNTH_DONT_USE_CELLS)' --text '$(DESIGN_FIELDS)' scripts/flow_design.py flow/iqc/layer_rc.tcl \
  flow/iqc/synth_keep.tcl $(RTL_FILES))
SYNTH_STAMP := $(shell $(STAMP) $(STAMPS)/synth --after $(NETLIST_STAMP) --text '$(DONT_USE_CELLS)' \
  $(SDC_FILE))
FLOORPLAN_STAMP := $(shell $(STAMP) $(STAMPS)/floorplan --after $(SYNTH_STAMP) $(CONFIG) \
  --section FLOORPLAN $(FLOORPLAN_SCRIPTS))
PLACE_STAMP := $(shell $(STAMP) $(STAMPS)/place --after $(FLOORPLAN_STAMP) $(CONFIG) \
  --section PLACEMENT $(PLACE_SCRIPTS))
CTS_STAMP := $(shell $(STAMP) $(STAMPS)/cts --after $(PLACE_STAMP) $(CONFIG) \
  --section "CLOCK TREE" flow/iqc/cts_pre.tcl flow/iqc/cts_post.tcl)
ROUTE_STAMP := $(shell $(STAMP) $(STAMPS)/route --after $(CTS_STAMP) $(CONFIG) --section ROUTING \
  flow/iqc/route_layers.tcl)
ifeq ($(ROUTE_STAMP),)
$(error The stage stamps could not be computed)
endif

.PHONY: synth floorplan place cts route gds signoff ci ci-flow own-faults coefficients model

count_cells = IQC_ODB=$(1) IQC_REPORT=$(2) openroad -exit -no_splash scripts/flow_cells.tcl && cat $(2)

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.v: $(NETLIST_STAMP)
	$(ORFS_SYNTH) do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(SYNTH_STAMP)
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(call count_cells,$@,$(REPORTS)/cells_synth.txt)

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_STAMP)
	$(ORFS) do-floorplan

# PLACEMENT
place: $(REPORTS)/place_timing_flow.txt $(REPORTS)/place_timing_func.txt $(REPORTS)/place.png

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(PLACE_STAMP)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call count_cells,$@,$(REPORTS)/cells_place.txt)

$(REPORTS)/place.png: $(RESULTS)/3_place.odb scripts/flow_image.tcl scripts/flow_image.py
	IQC_ROOT=$(CURDIR) IQC_ODB=$< IQC_PNG=$@ openroad -exit -no_splash scripts/flow_image.tcl

# The flow constraints leave scan_en free, the functional ones hold it low.
$(REPORTS)/place_timing_flow.txt: $(RESULTS)/3_place.odb flow/iqc/place_report.tcl
	IQC_REPORT_MODE=flow IQC_REPORT_SDC=$(RESULTS)/3_place.sdc \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/iqc/place_report.tcl RUN_LOG_NAME_STEM=3_report_flow run
	cat $@

$(REPORTS)/place_timing_func.txt: $(RESULTS)/3_place.odb flow/iqc/place_report.tcl
	IQC_REPORT_MODE=func IQC_REPORT_SDC=$(CURDIR)/constraints/iqc_func.sdc \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/iqc/place_report.tcl RUN_LOG_NAME_STEM=3_report_func run
	cat $@

# CLOCK TREE
cts: $(REPORTS)/cts_timing.txt

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_STAMP)
	$(ORFS) do-4_1_cts do-4_cts
	$(call count_cells,$@,$(REPORTS)/cells_cts.txt)

$(REPORTS)/cts_timing.txt: $(RESULTS)/4_cts.odb flow/iqc/stage_report.tcl
	IQC_STAGE=cts $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/iqc/stage_report.tcl RUN_LOG_NAME_STEM=4_report run
	cat $@

# ROUTING
route: $(REPORTS)/route_timing.txt $(REPORTS)/route.png

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(ROUTE_STAMP)
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call count_cells,$@,$(REPORTS)/cells_route.txt)

$(REPORTS)/route_timing.txt: $(RESULTS)/5_route.odb flow/iqc/stage_report.tcl
	IQC_STAGE=route $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/iqc/stage_report.tcl RUN_LOG_NAME_STEM=5_3_report run
	cat $@

$(REPORTS)/route.png: $(RESULTS)/5_route.odb scripts/flow_image.tcl scripts/flow_image.py
	IQC_ROOT=$(CURDIR) IQC_ODB=$< IQC_PNG=$@ openroad -exit -no_splash scripts/flow_image.tcl

# FINAL DATABASE AND GDS
# The final report writes the database, the netlist and the extracted
# parasitics that the leakage-recovery ECO starts from.
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# LEAKAGE RECOVERY AND HAND-OFF VIEWS
include eco/eco.mk
include views/views.mk
include compact/compact.mk
include fast/fast.mk
include eco/pairfreeze/pairfreeze.mk

# SIGN-OFF
# The levels are signed off two at a time once all are built, the released
# ones first, since three runs of twelve jobs at once ran out of memory
# (48 GB). Then the drop is run with the bump arrays shifted, the own
# scripts run on each level, every level is compared with the digests of the
# release that declared it, and the hand-off views are written and read back. Every check runs, and the target fails
# at the end if any of them failed.
# SIGNOFF_FLAGS=--release applies the release bars to the five runs.
SIGNOFF_FLAGS =
RELEASED_FILES = base/1_2_yosys.v base/6_final.odb base/6_final.v base/6_final.spef base/6_final.gds \
  eco/6_final.odb eco/6_final.v eco/6_final.spef eco/6_final.gds
COMPACT_RELEASED_FILES = compact/6_final.odb compact/6_final.v compact/6_final.spef compact/6_final.gds
FAST_RELEASED_FILES = fast/1_2_yosys.v fast/6_final.odb fast/6_final.v fast/6_final.spef fast/6_final.gds
PF_RELEASED_FILES = pairfreeze/1_2_yosys.v pairfreeze/6_final.odb pairfreeze/6_final.v pairfreeze/6_final.spef \
  pairfreeze/6_final.gds

# FREE SPACE
# A whole run of make signoff writes about SIGNOFF_WRITES_GB into the build
# folder (see the README), and run release-1.2 broke on a full disk. The run
# stops before any stage where the build folder's disk has less than twice
# that free, to leave room for the flow's temporary files.
SIGNOFF_WRITES_GB = 20
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
FREE_GB := $(shell mkdir -p build/ && df --output=avail -BG build/ | tail -1 | tr -dc 0-9)
ifneq ($(shell test "$(FREE_GB)" -ge $$((2 * $(SIGNOFF_WRITES_GB))) && echo enough),enough)
$(error Only $(FREE_GB) GB free under build/, and make signoff needs $(SIGNOFF_WRITES_GB) GB twice over)
endif
$(info $(FREE_GB) GB free under build/, make signoff writes about $(SIGNOFF_WRITES_GB) GB)
endif

# The faster grade's flow is the longest, so make -j starts it first.
signoff: $(FAST_RESULTS)/6_final.gds $(FAST_REPORTS)/route_timing.txt $(FAST_REPORTS)/route.png \
  $(FAST_REPORTS)/congestion.txt $(RESULTS)/6_final.gds $(REPORTS)/route_timing.txt $(REPORTS)/route.png \
  $(ECO_RESULTS)/6_final.gds $(COMPACT_RESULTS)/6_final.gds $(COMPACT_REPORTS)/route_timing.txt \
  $(COMPACT_REPORTS)/route.png $(COMPACT_REPORTS)/congestion.txt $(PF_RESULTS)/6_final.gds \
  $(PF_RESULTS)/2_floorplan.odb $(PF_REPORTS)/route.png
	mkdir -p build/own
	status=0; \
	signoff run signoff/iqc_eco.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) > build/own/signoff_iqc_eco.log 2>&1 & \
	eco_run=$$!; \
	signoff run signoff/iqc.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	wait $$eco_run || status=1; \
	cat build/own/signoff_iqc_eco.log; \
	signoff run signoff/iqc_fast.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) > build/own/signoff_iqc_fast.log 2>&1 & \
	fast_run=$$!; \
	signoff run signoff/iqc_compact.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	wait $$fast_run || status=1; \
	cat build/own/signoff_iqc_fast.log; \
	signoff run signoff/iqc_pairfreeze.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) > build/own/signoff_iqc_pairfreeze.log 2>&1 & \
	pairfreeze_run=$$!; \
	$(MAKE) --no-print-directory -j2 compact-ir-shifted ir-shifted || status=1; \
	wait $$pairfreeze_run || status=1; \
	cat build/own/signoff_iqc_pairfreeze.log; \
	bash scripts/own_xcheck.sh || status=1; \
	bash scripts/own_xcheck.sh $(RESULTS)/6_final.v build/own/xcheck_iqc || status=1; \
	python3 scripts/own_scan_shift.py $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.json || status=1; \
	python3 scripts/own_scan_shift.py $(ECO_RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.json \
	  --build build/own/scan_eco || status=1; \
	IQC_ODB=$(RESULTS)/6_final.odb IQC_LEVEL=iqc openroad -exit -no_splash scripts/own_measure.tcl || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	$(MAKE) --no-print-directory pairfreeze-checks || status=1; \
	python3 scripts/release_digest.py --results $(FLOW_BUILD)/results/asap7/iqc \
	  --compare runs/release_1.0_digests.txt $(RELEASED_FILES) || status=1; \
	python3 scripts/release_digest.py --results $(FLOW_BUILD)/results/asap7/iqc \
	  --compare runs/release_1.1_digests.txt $(COMPACT_RELEASED_FILES) || status=1; \
	python3 scripts/release_digest.py --results $(FLOW_BUILD)/results/asap7/iqc \
	  --compare runs/release_1.2_digests.txt $(FAST_RELEASED_FILES) || status=1; \
	python3 scripts/release_digest.py --results $(FLOW_BUILD)/results/asap7/iqc \
	  --compare runs/release_1.4_digests.txt $(PF_RELEASED_FILES) || status=1; \
	$(MAKE) --no-print-directory -j4 views || status=1; \
	bash scripts/own_faults.sh views digest netlist arrival pins || status=1; \
	exit $$status

# SHIFTED BUMP ARRAYS
# The drop with the array half a pitch off centre, east and north, on the
# released outline, for iqc and for the faster grade and the per-pair
# freeze, which share its feed points. Each run takes its name from the shift, so it writes beside the
# level's own run (build/signoff/iqc_shifted, iqc_fast_shifted_y and so on).
# The goals check fails on any goal whose figure the run did not measure, so
# the bench and the placement check run beside the drop.
.PHONY: ir-shifted
ir-shifted: $(RESULTS)/6_final.gds $(FAST_RESULTS)/6_final.gds $(PF_RESULTS)/6_final.gds
	status=0; \
	for level in iqc iqc_fast iqc_pairfreeze; do \
	  for shift in _shifted _shifted_y; do \
	    signoff run signoff/$$level.toml -D shift=$$shift --only bench,placement,ir,goals -j $(NUM_CORES) \
	      || status=1; \
	  done; \
	done; \
	exit $$status

# CI
# The whole landing check: sign-off's function checks, the flow through
# global placement with its own checks, the early sign-off run, the
# floorplan check, and the own scripts' bad inputs (scripts/own_faults.sh).
ci:
	bash scripts/ci.sh

# Each own script on its bad inputs: every case must fail, naming its item.
own-faults: $(RESULTS)/3_3_place_gp.odb
	IQC_PLACED_ODB=$(RESULTS)/3_3_place_gp.odb bash scripts/own_faults.sh xcheck scan measure leakage

# Through global placement, then the checks that stop a landing.
ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/iqc/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks run

# MODEL
coefficients:
	python3 model/coefficients.py --write

model:
	python3 model/iqc_model.py
