THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD ?= build/sru
PYTHON ?= python3
SDC ?= constraints/func.sdc
# Release 2.0 is built for the 1.1 GHz grade and signed off at both grades.
CORE_CLK_PS ?= 909
# LANES = 3 synthesizes a copy of the package with that lane count, in its own folder
LANES ?=

ifneq ($(LANES),)
BUILD := $(BUILD)/lanes$(LANES)
endif

TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
PACKAGE := $(firstword $(filter %_pkg.sv,$(RTL)))
ifneq ($(LANES),)
RTL_FILES := $(patsubst $(PACKAGE),$(BUILD)/$(notdir $(PACKAGE)),$(RTL))
else
RTL_FILES := $(RTL)
endif

OPENROAD = openroad -exit -no_init -threads $(THREADS)
# The detailed router's result follows the thread count, so the release's stages run at six
# threads whatever THREADS says, and a rebuild gives the released database bit for bit. The
# metal-only ECO stage has a fixed count of its own for the same reason.
RELEASE_THREADS = 6
ECO_THREADS = 4
STAGE = openroad -exit -no_init -threads $(RELEASE_THREADS)
COMMON = flow/config.tcl flow/common.tcl

# metal-only ECO on the released database; an edit list is given on the command line
ECO_START ?= build/sru
ECO_EDITS ?=
ECO ?= build/eco
ECO_BUILD = $(ECO)/sru
ECO_LOGS = $(ECO_BUILD)/logs
LOGS = $(BUILD)/logs
HASHES = $(BUILD)/hashes

export BUILD TOP SDC CORE_CLK_PS THREADS DESIGN_JSON
export RTL_FILES

.PHONY: all synth floorplan pdn scan gpl spares stitch place cts grt route eco vt final gds clock-check \
  clock-check-fails picture handoff handoff-check-fails check check-fails pin-plan clean FORCE model-test unit-test fourstate stall-check stall-check-fails scan-check early function ci signoff own-checks \
  smoke-test error-test error-test-fails early-select early-select-fails bench-checks
.DELETE_ON_ERROR:

all: place check

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
scan: $(BUILD)/3_scan.odb
gpl: $(BUILD)/3_gpl.odb
spares: $(BUILD)/3_spares.odb
stitch: $(BUILD)/3_stitch.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
vt: $(BUILD)/5_vt.odb
final gds: $(BUILD)/6_final.gds

# A stage's hash covers every file that it reads and the settings that it is given. The file is
# rewritten only when the hash changes, so a stage reruns on content, not on dates.
define content
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# each stage logs to logs/STAGE.log and appends its runtime to logs/runtimes.txt
define run
	@mkdir -p $(LOGS)
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtimes.txt
endef

$(HASHES)/synth: FORCE
	$(call content,$(DESIGN_JSON) $(RTL) flow/synth.tcl $(COMMON),$(TOP) $(CORE_CLK_PS) $(LANES))

$(BUILD)/1_synth.v: $(HASHES)/synth
	@mkdir -p $(BUILD)
ifneq ($(LANES),)
	sed -E 's/(localparam[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*)[0-9]+;/\1$(LANES);/' $(PACKAGE) > $(BUILD)/$(notdir $(PACKAGE))
	grep -Eq 'LANES[[:space:]]*=[[:space:]]*$(LANES);' $(BUILD)/$(notdir $(PACKAGE))
endif
	$(call run,synth,yosys -c flow/synth.tcl)
	@grep -E '^ +[0-9]+ +[-0-9.E+]+ +cells$$' $(BUILD)/1_synth_cells.rpt

$(HASHES)/floorplan: $(BUILD)/1_synth.v FORCE
	$(call content,$< flow/floorplan.tcl $(COMMON) $(SDC),$(TOP) $(CORE_CLK_PS))

$(BUILD)/2_floorplan.odb: $(HASHES)/floorplan
	$(call run,floorplan,$(STAGE) flow/floorplan.tcl)
	@grep '^floorplan:' $(LOGS)/floorplan.log

$(HASHES)/pdn: $(BUILD)/2_floorplan.odb FORCE
	$(call content,$< flow/pdn.tcl $(COMMON),)

$(BUILD)/2_pdn.odb: $(HASHES)/pdn
	$(call run,pdn,$(STAGE) flow/pdn.tcl)

$(HASHES)/scan: $(BUILD)/2_pdn.odb FORCE
	$(call content,$< flow/scan.tcl $(COMMON),)

$(BUILD)/3_scan.odb: $(HASHES)/scan
	$(call run,scan,$(STAGE) flow/scan.tcl)
	@grep '^scan:' $(LOGS)/scan.log

$(HASHES)/gpl: $(BUILD)/3_scan.odb FORCE
	$(call content,$< flow/gpl.tcl $(COMMON) $(SDC),$(CORE_CLK_PS))

$(BUILD)/3_gpl.odb: $(HASHES)/gpl
	$(call run,gpl,$(STAGE) flow/gpl.tcl)

$(HASHES)/spares: $(BUILD)/3_gpl.odb FORCE
	$(call content,$< flow/spares.tcl $(COMMON),)

