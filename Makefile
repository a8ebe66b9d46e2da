all:

include flow/common.mk
include flow/slice.mk
-include flow/top.mk
-include flow/dft.mk
-include flow/handoff.mk
include flow/spares.mk
include flow/clock_wiring.mk
-include flow/grade.mk
-include model/model.mk

all: gds-slice slice-views gds-top

.PHONY: all ci signoff handoff check-ir-sum check-ir-sum-fault check-ir-sum-1g25 check-ir-sum-fault-1g25
ci:
	bash scripts/ci.sh

handoff:
	$(MAKE) handoff-views

# Both levels to GDS, the sign-off command on each level at both speed grades, and the project's
# own checks on the final databases. Every step runs, and the target fails unless all four
# configurations give SIGNOFF PASS and every check passes.
OWN_CHECKS := check-floorplan check-floorplan-fault check-floorplan-top check-floorplan-top-fault \
  check-spares check-spares-fault check-clock-wiring check-clock-wiring-fault \
  check-scan check-scan-fault check-reset-x check-reset-x-fault \
  check-flat-timing check-flat-timing-fault check-flat-electrical-fault \
  check-flat-timing-1g25 check-flat-timing-fault-1g25 \
  check-clock check-clock-fault check-slvt check-slvt-fault \
  check-ir-sum check-ir-sum-fault check-ir-sum-1g25 check-ir-sum-fault-1g25
SIGNOFF_FLAGS ?= --record
SLICE_SIGNOFFS := fic_slice fic_slice_1g25
TOP_SIGNOFFS := fic_top fic_top_1g25

define signoff_verdict
tail -n 1 build/signoff/$(1).log; \
	tail -n 1 build/signoff/$(1).log | grep -q '^SIGNOFF PASS' || failed="$$failed $(1)"
endef

# one level's configurations one after the other, because each writes its figures into
# runs/signoff.csv
define signoff_runs
for name in $(1); do \
	  signoff run signoff/$$name.toml -j $(THREADS) $(SIGNOFF_FLAGS) > build/signoff/$$name.log 2>&1; \
	done
endef

# The slice's sign-off runs beside the top's flow, and the top's beside the project's checks,
# each of which only reads what the flows built. The IR sums read the top's sign-off reports, so
# they run last.
LAST_CHECKS := check-ir-sum check-ir-sum-fault check-ir-sum-1g25 check-ir-sum-fault-1g25

signoff: gds-slice slice-views
	@mkdir -p build/signoff
	@($(call signoff_runs,$(SLICE_SIGNOFFS))) & \
	slice_runs=$$!; \
	$(MAKE) gds-top handoff-slice-views > build/signoff/gds-top.log 2>&1; top_flow=$$?; \
	wait $$slice_runs; \
	failed=""; \
	$(foreach name,$(SLICE_SIGNOFFS),$(call signoff_verdict,$(name));) \
	if [ $$top_flow -eq 0 ]; then \
	  ($(call signoff_runs,$(TOP_SIGNOFFS))) & \
	  top_runs=$$!; \
	else \
	  echo "the flow of fic_top failed (build/signoff/gds-top.log)"; failed="$$failed gds-top"; \
	fi; \
	for check in $(filter-out $(LAST_CHECKS),$(OWN_CHECKS)); do \
	  if $(MAKE) -s $$check > build/signoff/$$check.log 2>&1; then echo "pass  $$check"; \
	  else echo "FAIL  $$check (build/signoff/$$check.log)"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$${top_runs:-}" ]; then \
	  wait $$top_runs; \
	  $(foreach name,$(TOP_SIGNOFFS),$(call signoff_verdict,$(name));) \
	fi; \
	for check in $(LAST_CHECKS); do \
	  if $(MAKE) -s $$check > build/signoff/$$check.log 2>&1; then echo "pass  $$check"; \
	  else echo "FAIL  $$check (build/signoff/$$check.log)"; failed="$$failed $$check"; fi; \
	done; \
	if [ -z "$$failed" ]; then echo "make signoff: SIGNED OFF, both levels pass at both grades and every check passes"; \
	else echo "make signoff: NOT SIGNED OFF, failed:$$failed"; exit 1; fi

