include = ["signoff/tlsrx.limits.toml", "signoff/tlsrx_layout.toml"]

# release 1.2: the base layers with CMD_STATUS bit 2 and revision 0x03 on spares, in metal only
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/tlsrx.v"
def = "build/eco/backend/final.def"
gds = "build/eco/backend/tlsrx.gds"

[frozen]
start = "build/backend/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["V5", "M6", "V6", "M7"]
reason = "a metal-only ECO on the base layers: no instance changes, the patch is routed on M2 to M5"