$(BUILD)/3_spares.odb: $(HASHES)/spares
	$(call run,spares,$(STAGE) flow/spares.tcl)
	@grep '^spares:' $(LOGS)/spares.log

$(HASHES)/stitch: $(BUILD)/3_spares.odb FORCE
	$(call content,$< flow/stitch.tcl $(COMMON),)

$(BUILD)/3_stitch.odb: $(HASHES)/stitch
	$(call run,stitch,$(STAGE) flow/stitch.tcl)
	@grep '^stitch: core' $(LOGS)/stitch.log

$(HASHES)/place: $(BUILD)/3_stitch.odb FORCE
	$(call content,$< flow/place.tcl flow/reset_tree.tcl $(COMMON) $(SDC),$(CORE_CLK_PS))

$(BUILD)/3_place.odb: $(HASHES)/place
	$(call run,place,$(STAGE) flow/place.tcl)
	@cat $(BUILD)/3_place.metrics

$(HASHES)/cts: $(BUILD)/3_place.odb FORCE
	$(call content,$< flow/cts.tcl $(COMMON) $(SDC),$(CORE_CLK_PS))

$(BUILD)/4_cts.odb: $(HASHES)/cts
	$(call run,cts,$(STAGE) flow/cts.tcl)
	@grep '^cts: balance' $(LOGS)/cts.log
	@cat $(BUILD)/4_cts.metrics

$(HASHES)/grt: $(BUILD)/4_cts.odb FORCE
	$(call content,$< flow/grt.tcl $(COMMON) $(SDC),$(CORE_CLK_PS))

$(BUILD)/5_grt.odb: $(HASHES)/grt
	$(call run,grt,$(STAGE) flow/grt.tcl)
	@grep -A12 'GRT-0096' $(LOGS)/grt.log | tail -n 12
	@cat $(BUILD)/5_grt.metrics

$(HASHES)/route: $(BUILD)/5_grt.odb FORCE
	$(call content,$< flow/drt.tcl $(COMMON),)

$(BUILD)/5_route.odb: $(HASHES)/route
	$(call run,route,$(STAGE) flow/drt.tcl)
	@cat $(BUILD)/5_route.metrics

$(HASHES)/eco: $(BUILD)/5_route.odb FORCE
	$(call content,$< flow/eco_extract.tcl flow/eco.tcl $(COMMON) $(SDC),$(CORE_CLK_PS))

$(BUILD)/5_eco.odb: $(HASHES)/eco
	$(call run,eco_extract,$(STAGE) flow/eco_extract.tcl)
	$(call run,eco,$(STAGE) flow/eco.tcl)
	@grep '^eco:' $(LOGS)/eco.log

$(HASHES)/vt: $(BUILD)/5_eco.odb FORCE
	$(call content,$< flow/vt.tcl flow/vt_recover.tcl $(COMMON) $(SDC),$(CORE_CLK_PS))

$(BUILD)/5_vt.odb: $(HASHES)/vt
	$(call run,vt,$(STAGE) flow/vt.tcl)
	@grep '^vt_recover:' $(LOGS)/vt.log

$(HASHES)/final: $(BUILD)/5_vt.odb FORCE
	$(call content,$< flow/final.tcl $(COMMON) $(SDC),$(CORE_CLK_PS))

$(BUILD)/6_final.odb: $(HASHES)/final
	$(call run,final,$(STAGE) flow/final.tcl)
	@cat $(BUILD)/6_final.metrics

