# the BC0 filter ECO of release 1.4, metal only, on release 1.3's final database: the splice reconnects spare
# cells and tie cells and routes the changed nets again below Metal5; the layout is then written out, streamed
# and finished in ECO_TOP_DIR
ECO_TOP_DIR = build/$(TOP)_eco
ECO_START = $(TOP_DIR)/final/$(TOP).odb
ECO_LAYOUT_SETTINGS = MIN_ROUTING_LAYER ECO_TOP_ROUTING_LAYER ECO_ROUTE_MARGIN ECO_ROUTE_ITERATIONS ECO_ROUTE_PASSES
export ECO_TOP_ROUTING_LAYER ECO_ROUTE_MARGIN ECO_ROUTE_ITERATIONS

$(ECO_TOP_DIR)/eco_edit.sig: $(ECO_START) flow/eco_bc0_filter.tcl flow/eco_reroute.tcl flow/common.tcl flow/spares.tsv FORCE
	$(call sign,$@,$^)

$(ECO_TOP_DIR)/eco_edit.odb: $(ECO_TOP_DIR)/eco_edit.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(ECO_TOP_DIR) ECO_START=$(ECO_START) $(OPENROAD) flow/eco_bc0_filter.tcl)
	@cat $(ECO_TOP_DIR)/eco_splice.rpt

$(ECO_TOP_DIR)/eco_splice.sig: $(ECO_TOP_DIR)/eco_edit.odb flow/eco_route.py flow/common.py FORCE
	$(call sign,$@,$^ $(ECO_TOP_DIR)/eco_nets.txt,$(ECO_LAYOUT_SETTINGS))

$(ECO_TOP_DIR)/eco_splice.odb: $(ECO_TOP_DIR)/eco_splice.sig
	rm -f $(ECO_TOP_DIR)/eco_released.txt
	$(call run_stage,$@,(for pass in $$(seq $(ECO_ROUTE_PASSES)); do \
	  $(OPENROAD_PYTHON) flow/eco_route.py $(ECO_TOP_DIR); status=$$?; test $$status -eq 3 || exit $$status; done; exit 1))
	@grep "^eco route" $(ECO_TOP_DIR)/eco_splice.log

$(ECO_TOP_DIR)/final.sig: $(ECO_TOP_DIR)/eco_splice.odb flow/eco_final.tcl flow/common.tcl FORCE
	$(call sign,$@,$^)

$(ECO_TOP_DIR)/final/$(TOP).odb: $(ECO_TOP_DIR)/final.sig
	$(call run_stage,$@,LEVEL=$(TOP) LEVEL_DIR=$(ECO_TOP_DIR) FINAL_INPUT=eco_splice $(OPENROAD) flow/eco_final.tcl)

$(ECO_TOP_DIR)/gds.sig: $(ECO_TOP_DIR)/final/$(TOP).odb flow/gds.py $(FRAMER_GDS) FORCE
	$(call sign,$@,$^)

$(ECO_TOP_DIR)/final/$(TOP)_streamed.gds: $(ECO_TOP_DIR)/gds.sig
	$(call run_stage,$@,$(PYTHON_EXE) flow/gds.py $(TOP) $(ECO_TOP_DIR) $@)

# timing of the ECO's layout at each corner, as for the release
$(foreach corner,slow fast,$(eval $(call timing_report,$(ECO_TOP_DIR),final,$(corner),final/$(TOP).odb,$(TOP),$(FRAMER_LIBS))))

.PHONY: eco-layout eco-build signoff-eco signoff-$(FRAMER)-eco scan-sim-eco scan-sim-eco-fails reset-xcheck-eco \
	checks-eco picture-eco views-$(TOP)_eco
eco-layout: $(ECO_TOP_DIR)/final/$(TOP).gds
eco-build: eco-layout $(ECO_SRC)/patched $(ECO_SYNTH_DIR)/$(TOP).v

# sign-off of the ECO, run from the patched copy, whose design and bench it judges; the copy reaches the layout
# through its build link
ECO_SIGNOFF = $(SIGNOFF_OUT)/$(TOP)_eco

signoff-eco: $(ECO_TOP_DIR)/final/$(TOP).gds $(ECO_SRC)/patched $(ECO_SYNTH_DIR)/$(TOP).v $(ABSTRACT_VIEWS) signoff-$(FRAMER)-eco
	cd $(ECO_SRC) && signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) --out $(abspath $(ECO_SIGNOFF))