# static drop per rail over both levels, from the two sign-off reports
IR_TOP_REPORT ?= build/signoff/fic_top/report.json
IR_SLICE_REPORT ?= build/signoff/fic_slice/report.json

check-ir-sum:
	python3 scripts/check_ir_sum.py $(IR_TOP_REPORT) $(IR_SLICE_REPORT)

# the same at the 1.25 GHz grade, with its own sign-off reports
check-ir-sum-1g25:
	@$(MAKE) -s check-ir-sum IR_TOP_REPORT=build/signoff/fic_top_1g25/report.json \
	  IR_SLICE_REPORT=build/signoff/fic_slice_1g25/report.json

check-ir-sum-fault-1g25:
	@$(MAKE) -s check-ir-sum-fault IR_TOP_REPORT=build/signoff/fic_top_1g25/report.json \
	  IR_SLICE_REPORT=build/signoff/fic_slice_1g25/report.json

# a top report whose drop is raised past the sum must fail
check-ir-sum-fault:
	@mkdir -p build/signoff/fault
	@sed -E 's/"text": "[0-9.]+ % \(at most/"text": "2.9 % (at most/g' $(IR_TOP_REPORT) \
	  > build/signoff/fault/fic_top_report.json
	@if python3 scripts/check_ir_sum.py build/signoff/fault/fic_top_report.json $(IR_SLICE_REPORT); then \
	  echo "check-ir-sum passed a top drop of 2.9% on each rail"; exit 1; \
	else \
	  echo "check-ir-sum failed the top drop of 2.9% on each rail, as it must"; \
	fi

# Runs of the testbench outside the sign-off command, with the checkers of tb/fic_bind.sv bound into
# the RTL, built as the sign-off command builds the bench. bench-long runs every
# offset of both reset sweeps, split over BENCH_SHARES runs because the bench stops at 600,000 cycles.
# bench-sample runs a few offsets drawn from SEED, or from a new seed when none is given. bench-bound
# runs every run of the design file with the checkers live. BENCH_PERIOD_NS sets the clock period of
# these runs (0.8 for the 1.25 GHz grade).
BENCH_DESIGN ?= design.json
BENCH_BIND := tb/fic_bind.sv
BENCH_LONG_DIR ?= build/bench_long
BENCH_SAMPLE_DIR ?= build/bench_sample
BENCH_BIN := $(BENCH_LONG_DIR)/obj/bench
BENCH_SHARES ?= 128
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 0.941
BENCH_SOURCES := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]["files"]; \
  print(" ".join([f for f in b if f.endswith("_pkg.sv")] + d["files"] + [f for f in b if not f.endswith("_pkg.sv")]))' \
  $(BENCH_DESIGN)) $(BENCH_BIND)
BENCH_VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench --top-module fic_tb \
  -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I.

# one run of +test=reset: log, seed, sweep plusargs
bench_reset_run = $(BENCH_BIN) +verilator+seed+$(2) +test=reset +verilator+rand+reset+2 +mem_fill_seed=$(2) \
  +seed=$(2) $(3) +period_ns=$(BENCH_PERIOD_NS) > $(1) 2>&1

bench_verdict = for log in $(1); do \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAIL $$log"; grep -m 4 'BENCH FAIL\|%Error' $$log; fi; \
	done

