FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad

# Runs repeat exactly only at a fixed thread count.
THREADS = 8

BUILD = build/flow
LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps
MACROS = build/macros
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
SYNTH_WORK = build/synth
SYNTH_RESULT = $(SYNTH_WORK)/results/sky130hd/alnilam_cf/base/1_2_yosys.v

export FLOW_HOME PDK_ROOT
export FLOW_BUILD = $(abspath $(BUILD))
export FLOW_THREADS = $(THREADS)
export FLOW_PYTHON = $(PYTHON)

RUN = $(OPENROAD) -no_splash -no_init -exit
STAMP = $(PYTHON) flow/stamp.py
FLOW_TCL = flow/setup.tcl flow/settings.tcl constraints/alnilam_cf.sdc
MACRO_VIEWS = $(MACROS)/$(SRAM).lef $(MACROS)/$(SRAM)_TT_1p8V_25C.lib

.PHONY: all synth floorplan place cts-trial ci-flow timing-reports power-sources gds clean FORCE
.DELETE_ON_ERROR:
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/4_taps.odb
place: $(BUILD)/7_place.odb timing-reports power-sources
cts-trial: $(BUILD)/8_cts_trial.odb

# CI: synthesis through global placement with every check on the way, then
# the floorplan and scan settings, and the SRAM derate against the kit.
ci-flow: $(BUILD)/6_global_place.odb
	$(RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	$(PYTHON) flow/delay_ratio.py --check constraints/alnilam_cf.sdc

# MACRO VIEWS
$(STAMPS)/macros: FORCE
	@$(STAMP) $@ flow/macro_views.py

$(MACRO_VIEWS) &: $(STAMPS)/macros
	$(PYTHON) flow/macro_views.py $(MACROS)

# SYNTHESIS
$(STAMPS)/synth: $(MACRO_VIEWS) FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv)) constraints/alnilam_cf.sdc flow/config.mk $(MACRO_VIEWS)

$(BUILD)/1_synth.v: $(STAMPS)/synth
	rm -rf $(SYNTH_WORK)
	mkdir -p $(SYNTH_WORK) $(LOGS)
	$(call timed,synth,$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(SYNTH_WORK)) \
		NUM_CORES=$(THREADS) synth 2>&1 | tee $(LOGS)/1_synth.log)
	cp $(SYNTH_RESULT) $@

# STAGE TIMES
# Each stage's wall time, appended to one table per build folder for the run
# record: name, end (UTC) and seconds.
TIMES = $(BUILD)/stage_times.txt
timed = start=$$(date +%s); $(2); status=$$?; \
	echo "$(1) $$(date -u +%FT%TZ) $$(( $$(date +%s) - start ))" >> $(TIMES); exit $$status

# PHYSICAL STAGES
# Each stage reads the previous database and writes its own. A fourth
# argument names further scripts that the stage sources.
define stage
$(STAMPS)/$(2): $(BUILD)/$(1) $(MACRO_VIEWS) FORCE
	@$$(STAMP) $$@ $(BUILD)/$(1) flow/$(2).tcl $(FLOW_TCL) $(MACRO_VIEWS) $(4)

$(BUILD)/$(3): $(STAMPS)/$(2)
	mkdir -p $(LOGS)
	$$(call timed,$(2),$(RUN) flow/$(2).tcl 2>&1 | tee $(LOGS)/$(2).log)
endef

$(eval $(call stage,1_synth.v,floorplan,2_floorplan.odb))
$(eval $(call stage,2_floorplan.odb,power_grid,3_power_grid.odb))
$(eval $(call stage,3_power_grid.odb,taps,4_taps.odb))
$(eval $(call stage,4_taps.odb,scan_replace,5_scan.odb))
$(eval $(call stage,5_scan.odb,global_place,6_global_place.odb,flow/spare_cells.tcl))
$(eval $(call stage,6_global_place.odb,repair_place,7_place.odb,flow/place_util.tcl))
$(eval $(call stage,7_place.odb,cts_trial,8_cts_trial.odb))

# SCAN, CLOCK TREE AND ROUTING
$(eval $(call stage,7_place.odb,scan_stitch,7_scan.odb))
$(eval $(call stage,7_scan.odb,clock_tree,8_cts.odb,flow/tree_util.tcl))
$(eval $(call stage,8_cts.odb,repair_tree,9_repair.odb,flow/tree_util.tcl flow/place_util.tcl))
$(eval $(call stage,9_repair.odb,global_route,10_groute_first.odb,flow/groute_util.tcl))
$(eval $(call stage,10_groute_first.odb,groute_repair,10_groute.odb,flow/place_util.tcl flow/groute_util.tcl))
$(eval $(call stage,10_groute.odb,detail_route,11_route.odb,flow/place_util.tcl))

