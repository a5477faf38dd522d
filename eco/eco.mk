# release 1.4 functional ECO (the BC0 filter and revision 4), on a patched copy so that the released tree stays as
# it is and still builds release 1.3; every patch in eco/bc0_filter applies in name order
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/bc0_filter/*.patch))
ECO_COPIED = $(shell git ls-files Makefile design.json designs rtl tb model tests doc constraints signoff views flow checks eco runs/signoff.csv 2>/dev/null)

.PHONY: eco-src synth-eco ci-function-eco ci-bench-eco

# patched copy
ECO_CASE_JOBS = 4

$(ECO_DIR)/src.sig: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(call sign,$@,$^)

# a hunk that does not apply exactly stops the stage. --forward in place of --batch, because --batch quietly
# applies a patch in reverse when it looks already applied. The cases are written again from the patched model,
# since the patches change what several released runs expect.
$(ECO_SRC)/patched: $(ECO_DIR)/src.sig
	@echo "== $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)
	ln -s "$$(cd build && pwd -P)" $(ECO_SRC)/build
	set -e; for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	set -o pipefail; cd $(ECO_SRC) && python3 -c 'import sys; sys.path.insert(0, "model"); import make_cases; print(*make_cases.CASES)' | \
	  xargs -n 1 -P $(ECO_CASE_JOBS) python3 model/make_cases.py > $(abspath $(ECO_DIR))/cases.log 2>&1 || \
	  { tail -30 $(ECO_DIR)/cases.log; echo "case generation failed, log in $(ECO_DIR)/cases.log"; exit 1; }
	@cat $(ECO_DIR)/cases.log
	md5sum $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/patched

# synthesis of the patched top with the flow's own script and settings, link_framer as a black box; the netlist
# is the reference of the ECO's equivalence check
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_INPUTS = $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/flow/synth.tcl $(ECO_SRC)/flow/cell_report.py $(LIB_SLOW) \
	$(LIB_PADS_SLOW) $(LIB_SRAM_SLOW)

# the copy's file list is read by the shell when the stage runs, since the copy may not exist when make starts
$(ECO_SYNTH_DIR)/synth.sig: $(ECO_SRC)/patched FORCE
	$(call sign,$@,$(ECO_SYNTH_INPUTS),$(SYNTH_SETTINGS) $(KIT_SETTINGS))

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SYNTH_DIR)/synth.sig
	$(call run_stage,$@,cd $(ECO_SRC) && DESIGN=$(TOP) LEVEL_DIR=$(ECO_SYNTH_DIR) \
	  RTL_FILES="$$(LC_ALL=C; echo rtl/*.sv)" SYNTH_BLACKBOXES="$(FRAMER)" $(YOSYS) -c flow/synth.tcl)
	@python3 flow/cell_report.py $(ECO_SYNTH_DIR)/synth_stat.txt > $(ECO_SYNTH_DIR)/synth.rpt
	@cat $(ECO_SYNTH_DIR)/synth.rpt

synth-eco: $(ECO_SYNTH_DIR)/$(TOP).v

# bench, mutants and coverage of the patched top, run from the copy, since the bench reads its cases there
ci-function-eco: $(ECO_SRC)/patched
	cd $(ECO_SRC) && signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,mutants,coverage -j 4 \
	  --out $(abspath $(SIGNOFF_OUT))/ci_$(TOP)_eco_function

# the test command's share: design and bench of the patched copy; mutants and coverage run in its sign-off
ci-bench-eco: $(ECO_SRC)/patched
	cd $(ECO_SRC) && signoff run signoff/$(TOP)_eco.toml --only lock,design,bench -j 4 \
	  --out $(abspath $(SIGNOFF_OUT))/ci_$(TOP)_eco_bench
