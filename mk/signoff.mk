# Whole build and sign-off: both levels to GDS, the sign-off command at each
# level, then the project's own checks

.PHONY: signoff signoff-levels signoff-checks

# The top's run waits on the lane's, whose verdict it reads.
signoff:
	$(MAKE) signoff-levels
	$(MAKE) -k signoff-checks

signoff-levels:
	$(MAKE) lane-final
	$(MAKE) lane-signoff
	$(MAKE) top-final
	$(MAKE) top-signoff

signoff-checks: xcheck check-targets check-targets-top scan-shift flat-checks
