all:

include flow/common.mk
include flow/slice.mk
-include flow/top.mk
-include flow/dft.mk
-include flow/handoff.mk
-include eco/eco.mk
-include model/model.mk

all: gds-slice slice-views gds-top

.PHONY: all ci signoff handoff
ci:
	bash scripts/ci.sh

# the hand-off describes the ECO's layout of the top
handoff:
	$(MAKE) handoff-views $(ECO_HANDOFF_VARS)

# Both levels to GDS, the ECO on the released top, the sign-off command on the slice, the
# released top and the ECO, and the project's own checks on the ECO database. Every step runs,
# and the target fails unless all three give SIGNOFF PASS and every check passes.
OWN_CHECKS := check-floorplan check-floorplan-fault check-floorplan-top check-floorplan-top-fault \
  check-scan check-scan-fault check-reset-x check-reset-x-fault \
  check-flat-timing check-flat-timing-fault check-flat-electrical-fault check-clock check-clock-fault check-slvt check-slvt-fault \
  check-ir-sum check-ir-sum-fault
SIGNOFF_FLAGS ?= --record

define signoff_verdict
tail -n 1 build/signoff/$(1).log; \
	tail -n 1 build/signoff/$(1).log | grep -q '^SIGNOFF PASS' || failed="$$failed $(1)"
endef

# The slice's sign-off runs beside the top's flow, the released top's beside the ECO, and the
# ECO's beside the project's checks, each of which only reads what the earlier steps built. No
# two sign-off runs overlap, because each writes its figures into runs/signoff.csv. The IR sum
# reads the ECO's sign-off report, so it runs last.
LAST_CHECKS := check-ir-sum check-ir-sum-fault

signoff: gds-slice slice-views
	@mkdir -p build/signoff
	@signoff run signoff/fic_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS) > build/signoff/fic_slice.log 2>&1 & \
	slice_run=$$!; \
	$(MAKE) gds-top > build/signoff/gds-top.log 2>&1; top_flow=$$?; \
	wait $$slice_run; \
	failed=""; \
	$(call signoff_verdict,fic_slice); \
	if [ $$top_flow -eq 0 ]; then \
	  signoff run signoff/fic_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) > build/signoff/fic_top.log 2>&1 & \
	  top_run=$$!; \
	  $(MAKE) release-eco handoff-slice-views > build/signoff/release-eco.log 2>&1; eco_flow=$$?; \
	  wait $$top_run; \
	  $(call signoff_verdict,fic_top); \
	  if [ $$eco_flow -eq 0 ]; then \
	    signoff run signoff/fic_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) > build/signoff/fic_top_eco.log 2>&1 & \
	    eco_run=$$!; \
	  else \
	    echo "the ECO of fic_top failed (build/signoff/release-eco.log)"; failed="$$failed release-eco"; \
	  fi; \
	else \
	  echo "the flow of fic_top failed (build/signoff/gds-top.log)"; failed="$$failed gds-top"; \
	fi; \
	for check in $(filter-out $(LAST_CHECKS),$(OWN_CHECKS)); do \
	  if $(MAKE) -s $$check $(ECO_CHECK_VARS) > build/signoff/$$check.log 2>&1; then echo "pass  $$check"; \
	  else echo "FAIL  $$check (build/signoff/$$check.log)"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$${eco_run:-}" ]; then \
	  wait $$eco_run; \
	  $(call signoff_verdict,fic_top_eco); \
	fi; \
	for check in $(LAST_CHECKS); do \
	  if $(MAKE) -s $$check $(ECO_CHECK_VARS) > build/signoff/$$check.log 2>&1; then echo "pass  $$check"; \
	  else echo "FAIL  $$check (build/signoff/$$check.log)"; failed="$$failed $$check"; fi; \
	done; \
	if [ -z "$$failed" ]; then echo "make signoff: SIGNED OFF, the slice, the released top and its ECO pass and every check passes"; \
	else echo "make signoff: NOT SIGNED OFF, failed:$$failed"; exit 1; fi

# static drop per rail over both levels, from the two sign-off reports
IR_TOP_REPORT ?= build/signoff/fic_top/report.json

check-ir-sum:
	python3 scripts/check_ir_sum.py $(IR_TOP_REPORT) build/signoff/fic_slice/report.json

# a top report whose drop is raised past the sum must fail
check-ir-sum-fault:
	@mkdir -p build/signoff/fault
	@sed -E 's/"text": "[0-9.]+ % \(at most/"text": "2.9 % (at most/g' $(IR_TOP_REPORT) \
	  > build/signoff/fault/fic_top_report.json
	@if python3 scripts/check_ir_sum.py build/signoff/fault/fic_top_report.json build/signoff/fic_slice/report.json; then \
	  echo "check-ir-sum passed a top drop of 2.9% on each rail"; exit 1; \
	else \
	  echo "check-ir-sum failed the top drop of 2.9% on each rail, as it must"; \
	fi
