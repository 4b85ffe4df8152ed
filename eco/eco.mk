# revision 2: a metal-only change on release 1.3's base layers. the patches in eco/ are applied to
# copies under build/eco/src; rtl/, tb/ and the base flow stay as release 1.3 has them.
ECO_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_SRC := build/eco/src
ECO_CONFIG := signoff/segre_rmu_rev2.toml
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
# the files that the patches change, as the base has them
ECO_PATCHED := rtl/rmu_ahb_regs.sv tb/rmu_tb_pkg.sv tb/segre_rmu_tb.sv

.PHONY: eco-src eco-bench eco-bench-ci

# the patched copies are written again when a patch or a patched file changes in content
$(ECO_SRC)/patch.hash: FORCE
	@mkdir -p $(ECO_SRC)
	@sha256sum $(ECO_PATCHES) $(ECO_PATCHED) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied: $(ECO_SRC)/patch.hash
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@for file in $(ECO_PATCHED); do mkdir -p $(ECO_SRC)/$$(dirname $$file); cp $$file $(ECO_SRC)/$$file; done
	@for patch in $(ECO_PATCHES); do \
	  test -s $$patch || continue; \
	  patch --quiet --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco-src: $(ECO_PATCHES) applied to copies in $(ECO_SRC)"

eco-src: $(ECO_SRC)/applied

# function checks of revision 2 on the patched sources
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/rev2_bench

# the landing test's share: the patched bench on the patched rtl
eco-bench-ci: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/rev2_bench_ci

# the patched rtl's synthesis, and the registers whose next state or output it changes
ECO_BUILD := build/eco/flow
BASE_BUILD := build/flow
ECO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
ECO_PYTHON = openroad -python -no_splash
ECO_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
ECO_ENV = FLOW_BUILD=$(ECO_BUILD) THREADS=$(THREADS) CONSTRAINTS=$(CONSTRAINTS) TMPDIR=/tmp

.PHONY: eco-synth eco-compare eco-views eco-views-update eco-checks

