# ============================================================================
# Makefile
# Humpback-PLT build, checks and continuous integration
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD        := $(PROJECT_ROOT)/build
FLOW_BUILD   := $(BUILD)/flow
STAMPS       := $(FLOW_BUILD)/stamps
PLATFORM_DIR := $(BUILD)/platform/asap7_m7
SYNTH_WORK   := $(BUILD)/synth
SYNTH_OUT    := $(SYNTH_WORK)/results/asap7/humpback_plt/base

FLOW_HOME    ?= /opt/orfs/flow
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
TCLSH        ?= tclsh
THREADS      := 8
ROUTE_THREADS := 14

# The platform sets its own list, so the flow's list is given on the command
# line. DFFHQx4 has no scan twin.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RTL_FILES    := $(sort $(wildcard rtl/*.sv))
SDC_FILES    := $(sort $(wildcard constraints/*.sdc))

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(SYNTH_WORK) BUILD_ROOT=$(BUILD) \
	DONT_USE_CELLS="$(DONT_USE)"

STAGE_ENV = FLOW_BUILD=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(THREADS)
RUN_STAGE = cd $(PROJECT_ROOT) && $(STAGE_ENV) $(OPENROAD_RUN)

.PHONY: all platform synth floorplan pdn scan global place picture check-floorplan ci-flow \
	cts grt route reroute vt final gds handoff check-layout power-sources check-power-sources check-scan-final check-xstate-final signoff-run signoff-release signoff check-scan check-xstate cases ci ci-vectors ci-function ci-early clean FORCE
all: gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the hashes of its inputs change, so a stage
# is redone on new content and never on a new date alone.
define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call content_stamp,platform,flow/stack/make_stack.tcl))
$(eval $(call content_stamp,synth,$(RTL_FILES) flow/config.mk $(STAMPS)/platform.sha))
$(eval $(call content_stamp,floorplan,flow/load.tcl flow/floorplan.tcl $(FLOW_BUILD)/1_synth.v $(STAMPS)/synth.sha))
$(eval $(call content_stamp,pdn,flow/load.tcl flow/pdn.tcl $(FLOW_BUILD)/2_floorplan.odb))
$(eval $(call content_stamp,scan,flow/load.tcl flow/scan.tcl $(FLOW_BUILD)/3_pdn.odb))
$(eval $(call content_stamp,global,flow/load.tcl flow/global_place.tcl $(FLOW_BUILD)/3_scan.odb $(SDC_FILES)))
$(eval $(call content_stamp,place,flow/load.tcl flow/place.tcl $(FLOW_BUILD)/4_1_global.odb))
$(eval $(call content_stamp,cts,flow/load.tcl flow/clock_groups.tcl flow/split_gates.tcl flow/balance_tree.tcl flow/cts.tcl $(FLOW_BUILD)/4_place.odb $(SDC_FILES)))
$(eval $(call content_stamp,grt,flow/load.tcl flow/leaf_buffers.tcl flow/global_route.tcl $(FLOW_BUILD)/5_cts.odb $(SDC_FILES)))
# The routing stage holds the ECO, which runs in the router's own process
# (flow/eco.tcl), and it reads the SDC for the repair.
$(eval $(call content_stamp,route,flow/load.tcl flow/detail_route.tcl flow/eco.tcl flow/clock_repeaters.tcl flow/port_clock.tcl flow/capture_skew.tcl flow/slew_repeaters.tcl $(FLOW_BUILD)/5_1_grt.odb $(SDC_FILES)))
# A second detailed route of the whole design from the guides
# (flow/reroute.tcl), then threshold swaps with no wire changed
# (flow/eco_vt.tcl) on its extraction.
$(eval $(call content_stamp,reroute,flow/load.tcl flow/reroute.tcl $(FLOW_BUILD)/5_route.odb))
$(eval $(call content_stamp,vt,flow/load.tcl flow/eco_vt.tcl flow/port_clock.tcl $(FLOW_BUILD)/5_5_reroute.odb $(FLOW_BUILD)/5_5_reroute.spef $(SDC_FILES)))
FINAL_INPUT := $(FLOW_BUILD)/5_6_vt.odb
$(eval $(call content_stamp,final,flow/load.tcl flow/final.tcl $(FINAL_INPUT) $(SDC_FILES)))

# ----------------------------------------------------------------------------
# Seven-metal platform
# ----------------------------------------------------------------------------
platform: $(PLATFORM_DIR)/.built

$(PLATFORM_DIR)/.built: $(STAMPS)/platform.sha
	$(TCLSH) flow/stack/make_stack.tcl $(KIT_PLATFORM) $(PLATFORM_DIR)
	cd $(PROJECT_ROOT) && $(STAGE_ENV) $(OPENROAD_RUN) flow/stack/check_stack.tcl
	touch $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth.sha $(PLATFORM_DIR)/.built
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	mkdir -p $(FLOW_BUILD)
	cp $(SYNTH_OUT)/1_2_yosys.v $@
	cp $(SYNTH_WORK)/reports/asap7/humpback_plt/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt

# ----------------------------------------------------------------------------
# Physical stages
# ----------------------------------------------------------------------------
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn:       $(FLOW_BUILD)/3_pdn.odb
scan:      $(FLOW_BUILD)/3_scan.odb
global:    $(FLOW_BUILD)/4_1_global.odb
place:     $(FLOW_BUILD)/4_place.odb

$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(RUN_STAGE) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/2_floorplan.log

$(FLOW_BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(RUN_STAGE) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/3_pdn.log

$(FLOW_BUILD)/3_scan.odb: $(STAMPS)/scan.sha
	$(RUN_STAGE) flow/scan.tcl 2>&1 | tee $(FLOW_BUILD)/3_scan.log

$(FLOW_BUILD)/4_1_global.odb: $(STAMPS)/global.sha
	$(RUN_STAGE) flow/global_place.tcl 2>&1 | tee $(FLOW_BUILD)/4_1_global.log

$(FLOW_BUILD)/4_place.odb: $(STAMPS)/place.sha
	$(RUN_STAGE) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/4_place.log

# Clock tree, routing and the final database
cts:   $(FLOW_BUILD)/5_cts.odb
grt:   $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_route.odb
reroute: $(FLOW_BUILD)/5_5_reroute.odb
vt:    $(FLOW_BUILD)/5_6_vt.odb
final: $(FLOW_BUILD)/6_final.odb
gds:   $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/5_cts.odb: $(STAMPS)/cts.sha
	$(RUN_STAGE) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/5_cts.log

$(FLOW_BUILD)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(RUN_STAGE) flow/global_route.tcl 2>&1 | tee $(FLOW_BUILD)/5_1_grt.log

# Detailed routing has the machine to itself, so it takes more threads. The
# stage routes, repairs on the extracted wires and routes the changes in one
# process (flow/detail_route.tcl, flow/eco.tcl).
$(FLOW_BUILD)/5_route.odb: $(STAMPS)/route.sha
	cd $(PROJECT_ROOT) && FLOW_BUILD=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(ROUTE_THREADS) \
		$(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/detail_route.tcl 2>&1 | tee $(FLOW_BUILD)/5_route.log

$(FLOW_BUILD)/5_5_reroute.odb: $(STAMPS)/reroute.sha
	cd $(PROJECT_ROOT) && FLOW_BUILD=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(ROUTE_THREADS) \
		$(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/reroute.tcl 2>&1 | tee $(FLOW_BUILD)/5_5_reroute.log

$(FLOW_BUILD)/5_6_vt.odb: $(STAMPS)/vt.sha
	$(RUN_STAGE) flow/eco_vt.tcl 2>&1 | tee $(FLOW_BUILD)/5_6_vt.log

$(FLOW_BUILD)/6_final.odb: $(STAMPS)/final.sha
	cd $(PROJECT_ROOT) && FINAL_INPUT=$(FINAL_INPUT) $(STAGE_ENV) $(OPENROAD_RUN) flow/final.tcl \
		2>&1 | tee $(FLOW_BUILD)/6_final.log

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The stream-out reads the LEFs from the layer set-up, by paths relative to
# the DEF's folder. The fakeram and fakeregfile macros have no layout, so
# their cells stay empty.
KLAYOUT      ?= klayout
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(foreach m,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(m).lef)
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(FLOW_BUILD)/klayout.lyt \
		--lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(FLOW_BUILD)
	cd $(FLOW_BUILD) && GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz \
		-rd design_name=humpback_plt -rd in_def=6_final.def -rd in_files="$(CELL_GDS)" \
		-rd seal_file= -rd out_file=6_final.new.gds -rd tech_file=klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee 6_final_gds.log
	! grep -q "ERROR" $(FLOW_BUILD)/6_final_gds.log
	mv $(FLOW_BUILD)/6_final.new.gds $@

picture: $(FLOW_BUILD)/4_place.png

$(FLOW_BUILD)/4_place.png: $(FLOW_BUILD)/4_place.odb
	$(OPENROAD) -python -exit scripts/layout_picture.py $< $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, abstract, a timing model and parasitics for each corner, netlist and
# the stand-alone constraints of both modes, gathered in build/handoff.
HANDOFF      := $(BUILD)/handoff
VIEW_CORNERS := slow typical fast
STA          ?= sta

.PHONY: handoff-sdc handoff-views clock-report integration-tables

# Each mode's constraints are written with every value resolved, then read
# alone into a bare sta session on the final netlist. A copy that lacks the
# budget of pt_valid has to fail there.
define handoff_sdc
	cd $(PROJECT_ROOT) && HANDOFF_MODE=$(1) VIEWS_DIR=$(HANDOFF) $(STAGE_ENV) \
		$(OPENROAD_RUN) scripts/write_handoff_sdc.tcl 2>&1 | tee $(FLOW_BUILD)/handoff_$(1).log
	cd $(PROJECT_ROOT) && HANDOFF_MODE=$(1) CHECK_SDC=$(HANDOFF)/humpback_plt_$(1).sdc \
		CHECK_NETLIST=$(FLOW_BUILD)/6_final.v $(STAGE_ENV) \
		$(STA) -no_init -exit -threads $(THREADS) scripts/check_handoff_sdc.tcl \
		2>&1 | tee $(FLOW_BUILD)/check_handoff_$(1).log
	grep -v "set_input_delay.*-max.*{pt_valid}" $(HANDOFF)/humpback_plt_$(1).sdc \
		> $(FLOW_BUILD)/broken_$(1).sdc
	cd $(PROJECT_ROOT) && HANDOFF_MODE=$(1) CHECK_SDC=$(FLOW_BUILD)/broken_$(1).sdc \
		CHECK_NETLIST=$(FLOW_BUILD)/6_final.v $(STAGE_ENV) \
		$(STA) -no_init -exit -threads $(THREADS) scripts/check_handoff_sdc.tcl \
		2>&1 | tee $(FLOW_BUILD)/check_broken_$(1).log || true
	grep -q "^FAIL  port_delays" $(FLOW_BUILD)/check_broken_$(1).log
	! grep -q "check_handoff_sdc: PASS" $(FLOW_BUILD)/check_broken_$(1).log
endef

handoff-sdc: $(FLOW_BUILD)/6_final.gds
	mkdir -p $(HANDOFF)
	$(call handoff_sdc,func)
	$(call handoff_sdc,shift)

handoff-views: handoff-sdc
	for corner in $(VIEW_CORNERS); do \
		cd $(PROJECT_ROOT) && VIEW_CORNER=$$corner VIEWS_DIR=$(HANDOFF) $(STAGE_ENV) \
			$(OPENROAD_RUN) flow/views.tcl 2>&1 | tee $(FLOW_BUILD)/views_$$corner.log || exit 1; \
	done

# The kit's extraction rules hold one RC corner, so the SPEF of every corner
# is the same extraction. The abstract is checked against the database once
# every view is in place. The writer's own output, which covers the notch
# and the base layers, has to fail that check.
handoff: handoff-views
	cp $(FLOW_BUILD)/6_final.gds $(HANDOFF)/humpback_plt.gds
	cp $(FLOW_BUILD)/6_final.v $(HANDOFF)/humpback_plt.v
	for corner in $(VIEW_CORNERS); do \
		cp $(FLOW_BUILD)/6_final.spef $(HANDOFF)/humpback_plt_$$corner.spef || exit 1; \
	done
	cp flow/stack/make_stack.tcl $(HANDOFF)/
	ls -l $(HANDOFF)
	cd $(PROJECT_ROOT) && CHECK_LEF=$(FLOW_BUILD)/6_final_abstract.lef $(STAGE_ENV) \
		$(OPENROAD_RUN) scripts/check_abstract.tcl 2>&1 | tee $(FLOW_BUILD)/check_abstract_raw.log || true
	grep -q "^FAIL  layers" $(FLOW_BUILD)/check_abstract_raw.log
	grep -q "^FAIL  notch" $(FLOW_BUILD)/check_abstract_raw.log
	cd $(PROJECT_ROOT) && CHECK_LEF=$(HANDOFF)/humpback_plt.lef $(STAGE_ENV) \
		$(OPENROAD_RUN) scripts/check_abstract.tcl 2>&1 | tee $(FLOW_BUILD)/check_abstract.log

# Insertion delay and skew of the final database at the slow corner. It has
# to fail without parasitics.
clock-report: $(FLOW_BUILD)/6_final.odb
	cd $(PROJECT_ROOT) && $(STAGE_ENV) $(OPENROAD_RUN) scripts/clock_report.tcl \
		2>&1 | tee $(FLOW_BUILD)/clock_report.log
	cd $(PROJECT_ROOT) && CHECK_SPEF=$(FLOW_BUILD)/missing.spef CLOCK_REPORT=$(FLOW_BUILD)/clock_report_missing.txt \
		$(STAGE_ENV) $(OPENROAD_RUN) scripts/clock_report.tcl 2>&1 | tee $(FLOW_BUILD)/clock_report_missing.log || true
	grep -q "clock_report: .*missing.spef not found" $(FLOW_BUILD)/clock_report_missing.log
	test ! -e $(FLOW_BUILD)/clock_report_missing.txt

# The generated tables of doc/integration.rst, from the views and the clock
# report that make handoff and make clock-report wrote for the same run
RUN_NAME ?= the current build

integration-tables: $(FLOW_BUILD)/6_final.odb
	cd $(PROJECT_ROOT) && VIEWS_DIR=$(HANDOFF) RUN_NAME="$(RUN_NAME)" $(STAGE_ENV) \
		$(OPENROAD_RUN) scripts/integration_tables.tcl 2>&1 | tee $(FLOW_BUILD)/integration_tables.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The floorplan check runs on the placed database, and must also be seen to
# fail: a copy with pt_valid moved to the north edge has to stop it on the
# pin rule.
define floorplan_check
	cd $(PROJECT_ROOT) && CHECK_DB=$(1) $(STAGE_ENV) \
		$(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/check_floorplan.log
	cd $(PROJECT_ROOT) && CHECK_DB=$(1) $(STAGE_ENV) \
		$(OPENROAD_RUN) scripts/damage_floorplan.tcl
	cd $(PROJECT_ROOT) && CHECK_DB=$(FLOW_BUILD)/damaged.odb $(STAGE_ENV) \
		$(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/check_damaged.log || true
	grep -q "^FAIL  pins" $(FLOW_BUILD)/check_damaged.log
	! grep -q "all checks passed" $(FLOW_BUILD)/check_damaged.log
endef

check-floorplan: $(FLOW_BUILD)/4_place.odb
	$(call floorplan_check,$(FLOW_BUILD)/4_place.odb)

# CI stops after global placement. A constraint that matches nothing counts
# as an error there. STA-1111 is left out because it reports arcs that the
# fast and slow libraries do not share, not SDC objects.
ci-flow: $(FLOW_BUILD)/4_1_global.odb
	$(call floorplan_check,$(FLOW_BUILD)/4_1_global.odb)
	cd $(PROJECT_ROOT) && CHECK_DB=$(FLOW_BUILD)/4_1_global.odb $(STAGE_ENV) \
		$(OPENROAD_RUN) scripts/check_flow.tcl 2>&1 | tee $(FLOW_BUILD)/check_flow.log
	! grep -E "STA-[0-9]+.*(not found|matches nothing)" $(FLOW_BUILD)/check_flow.log | grep -qv STA-1111

# ----------------------------------------------------------------------------
# Scan shift and four-state checks
# ----------------------------------------------------------------------------
OWNCHECKS    := $(BUILD)/ownchecks

# The scan shift runs on a netlist written from the placed database. It must
# also be seen to fail: a copy with two scan inputs swapped has to stop it.
SCAN_DB      ?= $(FLOW_BUILD)/4_place.odb
XSTATE_NETLIST ?= $(FLOW_BUILD)/1_synth.v

check-scan: $(SCAN_DB)
	mkdir -p $(OWNCHECKS)
	python3 scripts/check_scan_shift.py --db $(SCAN_DB) \
		--lengths $(FLOW_BUILD)/4_1_global.txt --work $(OWNCHECKS)/scan
	python3 scripts/check_scan_shift.py --netlist $(OWNCHECKS)/scan/placed.v --swap \
		--lengths $(FLOW_BUILD)/4_1_global.txt --work $(OWNCHECKS)/scan_swapped \
		2>&1 | tee $(OWNCHECKS)/scan_swapped.log || true
	grep -q "^FAIL  chain" $(OWNCHECKS)/scan_swapped.log
	! grep -q "check_scan_shift: PASS" $(OWNCHECKS)/scan_swapped.log

# The four-state run uses the synthesized netlist. It must also be seen to
# fail when core_rst_n is never asserted.
check-xstate: $(XSTATE_NETLIST)
	mkdir -p $(OWNCHECKS)
	python3 scripts/check_xstate.py --netlist $(XSTATE_NETLIST) --work $(OWNCHECKS)/xstate
	python3 scripts/check_xstate.py --netlist $(XSTATE_NETLIST) --no-core-reset \
		--work $(OWNCHECKS)/xstate_no_reset 2>&1 | tee $(OWNCHECKS)/xstate_no_reset.log || true
	grep -q "^FAIL  pt_ready" $(OWNCHECKS)/xstate_no_reset.log
	! grep -q "check_xstate: PASS" $(OWNCHECKS)/xstate_no_reset.log

# The finished layout is held to the same floorplan rules, and its GDS must
# hold no shape above M7. A copy with one M8 box planted has to fail.
PYTHON_EXE ?= /opt/eda/bin/python3

check-layout: $(FLOW_BUILD)/6_final.gds
	mkdir -p $(OWNCHECKS)
	cd $(PROJECT_ROOT) && CHECK_DB=$(FLOW_BUILD)/6_final.odb $(STAGE_ENV) \
		$(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(OWNCHECKS)/check_layout.log
	$(PYTHON_EXE) scripts/check_gds_layers.py $(FLOW_BUILD)/6_final.gds 2>&1 | tee $(OWNCHECKS)/check_gds.log
	$(PYTHON_EXE) scripts/check_gds_layers.py $(FLOW_BUILD)/6_final.gds --plant $(OWNCHECKS)/planted.gds
	$(PYTHON_EXE) scripts/check_gds_layers.py $(OWNCHECKS)/planted.gds 2>&1 | tee $(OWNCHECKS)/check_gds_planted.log || true
	grep -q "^FAIL  M8" $(OWNCHECKS)/check_gds_planted.log
	! grep -q "check_gds_layers: all checks passed" $(OWNCHECKS)/check_gds_planted.log

# ----------------------------------------------------------------------------
# Vectors and continuous integration
# ----------------------------------------------------------------------------
SIGNOFF      ?= signoff
SIGNOFF_JOBS := 4
SIGNOFF_RUN_JOBS := 12

# make signoff SIGNOFF_RECORD=--record renews runs/signoff.csv
SIGNOFF_RECORD ?=
CONFIG       := signoff/humpback_plt.toml

cases:
	python3 model/gen_cases.py

# The committed vectors must equal the model's output.
ci-vectors:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants \
		-j $(SIGNOFF_JOBS) --out build/signoff/ci_function

ci-early: $(FLOW_BUILD)/4_1_global.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/4_1_global.odb \
		-j $(SIGNOFF_JOBS) --out build/signoff/ci_early

# Each step runs even when an earlier one failed, and the last line counts
# them. The function checks need no layout, so they run beside the flow,
# after the vectors have been written, with their output kept until the end.
# The flow through global placement is built once; the flow checks and the
# early sign-off then read it side by side (about 3 and 2 minutes).
CI_LOGS  := $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOGS); \
	passed=0; failed=0; \
	count() { \
		if [ "$$2" -eq 0 ]; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
			echo "ci: $$1 failed"; \
		fi; \
	}; \
	echo "ci: ci-vectors"; \
	$(MAKE) --no-print-directory ci-vectors; count ci-vectors $$?; \
	$(MAKE) --no-print-directory ci-function > $(CI_LOGS)/ci-function.log 2>&1 & \
	function_job=$$!; \
	echo "ci: global placement"; \
	$(MAKE) --no-print-directory $(FLOW_BUILD)/4_1_global.odb; count global-placement $$?; \
	$(MAKE) --no-print-directory ci-early > $(CI_LOGS)/ci-early.log 2>&1 & \
	early_job=$$!; \
	echo "ci: ci-flow"; \
	$(MAKE) --no-print-directory ci-flow; count ci-flow $$?; \
	wait $$early_job; early_status=$$?; \
	echo "ci: ci-early"; \
	cat $(CI_LOGS)/ci-early.log; \
	count ci-early $$early_status; \
	wait $$function_job; function_status=$$?; \
	echo "ci: ci-function"; \
	cat $(CI_LOGS)/ci-function.log; \
	count ci-function $$function_status; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The supply feed points that sign-off reads are written by the grid stage
# and committed. A grid that moved them makes this step fail until the new
# file is committed (make power-sources).
power-sources: $(FLOW_BUILD)/3_pdn.odb
	cp $(FLOW_BUILD)/power_sources.toml signoff/humpback_plt_power.toml

check-power-sources: $(FLOW_BUILD)/3_pdn.odb
	cmp $(FLOW_BUILD)/power_sources.toml signoff/humpback_plt_power.toml

# Every result is rebuilt from the checkout, then signoff and the project's
# own checks run on the final layout. Each step runs even when an earlier
# one failed, and the last line counts them. The signoff command reads
# nothing that the own checks write, so it runs beside them (run U: 39
# minutes of own checks, then 89 of signoff, one after the other), and its
# log is printed when it ends.
SIGNOFF_STEPS := check-power-sources check-layout check-scan-final check-xstate-final handoff clock-report

check-scan-final: $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(FLOW_BUILD)/6_final.odb

check-xstate-final: $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory check-xstate XSTATE_NETLIST=$(FLOW_BUILD)/6_final.v

signoff-run: $(FLOW_BUILD)/6_final.gds
	mkdir -p build/signoff
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RECORD) --out build/signoff/humpback_plt \
		2>&1 | tee build/signoff/humpback_plt.log

# The release bars: the whole configuration again, with nothing allowed to
# stand open in signoff/pending.
signoff-release: $(FLOW_BUILD)/6_final.gds
	mkdir -p build/signoff
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_RUN_JOBS) --release --out build/signoff/release \
		2>&1 | tee build/signoff/release.log

signoff: $(FLOW_BUILD)/6_final.gds
	@passed=0; failed=0; \
	mkdir -p build/signoff; \
	echo "signoff: signoff-run (beside the steps below, log build/signoff/signoff-run.log)"; \
	$(MAKE) --no-print-directory signoff-run > build/signoff/signoff-run.log 2>&1 & \
	signoff_job=$$!; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
			echo "signoff: $$step failed"; \
		fi; \
	done; \
	if wait $$signoff_job; then signoff_status=0; else signoff_status=1; fi; \
	echo "signoff: signoff-run"; \
	cat build/signoff/signoff-run.log; \
	if [ $$signoff_status -eq 0 ]; then \
		passed=$$((passed + 1)); \
	else \
		failed=$$((failed + 1)); \
		echo "signoff: signoff-run failed"; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW_BUILD) $(SYNTH_WORK) $(PLATFORM_DIR)
