# timing repair on the routed database and touch-up
# Both passes read sign-off's own extraction, so the gap between the flow's extraction and
# sign-off's (0.39 ns of setup on touchup3) does not enter their margins. What does is the nets that
# a pass changes, which it judges on the placement estimate until they are rerouted: the repair
# changes hundreds of nets and estimated +0.051 ns on eco11 where sign-off then read -0.160 ns,
# while the touch-up changes a few dozen and estimated +0.049 ns where sign-off read +0.056 ns
# (trial4). On route19 the touch-up estimated +0.051 ns and sign-off read -0.023 ns (a path of
# the upstream best-fit select), an error of 0.074 ns, so the setup margin is 0.1 ns. The hold
# margin of 0.02 ns is less than the 50 ps hold uncertainty that the constraints already carry,
# and sign-off read +0.022 ns after it.
export MMT_ECO_SETUP_MARGIN = 0.1
export MMT_ECO_HOLD_MARGIN = 0.02
