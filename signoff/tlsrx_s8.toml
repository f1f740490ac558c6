include = ["signoff/tlsrx_s8.limits.toml", "signoff/tlsrx_layout.toml"]
design = "design_s8.json"

# the derivative's own layout, in a build folder of its own
[files]
synth = "build/tlsrx_s8/synth/tlsrx_s8.v"
def = "build/tlsrx_s8/backend/final.def"
gds = "build/tlsrx_s8/backend/tlsrx_s8.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlsrx_s8_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlsrx_shift.sdc"]
