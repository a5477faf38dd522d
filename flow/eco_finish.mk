# finish of a metal-only ECO of the top: release 1.3's finished layout with the ECO's wiring, and metal fill
# redone only where the wiring changed
ECO_TOP_DIR ?= build/glazingbar_eco
BASE_STREAMED_GDS ?= build/glazingbar/final/glazingbar_streamed.gds
BASE_FINISHED_GDS ?= build/glazingbar/final/glazingbar.gds
ECO_STREAMED_GDS ?= $(ECO_TOP_DIR)/final/$(TOP)_streamed.gds
ECO_FINISHED_GDS ?= $(ECO_TOP_DIR)/final/$(TOP).gds
ECO_FINISH_DIR = $(ECO_TOP_DIR)/finish
ECO_XOR_DIR = $(ECO_TOP_DIR)/xor
ECO_HELD_LAYERS = Metal5,Via4,TopVia1,TopMetal1,TopVia2,TopMetal2
GDS_XOR = $(PYTHON_EXE) flow/gds_xor.py --held $(ECO_HELD_LAYERS)

.PHONY: finish-eco finish-eco-fails density-eco check-eco-xor check-eco-xor-fails eco-finish-trial

$(ECO_FINISH_DIR)/finish.sig: $(BASE_STREAMED_GDS) $(BASE_FINISHED_GDS) $(ECO_STREAMED_GDS) flow/eco_finish.py \
	flow/gds_xor.py FORCE
	$(call sign,$@,$^,PDK_ROOT ECO_HELD_LAYERS)

$(ECO_FINISHED_GDS): $(ECO_FINISH_DIR)/finish.sig
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/eco_finish.py --held $(ECO_HELD_LAYERS) --report $(ECO_FINISH_DIR)/eco_finish.rpt \
	  $(BASE_STREAMED_GDS) $(BASE_FINISHED_GDS) $(ECO_STREAMED_GDS) $@

finish-eco: $(ECO_FINISHED_GDS)

# a stream whose change reaches a held layer is refused
finish-eco-fails: $(BASE_STREAMED_GDS) $(BASE_FINISHED_GDS) tests/cases/eco_xor_cases.py flow/eco_finish.py flow/gds_xor.py
	@mkdir -p $(ECO_FINISH_DIR)/cases
	$(PYTHON_EXE) tests/cases/eco_xor_cases.py $(BASE_STREAMED_GDS) $(ECO_FINISH_DIR)/cases topmetal1_moved
	! $(PYTHON_EXE) flow/eco_finish.py --held $(ECO_HELD_LAYERS) --report $(ECO_FINISH_DIR)/cases/eco_finish.rpt \
	  $(BASE_STREAMED_GDS) $(BASE_FINISHED_GDS) $(ECO_FINISH_DIR)/cases/topmetal1_moved.gds \
	  $(ECO_FINISH_DIR)/cases/topmetal1_moved_finished.gds 2> $(ECO_FINISH_DIR)/cases/eco_finish.log
	grep -x "ECO finish stopped: TopMetal1.drawing changes, and it is a base or held layer" \
	  $(ECO_FINISH_DIR)/cases/eco_finish.log

density-eco: $(ECO_FINISHED_GDS) flow/density_check.py
	$(PYTHON_EXE) flow/density_check.py $< $(ECO_FINISH_DIR)/density

# the list of changed masks for the ECO's record
check-eco-xor: $(BASE_FINISHED_GDS) $(ECO_FINISHED_GDS) flow/gds_xor.py
	@mkdir -p $(ECO_XOR_DIR)
	$(GDS_XOR) --list $(ECO_XOR_DIR)/changed_layers.txt $(BASE_FINISHED_GDS) $(ECO_FINISHED_GDS)

# release 1.3 against itself passes, and each bad copy fails on its own layer; a run that cannot finish
# (exit 2) does not count
check-eco-xor-fails: $(BASE_FINISHED_GDS) tests/cases/eco_xor_cases.py flow/gds_xor.py
	@mkdir -p $(ECO_XOR_DIR)/cases
	$(PYTHON_EXE) tests/cases/eco_xor_cases.py $(BASE_FINISHED_GDS) $(ECO_XOR_DIR)/cases activ_fill_removed
	$(PYTHON_EXE) tests/cases/eco_xor_cases.py $(BASE_FINISHED_GDS) $(ECO_XOR_DIR)/cases topmetal1_moved
	$(GDS_XOR) --list $(ECO_XOR_DIR)/cases/base.txt $(BASE_FINISHED_GDS) $(BASE_FINISHED_GDS)
	$(GDS_XOR) --list $(ECO_XOR_DIR)/cases/activ.txt $(BASE_FINISHED_GDS) $(ECO_XOR_DIR)/cases/activ_fill_removed.gds \
	  > $(ECO_XOR_DIR)/cases/activ.log; test $$? -eq 1
	grep -x "GDS XOR FAIL: 1 base or held layers differ: Activ.filler" $(ECO_XOR_DIR)/cases/activ.log
	$(GDS_XOR) --list $(ECO_XOR_DIR)/cases/topmetal1.txt $(BASE_FINISHED_GDS) $(ECO_XOR_DIR)/cases/topmetal1_moved.gds \
	  > $(ECO_XOR_DIR)/cases/topmetal1.log; test $$? -eq 1
	grep -x "GDS XOR FAIL: 1 base or held layers differ: TopMetal1.drawing" $(ECO_XOR_DIR)/cases/topmetal1.log

# trial of the finish on a stream with a few Metal2 and Metal3 wires changed near (1400, 1320) um, until the
# ECO's own stream exists
ECO_TRIAL_DIR = build/glazingbar_eco_trial

eco-finish-trial: $(BASE_STREAMED_GDS) $(BASE_FINISHED_GDS) tests/cases/eco_trial_stream.py flow/eco_finish.py \
	flow/gds_xor.py flow/density_check.py
	@mkdir -p $(ECO_TRIAL_DIR)/final $(ECO_TRIAL_DIR)/finish $(ECO_TRIAL_DIR)/xor
	$(PYTHON_EXE) tests/cases/eco_trial_stream.py $(BASE_STREAMED_GDS) $(ECO_TRIAL_DIR)/final/$(TOP)_streamed.gds
	$(PYTHON_EXE) flow/eco_finish.py --held $(ECO_HELD_LAYERS) --report $(ECO_TRIAL_DIR)/finish/eco_finish.rpt \
	  $(BASE_STREAMED_GDS) $(BASE_FINISHED_GDS) $(ECO_TRIAL_DIR)/final/$(TOP)_streamed.gds $(ECO_TRIAL_DIR)/final/$(TOP).gds
	$(GDS_XOR) --list $(ECO_TRIAL_DIR)/xor/changed_layers.txt $(BASE_FINISHED_GDS) $(ECO_TRIAL_DIR)/final/$(TOP).gds
	$(PYTHON_EXE) flow/density_check.py $(ECO_TRIAL_DIR)/final/$(TOP).gds $(ECO_TRIAL_DIR)/finish/density