# link_framer is tested by the top's bench, so the ECO's levels check needs its sign-off on the patched copy; its
# layout and configuration are release 1.3's
signoff-$(FRAMER)-eco: $(FRAMER_DIR)/final/$(FRAMER).gds $(ECO_SRC)/patched
	cd $(ECO_SRC) && signoff run signoff/$(FRAMER).toml -j $(SIGNOFF_JOBS) --out $(abspath $(SIGNOFF_OUT))/$(FRAMER)_eco

# the project's scripts on the ECO's netlist and sign-off; the chains are release 1.3's, since the flag's flop
# was already on its chain
scan-sim-eco: $(ECO_TOP_DIR)/final/$(TOP).odb $(FRAMER_DIR)/final/$(FRAMER).odb
	$(MAKE) --no-print-directory scan-sim TOP_NETLIST=$(ECO_TOP_DIR)/final.v FRAMER_NETLIST=$(FRAMER_DIR)/final.v \
	  SCAN_SIM_OUT=build/scan_sim_eco

# the simulation must reject a chain list that leaves the flag's flop out of its chain
scan-sim-eco-fails: $(ECO_TOP_DIR)/final/$(TOP).odb $(FRAMER_DIR)/final/$(FRAMER).odb tests/cases/scan_chain_without_flop.py
	python3 tests/cases/scan_chain_without_flop.py $(TOP_DIR)/scan_chains.json spare_regs_flop0 $(ECO_TOP_DIR)/chains_without_flag.json
	! $(MAKE) --no-print-directory scan-sim TOP_NETLIST=$(ECO_TOP_DIR)/final.v FRAMER_NETLIST=$(FRAMER_DIR)/final.v \
	  TOP_CHAINS=$(ECO_TOP_DIR)/chains_without_flag.json SCAN_SIM_OUT=build/scan_sim_eco_fails > build/scan_sim_eco_fails.log 2>&1
	grep '^SCAN SIM FAIL' build/scan_sim_eco_fails.log

reset-xcheck-eco: $(ECO_TOP_DIR)/final/$(TOP).odb $(FRAMER_DIR)/final/$(FRAMER).odb $(ECO_SRC)/patched
	cd $(ECO_SRC) && python3 flow/reset_xcheck.py --out $(abspath $(XCHECK_DIR))/eco_rtl
	cd $(ECO_SRC) && python3 flow/reset_xcheck.py --out $(abspath $(XCHECK_DIR))/eco_netlist \
	  --netlist $(abspath $(ECO_TOP_DIR)/final.v) $(abspath $(FRAMER_DIR)/final.v)

checks-eco:
	$(MAKE) --no-print-directory checks CHECKS_DIR=build/checks_eco CHECKS_TOP_SIGNOFF=$(ECO_SIGNOFF) \
	  CHECKS_TOP_ODB=$(ECO_TOP_DIR)/final/$(TOP).odb

ECO_SCRIPTS = scan-sim-eco scan-sim-eco-fails reset-xcheck-eco checks-eco check-eco-xor check-eco-xor-fails finish-eco-fails \
	density-eco

# picture of the window of the ECO's routed top that holds its rerouted nets, over the cells and other wires there
PICTURE_ECO ?= doc/images/glazingbar_eco_window.png

picture-eco: $(ECO_TOP_DIR)/final/$(TOP).odb
	@mkdir -p $(dir $(PICTURE_ECO))
	cat $(ECO_TOP_DIR)/eco_nets.txt $(wildcard $(ECO_TOP_DIR)/eco_released.txt) > $(ECO_TOP_DIR)/picture_nets.txt
	$(PYTHON_EXE) flow/picture_eco.py $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/picture_nets.txt $(PICTURE_ECO)

# hand-off views of the ECO's chip, as for the release's top, in build/views/glazingbar_eco; make views writes them too
$(eval $(call level_views,$(TOP),$(FRAMER_LIBS),$(ECO_TOP_DIR)/final/$(TOP).gds,$(ECO_TOP_DIR),$(TOP)_eco))
$(eval $(call chip_views,$(ECO_TOP_DIR),$(TOP)_eco))
views: views-$(TOP)_eco