.PHONY: bench-long bench-sample bench-bound bench-bound-fault bench-mode-fault
$(BENCH_BIN): $(BENCH_SOURCES) $(wildcard rtl/macros/*.v tb/*.svh) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_LONG_DIR)
	verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_LONG_DIR)/obj $(BENCH_SOURCES) $(wildcard rtl/macros/*.v) \
	  > $(BENCH_LONG_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH_LONG_DIR)/build.log; exit 1; }
	@# The test sequence is one coroutine of some 170,000 lines, which takes minutes at -O1, so the
	@# largest file, which holds it, is compiled without optimization, as the sign-off command does.
	cd $(BENCH_LONG_DIR)/obj && long=$$(ls -S Vbench___024root__[0-9]*.cpp | grep -v Slow | head -n 1 | sed 's/cpp$$/o/'); \
	$(MAKE) -s -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  --eval="$$long: override OPT_FAST :=" --eval="$$long: override VK_PCH_I_FAST :=" >> ../build.log 2>&1 || { tail -n 20 ../build.log; exit 1; }

bench-long: $(BENCH_BIN)
	@rm -rf $(BENCH_LONG_DIR)/runs
	@mkdir -p $(BENCH_LONG_DIR)/runs
	@echo "reset sweeps: $(BENCH_SHARES) runs from seed $(BENCH_SEED), $(THREADS) at a time"
	@seq 0 $$(($(BENCH_SHARES) - 1)) | xargs -P $(THREADS) -I SHARE sh -c 'seed=$$(($(BENCH_SEED) + SHARE)); \
	  $(call bench_reset_run,$(BENCH_LONG_DIR)/runs/share_SHARE.log,$$seed,+reset_offsets=all +reset_share=SHARE +reset_shares=$(BENCH_SHARES))'
	@passed=0; failed=0; \
	$(call bench_verdict,$(BENCH_LONG_DIR)/runs/share_*.log); \
	echo "BIST offsets $$(cat $(BENCH_LONG_DIR)/runs/share_*.log | grep -c '^reset at BIST offset'), transfer trials $$(cat $(BENCH_LONG_DIR)/runs/share_*.log | grep -c '^reset at transfer offset')"; \
	echo "bench-long: $$passed runs passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the seed comes first in the log, ahead of the build
bench-sample:
	@seed=$(if $(SEED),$(SEED),$$(($$(od -An -N2 -tu2 /dev/urandom) + 1))); \
	echo "reset sample seed $$seed"; \
	$(MAKE) -s $(BENCH_BIN) || exit 1; \
	rm -rf $(BENCH_SAMPLE_DIR); mkdir -p $(BENCH_SAMPLE_DIR); \
	seq 0 $$(($(THREADS) - 1)) | xargs -P $(THREADS) -I RUN sh -c "run_seed=\$$(($$seed + RUN)); \
	  $(call bench_reset_run,$(BENCH_SAMPLE_DIR)/run_RUN.log,\$$run_seed,+reset_offsets=4)"; \
	passed=0; failed=0; \
	$(call bench_verdict,$(BENCH_SAMPLE_DIR)/run_*.log); \
	grep -h '^reset at' $(BENCH_SAMPLE_DIR)/run_*.log; \
	echo "bench-sample: $$passed runs passed, $$failed failed, seed $$seed"; \
	[ $$failed -eq 0 ]

# The sign-off command refuses a bench that binds into the design, so the checkers of tb/fic_bind.sv
# run here, in every run of the design file. The malformed run drives the worst result bursts and must
# fill every result buffer to 6.
BENCH_BOUND_DIR ?= build/bench_bound
BENCH_BOUND_FILL := 6

bench-bound: $(BENCH_BIN)
	@rm -rf $(BENCH_BOUND_DIR); mkdir -p $(BENCH_BOUND_DIR)
	@python3 -c 'import json, sys; [print(run) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
	  $(BENCH_DESIGN) > $(BENCH_BOUND_DIR)/runs.txt
	@cat -n $(BENCH_BOUND_DIR)/runs.txt | xargs -P $(THREADS) -L 1 sh -c 'number=$$0; extra=; \
	  case "$$*" in *test=malformed*) extra="+result_fill=$(BENCH_BOUND_FILL) +storage_cover=buffer";; \
	    *test=workload*) extra=+storage_cover=pipeline;; *test=sequence*) extra=+storage_cover=forward;; \
	    *test=bist*) extra=+storage_cover=bist;; esac; \
	  $(BENCH_BIN) +verilator+seed+1 "$$@" $$extra +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BOUND_DIR)/run_$$number.log 2>&1'
	@passed=0; failed=0; \
	$(call bench_verdict,$(BENCH_BOUND_DIR)/run_*.log); \
	for point in result_fill_$(BENCH_BOUND_FILL) access_waits access_ahead; do \
	  echo "$$point reached on $$(grep -h "^COVER $${point}_link[0-9]* [1-9]" $(BENCH_BOUND_DIR)/run_*.log | wc -l) of 16 counter units"; \
	done; \
	echo "bench-bound: $$passed runs passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# a fill one above the worst that the ports can bring must not be reached
bench-bound-fault: $(BENCH_BIN)
	@mkdir -p $(BENCH_BOUND_DIR)
	@if $(BENCH_BIN) +verilator+seed+1 +test=malformed +result_fill=$$(($(BENCH_BOUND_FILL) + 1)) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_BOUND_DIR)/fault.log 2>&1 && ! grep -q '%Error' $(BENCH_BOUND_DIR)/fault.log; then \
	  echo "bench-bound passed a required fill of $$(($(BENCH_BOUND_FILL) + 1))"; exit 1; \
	else \
	  grep -m 1 'result buffer fill reached' $(BENCH_BOUND_DIR)/fault.log; \
	  echo "bench-bound failed a required fill of $$(($(BENCH_BOUND_FILL) + 1)), as it must"; \
	fi

# A reset of BENCH_MODE_CUT cycles that cuts a BIST run, with bist_en lowered while it is held, leaves most
# counter words as the engines left them, and traffic must then meet an unknown word.
BENCH_MODE_CUT := 40

bench-mode-fault: $(BENCH_BIN)
	@mkdir -p $(BENCH_BOUND_DIR)
	@$(BENCH_BIN) +verilator+seed+1 +test=reset +verilator+rand+reset+2 +mem_fill_seed=1 +bist_cut_reset=$(BENCH_MODE_CUT) \
	  +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BOUND_DIR)/mode_fault.log 2>&1; \
	if grep -q 'u_macro: read of word' $(BENCH_BOUND_DIR)/mode_fault.log; then \
	  grep -m 1 'u_macro: read of word' $(BENCH_BOUND_DIR)/mode_fault.log; \
	  echo "bench-bound failed a BIST run cut by a reset of $(BENCH_MODE_CUT) cycles, as it must"; \
	else \
	  echo "bench-bound passed a BIST run cut by a reset of $(BENCH_MODE_CUT) cycles"; exit 1; \
	fi

# The design files of the 1.25 GHz grade are generated from those of the 941 ps grade.
# check-grade-designs compares the files in GRADE_DESIGNS_FOLDER with the generator's output.
GRADE_DESIGNS_FOLDER ?= designs

.PHONY: grade-designs check-grade-designs check-grade-designs-fault
grade-designs:
	python3 scripts/grade_designs.py

check-grade-designs:
	python3 scripts/grade_designs.py --check --folder $(GRADE_DESIGNS_FOLDER)

# a copy with the slice clock put back to 941 ps must fail
check-grade-designs-fault:
	@rm -rf build/grades/fault; mkdir -p build/grades/fault
	@python3 scripts/grade_designs.py --folder build/grades/fault > /dev/null
	@sed -i 's/"period_ns": 0.8,/"period_ns": 0.941,/' build/grades/fault/fic_slice_1g25.json
	@if python3 scripts/grade_designs.py --check --folder build/grades/fault; then \
	  echo "check-grade-designs passed a slice clock of 941 ps"; exit 1; \
	else \
	  echo "check-grade-designs failed a slice clock of 941 ps, as it must"; \
	fi
