# The kit's extra DRC rules, which a release run of a block over 10,000
# cells leaves out. Run once on the finished GDS of the derivative with
# --only drc and an output folder of its own.
include = "signoff/pfb_t3.toml"

[decks]
extra_rules = true
