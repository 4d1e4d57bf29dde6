# ORFS flow targets for ssu, included from the top Makefile

SSU_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
FLOW_WORK   ?= $(SSU_ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES   ?= $(or $(CORES),8)

# The flow runs serially even under make -j: its stage rules are not safe in parallel.
# The platform sets DONT_USE_CELLS with '=', so only the command line can extend it.
# DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = cd $(SSU_ROOT) && $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SSU_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/ssu/$(FLOW_VARIANT)

.PHONY: flow-synth flow-floorplan flow-global-place flow-ci flow-final early check-floorplan
.PHONY: check-floorplan-faults flow-faults flow-clean

flow-synth:
	$(ORFS) synth

flow-floorplan:
	$(ORFS) floorplan

flow-global-place:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

# Synthesis to detailed placement. The hooks stop it before global placement
# on an SDC warning, an unconstrained endpoint, an illegal macro or an open supply.
flow-ci:
	$(ORFS) place

# Synthesis to routed GDS, with the final netlist and SPEF
flow-final:
	$(ORFS) finish

# Timing ECO on the routed database of ECO_FROM, as the flow variant
# ECO_VARIANT: a pass for each entry CORNER:MODE of ECO_PASSES, with that
# corner and mode alone loaded as sign-off loads them (WC:func for slew,
# useful skew and setup, BC:func and BC:shift for hold), each with its own
# extraction, repair and legalization. The shift pass repairs the scan links
# into the registers whose clock the useful skew delayed. With ECO_ROUTE=keep
# only the ECO's own nets are routed again, on guides from a global route of
# the whole design in a session of its own, and every other wire stays. With
# ECO_ROUTE=full every signal wire is removed and the whole design is
# global-routed again (run r24, which lost the ECO's repair that way). The
# flow's own detailed route, fill, final report and GDS run on the result.
ECO_FROM    ?= base
ECO_PASSES  ?= WC:func BC:func BC:shift
ECO_SETUP_MARGIN ?= 20
ECO_SKEW_MARGIN  ?= 40
ECO_SKEW_STEP    ?= 25
ECO_SKEW_BUFFER  ?= BUFx4_ASAP7_75t_L
ECO_VARIANT ?= eco
ECO_ROUTE   ?= keep
ECO_ROUTE_TRIES ?= 4
ECO_SOURCE   = $(FLOW_WORK)/results/asap7/ssu/$(ECO_FROM)
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/ssu/$(ECO_VARIANT)
ECO_LOGS     = $(FLOW_WORK)/logs/asap7/ssu/$(ECO_VARIANT)
# The ECO reads each SDC as sign-off does (scan_en held at 0 in func), and
# with the kit's clock-gate condition that then disables the gated clocks'
# arc. Its fast-corner session of run r16 read 1,465 hold misses where
# sign-off read 23, so it takes sign-off's libraries as the views do
# (flow/views.mk).
eco_libs = $(foreach vt,LVT SLVT,$(foreach kind,$(KIT_LIBS),$(call kit_lib,$(kind),$(vt),$(1))) \
	$(VIEWS_WORK)/kit/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(KIT_NLDM)/fakeram7_64x256.lib
.PHONY: flow-eco
flow-eco: power-views
	$(MAKE) --no-print-directory $(VIEWS_SEQ)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(FLOW_WORK)/reports/asap7/ssu/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cd $(ECO_SOURCE) && cp 1_2_yosys.v 1_2_yosys.sdc 6_1_fill.odb $(ECO_RESULTS)/
	cp $(ECO_SOURCE)/5_route.sdc $(ECO_RESULTS)/5_1_grt.sdc
	set -e; for pass in $(ECO_PASSES); do \
	  corner=$${pass%%:*}; mode=$${pass##*:}; \
	  printf '%s\n' "# Written by make flow-eco: the $$mode SDC as sign-off reads it" \
	    "set ::SIGNOFF_MODE $$mode" 'set ::clock_tree_built 1' "source constraints/ssu_$$mode.sdc" > $(ECO_RESULTS)/6_1_fill.sdc; \
	  cd $(SSU_ROOT) && ECO_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_SPEF=$(ECO_RESULTS)/6_0_eco_$${corner}_$$mode.spef \
	    SSU_FLOW_DIR=$(SSU_ROOT)/flow RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/eco_extract.tcl > $(ECO_LOGS)/6_0_eco_extract_$${corner}_$$mode.log; \
	  $(MAKE) --no-print-directory orfs-run ECO_SPEF=$(ECO_RESULTS)/6_0_eco_$${corner}_$$mode.spef FLOW_VARIANT=$(ECO_VARIANT) \
	    CORNERS=$$corner ECO_MODE=$$mode RUN_SCRIPT=$(SSU_ROOT)/scripts/eco_timing.tcl \
	    'WC_LIB_FILES=$(call eco_libs,SS)' 'BC_LIB_FILES=$(call eco_libs,FF)' ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    ECO_SKEW_MARGIN=$(ECO_SKEW_MARGIN) ECO_SKEW_STEP=$(ECO_SKEW_STEP) ECO_SKEW_BUFFER=$(ECO_SKEW_BUFFER) \
	    SSU_FLOW_DIR=$(SSU_ROOT)/flow LOG_DIR=$(ECO_LOGS) RUN_LOG_NAME_STEM=6_0_eco_$${corner}_$$mode; \
	  grep -q "^ECO: pass done" $(ECO_LOGS)/6_0_eco_$${corner}_$$mode.log; \
	done
ifeq ($(ECO_ROUTE),full)
	printf '%s\n' '# Written by make flow-eco: the func SDC as sign-off reads it' \
	  'set ::SIGNOFF_MODE func' 'set ::clock_tree_built 1' 'source constraints/ssu_func.sdc' > $(ECO_RESULTS)/6_1_fill.sdc
	$(MAKE) --no-print-directory orfs-run FLOW_VARIANT=$(ECO_VARIANT) CORNERS=WC RUN_SCRIPT=$(SSU_ROOT)/scripts/eco_route.tcl \
	  'WC_LIB_FILES=$(call eco_libs,SS)' SSU_FLOW_DIR=$(SSU_ROOT)/flow LOG_DIR=$(ECO_LOGS) RUN_LOG_NAME_STEM=6_0_eco_route
	grep -q "^ECO: global route done" $(ECO_LOGS)/6_0_eco_route.log
	rm $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc
	$(MAKE) --no-print-directory orfs-do-5_2_route FLOW_VARIANT=$(ECO_VARIANT)
else
	# The detailed router can stop on a pin without an access point (DRT-1231)
	# of a net that the ECO did not touch, next to a new cell. That net loses
	# its wire too, and the route is tried again from the repaired database.
	mv $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_eco_repaired.odb
	: > $(ECO_RESULTS)/6_0_eco_retry_pins.txt
	set -e; for try in $$(seq $(ECO_ROUTE_TRIES)); do \
	  cp $(ECO_RESULTS)/6_0_eco_repaired.odb $(ECO_RESULTS)/6_1_fill.odb; \
	  printf '%s\n' '# Written by make flow-eco: the func SDC as sign-off reads it' \
	    'set ::SIGNOFF_MODE func' 'set ::clock_tree_built 1' 'source constraints/ssu_func.sdc' > $(ECO_RESULTS)/6_1_fill.sdc; \
	  $(MAKE) --no-print-directory orfs-run FLOW_VARIANT=$(ECO_VARIANT) CORNERS=WC RUN_SCRIPT=$(SSU_ROOT)/scripts/eco_guides.tcl \
	    'WC_LIB_FILES=$(call eco_libs,SS)' SSU_FLOW_DIR=$(SSU_ROOT)/flow LOG_DIR=$(ECO_LOGS) \
	    ECO_RETRY_PINS=$(ECO_RESULTS)/6_0_eco_retry_pins.txt ECO_GUIDES=$(ECO_RESULTS)/6_0_eco_guides.txt \
	    RUN_LOG_NAME_STEM=6_0_eco_guides_$$try; \
	  grep -q "^ECO: .* guides of .* nets written" $(ECO_LOGS)/6_0_eco_guides_$$try.log; \
	  $(MAKE) --no-print-directory orfs-run FLOW_VARIANT=$(ECO_VARIANT) CORNERS=WC RUN_SCRIPT=$(SSU_ROOT)/scripts/eco_route_keep.tcl \
	    'WC_LIB_FILES=$(call eco_libs,SS)' SSU_FLOW_DIR=$(SSU_ROOT)/flow LOG_DIR=$(ECO_LOGS) \
	    ECO_RETRY_PINS=$(ECO_RESULTS)/6_0_eco_retry_pins.txt ECO_GUIDES=$(ECO_RESULTS)/6_0_eco_guides.txt \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$try; \
	  grep -q "^ECO: global route done" $(ECO_LOGS)/6_0_eco_route_$$try.log; \
	  rm $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc; \
	  if $(MAKE) --no-print-directory orfs-do-5_2_route FLOW_VARIANT=$(ECO_VARIANT); then break; fi; \
	  cp $(ECO_LOGS)/5_2_route.log $(ECO_LOGS)/5_2_route_$$try.log; \
	  count=$$(wc -l < $(ECO_RESULTS)/6_0_eco_retry_pins.txt); \
	  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOGS)/5_2_route_$$try.log \
	    | sort -u - $(ECO_RESULTS)/6_0_eco_retry_pins.txt > $(ECO_RESULTS)/6_0_eco_retry_pins.new; \
	  mv $(ECO_RESULTS)/6_0_eco_retry_pins.new $(ECO_RESULTS)/6_0_eco_retry_pins.txt; \
	  test $$(wc -l < $(ECO_RESULTS)/6_0_eco_retry_pins.txt) -gt $$count; \
	  test $$try -lt $(ECO_ROUTE_TRIES); \
	done
endif
	$(MAKE) --no-print-directory orfs-do-5_3_fillcell orfs-do-5_route orfs-do-5_route.sdc \
	  orfs-do-6_1_fill orfs-do-6_1_fill.sdc orfs-do-6_final.sdc orfs-do-6_report orfs-do-gds FLOW_VARIANT=$(ECO_VARIANT)

early:
	cd $(SSU_ROOT) && signoff run signoff/ssu.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

check-floorplan:
	cd $(SSU_ROOT) && CHECK_RESULTS=$(FLOW_RESULTS) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# check_floorplan against single faults made from the flow's own results
check-floorplan-faults:
	cd $(SSU_ROOT) && tests/cases/floorplan_fault/run.sh $(FLOW_RESULTS) $(FLOW_WORK)/tests

# Each guarded fault must stop the flow
flow-faults:
	cd $(SSU_ROOT) && tests/cases/flow_faults/run.sh $(FLOW_RESULTS) $(FLOW_WORK)/tests

# Any single ORFS target, such as orfs-do-2_4_floorplan_pdn
orfs-%:
	$(ORFS) $*

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# Run record: layout picture and timing excerpt of a saved stage, into runs/RUN
RECORD_STAGE ?= 3_place
.PHONY: record
record:
	@test -n "$(RUN)" || { echo "record: give RUN=<name>"; exit 1; }
	mkdir -p $(SSU_ROOT)/runs/$(RUN) $(FLOW_WORK)/records/$(RUN)
	cd $(SSU_ROOT) && LAYOUT_DB=$(FLOW_RESULTS)/$(RECORD_STAGE).odb LAYOUT_DUMP=$(FLOW_WORK)/records/$(RUN)/layout.txt \
	  openroad -exit -no_init -no_splash scripts/dump_layout.tcl
	cd $(SSU_ROOT) && python3 scripts/layout_picture.py $(FLOW_WORK)/records/$(RUN)/layout.txt runs/$(RUN)/layout.png 900
	$(ORFS) run RUN_SCRIPT=$(SSU_ROOT)/scripts/report_stage.tcl REPORT_DB=$(RECORD_STAGE).odb REPORT_SDC=$(RECORD_STAGE).sdc \
	  REPORT_OUT=$(SSU_ROOT)/runs/$(RUN)/timing.txt LOG_DIR=$(FLOW_WORK)/records/$(RUN) RUN_LOG_NAME_STEM=report > /dev/null
	cp $(FLOW_WORK)/reports/asap7/ssu/$(FLOW_VARIANT)/3_place_figures.rpt $(SSU_ROOT)/runs/$(RUN)/figures.txt

# The allocation loop on the layout: cells of the worst LOOP_PATHS setup
# paths at SS, the loop's registers by unit and the pass-through registers.
# LOOP_SPEF is the SS parasitics of a routed stage, empty for the estimate.
LOOP_PATHS ?= 50
LOOP_SPEF  ?=
.PHONY: loop-picture
loop-picture:
	@test -n "$(RUN)" || { echo "loop-picture: give RUN=<name>"; exit 1; }
	mkdir -p $(SSU_ROOT)/runs/$(RUN) $(FLOW_WORK)/records/$(RUN)
	cd $(SSU_ROOT) && LAYOUT_DB=$(FLOW_RESULTS)/$(RECORD_STAGE).odb LAYOUT_SPEF=$(LOOP_SPEF) \
	  LAYOUT_DUMP=$(FLOW_WORK)/records/$(RUN)/loop.txt LOOP_PATHS=$(LOOP_PATHS) LOOP_REPORT=runs/$(RUN)/loop_paths.tsv \
	  openroad -exit -no_init -no_splash -threads 2 scripts/dump_loop.tcl > $(FLOW_WORK)/records/$(RUN)/loop.log
	cd $(SSU_ROOT) && python3 scripts/layout_picture.py $(FLOW_WORK)/records/$(RUN)/loop.txt runs/$(RUN)/loop.png 1000
