include = ["signoff/revelry_sce.limits.toml", "signoff/revelry_sce.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth/revelry_sce.v"
def = "build/flow/final/revelry_sce.def"
gds = "build/flow/final/revelry_sce.gds"

# HAND-OFF VIEWS
# The LEF, the timing models and the stand-alone constraints committed for integration equal those that
# 'make views' writes from the final layout ('make update-views' copies them).
[[rebuilt]]
committed = "views/revelry_sce.lef"
built = "build/views/revelry_sce.lef"

[[rebuilt]]
committed = "views/revelry_sce_*.lib"
built = "build/views/revelry_sce_*.lib"

[[rebuilt]]
committed = "views/revelry_sce_*.sdc"
built = "build/views/revelry_sce_*.sdc"
