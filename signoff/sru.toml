include = ["signoff/sru.limits.toml", "signoff/sru_block.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[fault]]
patch = "tests/faults/no_selection_set.patch"
fails = "bench"
