# Whole build and sign-off: both levels to GDS, the sign-off command at each
# level, then the project's own checks

.PHONY: signoff signoff-levels signoff-checks

# The top's run waits on the lane's, whose verdict it reads.
signoff:
	$(MAKE) signoff-levels
	$(MAKE) -k signoff-checks

# The lane's sign-off and the top's build share no stage once the lane's
# final stage is made, so they run side by side.
signoff-levels:
	$(MAKE) lane-final
	$(MAKE) -j 2 lane-signoff top-final
	$(MAKE) top-signoff

signoff-checks: xcheck check-targets check-targets-top scan-shift flat-checks

# Short excerpts of the sign-off runs' worst paths and of the congestion
# tables, for runs/
.PHONY: release-excerpts
release-excerpts:
	python3 scripts/release_excerpts.py --build build --output runs/release_paths.txt \
	  --title "worst paths and congestion of the build at $$(git rev-parse --short HEAD)"
