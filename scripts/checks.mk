CHECKS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD ?= build/flow
SIGNOFF_CONFIG ?= signoff/segre_rmu.toml
SIGNOFF_RUN ?= build/signoff/segre_rmu
# the checks' reports and their summary
CHECKS_OUT ?= build/signoff
CHECK_ODB ?= $(FLOW_BUILD)/final.odb
EARLY_ODB ?= $(FLOW_BUILD)/place.odb
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECK_OPENROAD = openroad -no_init -no_splash -exit
OWN_CHECKS := em power-ratio clock-route utilization taps shift-exceptions tm2-spacing
# a check whose make file is missing stops make here, so that it can't drop out of the list
OTHER_CHECKS := scan-shift xprop
CHECKS := $(OWN_CHECKS) $(OTHER_CHECKS)

.PHONY: checks early-checks idle-power $(OWN_CHECKS) utilization-early taps-early

# supply current density from the whole run's ir currents; the metal1 rails from the run's instance
# power at the ir solve's supply voltage (the slow corner's 1.08 V)
EM_VOLTS ?= 1.08
em:
	@mkdir -p $(CHECKS_OUT)/scripts_em
	openroad -python -no_splash $(CHECKS_DIR)/em/em.py --odb $(CHECK_ODB) --lef $(TECH_LEF) \
	  --ir $(SIGNOFF_RUN)/ir --power $(SIGNOFF_RUN)/power/instances.tsv --volts $(EM_VOLTS) \
	  --report $(CHECKS_OUT)/scripts_em/em.txt

# the sustained run's idle window, measured by its own power run
idle-power:
	signoff run $(SIGNOFF_CONFIG) --only power -D power_from=idle_start_ns -D power_to=idle_end_ns \
	  --out $(CHECKS_OUT)/scripts_idle_power

power-ratio: idle-power
	python3 $(CHECKS_DIR)/power_ratio/power_ratio.py --dense $(SIGNOFF_RUN)/report.json \
	  --idle $(CHECKS_OUT)/scripts_idle_power/report.json --report $(CHECKS_OUT)/scripts_power_ratio/power_ratio.txt

clock-route:
	@mkdir -p $(CHECKS_OUT)/scripts_clock_route
	CHECK_ODB=$(CHECK_ODB) CHECK_REPORT=$(CHECKS_OUT)/scripts_clock_route/clock_route.txt \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/clock_route/clock_route.tcl

utilization:
	@mkdir -p $(CHECKS_OUT)/scripts_utilization
	CHECK_ODB=$(CHECK_ODB) CHECK_REPORT=$(CHECKS_OUT)/scripts_utilization/utilization.txt \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/utilization/utilization.tcl

# the final layout's taps, and the same taps in the lef abstract that make views wrote and in the
# integration notes' table
CHECK_LEF ?= $(FLOW_BUILD)/views/segre_rmu.lef
CHECK_NOTES ?= doc/integration/taps.rst
taps:
	@mkdir -p $(CHECKS_OUT)/scripts_taps
	CHECK_ODB=$(CHECK_ODB) CHECK_LEF=$(CHECK_LEF) CHECK_NOTES=$(CHECK_NOTES) CHECK_REPORT=$(CHECKS_OUT)/scripts_taps/taps.txt \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/taps/taps.tcl

# the premise of the shift constraints' hold exceptions on D pins, on the final netlist
shift-exceptions:
	@mkdir -p $(CHECKS_OUT)/scripts_shift_exceptions
	CHECK_ODB=$(CHECK_ODB) CHECK_LIBERTY=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  CHECK_SDC=constraints/shift.sdc CHECK_REPORT=$(CHECKS_OUT)/scripts_shift_exceptions/shift_exceptions.txt \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/shift_exceptions/shift_exceptions.tcl

# the kit's rule TM2.bR on every TopMetal2 shape of the final database, which the sign-off
# command's drc does not show on this block
tm2-spacing:
	@mkdir -p $(CHECKS_OUT)/scripts_tm2_spacing
	openroad -python -no_splash $(CHECKS_DIR)/tm2_spacing/tm2_spacing.py --odb $(CHECK_ODB) \
	  --report $(CHECKS_OUT)/scripts_tm2_spacing/tm2_spacing.txt

# the same two on the placed database
utilization-early:
	@mkdir -p $(CHECKS_OUT)/scripts_utilization
	CHECK_ODB=$(EARLY_ODB) CHECK_REPORT=$(CHECKS_OUT)/scripts_utilization/utilization_early.txt \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/utilization/utilization.tcl

taps-early:
	@mkdir -p $(CHECKS_OUT)/scripts_taps
	CHECK_ODB=$(EARLY_ODB) CHECK_REPORT=$(CHECKS_OUT)/scripts_taps/taps_early.txt \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/taps/taps.tcl

# every check runs even after one fails. a check passes only on exit status 0, and the summary
# keeps its last PASS or FAIL line, or the end of its log.
checks:
	@mkdir -p $(CHECKS_OUT)/scripts_logs
	@: > $(CHECKS_OUT)/checks.txt.new
	@failed=0; \
	for check in $(CHECKS); do \
	  log=$(CHECKS_OUT)/scripts_logs/$$check.log; \
	  echo "$$check: running, log in $$log"; \
	  if $(MAKE) --no-print-directory $$check > $$log 2>&1; then state=PASS; else state=FAIL; failed=1; fi; \
	  line=$$(grep -E '(PASS|FAIL)' $$log | tail -1); \
	  if [ -z "$$line" ]; then line=$$(tail -1 $$log); fi; \
	  printf '%-4s %-12s %s\n' $$state $$check "$$line" >> $(CHECKS_OUT)/checks.txt.new; \
	done; \
	mv $(CHECKS_OUT)/checks.txt.new $(CHECKS_OUT)/checks.txt; \
	cat $(CHECKS_OUT)/checks.txt; \
	exit $$failed

early-checks:
	@failed=0; \
	for check in utilization-early taps-early; do $(MAKE) --no-print-directory $$check || failed=1; done; \
	exit $$failed

include $(CHECKS_DIR)/scan_shift/scan_shift.mk
include $(CHECKS_DIR)/xprop/xprop.mk
