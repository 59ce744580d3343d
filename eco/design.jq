.files |= map(sub("^rtl/"; "build/eco/src/rtl/"))
| .bench.files |= map(sub("^tb/"; "build/eco/src/tb/"))
| .model |= sub("^tb/"; "build/eco/src/tb/")