# a sub-make that runs a base target on the eco build (synth, views, checks) leaves these out
ifneq ($(FLOW_BUILD),$(ECO_BUILD))
define eco_hash
	@mkdir -p $(ECO_BUILD)/route $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/compare
	@{ echo '$(TOOLS)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define eco_stage
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(ECO_ENV) $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(ECO_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/logs/$(1).time
endef

eco-synth: eco-src
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_BUILD) DESIGN_JSON=design_rev2.json

$(ECO_BUILD)/compare.hash: eco-synth FORCE
	$(call eco_hash,$(ECO_DIR)/changed_registers.tcl $(ECO_DIR)/name_gates.py $(ECO_DIR)/clock_gate_model.v flow/settings.tcl \
	  $(BASE_BUILD)/synth.v $(ECO_BUILD)/synth.v)

$(ECO_BUILD)/compare/changed.txt: $(ECO_BUILD)/compare.hash
	python3 $(ECO_DIR)/name_gates.py $(BASE_BUILD)/synth.v $(ECO_BUILD)/compare/base.v
	python3 $(ECO_DIR)/name_gates.py $(ECO_BUILD)/synth.v $(ECO_BUILD)/compare/patched.v
	$(call eco_stage,eco_compare,BASE_NETLIST=$(ECO_BUILD)/compare/base.v PATCHED_NETLIST=$(ECO_BUILD)/compare/patched.v \
	  CHANGED_REPORT=$@.new yosys -q -l $(ECO_BUILD)/logs/eco_compare.yosys.log -c $(ECO_DIR)/changed_registers.tcl)
	@mv $@.new $@

eco-compare: $(ECO_BUILD)/compare/changed.txt

# the correction on release 1.3's final database: spares connected, patch nets routed in a scratch
# session with every other net held as special wiring, and their wires spliced into the database
# signoff-rev2 runs beside the base's sign-off and gives ECO_BASE empty, so that it never runs a
# base stage itself
ECO_BASE ?= $(BASE_BUILD)/final.gds
$(ECO_BUILD)/patch.hash: $(ECO_BASE) FORCE
	$(call eco_hash,$(ECO_DIR)/patch.py $(ECO_DIR)/correction.json $(BASE_BUILD)/final.odb)

$(ECO_BUILD)/route/patched.odb: $(ECO_BUILD)/patch.hash
	$(call eco_stage,eco_patch,$(ECO_PYTHON) $(ECO_DIR)/patch.py --odb $(BASE_BUILD)/final.odb \
	  --correction $(ECO_DIR)/correction.json --out-odb $@ --out-def $(ECO_BUILD)/route/patched.def \
	  --nets $(ECO_BUILD)/route/patch_nets.txt --mapping $(ECO_BUILD)/route/mapping.json)

$(ECO_BUILD)/route.hash: $(ECO_BUILD)/route/patched.odb FORCE
	$(call eco_hash,$(ECO_DIR)/route.py $(ECO_BUILD)/route/patched.def $(ECO_BUILD)/route/patch_nets.txt)

$(ECO_BUILD)/route/routed.def: $(ECO_BUILD)/route.hash
	$(call eco_stage,eco_route,$(ECO_PYTHON) $(ECO_DIR)/route.py --lef $(ECO_LEFS) --def $(ECO_BUILD)/route/patched.def \
	  --nets $(ECO_BUILD)/route/patch_nets.txt --threads $(THREADS) --reports $(ECO_BUILD)/reports --out-def $@.new)
	@mv $@.new $@

$(ECO_BUILD)/splice.hash: $(ECO_BUILD)/route/routed.def FORCE
	$(call eco_hash,$(ECO_DIR)/splice.py $(ECO_BUILD)/route/patched.odb $<)

$(ECO_BUILD)/route/spliced.odb: $(ECO_BUILD)/splice.hash
	$(call eco_stage,eco_splice,$(ECO_PYTHON) $(ECO_DIR)/splice.py --odb $(ECO_BUILD)/route/patched.odb --lef $(ECO_LEFS) \
	  --routed $(ECO_BUILD)/route/routed.def --nets $(ECO_BUILD)/route/patch_nets.txt --out-odb $@)

$(ECO_BUILD)/finish.hash: $(ECO_BUILD)/route/spliced.odb FORCE
	$(call eco_hash,$(ECO_DIR)/finish.tcl flow/setup.tcl flow/settings.tcl flow/gds.py $(CONSTRAINTS)/func.sdc $<)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/finish.hash
	$(call eco_stage,eco_finish,$(ECO_OPENROAD) $(ECO_DIR)/finish.tcl)
	@mkdir -p $(ECO_BUILD)/reports && cp $(BASE_BUILD)/reports/scan_chains.txt $(ECO_BUILD)/reports/scan_chains.txt

# the base flow's eco stage has the same name, so make eco runs both, the base's first
eco: eco-rev2

eco-rev2: $(ECO_BUILD)/final.gds $(ECO_BUILD)/compare/changed.txt
endif

# revision 2's views, own checks and sign-off, apart from release 1.3's
ECO_SIGNOFF_RUN := build/signoff/segre_rmu_rev2
ECO_CHECKS_OUT := build/signoff/rev2
ECO_SIGNOFF_LOGS := $(ECO_CHECKS_OUT)/scripts_logs
ECO_BUILD_NAME ?= $(ECO_BUILD)

.PHONY: signoff-rev2 eco-report eco-rev2

# the hclk paths into the four changed flops, in release 1.3 and in revision 2, in both modes
ECO_PATHS = $(foreach build,base rev2,$(foreach mode,func shift,$(ECO_BUILD)/reports/paths_$(build)_$(mode).txt))
$(ECO_BUILD)/reports/paths_base_%.txt: $(ECO_BUILD)/final.gds $(ECO_DIR)/paths.tcl
	PATHS_BUILD=$(BASE_BUILD) PATHS_MODE=$* PATHS_REPORT=$@ FLOW_BUILD=$(ECO_BUILD)/paths $(ECO_OPENROAD) $(ECO_DIR)/paths.tcl > $(ECO_BUILD)/logs/paths_base_$*.log 2>&1

$(ECO_BUILD)/reports/paths_rev2_%.txt: $(ECO_BUILD)/final.gds $(ECO_DIR)/paths.tcl
	PATHS_BUILD=$(ECO_BUILD) PATHS_MODE=$* PATHS_REPORT=$@ FLOW_BUILD=$(ECO_BUILD)/paths $(ECO_OPENROAD) $(ECO_DIR)/paths.tcl > $(ECO_BUILD)/logs/paths_rev2_$*.log 2>&1

eco-report: eco-rev2 $(ECO_PATHS)
	python3 $(ECO_DIR)/report.py --base-def $(BASE_BUILD)/final.def --eco-def $(ECO_BUILD)/final.def \
	  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --mapping $(ECO_BUILD)/route/mapping.json \
	  --nets $(ECO_BUILD)/route/patch_nets.txt --out $(ECO_BUILD)/reports/eco_rev2_record.txt

eco-views: eco-rev2
	@$(MAKE) --no-print-directory views FLOW_BUILD=$(ECO_BUILD) BUILD_NAME="$(ECO_BUILD_NAME)"

# the committed views of revision 2, and its spares table for the integration notes
eco-views-update:
	@for file in $(ECO_BUILD)/views/segre_rmu.lef $(VIEW_CORNERS:%=$(ECO_BUILD)/views/segre_rmu_%.lib) $(ECO_BUILD)/views/doc/spares.rst; do \
	  test -f $$file || { echo "$$file is missing, run make eco-views first"; exit 1; }; \
	done
	@mkdir -p views/rev2
	cp $(ECO_BUILD)/views/segre_rmu.lef $(VIEW_CORNERS:%=$(ECO_BUILD)/views/segre_rmu_%.lib) views/rev2/
	cp $(ECO_BUILD)/views/doc/spares.rst doc/integration/spares_rev2.rst

eco-checks:
	@$(MAKE) --no-print-directory checks FLOW_BUILD=$(ECO_BUILD) SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) \
	  CHECKS_OUT=$(ECO_CHECKS_OUT) XPROP_BUILD=$(ECO_CHECKS_OUT)/scripts_xprop

signoff-rev2:
	@mkdir -p $(ECO_SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory eco-report THREADS=8 ECO_BASE= > $(ECO_SIGNOFF_LOGS)/eco.log 2>&1; echo $$? > $(ECO_SIGNOFF_LOGS)/eco.status
	@$(MAKE) --no-print-directory eco-views THREADS=8 ECO_BASE= > $(ECO_SIGNOFF_LOGS)/views.log 2>&1; echo $$? > $(ECO_SIGNOFF_LOGS)/views.status
	@if [ -n "$(ECO_WAIT)" ]; then while [ ! -f "$(ECO_WAIT)" ]; do sleep 30; done; fi
	@signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_RUN) > $(ECO_SIGNOFF_LOGS)/signoff.log 2>&1; \
	echo $$? > $(ECO_SIGNOFF_LOGS)/signoff.status
	@$(MAKE) --no-print-directory eco-checks > $(ECO_SIGNOFF_LOGS)/checks.log 2>&1 || true
