# Pads kept through synthesis
# The scan-in pads drive nothing until the chains are stitched after placement, and
# yosys would sweep them, so every pad cell is kept.
setattr -set keep 1 t:sg13g2_IOPad*
