include = ["signoff/tlsrx.limits.toml", "signoff/tlsrx_layout.toml"]
design = "design.json"

[files]
synth = "build/synth/tlsrx.v"
def = "build/backend/final.def"
gds = "build/backend/tlsrx.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlsrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlsrx_shift.sdc"]
