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

# release 1.5: one layout for both speed grades; the commit register and the memory timing add cells,
# so the die grows from release 1.4's 270.544 x 169.090 um to 273.568 x 170.980 um (46,774.7 um2)
# to keep 48% utilization
[[goal]]
figure = "die_area_um2"
max = 46774.7
