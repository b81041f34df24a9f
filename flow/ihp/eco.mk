# ECO margins on the flow's extracted timing, in ns
# On ihp-final-5 the flow read +0.285 ns of setup slack where sign-off, with
# its own extraction at the slow corner, read +0.020 ns on the same ACS-loop
# path, and hold agreed within 3 ps at the fast corner. The setup margin sits
# below the flow's slack: a round at 0.4 ns stopped in rebuffering on the
# routed database (RSZ-0074, a global route that reached 1 of 8 pins).
IHP_ECO_SETUP_MARGIN = 0.25
IHP_ECO_HOLD_MARGIN = 0.03
