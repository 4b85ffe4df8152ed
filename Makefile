SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG := signoff/segre_rmu.toml

.PHONY: all test model-test cases bench early signoff routed-picture clean

all: place

include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/power_integrity/power_integrity.mk

# reference model and its cases
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# function checks on the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb --out build/signoff/early

# the landing test: model, bench, flow through placement, early sign-off, floorplan and scan rules
test: model-test bench place early check-floorplan

# the whole sign-off from a clean checkout: the flow to gds, the signoff command, then the
# project's own checks. a failed step is recorded and the rest still runs. the command has a line
# of its own, because make -n runs every line that calls $(MAKE).
SIGNOFF_LOGS := build/signoff/scripts_logs
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the whole run, after a change that moves its figures
SIGNOFF_ARGS ?=

signoff:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f build/signoff/checks.txt $(SIGNOFF_LOGS)/*.status
	@$(MAKE) --no-print-directory finish THREADS=8; echo $$? > $(SIGNOFF_LOGS)/finish.status
	@$(MAKE) --no-print-directory views THREADS=8 > $(SIGNOFF_LOGS)/views.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/views.status
	@signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_RUN) 2>&1 | tee $(SIGNOFF_LOGS)/signoff.log; \
	echo $${PIPESTATUS[0]} > $(SIGNOFF_LOGS)/signoff.status
	@$(MAKE) --no-print-directory checks || true
	@$(MAKE) --no-print-directory power-integrity POWER_INTEGRITY_OPTIONS='--odb-build "$(BUILD_NAME)" --run-build "$(BUILD_NAME)"' \
	  > $(SIGNOFF_LOGS)/power_integrity.log 2>&1; \
	echo $$? > $(SIGNOFF_LOGS)/power_integrity.status
	@finish=$$(cat $(SIGNOFF_LOGS)/finish.status); \
	status=$$(cat $(SIGNOFF_LOGS)/signoff.status); \
	verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/signoff.log | tail -1); \
	views=$$(cat $(SIGNOFF_LOGS)/views.status); \
	integrity=$$(cat $(SIGNOFF_LOGS)/power_integrity.status); \
	{ if [ "$$finish" = 0 ]; then echo "PASS flow         make finish built final.gds"; \
	  else echo "FAIL flow         make finish exited with $$finish"; fi; \
	  if [ "$$views" = 0 ]; then echo "PASS views        make views wrote the hand-off views"; \
	  else echo "FAIL views        make views exited with $$views, see $(SIGNOFF_LOGS)/views.log"; fi; \
	  printf '%-4s %-12s %s (exit %s)\n' $$([ "$$status" = 0 ] && echo PASS || echo FAIL) signoff "$${verdict:-no verdict line}" $$status; \
	  cat build/signoff/checks.txt 2>/dev/null || echo "FAIL checks       no summary was written"; \
	  if [ "$$integrity" = 0 ]; then echo "PASS integrity    make power-integrity wrote the IR, EM and power tables"; \
	  else echo "FAIL integrity    make power-integrity exited with $$integrity, see $(SIGNOFF_LOGS)/power_integrity.log"; fi; \
	} > build/signoff/checks.txt.new; \
	mv build/signoff/checks.txt.new build/signoff/checks.txt; \
	echo; cat build/signoff/checks.txt; \
	! grep -q '^FAIL' build/signoff/checks.txt

# the README's picture: the routed layout ahead of fill, with the taps and the clock trunk
routed-picture: $(FLOW_BUILD)/eco.odb
	@mkdir -p $(FLOW_BUILD)/reports
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(FLOW_BUILD)/eco.odb PICTURE_OUT=$(FLOW_BUILD)/reports/routed.png \
	  openroad -no_init -no_splash -exit scripts/picture/routed.tcl > $(FLOW_BUILD)/logs/routed_picture.log 2>&1
	convert $(FLOW_BUILD)/reports/routed.png -resize 760x -colors 48 doc/routed.png

clean:
	rm -rf build/flow build/signoff
