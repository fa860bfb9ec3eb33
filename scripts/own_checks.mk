# OWN CHECKS ON THE FINAL LAYOUT
# What the signoff command does not measure. No rule here builds a flow
# stage: each step reads the final views as they are and fails when one is
# missing.
OWN ?= build/own
OWN_ODB ?= $(BUILD)/6_final.odb
OWN_NETLIST ?= $(BUILD)/6_final.v
OWN_CHAINS ?= $(BUILD)/7_scan_chains.txt
OWN_THREADS ?= 4
OWN_MODES = high low shift
OWN_CORNERS = ss_100C_1v60 ff_n40C_1v95
OWN_STEPS = own-clock own-utilization own-switch own-switch-timing own-scan own-reset4state own-lef own-spare

# Against 6.0 ns the delay-annotated phases are a report. SWITCH_PULSE_GATE=--gate
# makes a phase under 6.0 ns fail the step.
SWITCH_PULSE_GATE ?=

.PHONY: own-checks $(OWN_STEPS)

# Every step runs, in order, and the first failure does not hide the rest.
own-checks:
	$(MAKE) --no-print-directory -j1 -k -f $(firstword $(MAKEFILE_LIST)) $(OWN_STEPS)

# CLOCK INSERTION AND SKEW
# One session per mode and corner. The high-rate session of each corner
# extracts the parasitics, and the other two modes read its SPEF.
own-clock:
	@mkdir -p $(OWN)/clock
	@rm -f $(OWN)/clock/*.row $(OWN)/clock/*.spef
	@failed=0; \
	for corner in $(OWN_CORNERS); do for mode in $(OWN_MODES); do \
		parasitics=$$([ $$mode = high ] && echo extract || echo spef); \
		SIGNOFF_MODE=$$mode SIGNOFF_CORNER=$$corner CLOCK_ODB=$(OWN_ODB) CLOCK_PARASITICS=$$parasitics \
			CLOCK_SPEF=$(OWN)/clock/$$corner.spef CLOCK_ROW=$(OWN)/clock/$${mode}_$$corner.row \
			FLOW_THREADS=$(OWN_THREADS) $(RUN) scripts/clock_report.tcl > $(OWN)/clock/$${mode}_$$corner.log 2>&1; \
		status=$$?; \
		grep -E "^CLOCK ($$mode $$corner|FAIL)" $(OWN)/clock/$${mode}_$$corner.log; \
		if [ $$status -ne 0 ] || ! grep -q "^CLOCK $$mode $$corner .* PASS$$" $(OWN)/clock/$${mode}_$$corner.log; then \
			echo "CLOCK $$mode $$corner failed, see $(OWN)/clock/$${mode}_$$corner.log"; failed=1; \
		fi; \
	done; done; \
	{ echo "mode   corner        parasitics  sinks     min    mean     max   skew  SRAM min  max  verdict latest sink"; \
	  cat $(OWN)/clock/*.row 2>/dev/null; } > $(OWN)/clock_table.txt; \
	exit $$failed

# UTILIZATION
own-utilization:
	@mkdir -p $(OWN)
	@UTILIZATION_ODB=$(OWN_ODB) UTILIZATION_REPORT=$(OWN)/utilization.txt \
		$(RUN) scripts/utilization.tcl > $(OWN)/utilization.log 2>&1; \
	status=$$?; \
	grep "^UTILIZATION" $(OWN)/utilization.log; \
	[ $$status -eq 0 ] && grep -q "^UTILIZATION [0-9]" $(OWN)/utilization.log

# SOURCE SWITCH
# Without delays on the final netlist, the bench's switch run, then a change
# of clk_sel in the sweep with the TDC starting every frame at the minimum gap.
own-switch:
	@status=0; \
	$(PYTHON) tests/switch/run_switch.py --netlist $(OWN_NETLIST) --build $(OWN)/switch || status=1; \
	$(PYTHON) tests/switch/run_switch_gap.py --netlist $(OWN_NETLIST) --build $(OWN)/switch_gap || status=1; \
	exit $$status

# With delays, the clock path alone. It needs the SPEF and the slowest leaf
# of the high-rate session of own-clock. The table gives the shortest high and
# low phase in steady running and around the switches, and how long after its
# CLK rise each source gate's enable changes.
own-switch-timing:
	@mkdir -p $(OWN)/switch_timing
	@echo "corner        steady_core   steady_leaf   switch_core   switch_leaf   lat_pll lat_ref gate_pll gate_ref  verdict" > $(OWN)/switch_timing.txt
	@failed=0; \
	for corner in $(OWN_CORNERS); do \
		leaf=$$(awk '{print $$NF}' $(OWN)/clock/high_$$corner.row 2>/dev/null); \
		SIGNOFF_CORNER=$$corner SWITCH_ODB=$(OWN_ODB) SWITCH_SPEF=$(OWN)/clock/$$corner.spef \
			SWITCH_WORK=$(OWN)/switch_timing/$$corner SWITCH_LEAF="$$leaf" FLOW_THREADS=$(OWN_THREADS) \
			$(RUN) tests/switch/clock_path.tcl > $(OWN)/switch_timing/$$corner.log 2>&1; \
		status=$$?; \
		grep "^CLOCK PATH" $(OWN)/switch_timing/$$corner.log; \
		if [ $$status -ne 0 ] || ! grep -q "^CLOCK PATH [0-9]" $(OWN)/switch_timing/$$corner.log; then \
			echo "switch_timing: FAIL no clock path at $$corner, see $(OWN)/switch_timing/$$corner.log"; failed=1; continue; \
		fi; \
		$(PYTHON) tests/switch/run_switch_timing.py --path $(OWN)/switch_timing/$$corner --corner $$corner \
			--table $(OWN)/switch_timing.txt $(SWITCH_PULSE_GATE) || failed=1; \
	done; \
	exit $$failed

# SCAN SHIFT
own-scan:
	$(PYTHON) tests/scan/run_scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) --work $(OWN)/scan_shift

# FOUR-STATE RESET
# Also clk_rst_n in a group's output cycle, judged at every clk_ref edge.
own-reset4state:
	@status=0; \
	$(PYTHON) tests/reset4state/run_reset4state.py --netlist $(OWN_NETLIST) --build $(OWN)/reset4state || status=1; \
	$(PYTHON) tests/reset4state/run_clock_reset.py --netlist $(OWN_NETLIST) --build $(OWN)/clock_reset || status=1; \
	exit $$status

# LEF AGAINST RELEASE 1
# Release 2.0 must be a drop-in for release 1.x, whose abstract is kept as the
# reference. The outline and the pins are judged. Antenna areas, obstructions
# and the other statements are only listed, because the chip's antenna check
# reads the new values.
OWN_LEF ?= $(BUILD)/views/alnilam_cf.lef
OWN_LEF_REFERENCE = views/release1/alnilam_cf.lef

own-lef:
	@mkdir -p $(OWN)
	$(PYTHON) scripts/lef_check.py --reference $(OWN_LEF_REFERENCE) --built $(OWN_LEF) --report $(OWN)/lef_check.txt

# SPARE CELLS
# The groups that the flow recorded at placement, against the final DEF and
# netlist, with the spares that committed changes use.
OWN_DEF ?= $(BUILD)/6_final.def
OWN_SPARES ?= $(BUILD)/spare_groups.txt

own-spare:
	@mkdir -p $(OWN)
	$(PYTHON) scripts/spare_check.py --def $(OWN_DEF) --netlist $(OWN_NETLIST) --groups $(OWN_SPARES) \
		--uses flow/spare_uses.txt --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --table $(OWN)/spare_cells.txt
