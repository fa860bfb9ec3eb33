# HAND-OFF VIEWS
# Built from the final layout into $(VIEWS_STAGE), then copied into views/.
# VIEWS_SOURCE may name another flow build folder, whose layout is then read
# as it is, and VIEWS_STAGE a folder for its views.
VIEWS_SOURCE = $(BUILD)
VIEWS_STAGE = $(VIEWS_SOURCE)/views
VIEWS_THREADS = 2
VIEWS_LOGS = $(VIEWS_STAGE)/logs
STA ?= sta

VIEW_MODES = high low shift
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODEL_CORNERS = ss_100C_1v60 ff_n40C_1v95
# "all" is the flow's reading, with ss and ff loaded together
SDC_CORNERS = $(VIEW_CORNERS) all

FINAL_ODB = $(VIEWS_SOURCE)/6_final.odb
VIEWS_ENV = FLOW_BUILD=$(abspath $(VIEWS_SOURCE)) VIEWS_BUILD=$(abspath $(VIEWS_STAGE)) VIEWS_THREADS=$(VIEWS_THREADS)
TIMING_INPUTS = scripts/views_load.tcl constraints/alnilam_cf.sdc

SPEF_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_STAGE)/alnilam_cf_$(corner).spef)
SDC_VIEWS = $(foreach mode,$(VIEW_MODES),$(VIEWS_STAGE)/alnilam_cf_$(mode).sdc)
LIBERTY_VIEWS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(MODEL_CORNERS),$(VIEWS_STAGE)/alnilam_cf_$(mode)_$(corner).lib))
LAYOUT_VIEWS = $(VIEWS_STAGE)/alnilam_cf.gds $(VIEWS_STAGE)/alnilam_cf.lef $(VIEWS_STAGE)/alnilam_cf.v $(VIEWS_STAGE)/alnilam_cf_power.v
VIEW_FILES = $(LAYOUT_VIEWS) $(SPEF_VIEWS) $(SDC_VIEWS) $(LIBERTY_VIEWS)
VIEW_CHECKS = $(VIEWS_STAGE)/sdc_check.txt $(VIEWS_STAGE)/liberty_check.txt

# A session's log goes to its own file, and its end is shown when it fails.
define views_session
@mkdir -p $(VIEWS_LOGS)
$(VIEWS_ENV) $(2) $(RUN) $(1) > $(VIEWS_LOGS)/$(3).log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(3).log; exit 1; }
endef

.PHONY: views views-stage

# views-stage builds and checks every view in $(VIEWS_STAGE), and views also
# copies them into the repository. Sign-off's rebuilt check compares the
# committed copies with the staged ones, so it means something only when the
# copy has not been made yet.
views-stage: $(VIEW_FILES) $(VIEW_CHECKS) $(VIEWS_STAGE)/integration_tables.rst

views: views-stage
	mkdir -p views
	cp $(VIEW_FILES) views/
	cp $(VIEWS_STAGE)/integration_tables.rst doc/integration_tables.rst

# LAYOUT
$(VIEWS_STAGE)/alnilam_cf.gds: $(VIEWS_SOURCE)/6_final.gds
	@mkdir -p $(VIEWS_STAGE)
	cp $< $@

$(VIEWS_STAGE)/alnilam_cf.v $(VIEWS_STAGE)/alnilam_cf_power.v $(VIEWS_STAGE)/alnilam_cf.lef.raw $(VIEWS_STAGE)/alnilam_cf.layout.tsv &: \
		$(FINAL_ODB) scripts/views_layout.tcl
	$(call views_session,scripts/views_layout.tcl,,layout)

# The SRAM's run-time LEF is read as the flow left it, and is no prerequisite,
# so that a layout from another build folder does not remake it.
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

$(VIEWS_STAGE)/alnilam_cf.lef: $(VIEWS_STAGE)/alnilam_cf.lef.raw $(VIEWS_STAGE)/alnilam_cf.layout.tsv $(CELL_LEF) scripts/views_lef.py
	$(PYTHON) scripts/views_lef.py $(VIEWS_STAGE)/alnilam_cf.lef.raw $(VIEWS_STAGE)/alnilam_cf.layout.tsv $@ \
		--cell-lef $(CELL_LEF) $(MACROS)/$(SRAM).lef

# PARASITICS
$(VIEWS_STAGE)/alnilam_cf_%.spef: $(FINAL_ODB) scripts/views_extract.tcl
	$(call views_session,scripts/views_extract.tcl,VIEWS_CORNER=$*,extract_$*)

