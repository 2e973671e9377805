include = ["signoff/iqc_fast.limits.toml", "signoff/iqc_common.toml", "signoff/iqc${shift}_bumps.toml"]
name = "iqc_fast${shift}"
design = "fast/design.json"
patience = 4

# FEED POINTS
# The grade shares the released outline and its feed points. The drop with
# the array shifted by half a pitch is run as its own variant (-D
# shift=_shifted for x, _shifted_y for y), with its own name and output folder.
[vars]
shift = ""

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iqc_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_fast_shift.sdc"]

[files]
synth = "build/flow/results/asap7/iqc/fast/1_2_yosys.v"
odb = "build/flow/results/asap7/iqc/fast/6_final.odb"
gds = "build/flow/results/asap7/iqc/fast/6_final.gds"

# SUPPLY DROP
# The integration notes (Supplies and IR drop) give the block 2.0% per rail of
# the chip's 3%, with the bump array centred. The included limits already set
# ir_drop_pct to 3 and a value can't be set twice, so the share is a goal on
# the figure, the worse rail.
[[goal]]
figure = "ir_drop_pct"
max = 2.0
