include = ["signoff/uac_eco.limits.toml", "signoff/uac_bumps.toml"]
design = "designs/uac_eco.json"

[vars]
results = "build/flow/uac/results/asap7/uac/base"
start = "build/flow/uac/results/asap7/uac/base_eco"
final = "build/flow/uac/results/asap7/uac/eco"
views = "build/flow/uac_slice/views/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# Release 1.2's routed top, which the ECO copies and never writes. Its DEF is the
# start, because the copied database is the same file byte for byte and sign-off
# will not compare a layout with itself.
[frozen]
start = "$start/6_final.def"
keep = ["netlist", "placement", "base_layers", "pins", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the top takes the fixed partition's GDS and views with its own layout unchanged"

[[mode]]
name = "func"
sdc = ["constraints/uac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uac_shift.sdc"]

[[macro]]
name = "uac_slice"
lef = "$views/uac_slice.lef"
gds = "$views/uac_slice.gds"
lib = { slow = "$views/uac_slice_slow.lib", typical = "$views/uac_slice_typ.lib", fast = "$views/uac_slice_fast.lib" }
report = "build/signoff/uac_slice_eco/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched by location after placement"

[power]
mode = "func"

[[coverage.exclude]]
module = "uac_slice_allocator"
text = ["default: begin"]
reason = "state_t has seven codes in three bits, and reset and every arm of the state case assign one of them, so the eighth code that this default arm serves is never held"

[[coverage.exclude]]
module = "uac_slice_section"
text = ["default: begin"]
reason = "state_t has seven codes in three bits, and reset and every arm of the state case assign one of them, so the eighth code that this default arm serves is never held"
