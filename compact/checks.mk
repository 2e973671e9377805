# COMPACT CHECKS
# Feed points for each outline, the derivative's own measurements and its
# drop under a shifted bump array.

.PHONY: bumps bumps-base bumps-compact compact-checks compact-ir-shifted

# FEED POINTS
# Each outline has its own file of feed points, written from its floorplan,
# so the released levels keep the points their IR figures were signed off on.
# The released outline, which the faster grade shares, keeps 9 VDD and 9 VSS
# pads with the array shifted by half a pitch in x, and 14 and 14 in y.
# On the compact outline the array shifted by half a pitch in x loses a
# column of pads (21 to 18) and in y a row (21 to 14).
BUMP_SOURCES = openroad -exit -no_splash scripts/bump_sources.tcl

bumps: bumps-base bumps-compact

bumps-base: $(RESULTS)/2_floorplan.odb
	IQC_ODB=$< IQC_BUMPS_TOML=signoff/iqc_bumps.toml $(BUMP_SOURCES)
	IQC_ODB=$< IQC_BUMP_SHIFT=x IQC_BUMPS_TOML=signoff/iqc_shifted_bumps.toml $(BUMP_SOURCES)
	IQC_ODB=$< IQC_BUMP_SHIFT=y IQC_BUMPS_TOML=signoff/iqc_shifted_y_bumps.toml $(BUMP_SOURCES)

bumps-compact: $(COMPACT_RESULTS)/2_floorplan.odb
	IQC_ODB=$< IQC_BUMPS_TOML=signoff/iqc_compact_bumps.toml $(BUMP_SOURCES)
	IQC_ODB=$< IQC_BUMP_SHIFT=x IQC_BUMPS_TOML=signoff/iqc_compact_shifted_bumps.toml $(BUMP_SOURCES)
	IQC_ODB=$< IQC_BUMP_SHIFT=y IQC_BUMPS_TOML=signoff/iqc_compact_shifted_y_bumps.toml $(BUMP_SOURCES)

# OWN CHECKS
# Starting utilization against the derivative's 65%, threshold shares with
# the RVT floor and the clock tree on the routed layout, standard-cell
# leakage at TT, the scan chains shifted through the final netlist, and
# that netlist after reset in four-state simulation.
compact-checks: $(COMPACT_RESULTS)/6_final.odb
	status=0; \
	IQC_ODB=$(COMPACT_RESULTS)/6_final.odb IQC_FLOORPLAN_ODB=$(COMPACT_RESULTS)/2_floorplan.odb \
	  IQC_LEVEL=iqc_compact IQC_MEASURE_REPORT=$(COMPACT_REPORTS)/own_measure.txt \
	  openroad -exit -no_splash scripts/own_measure.tcl || status=1; \
	IQC_ODB=$(COMPACT_RESULTS)/6_final.odb IQC_SPEF=$(COMPACT_RESULTS)/6_final.spef \
	  IQC_REPORT=$(COMPACT_REPORTS)/own_leakage.txt \
	  openroad -exit -no_splash scripts/own_leakage.tcl || status=1; \
	python3 scripts/own_scan_shift.py $(COMPACT_RESULTS)/6_final.v --chains $(COMPACT_RESULTS)/scan_chains.json \
	  --build build/own/scan_compact || status=1; \
	bash scripts/own_xcheck.sh $(COMPACT_RESULTS)/6_final.v build/own/xcheck_compact || status=1; \
	exit $$status

# SHIFTED BUMP ARRAYS
# The drop with the array half a pitch off centre, in x and in y. Each run
# takes its name from the array, so it writes beside the level's own run
# (build/signoff/iqc_compact_shifted, iqc_compact_shifted_y). The goals check
# judges the block's 2.0% share per rail, and it fails on any goal whose
# figure the run did not measure, so the bench (cycles per block) and the
# placement check (die area) run beside the drop.
compact-ir-shifted: $(COMPACT_RESULTS)/6_final.gds
	status=0; \
	for array in compact_shifted compact_shifted_y; do \
	  signoff run signoff/iqc_compact.toml -D array=$$array --only bench,placement,ir,goals -j $(NUM_CORES) || status=1; \
	done; \
	exit $$status
