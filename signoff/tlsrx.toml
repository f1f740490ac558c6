include = ["signoff/tlsrx.limits.toml", "signoff/tlsrx_layout.toml"]
design = "design.json"

[files]
synth = "build/synth/tlsrx.v"
def = "build/backend/final.def"
gds = "build/backend/tlsrx.gds"
