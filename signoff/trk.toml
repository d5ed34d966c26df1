include = ["signoff/trk.limits.toml", "signoff/trk.common.toml"]
name = "trk-$variant"

[vars]
variant = "base"

[files]
synth = "build/synth/trk.synth.v"
odb = "build/pnr/$variant/6_final.odb"
gds = "build/pnr/$variant/6_final.gds"
