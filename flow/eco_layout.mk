# the L1A mask ECO on the routed top of release 1.1: the splice, then the repair sessions, antenna rounds, fill
# and the finished layout, all in ECO_TOP_DIR; the start database is the release's last repair stage
ECO_TOP_DIR = build/$(TOP)_eco
ECO_START = $(TOP_DIR)/eco_antenna.odb

$(ECO_TOP_DIR)/eco_splice.sig: $(ECO_START) flow/eco_l1a_mask.tcl flow/eco_reroute.tcl flow/common.tcl flow/wire_rc.tcl constraints/$(TOP).sdc \
	$(FRAMER_LIBS) FORCE
	$(call sign,$@,$^,$(ROUTE_SETTINGS) $(PLACE_SETTINGS))

$(ECO_TOP_DIR)/eco_splice.odb: $(ECO_TOP_DIR)/eco_splice.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(ECO_TOP_DIR) ECO_START=$(ECO_START) $(OPENROAD) flow/eco_l1a_mask.tcl)
	@cat $(ECO_TOP_DIR)/eco_splice.rpt

# the chain list with each mask register behind its link's crossing start register
$(ECO_TOP_DIR)/scan_chains.json: $(TOP_DIR)/scan_chains.json flow/eco_scan_chains.py
	@mkdir -p $(dir $@)
	python3 flow/eco_scan_chains.py $< $@

# repair sessions as in the release, one corner a session on the extraction of its input, with every start cell
# kept as it is and no clock correction: the clock tree takes only the mask registers
define eco_session
$(eval $(call extraction,$(1),$(2),$(3),$(ECO_TOP_DIR)))

$(ECO_TOP_DIR)/$(1).sig: $(ECO_TOP_DIR)/$(2).odb $(ECO_TOP_DIR)/$(1)_input.spef $(ECO_INPUTS) FORCE
	$$(call sign,$$@,$$^,$$(ROUTE_SETTINGS) $$(CTS_SETTINGS) $$(ECO_SETTINGS))

$(ECO_TOP_DIR)/$(1).odb: $(ECO_TOP_DIR)/$(1).sig
	$$(call run_stage,$$@,LEVEL=$(TOP) LEVEL_DIR=$(ECO_TOP_DIR) ECO_MODE=$(4) ECO_CORNER=$(3) ECO_INPUT=$(2) ECO_OUTPUT=$(1) \
	  ECO_CLOCK_STEPS= ECO_START_CELLS=$(ECO_TOP_DIR)/start_cells.txt ECO_SPEF=$(ECO_TOP_DIR)/$(1)_input.spef \
	  $$(OPENROAD) flow/eco_timing.tcl)
endef

$(eval $(call eco_session,l1a_slow,eco_splice,slow,func))
$(eval $(call eco_session,l1a_slow2,l1a_slow,slow,func))
$(eval $(call eco_session,l1a_fast,l1a_slow2,fast,func))
$(eval $(call eco_session,l1a_shift_slow,l1a_fast,slow,shift))
$(eval $(call eco_session,l1a_shift_fast,l1a_shift_slow,fast,shift))

$(ECO_TOP_DIR)/eco_antenna.sig: $(ECO_TOP_DIR)/l1a_shift_fast.odb flow/eco_antenna.tcl flow/decap_cells.tcl flow/common.tcl flow/wire_rc.tcl FORCE
	$(call sign,$@,$^,$(ROUTE_SETTINGS))

$(ECO_TOP_DIR)/eco_antenna.odb: $(ECO_TOP_DIR)/eco_antenna.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(ECO_TOP_DIR) ECO_INPUT=l1a_shift_fast $(OPENROAD) flow/eco_antenna.tcl)

# fill cells, stream, seal ring and fill shapes, as for the release
$(ECO_TOP_DIR)/final.sig: $(ECO_TOP_DIR)/eco_antenna.odb flow/final.tcl flow/common.tcl flow/wire_rc.tcl FORCE
	$(call sign,$@,$^,$(ROUTE_SETTINGS))

$(ECO_TOP_DIR)/final/$(TOP).odb: $(ECO_TOP_DIR)/final.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(ECO_TOP_DIR) FINAL_INPUT=eco_antenna $(OPENROAD) flow/final.tcl)

$(ECO_TOP_DIR)/gds.sig: $(ECO_TOP_DIR)/final/$(TOP).odb flow/gds.py $(FRAMER_GDS) FORCE
	$(call sign,$@,$^)

$(ECO_TOP_DIR)/final/$(TOP)_streamed.gds: $(ECO_TOP_DIR)/gds.sig
	$(call run_stage,$@,$(PYTHON_EXE) flow/gds.py $(TOP) $(ECO_TOP_DIR) $@)

$(ECO_TOP_DIR)/finish/finish.sig: $(ECO_TOP_DIR)/final/$(TOP)_streamed.gds $(FINISH_SCRIPTS) FORCE
	$(call sign,$@,$^,PDK_ROOT)

