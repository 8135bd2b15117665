include = ["signoff/sru_1g1.limits.toml", "signoff/sru_block.toml"]
design = "design_1g1.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
