include = "signoff/memory_tile.limits.toml"
design = "designs/memory_tile.json"

[files]
synth = "build/memory_tile/1_synth.v"
odb = "build/memory_tile/6_final.odb"
gds = "build/memory_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/memory_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/memory_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