# the GDS is streamed from the DEF with the kit's layer map, the cell layouts merged in
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(call run,gds,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(BUILD)/6_final.def -rd in_files="$$(cat $(BUILD)/6_final.streams)" -rd seal_file= \
	  -rd out_file=$(BUILD)/6_final.gds -rd tech_file=$(BUILD)/6_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@grep -E 'ERROR|All LEF cells|orphan' $(LOGS)/gds.log || true

# hand-off views for the top level, one session per SDC and per Liberty corner
# The functional SDC is written for each grade (func.sdc at 1.0 GHz, func_1g1.sdc at 1.1 GHz);
# shift is the same at both. HANDOFF_BUILD is the routed build whose views are written, and a
# metal revision's views are checked against the floorplan of the build that it started from.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF = $(HANDOFF_BUILD)/handoff
HANDOFF_HASHES = $(HANDOFF_BUILD)/hashes
HANDOFF_LIBS = $(foreach corner,SS TT FF,$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_shift_$(corner).lib)
HANDOFF_SDCS = $(HANDOFF)/func.sdc $(HANDOFF)/func_1g1.sdc $(HANDOFF)/shift.sdc
HANDOFF_VIEWS = $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef \
  $(HANDOFF_SDCS) $(HANDOFF_LIBS)
HANDOFF_CHECK = env BUILD=$(HANDOFF_BUILD) FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb
.PRECIOUS: $(HANDOFF_HASHES)/handoff_sdc_% $(HANDOFF_HASHES)/handoff_lib_%
.PHONY: handoff-views handoff-views-check-fails

$(HANDOFF_VIEWS) handoff-views handoff-views-check-fails: LOGS = $(HANDOFF_BUILD)/logs

$(HANDOFF)/$(TOP).gds: $(HANDOFF_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_HASHES)/handoff: $(HANDOFF_BUILD)/6_final.odb FORCE
	$(call content,$< flow/handoff_views.tcl $(COMMON),$(TOP))

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef &: $(HANDOFF_HASHES)/handoff
	$(call run,handoff_views,env BUILD=$(HANDOFF_BUILD) $(OPENROAD) flow/handoff_views.tcl)

# The SPEF carries the time at which it was written, so the later sessions hash the views'
# inputs in its place.
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_period = $(if $(findstring _1g1,$(1)),909,1000)

$(HANDOFF_HASHES)/handoff_sdc_%: $(HANDOFF)/$(TOP).spef FORCE
	$(call content,$(HANDOFF_HASHES)/handoff flow/handoff_sdc.tcl $(COMMON) constraints/$(call handoff_mode,$*).sdc,$* $(call handoff_period,$*))

$(HANDOFF)/%.sdc: $(HANDOFF_HASHES)/handoff_sdc_%
	$(call run,handoff_$*,env BUILD=$(HANDOFF_BUILD) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_NAME=$* \
	  CORE_CLK_PS=$(call handoff_period,$*) $(OPENROAD) flow/handoff_sdc.tcl)

# The functional timing models do not depend on the period, and are written with the 1.0 GHz
# constraints, which hold scan_en low. The shift models carry the timing of scan_en.
handoff_lib_mode = $(if $(findstring shift_,$(1)),shift,func)
handoff_lib_corner = $(lastword $(subst _, ,$(1)))

$(HANDOFF_HASHES)/handoff_lib_%: $(HANDOFF)/$(TOP).spef FORCE
	$(call content,$(HANDOFF_HASHES)/handoff flow/handoff.tcl $(COMMON) constraints/$(call handoff_lib_mode,$*).sdc,$* 1000)

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF_HASHES)/handoff_lib_%
	$(call run,handoff_$*,env BUILD=$(HANDOFF_BUILD) HANDOFF_CORNER=$(call handoff_lib_corner,$*) \
	  HANDOFF_MODE=$(call handoff_lib_mode,$*) HANDOFF_NAME=$(TOP)_$* CORE_CLK_PS=1000 $(OPENROAD) flow/handoff.tcl)

handoff-views: $(HANDOFF_VIEWS)
	$(call run,handoff_check,$(HANDOFF_CHECK) HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff_check.tcl)
	@grep '^handoff:' $(LOGS)/handoff_check.log

# the check must reject a copy of the views whose LEF has lost the pin out_ready, moved in_data[0]
# and lost one row of height
handoff-views-check-fails: handoff-views
	@rm -rf $(HANDOFF_BUILD)/handoff-fails && mkdir -p $(HANDOFF_BUILD)/handoff-fails $(HANDOFF_BUILD)/reports
	@for view in $(abspath $(HANDOFF_VIEWS)); do ln -s $$view $(HANDOFF_BUILD)/handoff-fails/; done
	@rm $(HANDOFF_BUILD)/handoff-fails/$(TOP).lef $(HANDOFF_BUILD)/handoff-fails/$(TOP)_shift_SS.lib
	sed -e '/pin("scan_en")/,/^    \(pin\|bus\)(/s/timing_type : setup_rising/timing_type : combinational/' \
	  $(HANDOFF)/$(TOP)_shift_SS.lib > $(HANDOFF_BUILD)/handoff-fails/$(TOP)_shift_SS.lib
	sed -e '/^  PIN out_ready$$/,/^  END out_ready$$/d' \
	  -e '/^  PIN in_data\[0\]$$/,/^  END in_data\[0\]$$/s/RECT  0 /RECT  0.5 /' \
	  -e 's/^  SIZE \([0-9.]*\) BY .* ;$$/  SIZE \1 BY 141.12 ;/' \
	  $(HANDOFF)/$(TOP).lef > $(HANDOFF_BUILD)/handoff-fails/$(TOP).lef
	@if $(HANDOFF_CHECK) HANDOFF_DIR=$(HANDOFF_BUILD)/handoff-fails $(OPENROAD) flow/handoff_check.tcl \
	    > $(HANDOFF_BUILD)/reports/handoff_check_fails.log 2>&1; then \
	  echo "handoff-check-fails: the check passed a LEF without out_ready"; exit 1; \
	fi
	@grep -q '^FAIL $(TOP).lef .*missing {out_ready}' $(HANDOFF_BUILD)/reports/handoff_check_fails.log || \
	  { tail -n 20 $(HANDOFF_BUILD)/reports/handoff_check_fails.log; exit 1; }
	@grep -q '^FAIL $(TOP).lef pins off the pin plan: {in_data\[0\]}' $(HANDOFF_BUILD)/reports/handoff_check_fails.log || \
	  { tail -n 20 $(HANDOFF_BUILD)/reports/handoff_check_fails.log; exit 1; }
	@grep -q '^FAIL $(TOP).lef outline' $(HANDOFF_BUILD)/reports/handoff_check_fails.log || \
	  { tail -n 20 $(HANDOFF_BUILD)/reports/handoff_check_fails.log; exit 1; }
	@grep -q '^FAIL $(TOP)_shift_SS.lib scan_en has no setup_rising' $(HANDOFF_BUILD)/reports/handoff_check_fails.log || \
	  { tail -n 20 $(HANDOFF_BUILD)/reports/handoff_check_fails.log; exit 1; }
	@grep '^FAIL' $(HANDOFF_BUILD)/reports/handoff_check_fails.log
	@echo "handoff-check-fails: the LEF without out_ready, with in_data[0] moved and one row lower, and the shift model without the setup of scan_en were rejected"

