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

# release 1.3: one layout for both speed grades, on a die no larger than release 1.2's
# (270.544 x 169.090 um, 45,746.3 um2)
[[goal]]
figure = "die_area_um2"
max = 45746.3
