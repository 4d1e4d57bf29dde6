# Hand-off views of the routed database of FLOW_VARIANT, into build/views

VIEWS_DIR  = $(SSU_ROOT)/build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_SPEF = $(SSU_ROOT)/build/signoff/views-parasitics
VIEWS_IR   = $(SSU_ROOT)/build/signoff/views-ir
KIT_NLDM   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_RUN   = cd $(SSU_ROOT) && VIEW_DB=$(FLOW_RESULTS)/6_final.odb
OPENROAD   = openroad -exit -no_init -no_splash -threads 2

VIEWS = ssu.gds ssu.lef ssu.v ssu_ss.lib ssu_ss_early.lib ssu_ff.lib ssu_ff_early.lib \
	ssu_ss.spef ssu_ff.spef ssu_func.sdc ssu_shift.sdc ssu_ir.png ssu_ir_run.txt

upper = $(subst ss,SS,$(subst ff,FF,$(1)))

.PHONY: views FORCE
views: $(addprefix $(VIEWS_DIR)/,$(VIEWS))

# Variant and database that the views come from. The file changes only when
# they do, so a switch of FLOW_VARIANT rebuilds every view.
$(VIEWS_WORK)/source.txt: FORCE
	mkdir -p $(@D)
	test -s $(FLOW_RESULTS)/6_final.odb
	echo "$(FLOW_VARIANT) $$(sha256sum < $(FLOW_RESULTS)/6_final.odb | cut -c1-16)" > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Sign-off's extraction. ASAP7 has one rule set, so SS and FF hold the same values.
$(VIEWS_SPEF)/parasitics/SS.spef $(VIEWS_SPEF)/parasitics/FF.spef &: $(VIEWS_WORK)/source.txt \
		$(VIEWS_DIR)/fakeram7_64x256.lib
	cd $(SSU_ROOT) && signoff run signoff/ssu.toml --only parasitics -D variant=$(FLOW_VARIANT) --out $(VIEWS_SPEF)
	test -s $(VIEWS_SPEF)/parasitics/SS.spef && test -s $(VIEWS_SPEF)/parasitics/FF.spef

# The layout as routed, with its filler and decap cells. The kit has no metal fill.
$(VIEWS_DIR)/ssu.gds: $(VIEWS_WORK)/source.txt
	cp $(FLOW_RESULTS)/6_final.gds $@

$(VIEWS_DIR)/ssu.lef: $(VIEWS_WORK)/source.txt scripts/write_views.tcl scripts/check_lef.tcl
	$(VIEW_RUN) VIEW=lef VIEW_OUT=$@.tmp $(OPENROAD) scripts/write_views.tcl > $(VIEWS_WORK)/lef.log
	$(VIEW_RUN) CHECK_LEF=$@.tmp $(OPENROAD) scripts/check_lef.tcl > $(VIEWS_WORK)/check_lef.log; \
	  status=$$?; grep '^LEF' $(VIEWS_WORK)/check_lef.log; exit $$status
	mv $@.tmp $@

$(VIEWS_DIR)/ssu.v: $(VIEWS_WORK)/source.txt scripts/write_views.tcl
	$(VIEW_RUN) VIEW=netlist VIEW_OUT=$@.tmp $(OPENROAD) scripts/write_views.tcl > $(VIEWS_WORK)/netlist.log
	! grep -qE '^ *(FILLER|DECAP|TAPCELL)' $@.tmp
	mv $@.tmp $@