$(ECO_TOP_DIR)/final/$(TOP).gds: $(ECO_TOP_DIR)/finish/finish.sig
	flow/finish_gds.sh $(ECO_TOP_DIR)/final/$(TOP)_streamed.gds $@ $(ECO_TOP_DIR)/finish

.PHONY: eco-layout
eco-layout: $(ECO_TOP_DIR)/final/$(TOP).gds $(ECO_TOP_DIR)/scan_chains.json

# sign-off of the ECO, run from the patched copy, whose design and bench it judges; the copy reaches the layout
# through its build link
ECO_SIGNOFF = $(SIGNOFF_OUT)/$(TOP)_eco

.PHONY: signoff-eco signoff-$(FRAMER)-eco scan-sim-eco reset-xcheck-eco checks-eco
signoff-eco: $(ECO_TOP_DIR)/final/$(TOP).gds $(ECO_SRC)/patched $(ECO_SYNTH_DIR)/$(TOP).v $(ABSTRACT_VIEWS) signoff-$(FRAMER)-eco
	cd $(ECO_SRC) && signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) --out $(abspath $(ECO_SIGNOFF))

# link_framer is tested by the top's bench, so the ECO's levels check needs its sign-off on the patched copy; its
# layout and configuration are release 1.1's
signoff-$(FRAMER)-eco: $(FRAMER_DIR)/final/$(FRAMER).gds $(ECO_SRC)/patched
	cd $(ECO_SRC) && signoff run signoff/$(FRAMER).toml -j $(SIGNOFF_JOBS) --out $(abspath $(SIGNOFF_OUT))/$(FRAMER)_eco

# the project's scripts on the ECO's netlist, chains and sign-off
scan-sim-eco: $(ECO_TOP_DIR)/final/$(TOP).odb $(ECO_TOP_DIR)/scan_chains.json $(FRAMER_DIR)/final/$(FRAMER).odb
	$(MAKE) --no-print-directory scan-sim TOP_NETLIST=$(ECO_TOP_DIR)/final.v FRAMER_NETLIST=$(FRAMER_DIR)/final.v \
	  TOP_CHAINS=$(ECO_TOP_DIR)/scan_chains.json SCAN_SIM_OUT=build/scan_sim_eco

reset-xcheck-eco: $(ECO_TOP_DIR)/final/$(TOP).odb $(FRAMER_DIR)/final/$(FRAMER).odb $(ECO_SRC)/patched
	cd $(ECO_SRC) && python3 flow/reset_xcheck.py --out $(abspath $(XCHECK_DIR))/eco_rtl
	cd $(ECO_SRC) && python3 flow/reset_xcheck.py --out $(abspath $(XCHECK_DIR))/eco_netlist \
	  --netlist $(abspath $(ECO_TOP_DIR)/final.v) $(abspath $(FRAMER_DIR)/final.v)

checks-eco:
	$(MAKE) --no-print-directory checks CHECKS_DIR=build/checks_eco CHECKS_TOP_SIGNOFF=$(ECO_SIGNOFF) \
	  CHECKS_TOP_ODB=$(ECO_TOP_DIR)/final/$(TOP).odb

.PHONY: eco-build
eco-build: eco-layout $(ECO_SRC)/patched $(ECO_SYNTH_DIR)/$(TOP).v

# the ECO's netlist must fail with release 1.1's chain list, which lacks the mask registers
.PHONY: scan-sim-eco-fails
scan-sim-eco-fails: $(ECO_TOP_DIR)/final/$(TOP).odb $(FRAMER_DIR)/final/$(FRAMER).odb
	! $(MAKE) --no-print-directory scan-sim TOP_NETLIST=$(ECO_TOP_DIR)/final.v FRAMER_NETLIST=$(FRAMER_DIR)/final.v \
	  SCAN_SIM_OUT=build/scan_sim_eco_fails > build/scan_sim_eco_fails.log 2>&1
	grep '^SCAN SIM FAIL' build/scan_sim_eco_fails.log

# picture of the ECO's routed top, with the logic cells that it adds to the released top marked
PICTURE_ECO ?= doc/images/glazingbar_eco_routed.png

picture-eco: $(ECO_TOP_DIR)/final/$(TOP).odb $(TOP_DIR)/final/$(TOP).odb
	@mkdir -p $(dir $(PICTURE_ECO))
	$(PYTHON_EXE) flow/picture.py $(ECO_TOP_DIR)/final.def $(PICTURE_ECO) $(TOP_DIR)/final.def

# hand-off views of the ECO's chip, as for release 1.1's top, in build/views/glazingbar_eco; make views writes them too
.PHONY: views-$(TOP)_eco
$(eval $(call level_views,$(TOP),$(FRAMER_LIBS),$(ECO_TOP_DIR)/final/$(TOP).gds,$(ECO_TOP_DIR),$(TOP)_eco))
$(eval $(call chip_views,$(ECO_TOP_DIR),$(TOP)_eco))
views: views-$(TOP)_eco
