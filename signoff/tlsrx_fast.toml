include = ["signoff/tlsrx_fast.limits.toml", "signoff/tlsrx_layout.toml"]
design = "design_fast.json"

# the same layout as the mission grade, timed at the faster clock
[files]
synth = "build/synth/tlsrx.v"
def = "build/backend/final.def"
gds = "build/backend/tlsrx.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlsrx_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlsrx_shift.sdc"]