handoff: handoff-views

handoff-check-fails: handoff-views-check-fails

# layout picture of the routed block, cells coloured by unit
PICTURE ?= $(BUILD)/6_final.png
picture: $(BUILD)/6_final.odb
	PICTURE_ODB=$< PICTURE_TSV=$(BUILD)/picture.tsv openroad -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1
	$${PYTHON_EXE:-python3} flow/picture.py $(BUILD)/picture.tsv $(PICTURE)

# core_clk insertion delay and skew on the routed database, limits from the specification
CLOCK_CHECK = CLOCK_ODB=$(BUILD)/6_final.odb CLOCK_CORNER=slow CLOCK_SDC="constraints/func.sdc constraints/shift.sdc" \
  CLOCK_MAX_LATENCY_PS=350 CLOCK_MAX_SKEW_PS=80

clock-check: $(BUILD)/6_final.odb
	$(CLOCK_CHECK) openroad -exit -no_init -threads $(THREADS) flow/clock_check.tcl

# the check must reject the same database against a 10 ps skew limit
clock-check-fails: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	@if $(CLOCK_CHECK) CLOCK_MAX_SKEW_PS=10 openroad -exit -no_init -threads $(THREADS) \
	    flow/clock_check.tcl > $(BUILD)/reports/clock_check_fails.log 2>&1; then \
	  echo "clock-check-fails: the check passed a 10 ps skew limit"; exit 1; \
	fi
	@grep -q '^FAIL core_clk skew' $(BUILD)/reports/clock_check_fails.log || \
	  { tail -n 20 $(BUILD)/reports/clock_check_fails.log; exit 1; }
	@grep '^FAIL' $(BUILD)/reports/clock_check_fails.log
	@echo "clock-check-fails: the 10 ps skew limit was rejected"

# the committed pin plan, rewritten from the floorplan stage after a deliberate change of the plan
pin-plan: $(BUILD)/2_floorplan.odb
	cp $(BUILD)/pin_plan.tsv flow/pin_plan.tsv

# floorplan and scan targets on the placed database
check: $(BUILD)/3_place.odb
	openroad -python -exit flow/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb $(BUILD)/scan_chains.tsv

# the check must reject a database with one macro moved and flipped and one pin moved, and a
# database whose core and rows moved one row north
check-fails: $(BUILD)/3_place.odb
	@rm -rf $(BUILD)/check-fails && mkdir -p $(BUILD)/check-fails
	BAD=$(BUILD)/check-fails/3_place.odb $(OPENROAD) flow/spoil_floorplan.tcl > $(BUILD)/check-fails/spoil.log 2>&1
	@if openroad -python -exit flow/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/check-fails/3_place.odb \
	    $(BUILD)/scan_chains.tsv > $(BUILD)/check-fails/check.log 2>&1; then \
	  echo "check-fails: the check passed a spoiled database"; exit 1; \
	fi
	@grep -q 'FAIL.*u_cbank0' $(BUILD)/check-fails/check.log || { cat $(BUILD)/check-fails/check.log; exit 1; }
	@grep -q 'FAIL every port at its planned position (1 moved: in_data\[5\])' $(BUILD)/check-fails/check.log || \
	  { cat $(BUILD)/check-fails/check.log; exit 1; }
	@grep 'FAIL' $(BUILD)/check-fails/check.log
	BAD=$(BUILD)/check-fails/3_place_core.odb $(OPENROAD) flow/spoil_core.tcl > $(BUILD)/check-fails/spoil_core.log 2>&1
	@if openroad -python -exit flow/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/check-fails/3_place_core.odb \
	    $(BUILD)/scan_chains.tsv > $(BUILD)/check-fails/check_core.log 2>&1; then \
	  echo "check-fails: the check passed a core moved by one row"; exit 1; \
	fi
	@grep -q 'FAIL core .* as fixed' $(BUILD)/check-fails/check_core.log || { cat $(BUILD)/check-fails/check_core.log; exit 1; }
	@grep -q 'FAIL .* row levels from' $(BUILD)/check-fails/check_core.log || { cat $(BUILD)/check-fails/check_core.log; exit 1; }
	@grep 'FAIL' $(BUILD)/check-fails/check_core.log
	@echo "check-fails: the spoiled databases were rejected"

