# ECO 1: ERROR FLAGS REPORTED PER FRAME
# A change to release 1.0's final layout. The changed RTL and tests are a
# patch that is applied to a copy of the tree; the copy synthesizes the
# changed RTL, and eco/eco1/eco1.tcl edits the released database.
ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_BUILD = $(ECO1)/flow
ECO1_PATCH = eco/eco1/eco1.patch
ECO1_SYNTH = $(ECO1_SRC)/build/flow/1_synth.v
ECO1_STAMPS = $(ECO1_BUILD)/stamps
CELL_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: eco1-source eco1 eco1-gds eco1-signoff eco1-own-checks eco1-clock-wires eco1-views eco1-views-stage eco1-both-ways

# PATCHED COPY
# The tracked files of the tree, with the patch applied. The copy is made
# again when a file's content changes, and its own build folder is kept, so
# that its content stamps spare the synthesis when nothing it reads has
# changed. Files keep their dates, and the patched ones take the patch's,
# so that the copy's views are not remade for a change elsewhere in the
# tree. design.json names the copy's files from the project's root.
ECO1_TREE = $(shell git ls-files)

$(ECO1_STAMPS)/source: FORCE
	@$(STAMP) $@ $(ECO1_TREE)

$(ECO1_SRC)/copied: $(ECO1_STAMPS)/source
	rm -rf $(ECO1_SRC).new
	mkdir -p $(ECO1_SRC).new
	git ls-files -z | tar --null -T - -cf - | tar -C $(ECO1_SRC).new -xf -
	patch -p1 -s -d $(ECO1_SRC).new < $(ECO1_PATCH)
	grep '^+++ b/' $(ECO1_PATCH) | sed 's|^+++ b/|$(ECO1_SRC).new/|' | xargs touch -r $(ECO1_PATCH)
	if [ -d $(ECO1_SRC)/build ]; then mv $(ECO1_SRC)/build $(ECO1_SRC).new/build; fi
	rm -rf $(ECO1_SRC)
	mv $(ECO1_SRC).new $(ECO1_SRC)
	touch $@

$(ECO1)/design.json: $(ECO1_SRC)/copied eco/eco1/design_json.py
	$(PYTHON) eco/eco1/design_json.py $(ECO1_SRC) $@

eco1-source: $(ECO1)/design.json

$(ECO1_SYNTH): $(ECO1_SRC)/copied
	$(MAKE) --no-print-directory -C $(ECO1_SRC) synth

# OBEYED-FRAME-START GATES
$(ECO1_STAMPS)/cone: $(ECO1_SYNTH) FORCE
	@$(STAMP) $@ $(ECO1_SYNTH) eco/eco1/obeyed_cone.py $(CELL_LIBERTY)

$(ECO1_BUILD)/obeyed_cone.txt: $(ECO1_STAMPS)/cone
	$(PYTHON) eco/eco1/obeyed_cone.py $(ECO1_SYNTH) $(CELL_LIBERTY) --out $@

# The scan stitching stage writes the chain record with its database.
$(BUILD)/7_scan_chains.txt: $(BUILD)/7_scan.odb ;

# ECO ON THE RELEASED LAYOUT
# Read from release 1.0's final database and chain record; the release's
# final stage then writes the ECO's database, DEF and netlist.
ECO1_INPUTS = $(BUILD)/6_final.odb $(BUILD)/7_scan_chains.txt $(ECO1_BUILD)/obeyed_cone.txt eco/eco1/eco1.tcl flow/eco_util.tcl \
	$(FLOW_TCL) $(MACRO_VIEWS)

$(ECO1_STAMPS)/eco1: $(ECO1_INPUTS) FORCE
	@$(STAMP) $@ $(ECO1_INPUTS)

$(ECO1_BUILD)/eco1_route.odb: $(ECO1_STAMPS)/eco1
	mkdir -p $(ECO1_BUILD)/logs
	ECO_OUT=$(ECO1_BUILD) ECO_CONE=$(ECO1_BUILD)/obeyed_cone.txt ECO_CHAINS=$(BUILD)/7_scan_chains.txt \
		$(RUN) eco/eco1/eco1.tcl 2>&1 | tee $(ECO1_BUILD)/logs/eco1.log

