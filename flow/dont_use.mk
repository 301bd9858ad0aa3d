# The platform sets DONT_USE_CELLS with '=', so it is given here on the command line.
# DFFHQx4 has no scan twin. Synthesis maps to LVT and RVT only, because ABC
# would otherwise take SLVT for nearly every gate; repair swaps to SLVT where a path needs it.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL
