# unit benches and the bench tests' bad inputs

UNIT_LOGS := build/units
BAD_INPUT_LOGS := build/bad_inputs
UNIT_BENCHES := $(patsubst tests/unit/%/,%,$(sort $(wildcard tests/unit/*/)))
UNIT_JOBS ?= 3
# through a variable, so that make -n lists the loop below and runs no bench
UNIT_MAKE = $(MAKE) --no-print-directory -B
BAD_INPUT_CHECKS := test-check-peaks-mutants test-check-bench-clip test-check-unit-dpd-clip

.PHONY: test-units test-check-bad-inputs $(BAD_INPUT_CHECKS)

# Every folder under tests/unit is a bench, run by its run.sh or else its Makefile.
# A Makefile bench runs with -B because its simulator is remade only when a listed
# source is newer, and a stale build must never pass.
test-units:
	@rm -rf $(UNIT_LOGS) && mkdir -p $(UNIT_LOGS)
	@UNIT_JOBS=$(UNIT_JOBS); export UNIT_JOBS; passed=0; failed=0; start=$$(date +%s); \
	for bench in $(UNIT_BENCHES); do \
		log=$(UNIT_LOGS)/$$bench.log; bench_start=$$(date +%s); \
		if [ -f tests/unit/$$bench/run.sh ]; then \
			tests/unit/$$bench/run.sh; \
		elif [ -f tests/unit/$$bench/Makefile ]; then \
			$(UNIT_MAKE) -C tests/unit/$$bench; \
		else \
			echo "no run.sh or Makefile in tests/unit/$$bench"; false; \
		fi > $$log 2>&1; \
		status=$$?; seconds=$$(( $$(date +%s) - bench_start )); \
		if [ $$status -eq 0 ]; then \
			echo "PASS $$bench ($$seconds s)"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$bench (exit $$status, $$seconds s, $$log)"; tail -15 $$log | sed 's/^/    /'; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "unit benches: $$passed passed, $$failed failed ($$(( $$(date +%s) - start )) s)"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Each script exits 0 only when the bench failed on every one of its mutants with the
# error meant to catch it, and with 1 or 2 when a mutant passed, did not apply or did
# not build (a missing tool included). The target also counts the script's own line
# for each caught mutant, so a script that exits 0 without catching them fails.
# bad_input SCRIPT,CAUGHT_LINE,COUNT
define bad_input
	@mkdir -p $(BAD_INPUT_LOGS)
	@start=$$(date +%s); status=0; \
	$(1) > $(BAD_INPUT_LOGS)/$@.log 2>&1 || status=$$?; \
	sed 's/^/    /' $(BAD_INPUT_LOGS)/$@.log; \
	caught=$$(grep -c -x -E '$(2)' $(BAD_INPUT_LOGS)/$@.log); \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ $$caught -eq $(3) ]; then \
		echo "PASS $@: $(3) of $(3) caught ($$seconds s)"; \
	else \
		echo "FAIL $@: exit $$status, $$caught of $(3) caught ($$seconds s, $(BAD_INPUT_LOGS)/$@.log)"; exit 1; \
	fi
endef

test-check-peaks-mutants:
	$(call bad_input,tests/cases/peaks_mutants_bad.sh,PASS: mutant [0-9]+ .* was caught,3)

test-check-bench-clip:
	$(call bad_input,BENCH_JOBS=$(UNIT_JOBS) tests/cases/bench_clip_bad.sh,PASS: both same-cycle rules were caught,1)

test-check-unit-dpd-clip:
	$(call bad_input,tests/cases/unit_dpd_clip_bad.sh,PASS: the moved clip threshold was caught,1)

# all three, each run even when one before it failed
test-check-bad-inputs:
	@failed=0; start=$$(date +%s); \
	for check in $(BAD_INPUT_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "bad inputs: $$(( $(words $(BAD_INPUT_CHECKS)) - failed )) of $(words $(BAD_INPUT_CHECKS)) checks passed ($$(( $$(date +%s) - start )) s)"; \
	[ $$failed -eq 0 ]
