all:

include flow/common.mk
include flow/slice.mk
-include flow/top.mk
-include flow/dft.mk
-include flow/handoff.mk
-include model/model.mk

all: gds-slice slice-views gds-top

.PHONY: all ci signoff handoff
ci:
	bash scripts/ci.sh

handoff: handoff-views

# both levels to GDS, the sign-off command at each level and the project's own checks;
# every step runs, and the target fails if any of them failed
OWN_CHECKS := check-floorplan check-floorplan-fault check-floorplan-top check-floorplan-top-fault \
  check-scan check-scan-fault check-reset-x check-reset-x-fault \
  check-flat-timing check-flat-timing-fault check-clock check-clock-fault check-slvt check-slvt-fault

signoff: gds-slice slice-views gds-top
	@mkdir -p build/signoff
	@failed=0; \
	for level in fic_slice fic_top; do \
	  signoff run signoff/$$level.toml -j $(THREADS) > build/signoff/$$level.log 2>&1; \
	  tail -n 1 build/signoff/$$level.log; \
	  tail -n 1 build/signoff/$$level.log | grep -Eq '^SIGNOFF (PASS|OPEN)' || failed=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) -s $$check > build/signoff/$$check.log 2>&1; then echo "pass  $$check"; \
	  else echo "FAIL  $$check (build/signoff/$$check.log)"; failed=1; fi; \
	done; \
	exit $$failed
