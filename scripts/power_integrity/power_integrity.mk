POWER_INTEGRITY_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD ?= build/flow
SIGNOFF_RUN ?= build/signoff/segre_rmu
CHECK_ODB ?= $(FLOW_BUILD)/final.odb
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EM_REPORT ?= build/signoff/scripts_em/em.txt
IDLE_POWER_RUN ?= build/signoff/scripts_idle_power
DENSE_POWER_RUN ?= $(SIGNOFF_RUN)
POWER_INTEGRITY_TABLES ?= doc/power_integrity_tables.rst
# build names for the table of sources, for example --odb-build "build D" --run-build "build D"
POWER_INTEGRITY_OPTIONS ?=

.PHONY: power-integrity

# reads the em check's report and the idle power run, so it runs after the checks
power-integrity:
	openroad -python -no_splash $(POWER_INTEGRITY_DIR)/power_integrity.py --odb $(CHECK_ODB) \
	  --signoff-run $(SIGNOFF_RUN) --em-report $(EM_REPORT) --idle-run $(IDLE_POWER_RUN) \
	  --dense-run $(DENSE_POWER_RUN) --lef $(TECH_LEF) --settings flow/settings.tcl \
	  --out $(POWER_INTEGRITY_TABLES) $(POWER_INTEGRITY_OPTIONS)
