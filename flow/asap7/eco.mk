# ECO margins on the flow's extracted timing, in ps
# On asap7-final-3 the flow and sign-off read the same setup slack at the
# slow corner (+25.5 ps), and sign-off read 3 ps more hold at the fast corner
# than the flow (+11.8 and +8.8 ps).
ASAP7_ECO_SETUP_MARGIN = 10
ASAP7_ECO_HOLD_MARGIN = 5
