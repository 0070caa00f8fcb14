# The kit's extra DRC rules on the ECO layout of release 1.3, which a
# release run of a block over 10,000 cells leaves out. Run once on the
# finished GDS with --only drc and an output folder of its own.
include = "signoff/pfb_eco_1_3.toml"

[decks]
extra_rules = true
