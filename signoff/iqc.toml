include = ["signoff/iqc.limits.toml", "signoff/iqc_modes.toml", "signoff/iqc_common.toml", "signoff/iqc${shift}_bumps.toml"]
name = "iqc${shift}"
design = "design.json"
patience = 4

# FEED POINTS
# The level is signed off on the bump array centred on its outline. The drop
# with the array shifted by half a pitch is run as its own variant, which
# takes its feed points and its name from the shift (-D shift=_shifted for x,
# _shifted_y for y), so it writes to its own output folder.
[vars]
shift = ""

[files]
synth = "build/flow/results/asap7/iqc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/iqc/base/6_final.odb"
gds = "build/flow/results/asap7/iqc/base/6_final.gds"

# SUPPLY DROP
# The integration notes (Supplies and IR drop) give the block 2.0% per rail of
# the chip's 3%. The included limits already set ir_drop_pct to 3 and a value
# can't be set twice, so the share is a goal on the figure, the worse rail.
[[goal]]
figure = "ir_drop_pct"
max = 2.0
