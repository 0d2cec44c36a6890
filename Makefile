SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export FLOW_BUILD RTL_FILES PLATFORM_DIR FLOW_HOME

# THREADS
# Every OpenROAD stage runs on 12 threads, whatever the caller's environment says, since the detailed
# router's result depends on the thread count and a rebuild must give the same database.
override THREADS := 12
export THREADS

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
B := $(FLOW_BUILD)
.PRECIOUS: $(B)/timing_%.key

SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
KIT_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(B)/kit/$(SRAM)_slow_1p08V_125C.lib
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef
SDC := constraints/func.sdc constraints/mbist.sdc constraints/scan_shift.sdc constraints/dornie_tmx.sdc \
  constraints/scan_ports.sdc /opt/signoff/sdc.tcl
OPENROAD_SCRIPTS := flow/kit.tcl flow/rc.tcl $(PLATFORM_DIR)/setRC.tcl

.PHONY: synth scan floorplan macros pins pdn stitch place congestion flow-ci check-floorplan clean-flow FORCE

synth: $(B)/1_synth.v
scan: $(B)/2_scan.odb
floorplan: $(B)/3_floorplan.odb
macros: $(B)/4_macros.odb
pins: $(B)/5_pins.odb
pdn: $(B)/6_pdn.odb
place: $(B)/7_place.odb $(B)/reports/timing_func.txt $(B)/reports/timing_mbist.txt
stitch: $(B)/7_2_stitch.odb
flow-ci: $(B)/7_2_stitch.odb
congestion: $(B)/reports/congestion.txt

# STAGE KEYS
# A stage's key is a hash of the content of everything it reads, of its settings and of the tools' versions.
# The settings are every environment variable that a script among its files reads, with its value, and
# what the stage's command line gives the script (the second argument of key: NAME=VALUE settings and
# arguments), listed by flow/stage_env.py. The key file is rewritten only when that hash changes, so a
# stage reruns when one of its inputs or settings really changed.
TOOLS = { $(YOSYS) -V; openroad -version; } 2>/dev/null
define key
	@mkdir -p $(@D) $(B)/logs $(B)/reports
	@{ $(TOOLS); echo "threads $(THREADS)"; python3 flow/stage_env.py $(1) -- $(2) | tee $@.settings; \
	  sha256sum $(1) flow/stage_env.py; } | sha256sum > $@.new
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

# The fast view states the same limit in the same way.
$(B)/kit/$(SRAM)_fast_1p32V_m55C.lib: $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# SYNTHESIS
$(B)/synth.key: $(B)/kit/$(SRAM)_slow_1p08V_125C.lib FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(call key,flow/synth.tcl $(FLOW_HOME)/scripts/abc_area.script $(RTL_FILES) $(KIT_LIBS))

$(B)/1_synth.v: $(B)/synth.key
	$(call run,$(YOSYS) -c flow/synth.tcl,1_synth)

# SCAN REPLACEMENT
$(B)/scan.key: $(B)/1_synth.v FORCE
	$(call key,$< flow/scan.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS) $(KIT_LEFS))

$(B)/2_scan.odb: $(B)/scan.key
	$(call run,$(OPENROAD) flow/scan.tcl,2_scan)

# FLOORPLAN
$(B)/floorplan.key: $(B)/2_scan.odb FORCE
	$(call key,$< flow/floorplan.tcl flow/sizes.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS) $(SDC))

$(B)/3_floorplan.odb: $(B)/floorplan.key
	$(call run,$(OPENROAD) flow/floorplan.tcl,3_floorplan)

# MACRO PLACEMENT
$(B)/macros.key: $(B)/3_floorplan.odb FORCE
	$(call key,$< flow/macros.tcl flow/sizes.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS))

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
	$(call key,$< flow/place_global.tcl flow/column.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS) $(SDC))

$(B)/7_1_global.odb: $(B)/global.key
	$(call run,$(OPENROAD) flow/place_global.tcl,7_1_global)

# SCAN CHAINS
$(B)/stitch.key: $(B)/7_1_global.odb FORCE
	$(call key,$< flow/scan_stitch.tcl flow/column.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS) $(SDC))

$(B)/7_2_stitch.odb: $(B)/stitch.key
	$(call run,$(OPENROAD) flow/scan_stitch.tcl,7_2_stitch)

