# Full rebuild and sign-off of every level

.PHONY: signoff print-signoff-checks

# Project checks that sign-off does not make, run on the finished layouts
SIGNOFF_CHECKS := check-reset-x

# Four-state reset check in Icarus, and its bad inputs
# Each bad input leaves a register unknown after reset: one domain's reset skipped, a reset of two cycles, or
# the clock gates left closed during reset (the design before its fix for R4).
.PHONY: check-reset-x test-check-reset-x
RESET_X := python3 scripts/reset_xcheck.py
check-reset-x:
	$(RESET_X) slice
	$(RESET_X) top
	$(RESET_X) top +sink_ready=0

test-check-reset-x:
	$(RESET_X) slice --must-fail +skip_reset=core
	$(RESET_X) top --must-fail +skip_reset=fab
	$(RESET_X) top --must-fail +reset_cycles=2
	$(RESET_X) top --must-fail +no_gate_force

print-signoff-checks:
	@echo $(SIGNOFF_CHECKS)

# Every level from an empty build folder to GDS, the ECO included, then sign-off of each level and the
# project checks. A failing step is reported and the others still run.
signoff:
	@scripts/signoff_all.sh