# With scan_en held at 0 the kit's clock gates pass no rising edge: the
# condition on the falling arc of GCLK disables its default arc. The copy
# drops that condition, as sign-off's timer does.
VIEWS_SEQ = $(foreach corner,SS FF,$(foreach vt,RVT LVT SLVT,$(VIEWS_WORK)/kit/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(VIEWS_WORK)/kit/%.lib: $(KIT_NLDM)/%.lib
	mkdir -p $(@D)
	awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /combinational_fall;/ { dropped++; previous = $$0; next } \
	  { previous = $$0; print } END { if (!dropped) exit 1 }' $< > $@.tmp
	mv $@.tmp $@

# The kit's libraries as sign-off reads them, with the dates pinned: the
# kit ships a second SIMPLE_RVT_FF of a later date that sign-off leaves out
KIT_LIBS = AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120
kit_lib = $(KIT_NLDM)/asap7sc7p5t_$(word 1,$(subst _, ,$(1)))_$(2)_$(3)_nldm_$(word 2,$(subst _, ,$(1))).lib.gz
view_libs = $(foreach vt,RVT LVT SLVT,$(foreach kind,$(KIT_LIBS),$(call kit_lib,$(kind),$(vt),$(1))) \
	$(VIEWS_WORK)/kit/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(VIEWS_DIR)/fakeram7_64x256.lib

flow-eco: $(VIEWS_SEQ)

# Each corner in a session of its own
$(VIEWS_DIR)/ssu_%.lib $(VIEWS_DIR)/ssu_%_early.lib &: $(VIEWS_SPEF)/parasitics/SS.spef scripts/write_views.tcl \
		constraints/ssu_func.sdc constraints/ssu_common.sdc $(VIEWS_SEQ) $(VIEWS_DIR)/fakeram7_64x256.lib
	$(VIEW_RUN) VIEW=lib VIEW_CORNER=$(call upper,$*) VIEW_LIBS="$(call view_libs,$(call upper,$*))" \
	  VIEW_SPEF=$(VIEWS_SPEF)/parasitics/$(call upper,$*).spef VIEW_WORK=$(VIEWS_WORK)/$* \
	  VIEW_OUT=$(VIEWS_DIR)/ssu_$*.lib VIEW_OUT_EARLY=$(VIEWS_DIR)/ssu_$*_early.lib \
	  $(OPENROAD) scripts/write_views.tcl > $(VIEWS_WORK)/lib_$*.log
	rm -f $(VIEWS_WORK)/$*/*.sdf

$(VIEWS_DIR)/ssu_%.spef: $(VIEWS_SPEF)/parasitics/SS.spef
	{ echo "// ssu parasitics at $(call upper,$*): sign-off's extraction of the routed database, copied by make views ($$(cat $(VIEWS_WORK)/source.txt))"; \
	  cat $(VIEWS_SPEF)/parasitics/$(call upper,$*).spef; } > $@.tmp
	mv $@.tmp $@

# Written at SS: the reference pins are the registers nearest the mean arrival there
$(VIEWS_DIR)/ssu_%.sdc: $(VIEWS_SPEF)/parasitics/SS.spef scripts/write_views.tcl constraints/ssu_%.sdc \
		constraints/ssu_common.sdc $(VIEWS_SEQ) $(VIEWS_DIR)/fakeram7_64x256.lib
	$(VIEW_RUN) VIEW=sdc VIEW_MODE=$* VIEW_CORNER=SS VIEW_LIBS="$(call view_libs,SS)" \
	  VIEW_SPEF=$(VIEWS_SPEF)/parasitics/SS.spef VIEW_OUT=$@ $(OPENROAD) scripts/write_views.tcl > $(VIEWS_WORK)/sdc_$*.log

# Static drop at the peak workload: sign-off's power and ir checks, its drop
# map drawn with the bump pads (ir_picture.py writes the legend beside it),
# and the power that it assumed
$(VIEWS_IR)/report.json: $(VIEWS_WORK)/source.txt $(VIEWS_DIR)/fakeram7_64x256.lib
	cd $(SSU_ROOT) && signoff run signoff/ssu.toml -j 2 --only power,ir -D variant=$(FLOW_VARIANT) --out $(VIEWS_IR) \
	  > $(VIEWS_WORK)/ir.log 2>&1 || { tail -5 $(VIEWS_WORK)/ir.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/ssu_ir.png: $(VIEWS_IR)/report.json
	cd $(SSU_ROOT) && python3 scripts/ir_picture.py $(VIEWS_IR)/ir signoff/ssu.toml $@

$(VIEWS_DIR)/ssu_ir_run.txt: $(VIEWS_IR)/report.json
	{ echo "ssu static drop at the peak workload (ssu_ir.png), from sign-off run build/signoff/views-ir on $$(cat $(VIEWS_WORK)/source.txt)"; \
	  jq -r '"power \(.figures.power_mw * 100 | round / 100) mW, macros \(.figures.macro_power_mw) mW of it, workload \(.figures.workload_ns) ns"' $(VIEWS_IR)/report.json; \
	  jq -r '.checks.power.items[] | select(.name == "total") | "power check: \(.text)"' $(VIEWS_IR)/report.json; \
	  jq -r '.checks.ir.items[] | "ir \(.name) \(.status): \(.text)"' $(VIEWS_IR)/report.json; \
	  jq -r '.checks.ir.notes[]? | "ir note: \(.)"' $(VIEWS_IR)/report.json; } > $(VIEWS_DIR)/ssu_ir_run.txt.tmp
	grep -q '^ir drop/VDD pass' $(VIEWS_DIR)/ssu_ir_run.txt.tmp && grep -q '^ir drop/VSS pass' $(VIEWS_DIR)/ssu_ir_run.txt.tmp \
	  && ! grep -q null $(VIEWS_DIR)/ssu_ir_run.txt.tmp
	mv $(VIEWS_DIR)/ssu_ir_run.txt.tmp $(VIEWS_DIR)/ssu_ir_run.txt

# The views tried as the level above would use them, against sign-off's
# port timing on the same database
VIEWS_TIMING = $(SSU_ROOT)/build/signoff/views-timing
TRY_VIEWS = $(addprefix $(VIEWS_DIR)/,ssu.lef ssu_ss.lib ssu_ss_early.lib ssu_ff.lib ssu_ff_early.lib ssu_func.sdc)
.PHONY: try-views views-faults

# Sign-off's verdict does not matter here, only its figures, which the
# comparison refuses when they are missing or incomplete
$(VIEWS_TIMING)/report.json: $(VIEWS_WORK)/source.txt $(VIEWS_DIR)/fakeram7_64x256.lib
	cd $(SSU_ROOT) && signoff run signoff/ssu.toml -j 2 --only timing -D variant=$(FLOW_VARIANT) --out $(VIEWS_TIMING) \
	  > $(VIEWS_WORK)/timing.log 2>&1 || tail -3 $(VIEWS_WORK)/timing.log
	test -s $@

try-views: $(TRY_VIEWS) $(VIEWS_TIMING)/report.json
	cd $(SSU_ROOT) && python3 scripts/try_views.py $(VIEWS_DIR) $(VIEWS_TIMING) $(VIEWS_DIR)/try

# The LEF check and the trial must each fail on a bad view (about 4 minutes)
views-faults: $(TRY_VIEWS) $(VIEWS_TIMING)/report.json
	cd $(SSU_ROOT) && VIEW_LIBS_SS="$(call view_libs,SS)" \
	  tests/cases/views_fault/run.sh $(FLOW_RESULTS)/6_final.odb $(VIEWS_DIR) $(VIEWS_TIMING) $(VIEWS_DIR)/faults