# REPAIR AND DETAILED PLACEMENT
$(B)/place.key: $(B)/7_2_stitch.odb FORCE
	$(call key,$< flow/place.tcl flow/column.tcl flow/fanout_tree.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS) $(SDC))

$(B)/7_place.odb: $(B)/place.key
	$(call run,$(OPENROAD) flow/place.tcl,7_place)

$(B)/timing_%.key: $(B)/7_place.odb FORCE
	$(call key,$< flow/report_timing.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS) $(SDC),MODE=$*)

$(B)/reports/timing_%.txt: $(B)/timing_%.key
	$(call run,env MODE=$* $(OPENROAD) flow/report_timing.tcl,timing_$*)

$(B)/congestion.key: $(B)/7_place.odb FORCE
	$(call key,$< flow/report_congestion.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS))

$(B)/reports/congestion.txt: $(B)/congestion.key
	$(call run,$(OPENROAD) flow/report_congestion.tcl,congestion)
	grep -A12 'Final congestion report' $(B)/logs/congestion.log > $@

# CLOCK TREE AND ROUTING
# These stages repair and report at the slow and the fast corner.
.PHONY: cts route-global route eco final gds
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(B)/kit/$(SRAM)_fast_1p32V_m55C.lib
CORNER_SCRIPTS := $(OPENROAD_SCRIPTS) flow/corners.tcl $(KIT_LIBS) $(FAST_LIBS) $(SDC)

cts: $(B)/8_cts.odb
route-global: $(B)/9_1_groute.odb
route: $(B)/9_route.odb
final: $(B)/10_final.odb
gds: $(B)/10_final.gds

# CLOCK_TRUNK=1 (the default) lays the trunk of clk from the floorplan (flow/clock_trunk.tcl) and lets the
# tree builder lay only the leaf trees below its taps and the clock gates. On R11's placement, routed to
# the end with the ECO stage (trial T27, runs/), it gave insertion 3.10 ns against 3.41, port skew 0.286 ns
# against 0.452 and setup -0.144 ns against -0.389 at sign-off, so it is the default from run R13 on;
# CLOCK_TRUNK=0 builds the tree builder's H-tree over the whole die as R10 and R11 did.
# CLOCK_GATE_CLONE_MIN gives a clock gate a clone in each further tap group that holds at least that many
# of its registers.
# REBUFFER_CHAIN_MIN above 0 takes chains of that many rebuffer cells out after the tree stage's setup
# repairs (trials T26 and T27, with the trunk); 0 leaves them.
CLOCK_TRUNK ?= 1
CLOCK_GATE_CLONE_MIN ?= 1000000
REBUFFER_CHAIN_MIN ?= 5
export CLOCK_TRUNK CLOCK_GATE_CLONE_MIN REBUFFER_CHAIN_MIN

$(B)/cts.key: $(B)/7_place.odb $(B)/kit/$(SRAM)_fast_1p32V_m55C.lib FORCE
	$(call key,$< flow/cts.tcl flow/clock_trunk.tcl flow/column.tcl flow/column_clock.tcl flow/clock_balance.tcl $(CORNER_SCRIPTS))

$(B)/8_cts.odb: $(B)/cts.key
	$(call run,$(OPENROAD) flow/cts.tcl,8_cts)

$(B)/groute.key: $(B)/8_cts.odb FORCE
	$(call key,$< flow/route_global.tcl flow/column.tcl $(CORNER_SCRIPTS))

$(B)/9_1_groute.odb: $(B)/groute.key
	$(call run,$(OPENROAD) flow/route_global.tcl,9_1_groute)

$(B)/route.key: $(B)/9_1_groute.odb FORCE
	$(call key,$< flow/route.tcl $(CORNER_SCRIPTS))

$(B)/9_route.odb: $(B)/route.key
	$(call run,$(OPENROAD) flow/route.tcl,9_route)

# ECO ON THE ROUTED BLOCK
# The last slew, capacitance, setup and hold misses are repaired on extracted parasitics, and only the
# changed nets are routed again. ECO_STAGE=0 passes the routed database on unchanged, as release 1.0 did.
# The incremental route used to detour the changed nets round the calendars (R4, and trials T3 to T6 on
# R7's routed database: setup -11 to -14 ns after the reroute, against -1.43 before). The stage now routes
# each changed net on the guides of the nets it came from as well, and takes out the fanout buffers of its
# own repair_design. On R10's routed database (T10, make signoff resumed at this stage, 12 threads) the
# sign-off then read setup -0.630 ns against -1.427, hold met at every corner, 8 design-rule misses
# against 18, and passed DRC, LVS, antennas and routing.
# Since trials T28 and T29 the stage also moves clock gates whose registers launch setup misses up their own
# clock path (flow/useful_skew.tcl, ECO_USEFUL_SKEW=0 leaves the tree alone), and takes weak drivers on
# near-failing paths from the extraction before its repair as well (ECO_ISOLATE_EXTRACTED=0 for the estimate
# alone).
# The stage runs a second round on the extraction of the first (flow/eco_extracted.tcl): sizing for setup,
# and a buffer beside the far registers of a clock leaf whose wire rounds their clock edge. On R13 round 1
# left setup -0.122 ns on 6 endpoints and 172.5 ps of clock-pin slew at typical on port 1's deskewed leaf.
ECO_STAGE ?= 1
.PHONY: eco
eco: $(B)/9_3_eco.odb

$(B)/eco.key: $(B)/9_route.odb FORCE
	$(call key,$< flow/eco.tcl flow/eco_repair.tcl flow/useful_skew.tcl flow/clock_balance.tcl flow/column.tcl $(CORNER_SCRIPTS) $(PLATFORM_DIR)/rcx_patterns.rules,ECO_STAGE=$(ECO_STAGE) ECO_ROUND=1)

$(B)/9_2_eco.odb: $(B)/eco.key
	$(if $(filter 1,$(ECO_STAGE)),$(call run,env ECO_ROUND=1 $(OPENROAD) flow/eco.tcl,9_2_eco),cp $(B)/9_route.odb $@)

$(B)/eco_extracted.key: $(B)/9_2_eco.odb FORCE
	$(call key,$< flow/eco.tcl flow/eco_extracted.tcl flow/column.tcl $(CORNER_SCRIPTS) $(PLATFORM_DIR)/rcx_patterns.rules,ECO_STAGE=$(ECO_STAGE) ECO_ROUND=2)

$(B)/9_3_eco.odb: $(B)/eco_extracted.key
	$(if $(filter 1,$(ECO_STAGE)),$(call run,env ECO_ROUND=2 $(OPENROAD) flow/eco.tcl,9_3_eco),cp $(B)/9_2_eco.odb $@)

$(B)/final.key: $(B)/9_3_eco.odb FORCE
	$(call key,$< flow/finish.tcl $(CORNER_SCRIPTS) $(PLATFORM_DIR)/rcx_patterns.rules)

$(B)/10_final.odb: $(B)/final.key
	$(call run,$(OPENROAD) flow/finish.tcl,10_final)

$(B)/10_final.def $(B)/10_final.v: $(B)/10_final.odb

# The GDS is streamed from the DEF with the kit's cell and SRAM layouts.
PYTHON_EXE ?= python3
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM).gds

$(B)/gds.key: $(B)/10_final.def FORCE
	$(call key,$< flow/stream_gds.py $(KIT_LEFS) $(KIT_GDS) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map,python=$(PYTHON_EXE))

$(B)/10_stream.gds: $(B)/gds.key
	$(call run,$(PYTHON_EXE) flow/stream_gds.py $(B)/10_final.def $@ $(KIT_LEFS) $(KIT_GDS),10_gds)

# Metal and Activ fill for the kit's density rules goes into the GDS alone.
FILL_THREADS := 4
$(B)/fill.key: $(B)/10_stream.gds FORCE
	$(call key,$< flow/fill_gds.py,python=$(PYTHON_EXE) threads=$(FILL_THREADS))

$(B)/10_final.gds: $(B)/fill.key
	$(call run,$(PYTHON_EXE) flow/fill_gds.py $(B)/10_stream.gds $@ $(FILL_THREADS),10_fill)

# FLOORPLAN AND SCAN TARGETS
PLACED ?= $(B)/7_2_stitch.odb
check-floorplan:
	FLOORPLAN=$(B)/3_floorplan.odb PLACED=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

# SCAN SHIFT SIMULATION
NETLIST ?= $(B)/10_final.v
.PHONY: scan-sim
scan-sim:
	python3 scripts/scan_shift_sim/scan_shift_sim.py $(NETLIST) --work $(B)/scan_sim

clean-flow:
	rm -rf $(B)

# BENCH AT EVERY STAGE_DEPTH
.PHONY: bench-depths
bench-depths:
	python3 scripts/bench_depths.py

# FOUR-STATE RESET AND MEMORY BIST SIMULATIONS
# Icarus runs with the kit's cell and SRAM models. NETLIST is the final netlist, as for the scan shift
# simulation, so both targets fail until it exists; give NETLIST=$(B)/1_synth.v to run them on the
# synthesized one.
.PHONY: reset-sim bist-sim
reset-sim:
	python3 scripts/reset_x_sim.py --out $(B)/reset_sim/rtl
	python3 scripts/reset_x_sim.py --netlist $(NETLIST) --out $(B)/reset_sim/netlist

bist-sim:
	python3 scripts/bist_sim.py --netlist $(NETLIST) --out $(B)/bist_sim

# SUPPLY CURRENT DENSITY
# The sign-off's drop check writes each supply segment's current and judges none of them. EM_RUN is the
# folder of a sign-off run that included that check, and the layout that it names is read again. EM_DB
# gives that layout where the path in the run's report does not lead to it; it must be the same file.
EM_RUN ?= build/signoff/dornie_tmx
EM_DB ?=
.PHONY: em-check ir-report
em-check:
	@mkdir -p $(B)/reports
	python3 scripts/em_check.py $(EM_RUN) $(if $(EM_DB),--database $(EM_DB)) --out $(B)/reports/em_report.txt

# The node of largest static drop on each rail, from the same run's voltage files.
ir-report:
	@mkdir -p $(B)/reports
	python3 scripts/ir_report.py $(EM_RUN) --out $(B)/reports/ir_report.txt

# CONTINUOUS INTEGRATION
# The function checks with coverage and mutants, the flow through global placement and scan stitching, the early
# sign-off of the stitched database and the floorplan and scan targets. Each step stops the run on a failure.
SIGNOFF_CONFIG := signoff/dornie_tmx.toml

.PHONY: ci model-check function-check early-check
ci: model-check function-check flow-ci early-check check-floorplan

model-check:
	python3 -m unittest model/test_tmx_model.py
	python3 model/make_cases.py --check

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early-check: $(B)/7_2_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/7_2_stitch.odb --out build/signoff/early

# LAYOUT PICTURE
# runs/layout_final.png is made by this target from the final database and committed.
.PHONY: picture
picture: $(B)/10_final.odb
	DB=$< OUT=$(B)/reports/layout.txt $(OPENROAD) scripts/layout_picture.tcl > $(B)/logs/picture.log 2>&1
	python3 scripts/layout_picture.py $(B)/reports/layout.txt runs/layout_final.png 2.5

# HAND-OFF VIEWS
# Each corner's parasitics and timing model come from a session of their own, since with several corners
# loaded the timing model mixes them. The constraints of each mode are written with the slow parasitics.
HANDOFF_DB ?= $(B)/10_final.odb
H := $(B)/handoff
MODES := func scan_shift mbist
export HANDOFF_DB
.PRECIOUS: $(B)/view_%.key $(B)/sdc_%.key

$(B)/kit/$(SRAM)_typ_1p20V_25C.lib: $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

CORNER_LIBS_slow := $(KIT_LIBS)
CORNER_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(B)/kit/$(SRAM)_typ_1p20V_25C.lib
CORNER_LIBS_fast := $(FAST_LIBS)

.PHONY: handoff
handoff: $(H)/dornie_tmx.lef $(H)/dornie_tmx.v $(H)/dornie_tmx.gds \
  $(foreach corner,slow typ fast,$(H)/dornie_tmx_$(corner).lib $(H)/dornie_tmx_$(corner).spef) \
  $(foreach mode,$(MODES),$(H)/dornie_tmx_$(mode).sdc)

# The abstract's pins are held to the committed pin order before the views count as written.
$(B)/handoff.key: $(HANDOFF_DB) FORCE
	$(call key,$< flow/handoff.tcl scripts/handoff_pin_check.py handoff/pin_order.txt $(OPENROAD_SCRIPTS) $(KIT_LIBS) $(KIT_LEFS))

$(H)/dornie_tmx.lef $(H)/dornie_tmx.v &: $(B)/handoff.key
	$(call run,$(OPENROAD) flow/handoff.tcl,handoff)
	python3 scripts/handoff_pin_check.py $(H)/dornie_tmx.lef handoff/pin_order.txt | tee $(B)/reports/handoff_pins.txt

HANDOFF_GDS ?= $(B)/10_final.gds
$(H)/dornie_tmx.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(B)/view_%.key: $(HANDOFF_DB) $(CORNER_LIBS_slow) $(CORNER_LIBS_typ) $(CORNER_LIBS_fast) FORCE
	$(call key,$(HANDOFF_DB) flow/handoff_corner.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(SDC) $(CORNER_LIBS_$*),CORNER=$* 'CORNER_LIBS=$(CORNER_LIBS_$*)')

$(H)/dornie_tmx_%.lib $(H)/dornie_tmx_%.spef: $(B)/view_%.key
	$(call run,env CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" $(OPENROAD) flow/handoff_corner.tcl,view_$*)

$(B)/sdc_%.key: $(HANDOFF_DB) $(H)/dornie_tmx_slow.spef FORCE
	$(call key,$(HANDOFF_DB) $(H)/dornie_tmx_slow.spef flow/handoff_sdc.tcl $(OPENROAD_SCRIPTS) $(KIT_LIBS) $(SDC),MODE=$*)

$(H)/dornie_tmx_%.sdc: $(B)/sdc_%.key
	$(call run,env MODE=$* $(OPENROAD) flow/handoff_sdc.tcl,sdc_$*)

# HAND-OFF CHECK
# The views are loaded as the chip will load them: the block's netlist with the kit, its slow parasitics and
# the functional constraints, and then a top that holds the block as a macro from its abstract and timing
# model alone. Each session ends its report with a result line, and a report without one fails the check.
HANDOFF_CHECK := $(B)/handoff_check
HANDOFF_VIEWS := $(H)/dornie_tmx.lef $(H)/dornie_tmx.v $(H)/dornie_tmx_slow.lib $(H)/dornie_tmx_slow.spef \
  $(H)/dornie_tmx_func.sdc
.PHONY: handoff-check
handoff-check: $(HANDOFF_VIEWS) $(KIT_LIBS)
	@mkdir -p $(HANDOFF_CHECK) $(B)/reports $(B)/logs
	rm -f $(HANDOFF_CHECK)/*.txt $(B)/reports/handoff_check.txt
	status=0; \
	python3 scripts/handoff_pin_check.py $(H)/dornie_tmx.lef handoff/pin_order.txt > $(HANDOFF_CHECK)/pins.txt 2>&1 || status=1; \
	OUT=$(HANDOFF_CHECK)/netlist.txt WORK=$(HANDOFF_CHECK) $(OPENROAD) flow/handoff_check_netlist.tcl > $(B)/logs/handoff_check_netlist.log 2>&1 || status=1; \
	OUT=$(HANDOFF_CHECK)/macro.txt WORK=$(HANDOFF_CHECK) $(OPENROAD) flow/handoff_check_macro.tcl > $(B)/logs/handoff_check_macro.log 2>&1 || status=1; \
	for part in pins netlist macro; do \
	  test -f $(HANDOFF_CHECK)/$$part.txt || echo "$$part: no report, see $(B)/logs/" > $(HANDOFF_CHECK)/$$part.txt; \
	  grep -Eq '^(PASS|result: pass)' $(HANDOFF_CHECK)/$$part.txt || status=1; \
	done; \
	cat $(HANDOFF_CHECK)/pins.txt $(HANDOFF_CHECK)/netlist.txt $(HANDOFF_CHECK)/macro.txt | tee $(B)/reports/handoff_check.txt; \
	exit $$status

# CLOCK ARRIVALS AT THE PORT REGISTERS
# The chip balances its own registers at the block's ports against these, at the slow and the fast corner.
.PRECIOUS: $(B)/port_clock_%.key
.PHONY: port-clock
port-clock: $(B)/reports/port_clock_slow.txt $(B)/reports/port_clock_fast.txt
	cat $^

$(B)/port_clock_%.key: $(HANDOFF_DB) $(H)/dornie_tmx_%.spef FORCE
	$(call key,$(HANDOFF_DB) $(H)/dornie_tmx_$*.spef scripts/handoff_port_clock.tcl $(SDC) $(CORNER_LIBS_$*),DB=$(HANDOFF_DB) CORNER=$* 'CORNER_LIBS=$(CORNER_LIBS_$*)' SPEF=$(H)/dornie_tmx_$*.spef OUT=$(B)/reports/port_clock_$*.txt)

$(B)/reports/port_clock_%.txt: $(B)/port_clock_%.key
	$(call run,env DB=$(HANDOFF_DB) CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" SPEF=$(H)/dornie_tmx_$*.spef OUT=$@ $(OPENROAD) scripts/handoff_port_clock.tcl,port_clock_$*)

# PIN ORDER
# handoff/pin_order.txt is generated by pin-order-update from the routed database and committed.
# pin-order-check fails when the committed copy differs from a fresh one.
PIN_ORDER_DB ?= $(B)/10_final.odb
.PHONY: pin-order pin-order-update pin-order-check
pin-order: $(H)/pin_order.txt

$(B)/pin_order.key: $(PIN_ORDER_DB) FORCE
	$(call key,$< scripts/pin_order.tcl,DB=$(PIN_ORDER_DB) OUT=$(H)/pin_order.txt)

$(H)/pin_order.txt: $(B)/pin_order.key
	@mkdir -p $(@D)
	$(call run,env DB=$(PIN_ORDER_DB) OUT=$@ $(OPENROAD) scripts/pin_order.tcl,pin_order)

pin-order-update: $(H)/pin_order.txt
	@mkdir -p handoff
	cp $< handoff/pin_order.txt

pin-order-check: $(H)/pin_order.txt
	diff -u handoff/pin_order.txt $<

# CLOCK TRUNKS, UTILIZATION AND CLOCK ARRIVALS
TRUNK_DB ?= $(B)/10_final.odb
.PHONY: check-trunk clock-report
check-trunk: $(TRUNK_DB)
	DB=$< $(OPENROAD) scripts/check_clock_trunk.tcl

# Skew and insertion delay are measured on the hand-off database with its extracted parasitics, one
# corner a session.
.PRECIOUS: $(B)/clock_%.key
clock-report: $(B)/reports/clock_slow.txt $(B)/reports/clock_fast.txt
	cat $^

$(B)/clock_%.key: $(HANDOFF_DB) $(H)/dornie_tmx_%.spef FORCE
	$(call key,$(HANDOFF_DB) $(H)/dornie_tmx_$*.spef scripts/clock_report.tcl flow/column.tcl flow/clock_balance.tcl $(SDC) $(CORNER_LIBS_$*),DB=$(HANDOFF_DB) CORNER=$* 'CORNER_LIBS=$(CORNER_LIBS_$*)' SPEF=$(H)/dornie_tmx_$*.spef OUT=$(B)/reports/clock_$*.txt)

$(B)/reports/clock_%.txt: $(B)/clock_%.key
	$(call run,env DB=$(HANDOFF_DB) CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" SPEF=$(H)/dornie_tmx_$*.spef OUT=$@ $(OPENROAD) scripts/clock_report.tcl,clock_$*)

# SIGN-OFF
# The whole sign-off of the final database in every mode and corner, then the project's own checks of
# what it does not measure. Every check runs even when one before it fails, and the target fails if any
# of them did.
SIGNOFF_RUN := build/signoff/dornie_tmx
SIGNOFF_JOBS ?= 8
# The sign-off writes its figures to runs/signoff.csv (--record), to be committed with the run's record.
# SIGNOFF_FLAGS= runs it without.
SIGNOFF_FLAGS ?= --record

# The pass must reach a verdict however dirty, so the route stages go on past overflow and router
# violations, which then stand in their reports and in the sign-off's routing checks. The routes' own
# reports say whether that setting came into play.
signoff: export ROUTE_WITH_OVERFLOW = 1
OWN_CHECKS := scan-sim reset-sim bist-sim em-check ir-report check-trunk clock-report port-clock pin-order-check check-floorplan handoff-check
.PHONY: signoff
signoff: $(B)/10_final.gds handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) EM_RUN=$(SIGNOFF_RUN) || status=1; \
	exit $$status

# RELEASE BARS
# The release bars on the database that make signoff built, in a folder of their own. It builds nothing.
# Run it after that sign-off: beside it, with a trial running too, the kernel's out-of-memory killer
# stopped the sign-off on this 47 GB machine (R9).
RELEASE_RUN := build/signoff/release
RELEASE_JOBS ?= 6
.PHONY: release-check
release-check:
	test -f $(B)/10_final.gds -a -f $(H)/dornie_tmx.lef
	signoff run $(SIGNOFF_CONFIG) -j $(RELEASE_JOBS) --out $(RELEASE_RUN) --release
