# Command lines of the project's own checks: the reset check and the scan
# shift in poppy, the netlists, estimates and flat timing in laypnr. The
# scripts take these as environment variables and name no tool themselves.

OWN_CHECKS := $(BUILD)/own_checks
CHECK_LAYPNR := $(shell command -v laypnr) -threads 4 -exit
CHECK_POPPY := $(shell command -v poppy) sim --threads 4 --seed 1

# Poppy runs in four states by default. The kit's cell models run with
# their specify blocks off, as zero-delay logic.
check_env = OWN_CHECKS=$(OWN_CHECKS) \
  RESET_X_SIM="$(CHECK_POPPY) --top acq_reset_x_tb" \
  SCAN_SIM="$(CHECK_POPPY) --top acq_scan_shift_tb -nospecify" \
  SCAN_PNR="$(CHECK_LAYPNR)" FLAT_PNR="$(CHECK_LAYPNR)" FLAT_STA="$(CHECK_LAYPNR)"

.PHONY: own-checks check-reset-x check-scan check-flat own-checks-broken

check-reset-x:
	$(check_env) scripts/reset_x.sh

check-scan:
	$(check_env) scripts/scan_shift.sh

check-flat:
	$(check_env) scripts/flat_timing.sh

# every check runs, and the target fails if any of them failed
own-checks:
	@status=0; \
	for check in reset_x scan_shift flat_timing; do \
	  $(check_env) scripts/$$check.sh || status=1; \
	done; \
	exit $$status

# Each check on its broken input must end with a failed check (exit 1),
# neither a pass nor a run that could not start.
own-checks-broken:
	@status=0; \
	for check in reset_x scan_shift flat_timing; do \
	  result=0; \
	  $(check_env) scripts/$$check.sh --broken || result=$$?; \
	  if [ $$result -eq 1 ]; then \
	    echo "PASS $$check rejects its broken input"; \
	  else \
	    echo "FAIL $$check on its broken input ended with status $$result"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
