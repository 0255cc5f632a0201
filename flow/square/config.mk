# the square-slot derivative (release 3.0): release 1.x's flow settings with the outline and the bands of its own floorplan
export DESIGN_NAME = audio_decoder

# the outline is the slot, a die of at most 169.9 um on each side, and not a utilization rule. Whole sites and rows
# inside margins of 2.052 um (38 sites) and 2.16 um (8 rows) give a core of 165.78 x 165.51 um (3,070 sites by 613
# rows) and a die of 169.884 x 169.83 um, 28,851 um2
export CORE_WIDTH = 165.78
export CORE_HEIGHT = 165.51
export CORE_MARGIN = 2

# bands of rows between the macros, in um: the west band between the frame buffer's halo and the center pairs,
# the gap inside each side-by-side pair (two halos and rows for the hold buffers of the inside macro's pins), and the
# output band between the southern delay line's halo and the east edge
export MACRO_HALO = 2
export WEST_BAND = 30
export PAIR_ROWS = 2
export OUTPUT_BAND = 20
export CLOCK_ROOT_HEIGHT = 14

export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export SCAN_CHAINS = 8
export TRANSPORT_SCAN_CHAIN = 7

export PLACE_SEED = 1

# clock tree and hold
# hold is repaired from the clock tree on, at the slow and the fast corner
export TIMING_CORNERS = slow fast
export MIN_CLOCK_LAYER = M5
export CLOCK_SKEW_LIMIT = 80
export MACRO_CLOCK_TOLERANCE = 15
export HOLD_MARGIN = 10

# routing
export ROUTE_SEED = 1
