# Full rebuild and sign-off of every level

.PHONY: signoff print-signoff-checks

# Project checks that sign-off does not make, run on the finished layouts
SIGNOFF_CHECKS :=

print-signoff-checks:
	@echo $(SIGNOFF_CHECKS)

# Every level from an empty build folder to GDS, the ECO included, then sign-off of each level and the
# project checks. A failing step is reported and the others still run.
signoff:
	@scripts/signoff_all.sh