# The detailed router alone runs on all cores but one, a count that is
# pinned like the others.
ROUTE_THREADS = 14
$(BUILD)/11_route.odb: private export FLOW_THREADS = $(ROUTE_THREADS)
$(eval $(call stage,11_route.odb,fill,12_fill.odb))

# ECO ROUNDS
# At most two rounds after the route, each from the layout before it and
# that layout's own extraction, one corner a session. The third argument
# names the router's report of the layout that a round starts from, the
# fourth the round's script and the fifth the further files it reads.
define eco_round
$(STAMPS)/$(2): $(BUILD)/$(1).odb $(BUILD)/spef/$(1)_ss.spef $(BUILD)/spef/$(1)_ff.spef $(MACRO_VIEWS) FORCE
	@$$(STAMP) $$@ $(BUILD)/$(1).odb $(BUILD)/spef/$(1)_ss.spef $(BUILD)/spef/$(1)_ff.spef flow/eco_round.tcl flow/eco_util.tcl \
		flow/place_util.tcl flow/route_diff.py $(FLOW_TCL) $(MACRO_VIEWS) $(5)

$(BUILD)/$(2).odb: $(STAMPS)/$(2)
	mkdir -p $(LOGS)
	$$(call timed,$(2),FLOW_ECO_SOURCE=$(1) FLOW_ECO_STAGE=$(2) FLOW_ECO_ROUTE_REPORT=$(3)_drc.rpt \
		$(RUN) $(4) 2>&1 | tee $(LOGS)/$(2).log)
endef

# An extraction is redone when its layout or scripts change in content.
$(STAMPS)/extract_%.ss: $(BUILD)/%.odb FORCE
	@$(STAMP) $@ $(BUILD)/$*.odb flow/extract.tcl $(FLOW_TCL) --value=CORNER=ss

$(STAMPS)/extract_%.ff: $(BUILD)/%.odb FORCE
	@$(STAMP) $@ $(BUILD)/$*.odb flow/extract.tcl $(FLOW_TCL) --value=CORNER=ff

.PRECIOUS: $(STAMPS)/extract_%.ss $(STAMPS)/extract_%.ff

$(BUILD)/spef/%_ss.spef: $(STAMPS)/extract_%.ss
	$(call timed,extract_$*_ss,FLOW_STAGE=$* FLOW_CORNER=ss $(RUN) flow/extract.tcl 2>&1 | tee $(LOGS)/extract_$*_ss.log)

$(BUILD)/spef/%_ff.spef: $(STAMPS)/extract_%.ff
	$(call timed,extract_$*_ff,FLOW_STAGE=$* FLOW_CORNER=ff $(RUN) flow/extract.tcl 2>&1 | tee $(LOGS)/extract_$*_ff.log)

# An ECO round routes as the detailed route does, on all cores but one.
$(BUILD)/13_eco.odb $(BUILD)/14_eco.odb: private export FLOW_THREADS = $(ROUTE_THREADS)
$(eval $(call eco_round,12_fill,13_eco,11_route,flow/eco_round.tcl))
$(eval $(call eco_round,13_eco,14_eco,13_eco,flow/eco_late.tcl,flow/eco_late.tcl flow/eco_late_util.tcl))
$(eval $(call stage,14_eco.odb,final,6_final.odb))

# GDS
# Streamed by the flow's own KLayout script, with the kit's cell and SRAM
# layouts merged in. The technology file finds its LEFs from the DEF's folder.
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
KLAYOUT = klayout
GDS_INPUTS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

