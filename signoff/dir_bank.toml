include = "signoff/dir_bank.limits.toml"
design = "designs/dir_bank.json"

[files]
synth = "build/dir_bank/synth.v"
odb = "build/dir_bank/final.odb"
gds = "build/dir_bank/final.gds"

[[macro]]
name = "fakeram_256x128"
