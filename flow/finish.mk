# seal ring, fill and density check of the top's layout; included after the Makefile's own rules, so that the
# top's stream from gds.py is written to STREAMED_GDS and this step makes the layout that sign-off reads
FINISH_DIR = $(TOP_DIR)/finish
STREAMED_GDS ?= $(TOP_DIR)/final/$(TOP)_streamed.gds
FINISHED_GDS ?= $(TOP_DIR)/final/$(TOP).gds
FINISH_SCRIPTS = flow/finish_gds.sh flow/die_outline.py flow/fill_devices.py flow/fill_metal_gaps.py

.PHONY: finish-$(TOP) density-$(TOP) density-$(TOP)-fails

$(FINISH_DIR)/finish.sig: $(STREAMED_GDS) $(FINISH_SCRIPTS) FORCE
	$(call sign,$@,$^,PDK_ROOT)

$(FINISHED_GDS): $(FINISH_DIR)/finish.sig
	flow/finish_gds.sh $(STREAMED_GDS) $@ $(FINISH_DIR)

finish-$(TOP): $(FINISHED_GDS)

density-$(TOP): $(FINISHED_GDS) flow/density_check.py
	$(PYTHON_EXE) flow/density_check.py $< $(FINISH_DIR)/density

# the stream without seal ring and fill must break the density rules; a run that fails to finish (exit 2) does
# not count
density-$(TOP)-fails: $(STREAMED_GDS) flow/density_check.py
	$(PYTHON_EXE) flow/density_check.py $< $(FINISH_DIR)/density_unfilled; test $$? -eq 1