# CONSTRAINTS BY MODE
# The source SDC is read as sign-off reads it, one session a mode and
# corner, and every constraint it sets is recorded. The per-mode SDC and the
# timing models' SDCs are written from those records, and the per-mode SDC is
# then timed again and compared with the source.
define view_constraints
$(VIEWS_STAGE)/record/$(1)_$(2).txt: $(SPEF_VIEWS) scripts/views_record.tcl $(TIMING_INPUTS)
	$$(call views_session,scripts/views_record.tcl,VIEWS_MODE=$(1) VIEWS_CORNER=$(2),record_$(1)_$(2))

$(VIEWS_STAGE)/check/$(1)_$(2).figures: $(VIEWS_STAGE)/alnilam_cf_$(1).sdc $(SPEF_VIEWS) scripts/views_check.tcl $(TIMING_INPUTS)
	$$(call views_session,scripts/views_check.tcl,VIEWS_MODE=$(1) VIEWS_CORNER=$(2),check_$(1)_$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(SDC_CORNERS),$(eval $(call view_constraints,$(mode),$(corner)))))

$(VIEWS_STAGE)/alnilam_cf_%.sdc: $(foreach corner,$(SDC_CORNERS),$(VIEWS_STAGE)/record/%_$(corner).txt) scripts/views_sdc.py
	$(PYTHON) scripts/views_sdc.py --source constraints/alnilam_cf.sdc --record $(VIEWS_STAGE)/record --mode $* \
		--sdc $@ --model $(VIEWS_STAGE)/model

$(VIEWS_STAGE)/sdc_check.txt: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(SDC_CORNERS),$(VIEWS_STAGE)/check/$(mode)_$(corner).figures)) \
		scripts/views_check.py
	$(PYTHON) scripts/views_check.py --source $(VIEWS_STAGE)/record --generated $(VIEWS_STAGE)/check \
		--modes $(VIEW_MODES) --corners $(SDC_CORNERS) | tee $@

# TIMING MODELS
# One session a mode and corner, with that corner's libraries alone.
define view_model
$(VIEWS_STAGE)/alnilam_cf_$(1)_$(2).lib: $(VIEWS_STAGE)/alnilam_cf_$(1).sdc $(SPEF_VIEWS) scripts/views_model.tcl $(TIMING_INPUTS)
	$$(call views_session,scripts/views_model.tcl,VIEWS_MODE=$(1) VIEWS_CORNER=$(2),model_$(1)_$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(MODEL_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

$(VIEWS_STAGE)/liberty_check.txt: $(LIBERTY_VIEWS) scripts/views_liberty.tcl
	VIEWS_BUILD=$(abspath $(VIEWS_STAGE)) VIEWS_LIBERTY="$(notdir $(LIBERTY_VIEWS))" \
		$(STA) -no_splash -exit scripts/views_liberty.tcl 2>&1 | tee $@
	grep -q "^VIEWS LIBERTY CHECK PASS" $@

# TABLES OF THE INTEGRATION NOTES
# The port figures can be compared with the committed tables of an earlier
# release, and the script then stops when the pin map or the straps differ
# from them. An empty TABLES_COMPARE leaves the comparison out. Main's
# layout is no drop-in for release 1.1: with the south SRAM row moved
# (runs/r27), the lowest pin of each west and east port group stands 4.76
# to 5.44 um higher (runs/r28). The own LEF check (own-lef) judges the pins
# against release 1.x's abstract and lists the difference, and the
# comparison here is left out until the floorplan keeps release 1.1's pins.
TABLES_COMPARE =
TABLES_COMPARE_NAME = release 1.1

$(VIEWS_STAGE)/integration_tables.rst: $(LIBERTY_VIEWS) $(VIEWS_STAGE)/sdc_check.txt $(VIEWS_STAGE)/alnilam_cf.lef scripts/integration_tables.py \
		$(TABLES_COMPARE)
	$(PYTHON) scripts/integration_tables.py --stage $(VIEWS_STAGE) --layout $(FINAL_ODB) --modes $(VIEW_MODES) \
		--lef $(VIEWS_STAGE)/alnilam_cf.lef --straps $(VIEWS_STAGE)/alnilam_cf.layout.tsv \
		--corners $(MODEL_CORNERS) --output $@ \
		$(if $(TABLES_COMPARE),--compare $(TABLES_COMPARE) --compare-name "$(TABLES_COMPARE_NAME)")
