include = ["signoff/tlsrx.limits.toml", "signoff/tlsrx_layout.toml"]
design = "design.json"

# the base layers of release 1.2, with spare cells and revision 0x02
[files]
synth = "build/synth/tlsrx.v"
def = "build/backend/final.def"
gds = "build/backend/tlsrx.gds"
