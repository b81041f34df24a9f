# ECO margins on the flow's extracted timing, in ps
ASAP7_ECO_SETUP_MARGIN = 10
ASAP7_ECO_HOLD_MARGIN = 10
