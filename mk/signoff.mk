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
# tables, for runs/: release 1.0's are in release_paths.txt, the latest
# build's in signoff_paths.txt
EXCERPTS ?= runs/signoff_paths.txt
.PHONY: release-excerpts
release-excerpts:
	python3 scripts/release_excerpts.py --build build --output $(EXCERPTS) \
	  --title "worst paths and congestion of the build at $$(git rev-parse --short HEAD)"