# project checks
SIGNOFF_CONFIG = signoff/sru.toml
SIGNOFF_OUT = build/signoff

# The scripts below read their sources from DESIGN_JSON. A design file other than the release's
# is checked against the netlist in the synth folder beside it, unless BUILD is given on the
# command line, and its work folders go beside it too, so that its runs never rebuild or clear
# the release's.
CHECK_BUILD = $(BUILD)
CHECKS = build/checks
STALL_NETLIST =
ifneq ($(abspath $(DESIGN_JSON)),$(abspath design.json))
CHECKS = $(dir $(DESIGN_JSON))checks
STALL_NETLIST = --netlist $(CHECK_BUILD)/1_synth.v
ifneq ($(origin BUILD),command line)
CHECK_BUILD = $(dir $(DESIGN_JSON))synth

$(CHECK_BUILD)/1_synth.v: FORCE
	$(MAKE) synth BUILD=$(CHECK_BUILD)
endif
endif

model-test:
	$(PYTHON) model/test_sru_model.py

unit-test:
	bash tests/unit/run.sh
	bash tests/unit/run_apb.sh

smoke-test:
	bash tests/unit/run_sru_smoke.sh

error-test:
	bash tests/error/run.sh

# The bench must fail on a copy of the loader that never sets NO_SELECTION and on one whose clear
# wins over the set. Each copy gets a design file of its own, so its runs work beside it.
ERROR_FAULTS = $(shell $(PYTHON) tests/design.py work checks error-faults)
ERROR_FAULT_LIST = no_selection_set no_selection_priority frame_registered bank_data_unguarded
ERROR_FAULT_CASES = no_selection_set:reset_first_cycle no_selection_set:clear_selection_alone \
  no_selection_priority:clear_selection_alone no_selection_priority:clear_both_selection_set \
  frame_registered:read_frame frame_registered:clear_frame_alone frame_registered:clear_both_frame_set \
  bank_data_unguarded:held_bank_write

