# The kit's metal density rules on the finished GDS of the derivative, which
# is not filled: the chip's fill must bring each layer within them. Run with
# --only drc and an output folder of its own, for information.
include = "signoff/pfb_t3.toml"

[decks]
density = true
