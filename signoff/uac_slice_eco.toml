include = "signoff/uac_slice_eco.limits.toml"
design = "designs/uac_slice_eco.json"

[vars]
synth = "build/flow/uac_slice/results/asap7/uac_slice/eco_synth"
start = "build/flow/uac_slice/results/asap7/uac_slice/base_eco"
final = "build/flow/uac_slice/results/asap7/uac_slice/eco"

[files]
synth = "$synth/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# Release 1.2's routed partition, which the ECO reads and never writes. The fix
# rewires M1 to M4 and their vias, so the layers above must stay as they were.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "metal-only fix of the section builder on release 1.2's spare cells"

[[mode]]
name = "func"
sdc = ["constraints/uac_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uac_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched by location after placement"

# port budgets, derived in doc/budgets.rst
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[coverage.exclude]]
module = "uac_slice_allocator"
text = ["default: begin"]
reason = "state_t has seven codes in three bits, and reset and every arm of the state case assign one of them, so the eighth code that this default arm serves is never held"

[[coverage.exclude]]
module = "uac_slice_section"
text = ["default: begin"]
reason = "state_t has seven codes in three bits, and reset and every arm of the state case assign one of them, so the eighth code that this default arm serves is never held"
