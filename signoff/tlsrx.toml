include = "signoff/tlsrx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tlsrx.v"
def = "build/backend/final.def"
gds = "build/backend/tlsrx.gds"

# seven-layer stack: the kit's technology LEF without M8, M9, the layers above them and their vias, made by kit/setup.tcl
[platform]
lef = [
  "build/kit/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/tlsrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlsrx_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched into 16 chains after global placement; the RTL leaves scan_in unread and ties scan_out low"
