# cells kept from synthesis, on make's command line since the platform overwrites the variable
# the flops and clock gates come from the wrappers and scan replacement, and SLVT from timing repair
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
