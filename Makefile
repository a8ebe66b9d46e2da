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
# every step runs, and the target fails unless both levels give SIGNOFF PASS and every check passes
OWN_CHECKS := check-floorplan check-floorplan-fault check-floorplan-top check-floorplan-top-fault \
  check-scan check-scan-fault check-reset-x check-reset-x-fault \
  check-flat-timing check-flat-timing-fault check-clock check-clock-fault check-slvt check-slvt-fault \
  check-ir-sum check-ir-sum-fault
SIGNOFF_FLAGS ?= --record

# The slice's sign-off runs beside the top's flow, which only reads the slice's views. The two
# runs never overlap, because each writes its figures into runs/signoff.csv.
signoff: gds-slice slice-views
	@mkdir -p build/signoff
	@signoff run signoff/fic_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS) > build/signoff/fic_slice.log 2>&1 & \
	slice_run=$$!; \
	$(MAKE) gds-top > build/signoff/gds-top.log 2>&1; top_flow=$$?; \
	wait $$slice_run; \
	failed=""; \
	tail -n 1 build/signoff/fic_slice.log; \
	tail -n 1 build/signoff/fic_slice.log | grep -q '^SIGNOFF PASS' || failed="$$failed fic_slice"; \
	if [ $$top_flow -eq 0 ]; then \
	  signoff run signoff/fic_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) > build/signoff/fic_top.log 2>&1; \
	  tail -n 1 build/signoff/fic_top.log; \
	  tail -n 1 build/signoff/fic_top.log | grep -q '^SIGNOFF PASS' || failed="$$failed fic_top"; \
	else \
	  echo "the flow of fic_top failed (build/signoff/gds-top.log)"; failed="$$failed gds-top"; \
	fi; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) -s $$check > build/signoff/$$check.log 2>&1; then echo "pass  $$check"; \
	  else echo "FAIL  $$check (build/signoff/$$check.log)"; failed="$$failed $$check"; fi; \
	done; \
	if [ -z "$$failed" ]; then echo "make signoff: SIGNED OFF, both levels pass and every check passes"; \
	else echo "make signoff: NOT SIGNED OFF, failed:$$failed"; exit 1; fi

# static drop per rail over both levels, from the two sign-off reports
check-ir-sum:
	python3 scripts/check_ir_sum.py build/signoff/fic_top/report.json build/signoff/fic_slice/report.json

# a top report whose drop is raised past the sum must fail
check-ir-sum-fault:
	@mkdir -p build/signoff/fault
	@sed -E 's/"text": "[0-9.]+ % \(at most/"text": "2.9 % (at most/g' build/signoff/fic_top/report.json \
	  > build/signoff/fault/fic_top_report.json
	@if python3 scripts/check_ir_sum.py build/signoff/fault/fic_top_report.json build/signoff/fic_slice/report.json; then \
	  echo "check-ir-sum passed a top drop of 2.9% on each rail"; exit 1; \
	else \
	  echo "check-ir-sum failed the top drop of 2.9% on each rail, as it must"; \
	fi
