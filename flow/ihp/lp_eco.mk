# ECO round of vd_ihp_lp (read by flow/ihp/lp.mk, an input of the ECO stage)
#
# Sign-off's extraction: via resistances as sign-off sets them, and every
# capacitance 12% up at slow and 12% down at fast, since IHP's rules are
# nominal (eco/eco1/extract.tcl does the same, and its slack equalled
# sign-off's to the picosecond on release 1.1). Attempt 1 (ihp-lp-1) read the
# ACS loop at +0.179 ns with the flow's nominal extraction and -0.065 ns at
# sign-off, so the release's margin of 0.25 ns on nominal parasitics did not
# cover it. With sign-off's extraction the setup margin is the ACS loop's
# aim, release 1.1's +0.141 ns rounded up, and the hold margin is the
# release's.
IHP_LP_ECO_SETTINGS = VD_ECO_CORNER_FACTORS="slow 1.12 fast 0.88" \
	VD_ECO_CUT_RESISTANCE="Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2" \
	VD_ECO_SETUP_MARGIN=0.15 VD_ECO_HOLD_MARGIN=0.03 \
	VD_ECO_PRE_TCL=$(IHP_ROOT)/flow/ihp/lp_eco_pre.tcl
