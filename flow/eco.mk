# timing repair on the routed database
# The repair reads the flow's own extraction, whose setup slack differs from sign-off's by a few
# tens of picoseconds, so setup is repaired to a small margin.
export MMT_ECO_SETUP_MARGIN = 0.05
export MMT_ECO_HOLD_MARGIN = 0.02
