SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export FLOW_BUILD RTL_FILES PLATFORM_DIR FLOW_HOME

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
B := $(FLOW_BUILD)
.PRECIOUS: $(B)/timing_%.key

SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
KIT_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(B)/kit/$(SRAM)_slow_1p08V_125C.lib
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef
SDC := constraints/func.sdc constraints/mbist.sdc constraints/scan_shift.sdc constraints/dornie_tmx.sdc /opt/signoff/sdc.tcl
OPENROAD_SCRIPTS := flow/kit.tcl $(PLATFORM_DIR)/setRC.tcl

.PHONY: synth scan floorplan macros pins pdn place congestion flow-ci check-floorplan clean-flow FORCE

synth: $(B)/1_synth.v
scan: $(B)/2_scan.odb
floorplan: $(B)/3_floorplan.odb
macros: $(B)/4_macros.odb
pins: $(B)/5_pins.odb
pdn: $(B)/6_pdn.odb
place: $(B)/7_place.odb $(B)/reports/timing_func.txt $(B)/reports/timing_mbist.txt
flow-ci: $(B)/7_1_global.odb
congestion: $(B)/reports/congestion.txt

# STAGE KEYS
# A stage's key is a hash of the content of everything it reads and of the tools' versions. The key file is
# rewritten only when that hash changes, so a stage reruns only when one of its inputs really changed.
TOOLS = { $(YOSYS) -V; openroad -version; } 2>/dev/null
define key
	@mkdir -p $(@D) $(B)/logs $(B)/reports
	@{ $(TOOLS); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage with its log and its run time.
define run
	@echo "$(2)"
	@start=$$(date +%s); \
	$(1) > $(B)/logs/$(2).log 2>&1 || { tail -n 30 $(B)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(B)/logs/$(2).time
endef

# SRAM VIEW
# The SRAM's Liberty states its output load limit as 6.4e-14 against a picofarad unit, which no wire meets and
# which stops the resizer, so the flow reads a run-time copy that states the 64 fF of its delay tables.
$(B)/kit/$(SRAM)_slow_1p08V_125C.lib: $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# SYNTHESIS
$(B)/synth.key: $(B)/kit/$(SRAM)_slow_1p08V_125C.lib FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(call key,flow/synth.tcl $(FLOW_HOME)/scripts/abc_speed.script $(RTL_FILES) $(KIT_LIBS))

$(B)/1_synth.v: $(B)/synth.key
	$(call run,$(YOSYS) -c flow/synth.tcl,1_synth)

# SCAN REPLACEMENT
$(B)/scan.key: $(B)/1_synth.v FORCE
	$(call key,$< flow/scan.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS) $(KIT_LEFS))

$(B)/2_scan.odb: $(B)/scan.key
	$(call run,$(OPENROAD) flow/scan.tcl,2_scan)

# FLOORPLAN
$(B)/floorplan.key: $(B)/2_scan.odb FORCE
	$(call key,$< flow/floorplan.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS) $(SDC))

$(B)/3_floorplan.odb: $(B)/floorplan.key
	$(call run,$(OPENROAD) flow/floorplan.tcl,3_floorplan)

# MACRO PLACEMENT
$(B)/macros.key: $(B)/3_floorplan.odb FORCE
	$(call key,$< flow/macros.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS))

$(B)/4_macros.odb: $(B)/macros.key
	$(call run,$(OPENROAD) flow/macros.tcl,4_macros)

# PIN PLACEMENT
$(B)/pins.key: $(B)/4_macros.odb FORCE
	$(call key,$< flow/pins.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS))

$(B)/5_pins.odb: $(B)/pins.key
	$(call run,$(OPENROAD) flow/pins.tcl,5_pins)

# POWER GRID
$(B)/pdn.key: $(B)/5_pins.odb FORCE
	$(call key,$< flow/pdn.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS))

$(B)/6_pdn.odb: $(B)/pdn.key
	$(call run,$(OPENROAD) flow/pdn.tcl,6_pdn)

# GLOBAL PLACEMENT
$(B)/global.key: $(B)/6_pdn.odb FORCE
	$(call key,$< flow/place_global.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS) $(SDC))

$(B)/7_1_global.odb: $(B)/global.key
	$(call run,$(OPENROAD) flow/place_global.tcl,7_1_global)

# REPAIR AND DETAILED PLACEMENT
$(B)/place.key: $(B)/7_1_global.odb FORCE
	$(call key,$< flow/place.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS) $(SDC))

$(B)/7_place.odb: $(B)/place.key
	$(call run,$(OPENROAD) flow/place.tcl,7_place)

$(B)/timing_%.key: $(B)/7_place.odb FORCE
	$(call key,$< flow/report_timing.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS) $(SDC))

$(B)/reports/timing_%.txt: $(B)/timing_%.key
	$(call run,env MODE=$* $(OPENROAD) flow/report_timing.tcl,timing_$*)

$(B)/congestion.key: $(B)/7_place.odb FORCE
	$(call key,$< flow/report_congestion.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS))

$(B)/reports/congestion.txt: $(B)/congestion.key
	$(call run,$(OPENROAD) flow/report_congestion.tcl,congestion)
	grep -A12 'Final congestion report' $(B)/logs/congestion.log > $@

# FLOORPLAN AND SCAN TARGETS
PLACED ?= $(B)/7_1_global.odb
check-floorplan:
	FLOORPLAN=$(B)/3_floorplan.odb PLACED=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(B)

# BENCH AT EVERY STAGE_DEPTH
.PHONY: bench-depths
bench-depths:
	python3 scripts/bench_depths.py

# CONTINUOUS INTEGRATION
# The function checks with mutants, the flow through global placement, the early sign-off of the placed
# database and the floorplan targets. Each step stops the run on a failure.
SIGNOFF_CONFIG := signoff/dornie_tmx.toml

.PHONY: ci model-check function-check early-check
ci: model-check function-check flow-ci early-check check-floorplan

model-check:
	python3 -m unittest model/test_tmx_model.py
	python3 model/make_cases.py --check

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

early-check: $(B)/7_1_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/7_1_global.odb --out build/signoff/early

# LAYOUT PICTURE
# runs/layout_placed.png is made by this target from the placed database and committed.
.PHONY: picture
picture: $(B)/7_place.odb
	DB=$< OUT=$(B)/reports/layout.txt $(OPENROAD) scripts/layout_picture.tcl > $(B)/logs/picture.log 2>&1
	python3 scripts/layout_picture.py $(B)/reports/layout.txt runs/layout_placed.png 2.5
