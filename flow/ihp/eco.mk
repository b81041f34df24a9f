# ECO margins on the flow's extracted timing, in ns
IHP_ECO_SETUP_MARGIN = 0.3
IHP_ECO_HOLD_MARGIN = 0.03
