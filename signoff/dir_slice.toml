include = "signoff/dir_slice.limits.toml"
design = "designs/dir_slice.json"

[files]
synth = "build/dir_slice/synth.v"
odb = "build/dir_slice/final.odb"
gds = "build/dir_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