$(ECO1_STAMPS)/final: $(ECO1_BUILD)/eco1_route.odb flow/final.tcl $(FLOW_TCL) $(MACRO_VIEWS) FORCE
	@$(STAMP) $@ $(ECO1_BUILD)/eco1_route.odb flow/final.tcl $(FLOW_TCL) $(MACRO_VIEWS)

$(ECO1_BUILD)/6_final.odb: $(ECO1_STAMPS)/final
	FLOW_BUILD=$(abspath $(ECO1_BUILD)) FLOW_FINAL_SOURCE=eco1_route $(RUN) flow/final.tcl 2>&1 | tee $(ECO1_BUILD)/logs/final.log

# One extraction a corner, each in its own session, for the ECO's record
$(ECO1_BUILD)/spef/6_final_%.spef: $(ECO1_BUILD)/6_final.odb flow/extract.tcl
	FLOW_BUILD=$(abspath $(ECO1_BUILD)) FLOW_STAGE=6_final FLOW_CORNER=$* $(RUN) flow/extract.tcl 2>&1 \
		| tee $(ECO1_BUILD)/logs/extract_$*.log

$(ECO1_BUILD)/klayout.lyt: $(MACRO_VIEWS)
	mkdir -p $(ECO1_BUILD)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt --output $@ \
		--lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(MACROS)/$(SRAM).lef \
		--reference-dir $(ECO1_BUILD) --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(ECO1_BUILD)/6_final.gds: $(ECO1_BUILD)/6_final.odb $(ECO1_BUILD)/klayout.lyt $(ECO1_BUILD)/spef/6_final_ss.spef \
		$(ECO1_BUILD)/spef/6_final_ff.spef
	$(KLAYOUT) -zz -rd design_name=alnilam_cf -rd in_def=$(ECO1_BUILD)/6_final.def -rd in_files="$(GDS_INPUTS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO1_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1_BUILD)/logs/gds.log

eco1: $(ECO1_BUILD)/6_final.gds
eco1-gds: eco1

# VIEWS
# Built by the patched copy's rules from the ECO's layout, so that they read
# its constraints, which keep release 1.0's port reference registers. The LEF
# and SDCs are compared with release 1.0's committed ones by sign-off, and
# only the Liberty models and port tables are committed for the ECO.
ECO1_VIEWS = $(ECO1_BUILD)/views
eco1-views-stage: $(ECO1_BUILD)/6_final.gds $(ECO1_SRC)/copied
	$(MAKE) --no-print-directory -C $(ECO1_SRC) views-stage VIEWS_SOURCE=$(abspath $(ECO1_BUILD)) MACROS=$(abspath $(MACROS))

eco1-views: eco1-views-stage
	mkdir -p views/eco1
	cp $(ECO1_VIEWS)/alnilam_cf_*_*.lib views/eco1/
	cp $(ECO1_VIEWS)/integration_tables.rst doc/integration_tables_eco1.rst

# SIGN-OFF AND OWN CHECKS
# The own checks run from the patched copy, whose tests hold the changed
# expectations, on the ECO's final views and chain record.
eco1-signoff: eco1-views-stage $(ECO1_SYNTH)
	status=0; signoff run signoff/alnilam_cf_eco1.toml -j $(THREADS) --record 2>&1 | tee $(ECO1)/signoff.log || status=1; \
		$(MAKE) --no-print-directory eco1-own-checks || status=1; \
		$(MAKE) --no-print-directory eco1-clock-wires || status=1; exit $$status

# The clock trunk and band nets keep release 1.0's wires, which sign-off's
# frozen check does not compare net by net.
eco1-clock-wires: $(ECO1_BUILD)/6_final.odb
	$(OPENROAD) -python -no_splash -exit eco/eco1/clock_wires.py $(BUILD)/6_final.odb $(ECO1_BUILD)/6_final.odb 2>&1 \
		| tee $(ECO1)/clock_wires.txt

eco1-own-checks:
	$(MAKE) --no-print-directory -C $(ECO1_SRC) own-checks BUILD=$(abspath $(ECO1_BUILD)) OWN=$(abspath $(ECO1)/own) \
		OWN_CHAINS=$(abspath $(ECO1_BUILD))/7_scan_chains.txt
views: eco1-views

# THE CHANGE BOTH WAYS
# Each bench on the other layout's final netlist must fail.
eco1-both-ways: eco1-views-stage $(ECO1_SYNTH)
	$(PYTHON) eco/eco1/both_ways.py