# each fault is a patch of one RTL file, which a copy of the design file swaps in
error-test-fails:
	@rm -rf $(ERROR_FAULTS) && mkdir -p $(ERROR_FAULTS)
	@for fault in $(ERROR_FAULT_LIST); do \
	  target=$$(sed -n 's|^+++ b/rtl/\(.*\)\.sv$$|\1|p' tests/faults/$$fault.patch); \
	  source=$$($(PYTHON) tests/design.py file $$target) || exit 1; \
	  mkdir -p $(ERROR_FAULTS)/$$fault; \
	  patch --quiet -p1 -o - $$source < tests/faults/$$fault.patch > $(ERROR_FAULTS)/$$fault/$$target.sv || exit 1; \
	  $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = [sys.argv[3] if name == sys.argv[2] else name for name in design["files"]]; \
	    print(json.dumps(design, indent=2))' $(DESIGN_JSON) $$source $(ERROR_FAULTS)/$$fault/$$target.sv \
	    > $(ERROR_FAULTS)/$$fault/design.json || exit 1; \
	  if DESIGN_JSON=$(ERROR_FAULTS)/$$fault/design.json bash tests/error/run.sh > $(ERROR_FAULTS)/$$fault/run.log 2>&1; then \
	    echo "error-test-fails: the bench passed the $$fault copy"; exit 1; \
	  fi; \
	  grep -q '^error-resets: .* failed of [0-9]* runs' $(ERROR_FAULTS)/$$fault/run.log || \
	    { tail -n 20 $(ERROR_FAULTS)/$$fault/run.log; exit 1; }; \
	  grep '^error-resets: ' $(ERROR_FAULTS)/$$fault/run.log | tail -n 1 | sed "s/^/$$fault: /"; \
	done
	@for expected in $(ERROR_FAULT_CASES); do \
	  fault=$${expected%%:*}; name=$${expected#*:}; \
	  grep -q "^FAIL $$name seed" $(ERROR_FAULTS)/$$fault/run.log || \
	    { echo "error-test-fails: $$name did not fail on the $$fault copy"; exit 1; }; \
	  echo "$$fault: $$(grep -c "^FAIL $$name seed" $(ERROR_FAULTS)/$$fault/run.log) seeds of $$name failed"; \
	done
	@echo "error-test-fails: all four faulty copies were rejected"

fourstate:
	bash tests/fourstate/run.sh

# the correction's early operands against the current select at every use, on every bench run
early-select:
	bash tests/early/run.sh

# the early select check on every locked bench run at both periods from one build, the ERROR and
# smoke benches, and the first two failing on their faults, whose builds run beside them
bench-checks: design_1g1.json
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; \
	$(MAKE) --no-print-directory early-select-fails > $(SIGNOFF_OUT)/early_select_fails.log 2>&1 & fails_job=$$!; \
	$(MAKE) --no-print-directory smoke-test || failed="$$failed smoke-test"; \
	bash tests/early/run.sh --also design_1g1.json || failed="$$failed early-select"; \
	$(MAKE) --no-print-directory error-test || failed="$$failed error-test"; \
	$(MAKE) --no-print-directory error-test-fails || failed="$$failed error-test-fails"; \
	wait $$fails_job || failed="$$failed early-select-fails"; \
	cat $(SIGNOFF_OUT)/early_select_fails.log; \
	if [ -n "$$failed" ]; then echo "bench checks failed:$$failed"; exit 1; fi; \
	echo "bench checks passed"

# Each fault must fail the workload run on the checker's own message, and the correction's unit
# bench must pass its normal stream with the checker bound and fail it with +early_write.
early-select-fails:
	@work=$$($(PYTHON) tests/design.py work checks early) && mkdir -p $$work; \
	for fault in current_tag:correct_ current_index:mb_selected; do \
	  patch=tests/faults/early_select_$${fault%%:*}.patch; \
	  log=$$work/early_select_$${fault%%:*}.txt; \
	  if bash tests/early/run.sh --patch $$patch workload > $$log 2>&1; then \
	    cat $$log; echo "early-select-fails: the checker passed $$patch"; exit 1; \
	  fi; \
	  grep -q "%Error: .*early-select: violation .* $${fault#*:}" $$log || \
	    { cat $$log; echo "early-select-fails: $$patch did not fail on the checker"; exit 1; }; \
	  grep -m 1 -o 'early-select: violation.*' $$log; \
	  grep '^FAIL' $$log; \
	  echo "early-select-fails: $$patch failed on the checker"; \
	done
	bash tests/early/run_unit.sh

stall-check: $(CHECK_BUILD)/1_synth.v
	$(strip $(PYTHON) flow/stall_check.py $(STALL_NETLIST))

# the stall check must reject a netlist in which one reducer clock gate no longer sees stall_q
stall-check-fails: $(CHECK_BUILD)/1_synth.v
	@mkdir -p $(CHECKS)
	@if $(PYTHON) flow/stall_check.py $(STALL_NETLIST) --report $(CHECKS)/stall/cut_report.txt \
	    --work $(CHECKS)/stall/cut --cut-gate 'u_reducer.g_stage_gate[3]' > $(CHECKS)/stall-cut.log 2>&1; then \
	  echo "stall-check-fails: the check passed a cut enable"; exit 1; \
	fi
	@grep -q '^stall: FAIL, flops outside the allowed set run during a stall: .*u_reducer' $(CHECKS)/stall-cut.log || \
	  { tail -n 20 $(CHECKS)/stall-cut.log; exit 1; }
	@echo "stall-check-fails: the cut enable was rejected"

scan-check: $(BUILD)/3_place.odb
	bash tests/scan/run.sh $(BUILD)/3_place.odb

# the placed database against the constraints of both grades
early: $(BUILD)/3_place.odb design_1g1.json
	signoff run signoff/sru.toml --early $(BUILD)/3_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early_sru
	signoff run signoff/sru_1g1.toml --early $(BUILD)/3_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early_sru_1g1

# The 1.1 GHz grade's design file is design.json with core_clk at 0.909 ns, written by this rule
# and committed, since the sign-off command reads it from the checkout.
design_1g1.json: design.json
	$(PYTHON) -c 'import json; design = json.load(open("design.json")); \
	  [clock.update(period_ns=0.909, target_ns=0.909) for clock in design["clocks"] if clock["port"] == "core_clk"]; \
	  print(json.dumps(design, indent=2))' > $@

# fails when the committed file is not what the rule writes
design-files-check:
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory -B design_1g1.json > /dev/null
	git diff --exit-code design_1g1.json

function:
	signoff run signoff/sru.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function

function-1g1: design_1g1.json
	signoff run signoff/sru_1g1.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/function_1g1

# CI: the function checks of the sign-off command beside the flow through placement
ci:
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) design-files-check model-test unit-test fourstate
	$(MAKE) function > $(SIGNOFF_OUT)/function.log 2>&1 & function_job=$$!; \
	$(MAKE) function-1g1 > $(SIGNOFF_OUT)/function_1g1.log 2>&1 & function_1g1_job=$$!; \
	$(MAKE) bench-checks > $(SIGNOFF_OUT)/bench_checks.log 2>&1 & bench_job=$$!; \
	$(MAKE) place check check-fails early stall-check stall-check-fails scan-check THREADS=8 || flow_failed=1; \
	wait $$function_job || function_failed=1; \
	wait $$function_1g1_job || function_failed=1; \
	wait $$bench_job || function_failed=1; \
	tail -n 16 $(SIGNOFF_OUT)/function.log; \
	tail -n 12 $(SIGNOFF_OUT)/function_1g1.log; \
	grep -E '^(early-select|error-resets|error-test-fails|bench checks|FAIL|PASS min_plain)' $(SIGNOFF_OUT)/bench_checks.log; \
	if [ -n "$$flow_failed$$function_failed" ]; then echo "ci: failed (flow $${flow_failed:-0}, function $${function_failed:-0})"; exit 1; fi; \
	echo "ci: passed"

