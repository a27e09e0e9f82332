# Synthesis settings

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_REPEATABLE_BUILD  = 1
export ABC_CLOCK_PERIOD_IN_PS  = 941

# Map for speed without the kit's adder cells
# The ABC area script is the quicker of the two here, for about the same cell count.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 1
