run,commit,stage,wns_ss_ps,tns_ss_ps,hold_ff_ps,overflow,drc,cell_area_um2,cells,note
trial-synth-t3,0d824a0,synthesis,,,,,,7691.1,61624,TAPS 3; SLVT allowed in synthesis
trial-synth-t2-slvt,a7b6ef5,synthesis,,,,,,7454.1,59335,TAPS 2; SLVT allowed in synthesis (29.7%)
trial-place-t2-slvt,a7b6ef5,detailed placement,77.3,0.0,-19.1,,,7744.4,57204,SLVT share 25.2% before the tree; over the 25% cap
trial-synth-t2,9038d2d,synthesis,,,,,,7441.9,59344,TAPS 2; LVT and RVT only in synthesis
trial-place-t2,9038d2d,detailed placement,-42.1,-801.0,-15.6,,,7790.7,57724,no SLVT; hold not yet repaired (before the tree)
cts,ee7658b,clock tree,-39.0,-5824.7,19.6,,,,67081,flow constraints (scan_en free); stock BUFx12 tree; insertion 473.7 ps and skew 90.6 ps
route,66cff03,detailed route,-27.3,-817.5,6.6,0,0,8576.4,66433,flow estimate after repair; router reports no violation
first-pass,66cff03,sign-off,-27.3,-817.5,6.6,0,69,8604.8,67081,whole sign-off run with extracted parasitics; IR 11.2%; M7.W.2 69 markers
cts-2,06538a9,clock tree,-1.4,,11.6,,,,,flow constraints (scan_en free); trunk from the southwest pin and 372 cloned clock gates; own estimate 344 ps insertion and 44 ps skew in exploration
second-pass,06538a9,sign-off,-8.4,-10.0,10.1,0,2,8463.8,65124,whole sign-off run; insertion 299.9 ps and skew 42.8 ps (own); IR 1.87% and 1.96%; M6.W.3 2 markers on the trunk
cts-3,17cfd78,clock tree,9.3,,11.6,,,,,flow constraints; setup repaired with 10 ps to spare
third-pass,17cfd78,sign-off,5.8,0.0,10.2,0,0,8464.6,65130,whole sign-off run SIGNOFF PASS; insertion 299.7 ps and skew 42.9 ps (own); IR 1.87% and 1.96%; clock-pin slew 52.2 ps at TT
clean-signoff,80e532a,sign-off,5.8,0.0,10.2,0,0,8464.6,65130,make signoff from a clean checkout: whole flow and whole sign-off run SIGNOFF PASS and own scripts pass; figures equal third-pass; routed database byte-identical
freeze-signoff,7351620,sign-off,6.6,0.0,14.4,0,0,8504.7,65537,make signoff from a clean checkout after the WCMD guard fix: whole flow and whole sign-off run SIGNOFF PASS and own scripts pass; insertion 299.1 ps and skew 36.3 ps (own); IR 1.87% and 1.99%; clock-pin slew 44.4 ps at TT
freeze-record,f351518,sign-off,6.6,0.0,14.4,0,0,8504.7,65537,whole sign-off run --record on the layout of freeze-signoff in the working checkout: SIGNOFF PASS with the lock check passing; figures written to runs/signoff.csv
hold-trial-12,a40a3c6,clock tree,10.6,,10.6,,,,,tree stage only at HOLD_SLACK_MARGIN 12 with the RVT delay cells for hold: 1584 hold cells for 1681 endpoints (1859 without the delay cells); flow estimate
closure-1,bf7f491,sign-off,8.8,0.0,6.9,0,0,8238.7,61254,working tree before the slew margin of bf7f491: make signoff; SIGNOFF FAIL on electrical (scan_out_buffer_0/A 352.2 ps at SS; limit 320) and record (cell area moved); 1584 hold cells
closure-signoff,05cb1cf,sign-off,3.4,0.0,6.4,0,0,8240.1,61265,working tree that became 05cb1cf: whole sign-off run with --record SIGNOFF PASS and own scripts pass; 1584 hold cells; insertion 302.0 ps and skew 40.5 ps (own); IR 1.88% and 1.99%; clock-pin slew 43.9 ps at TT
eco-signoff,05cb1cf,sign-off (iqc_eco),3.0,0.0,10.4,0,0,8240.1,61265,make eco on the closed database then whole sign-off run of iqc_eco with --record SIGNOFF PASS with frozen passing; 15981 cells swapped; RVT 91.6% and SLVT 0.3% (own); standard-cell leakage at TT 41.82 to 15.26 uW (own)
release-1.0,05cb1cf,sign-off (iqc and iqc_eco),3.4,0.0,6.4,0,0,8240.1,61265,make signoff SIGNOFF_FLAGS=--release from a clean clone beside the locked limits: both levels SIGNOFF PASS with the release bars (iqc 29 passed and iqc_eco 30 with lock goals and record); own scripts pass on both; views built and read back; databases and netlists byte-identical to closure-signoff and eco-signoff; iqc_eco setup 3.0 ps and hold 10.4 ps
release-record,05cb1cf,sign-off (iqc and iqc_eco),3.4,0.0,6.4,0,0,8240.1,61265,whole sign-off runs of both levels with --record on the release clone's layouts (own output folders): SIGNOFF PASS both; runs/signoff.csv rewritten unchanged
compact-1-place,d451e83,placement (iqc_compact),-10.6,-11.7,,,,7868.2,58306,304 rows (172.80 x 86.40 um) at placement density 0.70; functional constraints at SS; estimated routability overflow 33.6 at the end of global placement
compact-1-grt,d451e83,global route (iqc_compact),,,,0,,,,overflow cleared in 4 extra iterations; 312353 um of global-route wire; congestion map by region in runs/compact_congestion.txt
compact-1,d451e83,route (iqc_compact),3.5,0.0,-2.4,0,0,8227.2,60765,flow timer with the flow constraints; 1737 hold cells; detailed route with no violation in 22 minutes
compact-signoff-1,d451e83,sign-off (iqc_compact),3.5,0.0,0.8,0,0,8255.6,61413,SIGNOFF FAIL on slack (hold/func/SS -0.6 ps at scan_in[14] to u_adapt/cycle7_left[3][11]/SI) and record (no row yet); IR 1.65% and 1.72% centred
compact-drift,d451e83,drift (iqc_compact),,,,,,,,hold at FF routed minus tree-stage estimate: worst -14.8 ps and 1% -4.8 ps over 7475 endpoints; slew at SS: at most +25% among pins above 180 ps at the estimate and +63% at worst on fanout-65 to 69 nets estimated at 160 ps
compact-hold-15,d451e83,clock tree (iqc_compact),,,,,,,,tree stage alone at HOLD_SLACK_MARGIN 15: 2641 short endpoints and 2456 hold cells against 1813 and 1737 at 12
compact-eco-a,d451e83,hold ECO (iqc_compact),,,,,,,,delay cell with incremental routing: detailed route took guides for every net (851881 violations at 70% of the first pass); stopped
compact-signoff-2,773271c,sign-off (iqc_compact),3.5,0.0,,0,,8255.6,61413,threshold-swap ECO with extraction in the ECO session: LVS gds/wires 7 M2 shapes missing from the GDS (wires reordered by extraction and joined by the GDS writer); run left unfinished
compact-ir-shifted,773271c,IR (iqc_compact),,,,,,,,bump array 12.5 um east: 2.12% VDD and 2.04% VSS (9 and 9 pads); 12.5 um north: 2.68% and 2.42% (7 and 7 pads); share 2.0%
compact-ir-wide-straps,773271c,IR trial (iqc_compact),,,,,,,,M8 and M9 straps widened to 2.0 um at 5.2 um pitch on a copy of the routed database with the array 12.5 um east: 1.84% VDD and 1.71% VSS; not buildable (1.0 um spacing beside wires over 1.0 um wide)
compact-signoff,a4cf755,sign-off (iqc_compact),3.5,0.0,2.7,0,0,8255.6,61413,whole sign-off run with --record after the threshold-swap hold ECO (4 input buffers LVT to RVT): SIGNOFF PASS with 28 checks; own scripts pass; insertion 302.7 ps and skew 44.1 ps (own); IR 1.65% and 1.72% centred; hold at SS +12.1 ps at scan_in[14]
views-fix,773271c,views (iqc and iqc_eco),,,,,,,,views rebuilt on the release-1.0 databases with the output tables taken from the netlist at each load: min models no longer than flat timing at every output and corner (within 0.30 ps) and max models no shorter (within 0.01 ps); release-1.0 views read up to 12.8 ps long at SS
compact-ir-regrid,24dcbcc,IR trial (iqc_compact),,,,,,,,grid of a copy of the routed database rebuilt with 2.0 um M8 and M9 straps at 6.0 um pitch (the widest the kit allows): 2.02% VDD and 2.13% VSS with the array 12.5 um east and 2.24% and 2.74% 12.5 um north; still over the 2.0% share
release-1.1,24dcbcc,sign-off (three levels),3.4,0.0,6.4,0,0,8240.1,61265,make -j2 signoff SIGNOFF_FLAGS=--release from a clean clone beside the locked limits into an empty build folder under env -i: all three levels built; released databases netlists SPEF and GDS equal to the release-1.0 digests and the compact database equal to run compact-signoff's; iqc SIGNOFF PASS; the iqc_eco and iqc_compact sign-off runs killed by the kernel out of memory (three runs of 12 jobs side by side); views read-back stopped on PYTHON_EXE unbound
release-1.1b,02999dc,sign-off (three levels),3.4,0.0,6.4,0,0,8240.1,61265,the same clone and build folder at 02999dc (compact signed off after the released levels) with every stage up to date: make -j2 signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS iqc (29 checks) iqc_eco (30) and iqc_compact (29) with the release bars; figures of iqc_compact as run compact-signoff
fast-released-833,4d1f749,timing trial (iqc_fast),-163.6,-48319.0,,,,,,the released routed layout (run release-1.1b) timed with the grade's functional constraints at 833 ps and its own extraction: 738 endpoints fail in the FFT twiddle products and the combiner and update products and sums
fast-t1,4d1f749,synthesis and placement trial (iqc_fast),-83.4,-7766.5,,,,7499.7,59758,released synthesis options with ABC at 833 ps; placed cell area 8263.1 um2; repair_design free to use SLVT in placement
fast-t2,4d1f749,synthesis and placement trial (iqc_fast),-74.4,-8484.9,,,,7428.7,59542,radix-4 Booth multipliers (-booth); placed cell area 8192.6 um2; repair_design free to use SLVT in placement
fast-t3,4d1f749,synthesis and placement trial (iqc_fast),-163.0,-12171.8,,,,7465.9,59892,-booth with -arith_tree (carry-save trees for add chains); worse on the twiddle products; dropped
fast-t4,4d1f749,placement trial (iqc_fast),-5.1,-56.7,,,,7428.7,59542,Booth netlist; -114.6 ps after detailed placement with SLVT barred; the stock post-placement repair then reached -5.1 ps but put 2.6% of cells on SLVT (its threshold swaps ignore the dont-use list); placed cell area 8302.2 um2
fast-t5-t6,4d1f749,synthesis trial (iqc_fast),,,,,,7428.7,59542,ABC delay target of 600 ps and 700 ps: netlist identical to the 833 ps one (the speed script does not read the target); stopped
fast-t7,4d1f749,synthesis and placement trial (iqc_fast),-6.1,-72.5,,,,10064.7,86474,-booth with ABC's area script (which maps for delay): -77.9 ps after detailed placement and -6.1 ps after the stock repair (with SLVT) but 35% more cell area and 72.2% utilization; dropped for area
fast-p3,4d1f749,placement trial (iqc_fast),-65.2,,,,,,,stock repair with threshold swaps (all met with SLVT) then every SLVT cell back to LVT and a second repair without threshold swaps: -65.2 ps with LVT and RVT only
fast-p4,4d1f749,placement trial (iqc_fast),-68.7,-2222.6,-10.6,,,8390.6,64689,every RVT gate on the worst path to a failing endpoint to LVT then a repair without threshold swaps: -68.7 ps and 70 endpoints with LVT and RVT only (0.0% SLVT); worst path a twiddle product's top bit with 22 gates
fast-p5,4d1f749,placement trial (iqc_fast),-165.4,-34268.9,-10.9,,,8789.1,64357,copies of every register that reaches more than 18 gates through synthesis buffers (439 registers into 1772 copies placed at their clusters after global placement): -165.4 ps after detailed placement against -114.6 ps without; dropped
fast-1,4d1f749,full pass (iqc_fast),-69.1,-22386.3,-0.4,0,,8715.2,67500,working tree of 4d1f749: Booth netlist; stock placement repair (-38.5 ps placed with 1.6% SLVT against the dont-use list); tree repair on the flow constraints ended -108.7 ps on scan_en and left functional paths at -64.0 ps; routed -69.1 ps (flow constraints with functional paths worst); drift from tree to routing at FF worst -14.0 ps and 1% -6.2 ps over 7562 endpoints
fast-1-signoff,4d1f749,sign-off (iqc_fast),-69.1,-16920.0,-0.5,0,0,8715.2,67500,whole run on the fast-1 layout: layout equivalence crossings DRC LVS and timing-model checks pass; slack fails; the locked testbench's workload (exact rate comparison) and host (positions) runs fail at 833 ps so power and ir could not run; a rerun with the workload at 834 ps gave 114.9 mW and a drop of 2.26% on the released grid
fast-2,d0abec9,full pass (iqc_fast),5.0,0.0,4.4,0,,8792.4,68053,LVT on failing paths and repair without threshold swaps after detailed placement (-77.4 ps placed with 0.0% SLVT); setup repair after the tree on the functional constraints (+7.3 ps); routed -4.4 ps and -24.2 ps; setup ECO 27 threshold swaps (+5.1 ps); hold ECO 3 endpoints 3.1 to 4.2 ps with no gate to swap; recovery 13591 swaps; 1590 hold cells; global route without overflow
fast-2-signoff,d0abec9,sign-off (iqc_fast),5.0,0.0,4.4,0,0,8792.4,68053,whole run with --record: SIGNOFF OPEN with 24 checks passed and bench coverage mutants and gatesim open on the locked testbench's two runs at 833 ps; IR 1.86% VDD and 1.88% VSS at 114.9 mW; port-register mean against iqc +0.0 ps SS and -0.7 ps FF; SLVT 2.06% RVT 83.65%; leakage at TT 65.85 uW routed and 36.56 uW recovered
release-1.2,891b0a1,sign-off (four levels),5.0,0.0,4.4,0,0,8792.4,68053,make -j3 signoff SIGNOFF_FLAGS=--release from a clean clone beside the locked limits into an empty build folder: all four levels built; SIGNOFF PASS iqc (29 checks) iqc_eco (30) iqc_compact (29); iqc_fast SIGNOFF ERROR on a pending row named for an item that is no sign-off check; the disk filled during the shifted-array runs and every later step failed on writes; figures of iqc_fast
release-1.2b,cfa5408,sign-off completion (four levels),5.0,0.0,4.4,0,0,8792.4,68053,same clone and build folder with the row keyed as the project's own and every stage up to date: the remaining steps of make signoff with the iqc_fast sign-off beside them; iqc_fast SIGNOFF FAIL under the release bars with 25 checks passed and only bench gatesim coverage and mutants failing (its open items); shifted arrays open as listed; own scripts pass on every level; all four levels equal to their digests; views of four levels 54 of 54 each
ir-shifted,65352bc,IR drop (iqc and iqc_fast),,,,,,,,signoff run of signoff/iqc.toml and signoff/iqc_fast.toml with -D shift=_shifted and _shifted_y and --only placement ir and goals on the release-1.2 databases: east 2.66% VDD and 2.50% VSS (iqc) and 2.55% and 2.22% (iqc_fast) over the 2.0% share; north 1.68% and 1.47% and 1.56% and 1.38%; the goals check also failed on the bench figure since the bench was left out of this run
fast-2-record,86a2319,sign-off (iqc_fast),5.0,0.0,4.4,0,0,8792.4,68053,whole run with --record on the fast-2 layout with the corrected testbench and the grade testbench rows taken out of signoff/pending: SIGNOFF PASS with 28 checks passed; bench 16 of 16 and gatesim 24 of 24 at 833 ps; coverage 99.4% lines and 99.1% branches; mutants 30 of 30 and 20 of 20; power 115.0 mW from the 833 ps workload; IR 1.86% VDD and 1.88% VSS
released-gatesim,86a2319,netlist simulation (iqc iqc_eco iqc_compact),,,,,,,,signoff run --only bench and gatesim of the three released levels on their release-1.2 netlists with the corrected testbench: bench 16 of 16 and gatesim 24 of 24 items passed on each
release-1.3,24691b9,sign-off (four levels),5.0,0.0,4.4,0,0,8792.4,68053,make -j3 signoff SIGNOFF_FLAGS=--release once from a clean clone beside the locked limits into an empty build folder (108 GB free; 15 GB written) in 2 h 34 min with exit status 0: SIGNOFF PASS iqc (29 checks) iqc_eco (30) iqc_compact (29) and iqc_fast (29) with the release bars; bench 16 of 16 gatesim 24 of 24 coverage 99.4% and 99.1% and mutants 30 of 30 and 20 of 20 on every level; shifted arrays east over the 2.0% share on every outline and north on the compact one (listed); own scripts pass on every level; all four levels equal to their release digests; views of four levels 54 of 54 each; own faults all caught; figures of iqc_fast
ci-1.3,71ceef5,CI,,,,,,,,.ci/run on a clean clone with an empty HOME beside run release-1.3: 15 steps passed in 12.3 min
pairfreeze-dev1,bdf6a06,route (iqc_pairfreeze),-29.0,,-23.4,0,0,,,first routed ECO: cones copied and placed (1934 cells added and 1040 start cells removed) with the chains cut again and the new flops on their nearest leaves; detailed route clean; the new shift wires loaded functional outputs of start flops (a twiddle register's QN 13.4 fF) and setup missed by up to 29.0 ps at SS in unchanged logic; hold at FF -23.4 ps on the block sample's scan and data inputs
pairfreeze-dev2,bdf6a06,route (iqc_pairfreeze),-38.0,,-29.8,0,0,,,shift buffers beside flops more than 10 um from their new successor (21); detailed route stopped with DRT-1231 on a start flop beside a new cell and passed once the nets of cells within two sites of new cells were routed again; the copied cones kept their synthesized sizes and a macro read enable missed setup by 38.0 ps (an AO21x1 driving 17.4 fF with a 267 ps slew)
pairfreeze-dev3,bdf6a06,sign-off (iqc_pairfreeze),3.1,0.0,6.1,0,0,,,cones sized on the placement estimate and every new shift successor buffered (228): routed ECO read -12.4 ps setup and -17.6 ps hold; 75 RVT to LVT swaps and 11 hold buffers and a second route left +3.1 ps SS and +6.1 ps FF; a partial sign-off run passed equiv lvs routing slack gatesim (24 of 24) power bench and coverage and failed frozen (20946 fill names listed that the check does not compare) clocks (140.3 ps clock-pin slew at TT on the new flops behind two new clock gate clones of up to 16 flops and on leaves that took several new flops; 73 pins over 60 ps) and electrical (6 ECO pins up to 0.34 ns slew against 0.32 ns at SS); own checks: utilization 52.45% insertion 335.8 ps skew 77.8 ps port arrival -1.8 ps SS and -1.3 ps FF
pairfreeze-1,e430bdb,sign-off (iqc_pairfreeze),1.7,0.0,6.9,0,0,8363.1,62393,make pairfreeze from the changed points on with the stages of e430bdb (frozen exceptions 30831e9) and signoff run --record: SIGNOFF FAIL with 28 checks passed and clocks failed (68.8 ps clock-pin slew at TT against 60 ps on two compute copies of the mask whose nearest leaves with room lay up to 47 um away); equiv rtl frozen (1059 removed start cells allowed; 2187 cells added 106 resized 0 moved 5542 nets rerouted) gatesim 24 of 24 bench 16 of 16 coverage 99.4% and 99.1% mutants 100% drc lvs routing ir 2.00% power 100.37 mW; own checks pass: utilization 52.45% insertion 313.0 ps skew 54.9 ps port arrival -1.3 ps SS and -1.2 ps FF against iqc_eco RVT 90.6% SLVT 0.29% leakage 16.13 uW against 15.26 uW scan shift through 16 chains (427 and 428 and 207) floorplan and scan check and four-state reset check
pairfreeze-2,749ad95,sign-off (iqc_pairfreeze),2.1,0.0,4.8,0,0,8366.0,62410,make pairfreeze from the clock stage on with new flops of a port's tree on clones of the nearest leaf buffer (8 on hclk and 8 on clk) and the block sample on 4 new clones of its clock gate; routed ECO -9.6 ps setup and -0.5 ps hold then 4 hold buffers and 101 threshold swaps and a second route and 12 more swaps; signoff run --record: SIGNOFF PASS with 29 checks (equiv rtl frozen with 1059 removed start cells allowed and 2204 added 112 resized 0 moved 5586 nets rerouted; gatesim 24 of 24; bench 16 of 16; coverage 99.4% and 99.1%; mutants 100%; clock-pin slew 58.4 ps at TT; drc lvs routing; ir 1.88% VDD and 2.00% VSS; power 100.37 mW); own checks pass: utilization 52.45% insertion 318.6 ps skew 60.6 ps port arrival -1.5 ps SS and -1.2 ps FF against iqc_eco RVT 90.6% SLVT 0.3% leakage 16.17 uW against 15.26 uW scan shift through 16 chains floorplan and scan check and four-state reset check
ci-pairfreeze,fc51545,CI,,,,,,,,.ci/run on a clean clone with an empty HOME: 19 steps passed in about 11 minutes; the new steps are the patched copies (2 s) the level's lock design bench coverage and mutants on them (149 s) its synthesis (151 s) and the early run on its netlist (63 s)
release-1.4a,102fb78,release (all levels),,,,,,,,make -j3 signoff SIGNOFF_FLAGS=--release from a clean clone into an empty build folder stopped after 2.5 minutes: no rule for the released chain description that the per-pair freeze's scan stage named (written by the released global placement as a side product); the stage now depends on the routed database of iqc_eco and the release is run again from empty
pairfreeze-rebuild,5fdb3e3,route (iqc_pairfreeze),2.1,0.0,4.8,0,0,,62410,make pairfreeze from an empty level folder on the database of iqc_eco in the working build (32 min 53 s beside run release-1.4): every stage database (7_1 to 7_8 and fill) the netlists the cones the chain description the start fill list and the utilization floorplan byte for byte equal to run pairfreeze-2; 6_final odb v spef and gds digests equal; frozen exceptions equal to signoff/iqc_pairfreeze_frozen.toml
pairfreeze-unit,5fdb3e3,unit tests (iqc_pairfreeze),,,,,,,,make pairfreeze-unit with the loop and pairing unit-test patches: loop unit test on Verilator and Icarus and the pairing and polyphase unit tests pass on the patched RTL (released checks with the mask at zero unchanged; held pairs 2 17 20 21 with 38 host loads; pairs 0 1 and 31 held and freed 10 to 13 times at sustained block starts; 45 held weights read zero after a compute reset) and the patched AHB unit test passes with six seeds; 72 s; ten throwaway mutants of the patched RTL each fail a new check
release-1.4,5fdb3e3,release (all levels),2.1,0.0,4.8,0,0,8366.0,62410,make -j3 signoff SIGNOFF_FLAGS=--release once from a clean clone beside the locked limits into an empty build folder with HOME empty (04:39 to 07:51 UTC; exit status 0; 80 GB free at the start; 20 GB written): SIGNOFF PASS for iqc (29) iqc_eco (30) iqc_compact (29) iqc_fast (29) and iqc_pairfreeze (30) with the release bars; the four released levels equal to the digests of releases 1.0 1.1 and 1.2; iqc_pairfreeze byte for byte equal to run pairfreeze-2 and its digests kept as release 1.4; own scripts pass on every level; views 54 of 54 on five levels; LEF pins of iqc_pairfreeze equal to iqc_eco (216 pins 286 shapes); shifted-array drops open as listed; figures in the row are those of iqc_pairfreeze
ci-1.4,f3b48fb,CI,,,,,,,,.ci/run on a clean clone with an empty HOME after run release-1.4: 19 steps passed in about 10 minutes (level function checks 144 s; synthesis of the patched copy 145 s; early run 63 s)
reset-netlists,afee0d5,sign-off (all levels),2.1,0.0,4.8,0,0,8366.0,62410,make -j3 signoff SIGNOFF_FLAGS=--release once from a clean clone beside the locked limits into an empty build folder with HOME empty (15:58 to 18:51 UTC; exit status 0; 120 GB free at the start; 20 GB written): SIGNOFF PASS for iqc (29) iqc_eco (30) iqc_compact (29) iqc_fast (29) and iqc_pairfreeze (30) with the release bars and the figures of run release-1.4; all five levels equal to their release digests (1.0 1.1 1.2 1.4); four-state reset check passed on the RTL and on the routed netlists of iqc iqc_eco iqc_compact iqc_fast (833 ps) and iqc_pairfreeze; views 54 of 54 on five levels equal to run release-1.4; pins 216/286 equal; every bad input caught; figures in the row are those of iqc_pairfreeze
ci-reset-netlists,7d3c9ee,CI,,,,,,,,.ci/run on a clean clone with an empty HOME after run reset-netlists: 19 steps passed in 10 minutes