# sign-off: the routed block and its GDS at both grades, sru at 1.0 GHz and sru_1g1 at 1.1 GHz,
# each with the sign-off command in both modes at every corner, the project's own scripts, and the
# check of the final database against eco/start.sha256. Every part runs even when an earlier one
# fails, and the summary says which failed. The two sign-off runs follow each other, since each
# writes the record, and the own scripts run beside them.
GRADES = sru sru_1g1
signoff: $(BUILD)/6_final.gds design_1g1.json
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) own-checks > $(SIGNOFF_OUT)/own_checks.log 2>&1 & own_job=$$!; \
	for grade in $(GRADES); do \
	  signoff run signoff/$$grade.toml -j $(THREADS) $(RECORD) > $(SIGNOFF_OUT)/$$grade.log 2>&1 || failed="$$failed $$grade"; \
	  tail -n 60 $(SIGNOFF_OUT)/$$grade.log; \
	done; \
	wait $$own_job || failed="$$failed own-checks"; \
	cat $(SIGNOFF_OUT)/own_checks.log; \
	$(MAKE) --no-print-directory $(ECO)/start/6_final.odb || failed="$$failed eco-start"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: sru and sru_1g1 signed off, every own check passed"

# one grade's sign-off run and the own scripts, while working
signoff-%: $(BUILD)/6_final.gds design_1g1.json
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$*.toml -j $(THREADS) $(RECORD) > $(SIGNOFF_OUT)/$*.log 2>&1; status=$$?; \
	tail -n 60 $(SIGNOFF_OUT)/$*.log; \
	exit $$status

own-checks: $(BUILD)/6_final.gds
	@failed=""; \
	bash tests/scan/run.sh $(BUILD)/6_final.odb || failed="$$failed scan-check"; \
	bash tests/fourstate/run.sh || failed="$$failed fourstate"; \
	$(PYTHON) flow/stall_check.py || failed="$$failed stall-check"; \
	$(MAKE) clock-check || failed="$$failed clock-check"; \
	$(MAKE) port-paths || failed="$$failed port-paths"; \
	openroad -python -exit flow/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/6_final.odb $(BUILD)/scan_chains.tsv \
	  || failed="$$failed floorplan-check"; \
	$(MAKE) bench-checks || failed="$$failed bench-checks"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# stream and APB port paths on the extracted block at both grades, and the scan ports in shift mode,
# setup at SS and hold at FF
port-paths: $(BUILD)/6_final.gds
	@mkdir -p $(BUILD)/reports
	@failed=""; \
	for period in 1000 909 shift; do \
	  for corner in slow fast; do \
	    log=$(BUILD)/reports/port_paths_$${period}_$$corner.log; \
	    mode=func; [ $$period = shift ] && mode=shift; \
	    PORT_MODE=$$mode CORE_CLK_PS=$$period PORT_CORNER=$$corner $(OPENROAD) flow/port_paths.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(ports|FAIL)' $$log; \
	  done; \
	done; \
	test -z "$$failed"

# the port paths script must fail on the same block at a 600 ps period
port-paths-fails: $(BUILD)/6_final.gds
	@mkdir -p $(BUILD)/reports
	@if CORE_CLK_PS=600 PORT_CORNER=slow $(OPENROAD) flow/port_paths.tcl > $(BUILD)/reports/port_paths_fails.log 2>&1; then \
	  echo "port-paths-fails: the script passed a 600 ps period"; exit 1; \
	fi
	@grep -q '^FAIL ports: .* missed at 600 ps' $(BUILD)/reports/port_paths_fails.log || \
	  { tail -n 20 $(BUILD)/reports/port_paths_fails.log; exit 1; }
	@grep '^FAIL' $(BUILD)/reports/port_paths_fails.log
	@echo "port-paths-fails: the 600 ps period was rejected"

# metal-only ECO
# A metal revision is an edit list (ECO_EDITS) applied to the released final database, rebuilt by
# the stages above, and its result gets its own folder with the same views as a release.
.PHONY: function-1g1 design-files-check port-paths port-paths-fails metal-eco metal-eco-estimate metal-eco-paths metal-eco-refuses \
  metal-eco-start-fails

# An edit list names cells and nets that the flow generated, so the start must be the released
# database bit for bit. It is copied only after that check.
$(ECO)/start/6_final.odb: FORCE
	@mkdir -p $(@D)
	@expected=$$(cut -d' ' -f1 eco/start.sha256); \
	actual=$$(sha256sum $(ECO_START)/6_final.odb | cut -d' ' -f1); \
	if [ "$$actual" != "$$expected" ]; then \
	  echo "metal-eco: $(ECO_START)/6_final.odb has SHA-256 $$actual, the released database $$expected"; \
	  exit 1; \
	fi
	@cmp -s $(ECO_START)/6_final.odb $@ || cp $(ECO_START)/6_final.odb $@

$(ECO)/hashes/metal_eco: $(ECO)/start/6_final.odb FORCE
	@test -n "$(ECO_EDITS)" || { echo "metal-eco: give the edit list as ECO_EDITS"; exit 1; }
	$(call content,$< $(ECO_EDITS) flow/metal_eco.tcl flow/metal_eco_edits.tcl $(COMMON),)

