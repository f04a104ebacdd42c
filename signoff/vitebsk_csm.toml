include = ["signoff/vitebsk_csm.limits.toml", "signoff/vitebsk_csm_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/vitebsk_csm.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"