$(BUILD)/klayout.lyt: $(MACRO_VIEWS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt --output $@ \
		--lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(MACROS)/$(SRAM).lef \
		--reference-dir $(BUILD) --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	$(call timed,gds,$(KLAYOUT) -zz -rd design_name=alnilam_cf -rd in_def=$(BUILD)/6_final.def -rd in_files="$(GDS_INPUTS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log)

gds: $(BUILD)/6_final.gds

# SIGN-OFF
# The layout, its GDS and views first, up to three stages side by side.
# Then the whole sign-off run, recorded, beside the project's own checks of
# what it does not measure, and last the release run in its own folder,
# whose record check reads what the recorded run wrote. Every step runs, and
# any failure fails the target.
LAYOUT_JOBS = 3
RELEASE_OUT = build/signoff_release

.PHONY: signoff layouts signoff-record signoff-release
layouts:
	$(MAKE) --no-print-directory -j$(LAYOUT_JOBS) $(BUILD)/6_final.gds
	$(call timed,views,$(MAKE) --no-print-directory -j$(LAYOUT_JOBS) views-stage)

signoff-record: $(BUILD)/6_final.gds views-stage
	$(call timed,signoff_record,signoff run signoff/alnilam_cf.toml -j $(THREADS) --record 2>&1 | tee build/signoff.log)

signoff-release: $(BUILD)/6_final.gds views-stage
	$(call timed,signoff_release,signoff run signoff/alnilam_cf.toml -j $(THREADS) --release --out $(RELEASE_OUT) 2>&1 \
		| tee build/signoff_release.log)

signoff:
	$(MAKE) --no-print-directory layouts
	status=0; $(MAKE) --no-print-directory -k -j2 signoff-record own-checks-timed || status=1; \
		$(MAKE) --no-print-directory signoff-release || status=1; exit $$status

.PHONY: own-checks-timed
own-checks-timed:
	$(call timed,own_checks,$(MAKE) --no-print-directory own-checks)

include scripts/own_checks.mk
include scripts/views.mk

# TIMING BY MODE
# Setup at ss after placement, one session a mode.
timing-reports: $(BUILD)/7_place.odb
	for mode in high low shift; do \
		FLOW_STAGE=7_place SIGNOFF_MODE=$$mode SIGNOFF_CORNER=ss_100C_1v60 \
			$(RUN) flow/report_timing.tcl 2>&1 | tee $(LOGS)/timing_$$mode.log | grep '^TIMING' || exit 1; \
	done

# Feed points of the grid for static IR analysis
power-sources: $(BUILD)/3_power_grid.odb
	$(RUN) flow/power_sources.tcl 2>&1 | tee $(LOGS)/power_sources.log

.PHONY: scan scan-shift clock-tree clock-reports

scan: scan-shift

scan-shift: $(BUILD)/7_scan.odb
	$(PYTHON) tests/scan/run_scan_shift.py --build $(BUILD)

clock-tree: clock-reports

# Insertion delay and skew of clk_core, every mode at both corners
clock-reports: $(BUILD)/8_cts.odb
	for mode in high low shift; do for corner in ss_100C_1v60 ff_n40C_1v95; do \
		FLOW_STAGE=8_cts SIGNOFF_MODE=$$mode SIGNOFF_CORNER=$$corner \
			$(RUN) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_$${mode}_$$corner.log | grep '^CLOCK' || exit 1; \
	done; done

clean:
	rm -rf $(BUILD) $(SYNTH_WORK) $(MACROS)

# TESTS
# What CI runs. The function checks, the model and the flow through global
# placement are independent and run side by side; each leaves a verdict file.
TESTS = build/tests
TEST_PARTS = signoff-function model-tests flow-checks own-scripts

.PHONY: test picture $(TEST_PARTS)

test:
	rm -rf $(TESTS)
	mkdir -p $(TESTS)
	-$(MAKE) --no-print-directory -j4 $(TEST_PARTS)
	$(PYTHON) scripts/test_summary.py $(TESTS) $(TEST_PARTS)

signoff-function:
	signoff run signoff/alnilam_cf.toml --only lock,design,bench,coverage,mutants --out $(TESTS)/signoff \
		> $(TESTS)/$@.log 2>&1 && echo pass > $(TESTS)/$@.verdict || echo fail > $(TESTS)/$@.verdict

model-tests:
	( python3 -m pytest -q -p no:cacheprovider model/tests && python3 model/range_analysis.py --check ) \
		> $(TESTS)/$@.log 2>&1 && echo pass > $(TESTS)/$@.verdict || echo fail > $(TESTS)/$@.verdict

flow-checks:
	( $(MAKE) --no-print-directory ci-flow && signoff run signoff/alnilam_cf.toml --early $(BUILD)/6_global_place.odb ) \
		> $(TESTS)/$@.log 2>&1 && echo pass > $(TESTS)/$@.verdict || echo fail > $(TESTS)/$@.verdict

own-scripts:
	( python3 tests/switch/run_switch.py && python3 tests/reset4state/run_reset4state.py \
		&& python3 tests/switch/run_switch_gap.py && python3 tests/reset4state/run_clock_reset.py ) \
		> $(TESTS)/$@.log 2>&1 && echo pass > $(TESTS)/$@.verdict || echo fail > $(TESTS)/$@.verdict

# LAYOUT PICTURES
# The routed block as cell and SRAM outlines with its signal wires, and, for
# the README, its floorplan: SRAM rows and standard cells shaded by unit,
# without routing.
PICTURE_DEF = $(BUILD)/6_final.def
picture: $(BUILD)/6_final.odb
	klayout -zz -r scripts/layout_image.py -rd def_file=$(BUILD)/6_final.def -rd routed=1 -rd image=runs/layout_routed.png
	$(PYTHON) scripts/floorplan_image.py $(PICTURE_DEF) runs/layout_floorplan.png $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
		$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(MACROS)/$(SRAM).lef