$(ECO_BUILD)/6_final.odb: LOGS = $(ECO_LOGS)
$(ECO_BUILD)/6_final.odb: $(ECO)/hashes/metal_eco
	@mkdir -p $(ECO_BUILD)
	$(call run,metal_eco,env BUILD=$(ECO_BUILD) ECO_START=$(ECO)/start/6_final.odb ECO_EDITS=$(ECO_EDITS) \
	  openroad -exit -no_init -threads $(ECO_THREADS) flow/metal_eco.tcl)
	@grep '^metal_eco:' $(ECO_LOGS)/metal_eco.log

$(ECO_BUILD)/6_final.gds: LOGS = $(ECO_LOGS)
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb
	$(call run,metal_eco_gds,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(ECO_BUILD)/6_final.def -rd in_files="$$(cat $(ECO_BUILD)/6_final.streams)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/6_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@grep -E 'ERROR|All LEF cells|orphan' $(ECO_LOGS)/metal_eco_gds.log || true

$(ECO_BUILD)/6_final.spef: LOGS = $(ECO_LOGS)
$(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb flow/metal_eco_extract.tcl
	$(call run,metal_eco_extract,env BUILD=$(ECO_BUILD) $(OPENROAD) flow/metal_eco_extract.tcl)
	@cat $(ECO_BUILD)/6_final.metrics

metal-eco: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.spef

# slack of the new paths on the start database's placement, before the list is applied
metal-eco-estimate: $(ECO)/start/6_final.odb
	@mkdir -p $(ECO)/reports
	env ECO_START=$< ECO_EDITS=$(ECO_EDITS) $(OPENROAD) flow/metal_eco_estimate.tcl > $(ECO)/reports/estimate.log 2>&1 \
	  || { tail -n 20 $(ECO)/reports/estimate.log; exit 1; }
	@grep '^metal_eco_estimate:' $(ECO)/reports/estimate.log

# the same register inputs on the routed ECO database with its extracted parasitics
metal-eco-paths: $(ECO_BUILD)/6_final.spef
	@mkdir -p $(ECO)/reports
	env ECO_FINAL=$(ECO_BUILD)/6_final ECO_EDITS=$(ECO_EDITS) $(OPENROAD) flow/metal_eco_estimate.tcl \
	  > $(ECO)/reports/paths.log 2>&1 || { tail -n 20 $(ECO)/reports/paths.log; exit 1; }
	@grep '^metal_eco_estimate:' $(ECO)/reports/paths.log

# The stage must refuse each list in eco/refused and write no database. The first line of a list
# gives the message that the refusal must print.
metal-eco-refuses: $(ECO)/start/6_final.odb
	@rm -rf $(ECO)/refused && mkdir -p $(ECO)/refused
	@for edits in eco/refused/*.edits; do \
	  log=$(ECO)/refused/$$(basename $$edits .edits).log; \
	  if env BUILD=$(ECO)/refused ECO_START=$< ECO_EDITS=$$edits $(OPENROAD) flow/metal_eco.tcl > $$log 2>&1; then \
	    echo "metal-eco-refuses: the stage accepted $$edits"; exit 1; \
	  fi; \
	  expected=$$(sed -n 's/^# refused: //p' $$edits); \
	  grep -qF "$$expected" $$log || { echo "metal-eco-refuses: $$edits was not refused for: $$expected"; tail -n 5 $$log; exit 1; }; \
	  if ls $(ECO)/refused/*.odb $(ECO)/refused/*.def > /dev/null 2>&1; then \
	    echo "metal-eco-refuses: the stage wrote a database for $$edits"; exit 1; \
	  fi; \
	  echo "$$edits: $$(grep -o 'metal_eco: .*' $$log | tail -n 1)"; \
	done
	@echo "metal-eco-refuses: every list was refused and no database was written"

# the start check must stop on a copy of the released database with one logic cell moved
metal-eco-start-fails:
	@rm -rf $(ECO)/start-moved && mkdir -p $(ECO)/start-moved
	env IN=$(ECO_START)/6_final.odb OUT=$(ECO)/start-moved/6_final.odb $(OPENROAD) flow/spoil_base_layers.tcl \
	  > $(ECO)/start-moved/spoil.log 2>&1 || { tail -n 20 $(ECO)/start-moved/spoil.log; exit 1; }
	@grep '^spoil:' $(ECO)/start-moved/spoil.log
	@if $(MAKE) --no-print-directory $(ECO)/start-moved/copy/start/6_final.odb ECO=$(ECO)/start-moved/copy \
	    ECO_START=$(ECO)/start-moved > $(ECO)/start-moved/check.log 2>&1; then \
	  echo "metal-eco-start-fails: the start check passed a moved cell"; exit 1; \
	fi
	@grep '^metal-eco:' $(ECO)/start-moved/check.log
	@test ! -e $(ECO)/start-moved/copy/start/6_final.odb || { echo "metal-eco-start-fails: the moved database was copied"; exit 1; }
	@echo "metal-eco-start-fails: the moved database was stopped before the ECO stage"

clean:
	rm -rf $(BUILD)

FORCE:
