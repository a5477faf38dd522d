include flow/settings.mk

NUM_THREADS ?= 8
FRAMER_VIEWS ?= views
TOP = glazingbar
FRAMER = link_framer
TOP_DIR = build/$(TOP)
FRAMER_DIR = build/$(FRAMER)
RTL_FILES = $(sort $(wildcard rtl/*.sv))
CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# settings that each stage reads; a change in one reruns only the stages that read it
KIT_SETTINGS = PLATFORM_DIR SRAM TECH_LEF CELL_LEF PAD_LEF SRAM_LEF LIB_SLOW LIB_TYP LIB_FAST LIB_PADS_SLOW \
	LIB_PADS_TYP LIB_PADS_FAST LIB_SRAM_SLOW LIB_SRAM_TYP LIB_SRAM_FAST
SYNTH_SETTINGS = SYNTH_PERIOD_NS DONT_USE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS
FLOORPLAN_SETTINGS = CORE_UTILIZATION PAD_WIDTH PAD_DEPTH BOND_PAD BOND_PAD_SIZE SEAL_RING_OFFSET PAD_GAP_MIN \
	CORE_TO_PAD_MIN FRAMER_ROWS FRAMER_UTILIZATION SRAM_CHANNEL SRAM_PAIR_GAP_MIN
MACRO_SETTINGS = SRAM_CHANNEL SRAM_HALO SRAM_PAIR_GAP_MIN FRAMER_HALO FRAMER_TO_CORE_EAST SRAM_TO_FRAMER READ_BAND
PDN_SETTINGS = CORE_RING_WIDTH CORE_RING_SPACING GRID_PITCH GRID_WIDTH SRAM_STRAP_PITCH FRAMER_STRAP_PITCH
PLACE_SETTINGS = DONT_USE_CELLS FRAMER_PLACE_DENSITY TOP_PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	SPARE_CELLS SPARE_CELLS_TOP SPARE_TIE_LOADS SPARE_REACH SPARE_REACH_TOP
CTS_SETTINGS = CTS_BALANCE_TARGET CTS_BALANCE_LIMIT CTS_BALANCE_STEP CTS_SRAM_LEAD CTS_TRUNK_STEP CTS_TRUNK_BUFFER CTS_SINK_BUFFER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_ROOT_BUFFER_TOP \
	CTS_BUFFERS_TOP CTS_BUFFER_DISTANCE_TOP SETUP_MARGIN \
	HOLD_MARGIN HOLD_BUFFER_PERCENT
ROUTE_SETTINGS = ANTENNA_CELL PIN_DIODE_DISTANCE GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER FILL_CELLS DECAP_CELLS DECAP_SHARE \
	DECAP_SRAM_BAND DECAP_FRAMER_BAND
ECO_SETTINGS = ECO_CLOCK_SLEW ECO_CLOCK_GROUP ECO_CLOCK_LATE ECO_CLOCK_SKEW ECO_SIZE_MARGIN ECO_SIZE_ROUNDS ECO_DRIVE_BUFFER ECO_DRIVE_MACRO_SLEW ECO_DRIVE_FRAMER_SLEW ECO_DRIVE_CAP_MARGIN \
	ECO_SRAM_HOLD_MARGIN ECO_SRAM_PIN_DISTANCE ECO_CAPTURE_HOLD_MARGIN

export FLOW_HOME NUM_THREADS FRAMER_VIEWS
export $(KIT_SETTINGS) $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(MACRO_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS) \
	$(CTS_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS)
export FRAMER_LEF = $(FRAMER_VIEWS)/$(FRAMER).lef
export FRAMER_LIB_SLOW = $(FRAMER_VIEWS)/$(FRAMER)_slow_1p08V_125C.lib
FRAMER_LIBS = $(foreach corner,$(CORNERS),$(FRAMER_VIEWS)/$(FRAMER)_$(corner).lib)
export FRAMER_GDS = build/$(FRAMER)/final/$(FRAMER).gds

# the framer's stages run at a fixed thread count, since the router repeats exactly only at one count and the
# committed abstract must equal a rebuilt one
FRAMER_THREADS = 4
$(FRAMER_DIR)/%: override NUM_THREADS = $(FRAMER_THREADS)

YOSYS = yosys
OPENROAD = openroad -no_init -exit -threads $(NUM_THREADS)
OPENROAD_PYTHON = openroad -python -exit -threads $(NUM_THREADS)
SHELL = /bin/bash

# a stage reruns only when the content of its inputs or the values of its settings change: each stage depends
# on a signature file that is rewritten only when it differs, so that file dates (a new checkout, a second clone
# that shares the build folder) start nothing
define sign
	@mkdir -p $(dir $(1))
	@{ md5sum $(sort $(filter-out FORCE,$(2))); $(foreach name,$(3),echo '$(name)=$($(name))';) } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# a failing stage prints the end of its log
define run_stage
	@echo "== $(1)"
	@mkdir -p $(dir $(1))
	@set -o pipefail; $(2) > $(basename $(1)).log 2>&1 || \
	  { tail -30 $(basename $(1)).log; echo "stage $(1) failed, log in $(basename $(1)).log"; exit 1; }
endef

.PHONY: all synth-$(TOP) synth-$(FRAMER) floorplan-$(TOP) floorplan-$(FRAMER) place-$(TOP) place-$(FRAMER) \
	abstract update-views picture ci ci-lane ci-function ci-function-$(TOP) ci-function-$(FRAMER) ci-early ci-rebuilt ci-place check-floorplan check-floorplan-fails \
	check-floorplan-chain-fails check-floorplan-sync-fails check-floorplan-spares-fail pad-table check-pad-table check-pad-table-fails check-phase-copies check-phase-copies-fails netlists scan-sim scan-sim-fails clean-$(TOP) clean-$(FRAMER) route-$(TOP) \
	route-$(FRAMER) check-sram-pin-cells check-sram-pin-cells-fails check-pin-diodes check-pin-diodes-fails decap-capacitance decap-map signoff signoff-$(TOP) signoff-$(FRAMER) scan-sim-final reset-xcheck-final reset-xcheck reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-fails FORCE
FORCE:

all: place-$(FRAMER) place-$(TOP)

# synthesis, each level alone; the top reads link_framer as a black box
SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl flow/cell_report.py $(LIB_SLOW) $(LIB_PADS_SLOW) $(LIB_SRAM_SLOW)

define synthesis
build/$(1)/synth/synth.sig: $$(SYNTH_INPUTS) FORCE
	$$(call sign,$$@,$$^,$$(SYNTH_SETTINGS) $$(KIT_SETTINGS))

build/$(1)/synth/$(1).v: build/$(1)/synth/synth.sig
	$$(call run_stage,$$@,DESIGN=$(1) LEVEL_DIR=build/$(1)/synth RTL_FILES="$$(RTL_FILES)" \
	  SYNTH_BLACKBOXES="$(2)" $$(YOSYS) -c flow/synth.tcl)
	@python3 flow/cell_report.py build/$(1)/synth/synth_stat.txt > build/$(1)/synth/synth.rpt
	@cat build/$(1)/synth/synth.rpt
endef

$(eval $(call synthesis,$(FRAMER),))
$(eval $(call synthesis,$(TOP),$(FRAMER)))

synth-$(FRAMER): $(FRAMER_DIR)/synth/$(FRAMER).v
synth-$(TOP): $(TOP_DIR)/synth/$(TOP).v

# link_framer: floorplan with pins, scan, grid, placement, timing, abstract
$(FRAMER_DIR)/floorplan.sig: $(FRAMER_DIR)/synth/$(FRAMER).v flow/floorplan.py flow/common.py FORCE
	$(call sign,$@,$^,$(FLOORPLAN_SETTINGS) $(KIT_SETTINGS))

$(FRAMER_DIR)/floorplan.odb: $(FRAMER_DIR)/floorplan.sig
	$(call run_stage,$@,$(OPENROAD_PYTHON) flow/floorplan.py $(FRAMER) $(FRAMER_DIR))
	@cat $(FRAMER_DIR)/floorplan.rpt

$(FRAMER_DIR)/scan.sig: $(FRAMER_DIR)/floorplan.odb flow/scan.tcl flow/common.tcl flow/wire_rc.tcl FORCE
	$(call sign,$@,$^)

$(FRAMER_DIR)/scan.odb: $(FRAMER_DIR)/scan.sig
	$(call run_stage,$@,LEVEL=$(FRAMER) LEVEL_DIR=$(FRAMER_DIR) INPUT=floorplan $(OPENROAD) flow/scan.tcl)

$(FRAMER_DIR)/pdn.sig: $(FRAMER_DIR)/scan.odb flow/pdn_$(FRAMER).tcl flow/common.tcl flow/wire_rc.tcl FORCE
	$(call sign,$@,$^,$(PDN_SETTINGS))

$(FRAMER_DIR)/pdn.odb: $(FRAMER_DIR)/pdn.sig
	$(call run_stage,$@,LEVEL=$(FRAMER) LEVEL_DIR=$(FRAMER_DIR) $(OPENROAD) flow/pdn_$(FRAMER).tcl)

$(FRAMER_DIR)/place.sig: $(FRAMER_DIR)/pdn.odb flow/place.tcl flow/spares.tcl flow/spares.tsv flow/scan_stitch.tcl flow/common.tcl flow/wire_rc.tcl constraints/$(FRAMER).sdc FORCE
	$(call sign,$@,$^,$(PLACE_SETTINGS))

$(FRAMER_DIR)/place.odb: $(FRAMER_DIR)/place.sig
	$(call run_stage,$@,LEVEL=$(FRAMER) LEVEL_DIR=$(FRAMER_DIR) $(OPENROAD) flow/place.tcl)

floorplan-$(FRAMER): $(FRAMER_DIR)/floorplan.odb
place-$(FRAMER): $(FRAMER_DIR)/place.odb $(FRAMER_DIR)/timing_place_slow.rpt

# the abstract: one LEF and one Liberty file for each corner, each corner in a session of its own
ABSTRACT_DIR = $(FRAMER_DIR)/abstract
ABSTRACT_VIEWS = $(ABSTRACT_DIR)/$(FRAMER).lef $(foreach corner,$(CORNERS),$(ABSTRACT_DIR)/$(FRAMER)_$(corner).lib)

$(ABSTRACT_DIR)/abstract.sig: $(FRAMER_DIR)/final/$(FRAMER).odb flow/abstract.tcl flow/common.tcl flow/wire_rc.tcl constraints/$(FRAMER).sdc FORCE
	$(call sign,$@,$^)

$(ABSTRACT_DIR)/$(FRAMER).lef: $(ABSTRACT_DIR)/abstract.sig
	$(call run_stage,$@,LEVEL=$(FRAMER) LEVEL_DIR=$(FRAMER_DIR) VIEW=lef $(OPENROAD) flow/abstract.tcl)

$(ABSTRACT_DIR)/$(FRAMER)_%.lib: $(ABSTRACT_DIR)/abstract.sig
	$(call run_stage,$@,LEVEL=$(FRAMER) LEVEL_DIR=$(FRAMER_DIR) VIEW=$* $(OPENROAD) flow/abstract.tcl)

abstract: $(ABSTRACT_VIEWS)

update-views: $(ABSTRACT_VIEWS)
	cp $(ABSTRACT_VIEWS) views/

# glazingbar: floorplan, pads, macros, scan, grid, placement, timing
$(TOP_DIR)/floorplan.sig: $(TOP_DIR)/synth/$(TOP).v $(FRAMER_DIR)/synth/$(FRAMER).v $(FRAMER_LEF) $(FRAMER_LIB_SLOW) \
	flow/floorplan.py flow/common.py flow/pad_order.tsv FORCE
	$(call sign,$@,$^,$(FLOORPLAN_SETTINGS) $(KIT_SETTINGS))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sig
	$(call run_stage,$@,$(OPENROAD_PYTHON) flow/floorplan.py $(TOP) $(TOP_DIR) $(FRAMER_DIR)/synth/$(FRAMER).v)
	@cat $(TOP_DIR)/floorplan.rpt

$(TOP_DIR)/pads.sig: $(TOP_DIR)/floorplan.odb flow/pads.py flow/pad_ring.py flow/common.py flow/pad_order.tsv FORCE
	$(call sign,$@,$^,$(FLOORPLAN_SETTINGS))

$(TOP_DIR)/pads.odb: $(TOP_DIR)/pads.sig
	$(call run_stage,$@,$(OPENROAD_PYTHON) flow/pads.py $(TOP_DIR) flow/pad_order.tsv)

$(TOP_DIR)/macros.sig: $(TOP_DIR)/pads.odb flow/macros.py flow/common.py FORCE
	$(call sign,$@,$^,$(MACRO_SETTINGS))

$(TOP_DIR)/macros.odb: $(TOP_DIR)/macros.sig
	$(call run_stage,$@,$(OPENROAD_PYTHON) flow/macros.py $(TOP_DIR))
	@cat $(TOP_DIR)/macros.rpt

$(TOP_DIR)/scan.sig: $(TOP_DIR)/macros.odb flow/scan.tcl flow/common.tcl flow/wire_rc.tcl FORCE
	$(call sign,$@,$^)

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) INPUT=macros $(OPENROAD) flow/scan.tcl)

$(TOP_DIR)/output.sig: $(TOP_DIR)/scan.odb flow/output_stage.py flow/common.py FORCE
	$(call sign,$@,$^)

$(TOP_DIR)/output.odb: $(TOP_DIR)/output.sig
	$(call run_stage,$@,$(OPENROAD_PYTHON) flow/output_stage.py $(TOP_DIR))
	@cat $(TOP_DIR)/output.rpt

$(TOP_DIR)/pdn.sig: $(TOP_DIR)/output.odb flow/pdn_$(TOP).tcl flow/common.tcl flow/wire_rc.tcl FORCE
	$(call sign,$@,$^,$(PDN_SETTINGS))

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) $(OPENROAD) flow/pdn_$(TOP).tcl)

$(TOP_DIR)/place.sig: $(TOP_DIR)/pdn.odb $(FRAMER_LIB_SLOW) flow/place.tcl flow/spares.tcl flow/spares.tsv flow/scan_stitch.tcl flow/common.tcl flow/wire_rc.tcl constraints/$(TOP).sdc FORCE
	$(call sign,$@,$^,$(PLACE_SETTINGS))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) $(OPENROAD) flow/place.tcl)

floorplan-$(TOP): $(TOP_DIR)/floorplan.odb
place-$(TOP): $(TOP_DIR)/place.odb $(TOP_DIR)/timing_place_slow.rpt

# timing reports of a stage at one corner, each in a session of its own
define timing_report
$(1)/timing_$(2)_$(3).sig: $(1)/$(4) flow/timing.tcl flow/common.tcl flow/wire_rc.tcl constraints/$(5).sdc $(6) FORCE
	$$(call sign,$$@,$$^)

$(1)/timing_$(2)_$(3).rpt: $(1)/timing_$(2)_$(3).sig
	$$(call run_stage,$$@,LEVEL=$(5) LEVEL_DIR=$(1) STAGE=$(2) CORNER=$(3) $$(OPENROAD) flow/timing.tcl)
	@sed -n '1,/^$$$$/p' $$@
endef

$(foreach corner,slow fast,$(foreach stage,place cts route,\
  $(eval $(call timing_report,$(FRAMER_DIR),$(stage),$(corner),$(stage).odb,$(FRAMER),))))
$(foreach corner,slow fast,$(eval $(call timing_report,$(FRAMER_DIR),final,$(corner),final/$(FRAMER).odb,$(FRAMER),)))
$(foreach corner,slow fast,$(foreach stage,place cts route,\
  $(eval $(call timing_report,$(TOP_DIR),$(stage),$(corner),$(stage).odb,$(TOP),$(FRAMER_LIBS)))))
$(foreach corner,slow fast,$(eval $(call timing_report,$(TOP_DIR),final,$(corner),final/$(TOP).odb,$(TOP),$(FRAMER_LIBS))))

# clock tree, routing, fill cells and layout of one level; the top's stream is finished by flow/finish.mk
define backend
$(2)/cts.sig: $(2)/place.odb flow/cts.tcl flow/common.tcl flow/wire_rc.tcl constraints/$(1).sdc $(3) FORCE
	$$(call sign,$$@,$$^,$$(CTS_SETTINGS) $$(PLACE_SETTINGS))

$(2)/cts.odb: $(2)/cts.sig
	$$(call run_stage,$$@,LEVEL=$(1) LEVEL_DIR=$(2) $$(OPENROAD) flow/cts.tcl)
	@grep -A3 "^Clock core_clk" $(2)/cts.log | tail -4; grep "^worst slack" $(2)/cts.log | tail -2

$(2)/route.sig: $(2)/cts.odb flow/route.tcl flow/decap.tcl flow/common.tcl flow/wire_rc.tcl constraints/$(1).sdc $(3) FORCE
	$$(call sign,$$@,$$^,$$(ROUTE_SETTINGS))

$(2)/route.odb: $(2)/route.sig
	$$(call run_stage,$$@,LEVEL=$(1) LEVEL_DIR=$(2) $$(OPENROAD) flow/route.tcl)

$(2)/eco.sig: $(2)/route.odb flow/eco.tcl flow/decap_cells.tcl flow/common.tcl flow/wire_rc.tcl constraints/$(1).sdc $(3) FORCE
	$$(call sign,$$@,$$^,$$(ROUTE_SETTINGS))

$(2)/eco.odb: $(2)/eco.sig
	$$(call run_stage,$$@,LEVEL=$(1) LEVEL_DIR=$(2) $$(OPENROAD) flow/eco.tcl)

$(2)/final.sig: $(2)/$(6).odb flow/final.tcl flow/common.tcl flow/wire_rc.tcl FORCE
	$$(call sign,$$@,$$^,$$(ROUTE_SETTINGS))

$(2)/final/$(1).odb: $(2)/final.sig
	$$(call run_stage,$$@,LEVEL=$(1) LEVEL_DIR=$(2) FINAL_INPUT=$(6) $$(OPENROAD) flow/final.tcl)

$(2)/gds.sig: $(2)/final/$(1).odb flow/gds.py $(4) FORCE
	$$(call sign,$$@,$$^)

$(2)/final/$(1)$(5).gds: $(2)/gds.sig
	$$(call run_stage,$$@,$$(PYTHON_EXE) flow/gds.py $(1) $(2) $$@)

route-$(1): $(2)/final/$(1).gds
endef

# top: a timing repair on the routed database, one corner a session, since with several corners loaded the
# divided link clocks take a mixed latency; each session reads the wires extracted from its input
ECO_INPUTS = flow/eco_timing.tcl flow/eco_clock.tcl flow/eco_size.tcl flow/eco_reroute.tcl flow/decap_cells.tcl \
	flow/sram_pin_cells.tcl flow/pin_diodes.tcl flow/common.tcl flow/wire_rc.tcl constraints/$(TOP).sdc $(FRAMER_LIBS)
EXTRACT = flow/extract.tcl flow/common.tcl flow/wire_rc.tcl

# an extraction of a repair stage's input, keyed like every stage by the content of its database and scripts;
# the fourth argument is the folder, the top's unless given
define extraction
$(or $(4),$(TOP_DIR))/$(1)_input.sig: $(or $(4),$(TOP_DIR))/$(2).odb $(EXTRACT) FORCE
	$$(call sign,$$@,$$^,$$(KIT_SETTINGS))

$(or $(4),$(TOP_DIR))/$(1)_input.spef: $(or $(4),$(TOP_DIR))/$(1)_input.sig
	$$(call run_stage,$$@,LEVEL=$(TOP) LEVEL_DIR=$(or $(4),$(TOP_DIR)) EXTRACT_INPUT=$(2) EXTRACT_OUTPUT=$$@ \
	  EXTRACT_CORNER=$(3) $$(OPENROAD) flow/extract.tcl)
endef

$(eval $(call extraction,eco_slow,eco,slow))

$(TOP_DIR)/eco_slow.sig: $(TOP_DIR)/eco.odb $(TOP_DIR)/eco_slow_input.spef $(ECO_INPUTS) FORCE
	$(call sign,$@,$^,$(ROUTE_SETTINGS) $(CTS_SETTINGS) $(ECO_SETTINGS))

$(TOP_DIR)/eco_slow.odb: $(TOP_DIR)/eco_slow.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) ECO_CORNER=slow ECO_INPUT=eco ECO_OUTPUT=eco_slow \
	  ECO_CLOCK_STEPS="fanout slew skew" ECO_SPEF=$(TOP_DIR)/eco_slow_input.spef $(OPENROAD) flow/eco_timing.tcl)

# a second slow session on the extraction of the first one's routes: the clock corrections' new nets and the
# sized cells' rerouted nets have no extracted wires within the session that makes them; it repeats the clock
# slew and skew steps
$(eval $(call extraction,eco_slow2,eco_slow,slow))

$(TOP_DIR)/eco_slow2.sig: $(TOP_DIR)/eco_slow.odb $(TOP_DIR)/eco_slow2_input.spef $(ECO_INPUTS) FORCE
	$(call sign,$@,$^,$(ROUTE_SETTINGS) $(CTS_SETTINGS) $(ECO_SETTINGS))

$(TOP_DIR)/eco_slow2.odb: $(TOP_DIR)/eco_slow2.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) ECO_CORNER=slow ECO_INPUT=eco_slow ECO_OUTPUT=eco_slow2 \
	  ECO_CLOCK_STEPS="slew skew" ECO_SPEF=$(TOP_DIR)/eco_slow2_input.spef $(OPENROAD) flow/eco_timing.tcl)

$(eval $(call extraction,eco_fast,eco_slow2,fast))

$(TOP_DIR)/eco_fast.sig: $(TOP_DIR)/eco_slow2.odb $(TOP_DIR)/eco_fast_input.spef $(ECO_INPUTS) FORCE
	$(call sign,$@,$^,$(ROUTE_SETTINGS) $(CTS_SETTINGS) $(ECO_SETTINGS))

$(TOP_DIR)/eco_fast.odb: $(TOP_DIR)/eco_fast.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) ECO_CORNER=fast ECO_INPUT=eco_slow2 ECO_OUTPUT=eco_fast \
	  ECO_SPEF=$(TOP_DIR)/eco_fast_input.spef $(OPENROAD) flow/eco_timing.tcl)

# shift mode: hold of the chains and the framers' scan inputs, at slow and then at fast
$(eval $(call extraction,eco_shift_slow,eco_fast,slow))

$(TOP_DIR)/eco_shift_slow.sig: $(TOP_DIR)/eco_fast.odb $(TOP_DIR)/eco_shift_slow_input.spef $(ECO_INPUTS) FORCE
	$(call sign,$@,$^,$(ROUTE_SETTINGS) $(CTS_SETTINGS) $(ECO_SETTINGS))

$(TOP_DIR)/eco_shift_slow.odb: $(TOP_DIR)/eco_shift_slow.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) ECO_MODE=shift ECO_CORNER=slow ECO_INPUT=eco_fast \
	  ECO_OUTPUT=eco_shift_slow ECO_SPEF=$(TOP_DIR)/eco_shift_slow_input.spef $(OPENROAD) flow/eco_timing.tcl)

$(eval $(call extraction,eco_shift_fast,eco_shift_slow,fast))

$(TOP_DIR)/eco_shift_fast.sig: $(TOP_DIR)/eco_shift_slow.odb $(TOP_DIR)/eco_shift_fast_input.spef $(ECO_INPUTS) FORCE
	$(call sign,$@,$^,$(ROUTE_SETTINGS) $(CTS_SETTINGS) $(ECO_SETTINGS))

$(TOP_DIR)/eco_shift_fast.odb: $(TOP_DIR)/eco_shift_fast.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) ECO_MODE=shift ECO_CORNER=fast ECO_INPUT=eco_shift_slow \
	  ECO_OUTPUT=eco_shift_fast ECO_SPEF=$(TOP_DIR)/eco_shift_fast_input.spef $(OPENROAD) flow/eco_timing.tcl)

# capture mode: hold of the paths between the core_clk tree and the trees behind the test multiplexers, which
# meet on the tester's clock only in the capture cycle, at slow and then at fast
$(eval $(call extraction,eco_capture_slow,eco_shift_fast,slow))

$(TOP_DIR)/eco_capture_slow.sig: $(TOP_DIR)/eco_shift_fast.odb $(TOP_DIR)/eco_capture_slow_input.spef $(ECO_INPUTS) FORCE
	$(call sign,$@,$^,$(ROUTE_SETTINGS) $(CTS_SETTINGS) $(ECO_SETTINGS))

$(TOP_DIR)/eco_capture_slow.odb: $(TOP_DIR)/eco_capture_slow.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) ECO_MODE=capture ECO_CORNER=slow ECO_INPUT=eco_shift_fast \
	  ECO_OUTPUT=eco_capture_slow ECO_SPEF=$(TOP_DIR)/eco_capture_slow_input.spef $(OPENROAD) flow/eco_timing.tcl)

$(eval $(call extraction,eco_capture_fast,eco_capture_slow,fast))

$(TOP_DIR)/eco_capture_fast.sig: $(TOP_DIR)/eco_capture_slow.odb $(TOP_DIR)/eco_capture_fast_input.spef $(ECO_INPUTS) FORCE
	$(call sign,$@,$^,$(ROUTE_SETTINGS) $(CTS_SETTINGS) $(ECO_SETTINGS))

$(TOP_DIR)/eco_capture_fast.odb: $(TOP_DIR)/eco_capture_fast.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) ECO_MODE=capture ECO_CORNER=fast ECO_INPUT=eco_capture_slow \
	  ECO_OUTPUT=eco_capture_fast ECO_SPEF=$(TOP_DIR)/eco_capture_fast_input.spef $(OPENROAD) flow/eco_timing.tcl)

# a last slow functional session for the setup sizing and the electrical limits (no clock step), on the extraction
# of every earlier session's routes: in the second base's trial a shift session's scan-input delay cell ran its
# new wire beside an SRAM bit-mask net, which read 0.498 ns of slew in the slow functional sessions and 0.658 ns
# at sign-off, against its limit of 0.595 ns; the sizing keeps setup where the buffers of the electrical step
# lengthen a path
$(eval $(call extraction,eco_drive,eco_capture_fast,slow))

$(TOP_DIR)/eco_drive.sig: $(TOP_DIR)/eco_capture_fast.odb $(TOP_DIR)/eco_drive_input.spef $(ECO_INPUTS) FORCE
	$(call sign,$@,$^,$(ROUTE_SETTINGS) $(CTS_SETTINGS) $(ECO_SETTINGS))

$(TOP_DIR)/eco_drive.odb: $(TOP_DIR)/eco_drive.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) ECO_CORNER=slow ECO_INPUT=eco_capture_fast ECO_OUTPUT=eco_drive \
	  ECO_CLOCK_STEPS="" ECO_SPEF=$(TOP_DIR)/eco_drive_input.spef $(OPENROAD) flow/eco_timing.tcl)

$(TOP_DIR)/eco_antenna.sig: $(TOP_DIR)/eco_drive.odb flow/eco_antenna.tcl flow/decap_cells.tcl flow/pin_diodes.tcl flow/common.tcl flow/wire_rc.tcl FORCE
	$(call sign,$@,$^,$(ROUTE_SETTINGS))

$(TOP_DIR)/eco_antenna.odb: $(TOP_DIR)/eco_antenna.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) ECO_INPUT=eco_drive $(OPENROAD) flow/eco_antenna.tcl)

# capacitance of the decap cells between VDD and VSS at the typical corner, on the kit's device models, for the
# values in DECAP_CELLS; the kit's ngspice folder holds the start-up file that finds the models
decap-capacitance:
	cd $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice && PDK=ihp-sg13g2 ngspice -b $(CURDIR)/flow/decap_capacitance.sp | grep -i "_ff ="

# decap share and free area by region of both routed levels; DECAP_ADDED may name the databases before and after
# the post-route sessions of a run, whose added cells are set against the room that the decaps leave
decap-map: $(TOP_DIR)/route.odb $(FRAMER_DIR)/route.odb
	$(OPENROAD_PYTHON) flow/decap_map.py $(TOP_DIR)/route.odb $(if $(DECAP_ADDED),--added $(DECAP_ADDED))
	$(OPENROAD_PYTHON) flow/decap_map.py $(FRAMER_DIR)/route.odb --region 20

# every SRAM-pin delay cell of the routed top within ECO_SRAM_PIN_DISTANCE of its pin, and the check's failing case,
# the same top with one cell that stands within the limit moved 100 um further off its pin, which it must name
check-sram-pin-cells: $(TOP_DIR)/eco_antenna.odb
	SRAM_PIN_CELLS_INPUT=$< $(OPENROAD) flow/sram_pin_cells.tcl

check-sram-pin-cells-fails: $(TOP_DIR)/eco_antenna.odb
	! SRAM_PIN_CELLS_MOVED=$< $(OPENROAD) tests/cases/sram_pin_cell_moved.tcl > $(TOP_DIR)/sram_pin_cell_moved.log 2>&1
	moved=$$(sed -n 's/^moved //p' $(TOP_DIR)/sram_pin_cell_moved.log); test -n "$$moved" && \
	  grep "^  $$moved at [0-9.]* um from" $(TOP_DIR)/sram_pin_cell_moved.log

# every framer and SRAM pin of the routed top that flow/pin_diodes.tcl protects has a diode on its net within
# PIN_DIODE_DISTANCE, and the check's failing case, the same top with one such diode taken off its net, which it
# must name
check-pin-diodes: $(TOP_DIR)/eco_antenna.odb
	PIN_DIODES_INPUT=$< $(OPENROAD) flow/pin_diodes.tcl

check-pin-diodes-fails: $(TOP_DIR)/eco_antenna.odb
	! PIN_DIODES_CUT=$< $(OPENROAD) tests/cases/pin_diode_cut.tcl > $(TOP_DIR)/pin_diode_cut.log 2>&1
	pin=$$(sed -n 's/^cut //p' $(TOP_DIR)/pin_diode_cut.log); test -n "$$pin" && \
	  grep -F "  $$pin (net" $(TOP_DIR)/pin_diode_cut.log

$(eval $(call backend,$(FRAMER),$(FRAMER_DIR),,,,eco))
$(eval $(call backend,$(TOP),$(TOP_DIR),$(FRAMER_LIBS) flow/clock_trunk.tcl flow/clock_balance.tcl flow/link_clock_skew.tcl flow/pin_diodes.tcl flow/route_repair.tcl,$(FRAMER_GDS),_streamed,eco_antenna))

# continuous integration: the top with the committed abstract, held to its constraints, macros and grid
ci-place: $(TOP_DIR)/place.odb
	$(call run_stage,$(TOP_DIR)/ci_checks.rpt,LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) $(OPENROAD) flow/ci_checks.tcl)
	@cat $(TOP_DIR)/ci_checks.rpt

# floorplan and scan targets of both placed levels
CHECK_FLOORPLAN = $(OPENROAD_PYTHON) flow/check_floorplan.py --pad-order flow/pad_order.tsv \
	--top $(TOP_DIR)/place.odb --framer $(FRAMER_DIR)/place.odb

check-floorplan: $(TOP_DIR)/place.odb $(FRAMER_DIR)/place.odb
	$(CHECK_FLOORPLAN)

# the check must reject a pad order with a pad on the wrong edge
check-floorplan-fails: $(TOP_DIR)/place.odb $(FRAMER_DIR)/place.odb
	! $(CHECK_FLOORPLAN:flow/pad_order.tsv=tests/cases/pad_order_wrong_edge.tsv)

# the check must reject a top whose chain 3 is cut, and for that reason
$(TOP_DIR)/place_chain_broken.sig: $(TOP_DIR)/place.odb tests/cases/scan_chain_broken.py FORCE
	$(call sign,$@,$^)

$(TOP_DIR)/place_chain_broken.odb: $(TOP_DIR)/place_chain_broken.sig
	$(OPENROAD_PYTHON) tests/cases/scan_chain_broken.py $(TOP_DIR)/place.odb $@ > $(TOP_DIR)/place_chain_broken.log 2>&1

check-floorplan-chain-fails: $(TOP_DIR)/place_chain_broken.odb $(FRAMER_DIR)/place.odb
	! $(CHECK_FLOORPLAN:$(TOP_DIR)/place.odb=$(TOP_DIR)/place_chain_broken.odb) > $(TOP_DIR)/chain_broken.rpt 2>&1
	grep '^FAIL scan chains' -A3 $(TOP_DIR)/chain_broken.rpt

$(TOP_DIR)/place_sync_latch.sig: $(TOP_DIR)/place.odb tests/cases/scan_sync_before_latch.py FORCE
	$(call sign,$@,$^)

$(TOP_DIR)/place_sync_latch.odb: $(TOP_DIR)/place_sync_latch.sig
	$(OPENROAD_PYTHON) tests/cases/scan_sync_before_latch.py $(TOP_DIR)/place.odb $@ > $(TOP_DIR)/place_sync_latch.log 2>&1

check-floorplan-sync-fails: $(TOP_DIR)/place_sync_latch.odb $(FRAMER_DIR)/place.odb
	! $(CHECK_FLOORPLAN:$(TOP_DIR)/place.odb=$(TOP_DIR)/place_sync_latch.odb) > $(TOP_DIR)/sync_latch.rpt 2>&1
	grep '^FAIL scan chains' -A3 $(TOP_DIR)/sync_latch.rpt | grep 'feeds lockup latch'

# the check must reject a top with each of these faults in a spare group, and for that reason
SPARE_FAULTS = region tie open chain clock
SPARE_FAIL_region = present in their regions
SPARE_LINE_region = glazingbar regs lies 4[0-9][0-9] um from its anchor
SPARE_FAIL_tie = inputs tied
SPARE_LINE_tie = spare_decode_nand0/A is driven by nothing
SPARE_FAIL_open = outputs and diodes open
SPARE_LINE_open = diode spare_capture_diode0 is connected
SPARE_FAIL_chain = flops on a chain
SPARE_LINE_chain = spare flop spare_ring_flop0 is not on a scan chain
SPARE_FAIL_clock = ungated tree
SPARE_LINE_clock = spare_regs_flop0 is clocked from u_regs.u_access_gate.u_gate
.PRECIOUS: $(TOP_DIR)/place_spare_%.sig $(TOP_DIR)/place_spare_%.odb

$(TOP_DIR)/place_spare_%.sig: $(TOP_DIR)/place.odb tests/cases/spare_group_broken.py FORCE
	$(call sign,$@,$^)

$(TOP_DIR)/place_spare_%.odb: $(TOP_DIR)/place_spare_%.sig
	$(OPENROAD_PYTHON) tests/cases/spare_group_broken.py $* $(TOP_DIR)/place.odb $@ > $(TOP_DIR)/place_spare_$*.log 2>&1

check-floorplan-spare-%-fails: $(TOP_DIR)/place_spare_%.odb $(FRAMER_DIR)/place.odb
	! $(CHECK_FLOORPLAN:$(TOP_DIR)/place.odb=$(TOP_DIR)/place_spare_$*.odb) > $(TOP_DIR)/spare_$*.rpt 2>&1
	grep -A4 '^FAIL spare .*$(SPARE_FAIL_$*)' $(TOP_DIR)/spare_$*.rpt | grep '$(SPARE_LINE_$*)'

check-floorplan-spares-fail: $(foreach fault,$(SPARE_FAULTS),check-floorplan-spare-$(fault)-fails)

# pad order table of the integration notes, drawn on the outline fixed at RTL freeze
PAD_TABLE_INPUTS = --pad-order flow/pad_order.tsv --rtl rtl/$(TOP).sv --die-side $(DIE_SIDE)

pad-table:
	python3 flow/pad_table.py $(PAD_TABLE_INPUTS) --out doc/pad_order.rst

# the committed table against a fresh one and against the placed pads, core_clk at the southwest corner
CHECK_PAD_TABLE = $(OPENROAD_PYTHON) flow/check_pad_table.py $(PAD_TABLE_INPUTS) --table doc/pad_order.rst \
	--top $(TOP_DIR)/place.odb

check-pad-table: $(TOP_DIR)/place.odb
	$(CHECK_PAD_TABLE)

# the check must reject a pad order that moves core_clk away from the corner
check-pad-table-fails: $(TOP_DIR)/place.odb
	! $(CHECK_PAD_TABLE:flow/pad_order.tsv=tests/cases/pad_order_clock_moved.tsv) > $(TOP_DIR)/pad_table_fails.rpt 2>&1
	grep -A1 '^FAIL core_clk at the southwest corner' $(TOP_DIR)/pad_table_fails.rpt

# scan shift simulation through all 16 chains, on the placed netlists unless others are given
define placed_netlist
$(1)/place_netlist.sig: $(1)/place.odb flow/netlist.tcl FORCE
	$$(call sign,$$@,$$^)

$(1)/place.v: $(1)/place_netlist.sig
	$$(call run_stage,$$@,LEVEL_DIR=$(1) INPUT=place $$(OPENROAD) flow/netlist.tcl)
endef

$(eval $(call placed_netlist,$(FRAMER_DIR)))
$(eval $(call placed_netlist,$(TOP_DIR)))

netlists: $(FRAMER_DIR)/place.v $(TOP_DIR)/place.v

TOP_NETLIST ?= $(TOP_DIR)/place.v
FRAMER_NETLIST ?= $(FRAMER_DIR)/place.v
TOP_CHAINS ?= $(TOP_DIR)/scan_chains.json
SCAN_SIM_OUT ?= build/scan_sim
SCAN_SIM = python3 flow/scan_sim.py --top $(TOP_NETLIST) --framer $(FRAMER_NETLIST) \
	--top-chains $(TOP_CHAINS) --framer-chains $(FRAMER_DIR)/scan_chains.json

scan-sim: $(TOP_NETLIST) $(FRAMER_NETLIST)
	$(SCAN_SIM) --out $(SCAN_SIM_OUT)

# the simulation must reject a framer chain list one cycle short
scan-sim-fails: $(TOP_NETLIST) $(FRAMER_NETLIST)
	! $(SCAN_SIM:$(FRAMER_DIR)/scan_chains.json=tests/cases/link_framer_chain_short.json) --out build/scan_sim_fails

# four-state reset check on the RTL and on the netlists; the routed ones are given by XCHECK_TOP and XCHECK_FRAMER
XCHECK = python3 flow/reset_xcheck.py
XCHECK_DIR = build/reset_xcheck
XCHECK_TOP ?= $(TOP_DIR)/synth/$(TOP).v
XCHECK_FRAMER ?= $(FRAMER_DIR)/synth/$(FRAMER).v

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl:
	$(XCHECK) --out $(XCHECK_DIR)/rtl

reset-xcheck-netlist: $(XCHECK_TOP) $(XCHECK_FRAMER)
	$(XCHECK) --out $(XCHECK_DIR)/netlist --netlist $(XCHECK_TOP) $(XCHECK_FRAMER)

# the check must find the unknown link pins of an output stage whose rising registers have no reset, and of a
# schedule that is enabled while the SRAMs are unwritten
reset-xcheck-fails:
	$(XCHECK) --out $(XCHECK_DIR)/fails --patch tests/cases/reset_xcheck_no_rise_reset.patch; test $$? -eq 3
	$(XCHECK) --out $(XCHECK_DIR)/schedule --plusarg schedule; test $$? -eq 3

clean-$(TOP):
	rm -rf $(TOP_DIR)

clean-$(FRAMER):
	rm -rf $(FRAMER_DIR)

# the test command: sign-off of the function at both levels, the top placed with the committed abstract, the
# early constraint checks, the floorplan check with its failing cases, the scan shift simulation with its failing
# case, and the two checks of the finished GDS on their failing layouts. Two lanes run side by side within the
# core count: the framer's function sign-off (seven jobs), and the top's (seven jobs) followed by the flow steps
# (NUM_THREADS); each lane's steps run in order.
SIGNOFF_OUT = build/signoff
CI_DIR = build/ci
CI_LANE_FRAMER = ci-function-$(FRAMER)
CI_LANE_MAIN = ci-function-$(TOP) ci-place ci-early check-floorplan check-floorplan-fails check-floorplan-chain-fails \
	check-floorplan-sync-fails check-floorplan-spares-fail check-pad-table check-pad-table-fails check-phase-copies check-phase-copies-fails \
	scan-sim scan-sim-fails check-antenna-gds-fails check-recommended-rules-fails
CI_STEPS = $(CI_LANE_FRAMER) $(CI_LANE_MAIN)

# the crossing timer's phase register and its seven copies stay apart through synthesis (specification,
# crossing timer), and the check must reject a netlist with one copy merged
PHASE_REGISTERS = 8
check-phase-copies: $(TOP_DIR)/synth/$(TOP).v
	python3 flow/check_phase_copies.py $< --expected $(PHASE_REGISTERS)

check-phase-copies-fails:
	! python3 flow/check_phase_copies.py tests/cases/phase_copies_merged.v --expected $(PHASE_REGISTERS)

ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/*.count; start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-lane CI_LANE=framer CI_LANE_STEPS="$(CI_LANE_FRAMER)" > $(CI_DIR)/framer.log 2>&1 & \
	framer=$$!; \
	$(MAKE) --no-print-directory ci-lane CI_LANE=main CI_LANE_STEPS="$(CI_LANE_MAIN)"; \
	wait $$framer; \
	echo "== lane framer (log $(CI_DIR)/framer.log)"; cat $(CI_DIR)/framer.log; \
	passed=0; failed=0; \
	for lane in main framer; do \
	  test -f $(CI_DIR)/$$lane.count || { echo "ci lane $$lane gave no result"; failed=$$((failed + 1)); continue; }; \
	  read p f < $(CI_DIR)/$$lane.count; passed=$$((passed + p)); failed=$$((failed + f)); \
	done; \
	echo "ci: $$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(CI_STEPS))

# one lane of the test command: its steps in order, each run even when an earlier one failed
ci-lane:
	@failed=0; passed=0; \
	for step in $(CI_LANE_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci step $$step failed"; fi; \
	done; \
	echo "ci lane $(CI_LANE): $$passed passed, $$failed failed"; \
	echo "$$passed $$failed" > $(CI_DIR)/$(CI_LANE).count

# bench, mutants and coverage of each level
ci-function: ci-function-$(TOP) ci-function-$(FRAMER)

ci-function-$(TOP):
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j 7 --out $(SIGNOFF_OUT)/ci_$(TOP)_function

ci-function-$(FRAMER):
	signoff run signoff/$(FRAMER).toml --only lock,design,bench,mutants,coverage -j 7 --out $(SIGNOFF_OUT)/ci_$(FRAMER)_function

ci-early: $(TOP_DIR)/place.odb $(FRAMER_DIR)/place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/place.odb -j 4 --out $(SIGNOFF_OUT)/ci_$(TOP)_early
	signoff run signoff/$(FRAMER).toml --early $(FRAMER_DIR)/place.odb -j 4 --out $(SIGNOFF_OUT)/ci_$(FRAMER)_early

ci-rebuilt: $(ABSTRACT_VIEWS)
	signoff run signoff/$(TOP).toml --only rebuilt --out $(SIGNOFF_OUT)/ci_$(TOP)_rebuilt

# picture of the routed top for the README
PICTURE ?= doc/images/glazingbar_routed.png

picture: $(TOP_DIR)/final/$(TOP).odb
	@mkdir -p $(dir $(PICTURE))
	$(PYTHON_EXE) flow/picture.py $(TOP_DIR)/final.def $(PICTURE)

# the scan shift and four-state reset simulations on the routed netlists
scan-sim-final: $(TOP_DIR)/final/$(TOP).odb $(FRAMER_DIR)/final/$(FRAMER).odb
	$(MAKE) --no-print-directory scan-sim TOP_NETLIST=$(TOP_DIR)/final.v FRAMER_NETLIST=$(FRAMER_DIR)/final.v

reset-xcheck-final: $(TOP_DIR)/final/$(TOP).odb $(FRAMER_DIR)/final/$(FRAMER).odb
	$(MAKE) --no-print-directory reset-xcheck-netlist XCHECK_TOP=$(TOP_DIR)/final.v XCHECK_FRAMER=$(FRAMER_DIR)/final.v

SIGNOFF_SCRIPTS = scan-sim-final reset-xcheck-final checks check-sram-pin-cells check-sram-pin-cells-fails \
	check-pin-diodes check-pin-diodes-fails check-antenna-gds-fails check-recommended-rules-fails

# sign-off: every level from the RTL to GDS, the command at each level, then the project's own scripts
SIGNOFF_JOBS ?= 8

signoff-$(FRAMER): $(FRAMER_DIR)/final/$(FRAMER).gds
	signoff run signoff/$(FRAMER).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(FRAMER)

signoff-$(TOP): $(TOP_DIR)/final/$(TOP).gds $(ABSTRACT_VIEWS)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP)

# The framer's sign-off runs beside the top's flow, which needs only the framer's GDS, and the GDS rule checks of
# the top beside the top's sign-off. The hand-off views of both levels come last. Each step reports apart.
SIGNOFF_VIEWS = views-$(TOP) views-$(FRAMER)

signoff:
	@failed=0; \
	for step in "-k -j 2 signoff-$(FRAMER) $(TOP_DIR)/final/$(TOP).gds" \
	  "-k -j 3 signoff-$(TOP) check-antenna-gds check-recommended-rules" \
	  $(SIGNOFF_SCRIPTS) "-k -j 4 $(SIGNOFF_VIEWS)"; do \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "sign-off step $$step failed"; }; \
	done; \
	echo "sign-off: $$failed steps failed"; \
	test $$failed -eq 0

include checks/checks.mk
include flow/finish.mk
include flow/views.mk
