# Top synthesis settings

# Map for the real clock
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_ARGS = -noabc

# Leave wide adders to ABC rather than the kit's ripple full adders
export ADDER_MAP_FILE =
