# synthesis settings shared by the tile and the top

export PLATFORM = asap7

# slow corner, LVT first with SLVT allowed
# The first Vt named gives the flops, ties and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# hierarchy
# Small modules are kept too, so that cells carry their unit's name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HDL_FRONTEND = slang

# arithmetic
# The stock full-adder map gives ripple chains that miss the period by a
# wide margin at this size, so adders are left to the generic mapper.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# the flow's own stages take over after synthesis
export SKIP_REPORT_METRICS = 1
