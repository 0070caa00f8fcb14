# The kit's metal density rules on the finished GDS of the four-tap block,
# which is not filled: the chip's fill must bring each layer within them.
# Run with --only drc and an output folder of its own (make density), for
# information.
include = "signoff/pfb.toml"

[decks]
density = true
