# project checks of the targets that the signoff command does not measure, on a finished sign-off run
CHECKS_DIR = build/checks
CHECKS_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/$(TOP)
CHECKS_FRAMER_SIGNOFF ?= $(SIGNOFF_OUT)/$(FRAMER)
CHECKS_TOP_ODB ?= $(TOP_DIR)/final/$(TOP).odb
CHECKS_FRAMER_ODB ?= $(FRAMER_DIR)/final/$(FRAMER).odb
CHECKS_TIMEOUT ?= 3600
CHECKS_ODB_PYTHON = timeout $(CHECKS_TIMEOUT) $(OPENROAD_PYTHON)
# highest chip utilization without and with the spare cells (specification, Hold buffers and utilization)
UTILIZATION_LIMIT = 60.05
SPARE_UTILIZATION_LIMIT = 60.36

.PHONY: checks checks-fail check-flat-timing check-clock-tree check-link-skew check-hold-buffers \
	check-utilization check-utilization-fails check-electromigration check-top-layer check-top-layer-fails \
	check-antenna-gds check-recommended-rules check-antenna-gds-fails check-recommended-rules-fails

CHECKS = check-flat-timing check-clock-tree check-link-skew check-hold-buffers check-utilization \
	check-electromigration check-top-layer

# every check runs, each session once, and the target fails if any one fails
checks:
	$(MAKE) --no-print-directory -k $(CHECKS)

# flat sessions in sta, one for each mode and corner, rerun on every call
LIBERTY_slow_1p08V_125C = $(LIB_SLOW) $(LIB_PADS_SLOW) $(LIB_SRAM_SLOW)
LIBERTY_typ_1p20V_25C = $(LIB_TYP) $(LIB_PADS_TYP) $(LIB_SRAM_TYP)
LIBERTY_fast_1p32V_m40C = $(LIB_FAST) $(LIB_PADS_FAST) $(LIB_SRAM_FAST)
TIMING_SESSIONS = func_slow_1p08V_125C func_fast_1p32V_m40C shift_slow_1p08V_125C shift_fast_1p32V_m40C \
	capture_slow_1p08V_125C capture_fast_1p32V_m40C
CLOCK_SESSIONS = func_slow_1p08V_125C func_typ_1p20V_25C func_fast_1p32V_m40C
LINK_SESSIONS = func_slow_1p08V_125C func_fast_1p32V_m40C
session_result = $(foreach session,$(1),$(CHECKS_DIR)/sta/$(session).txt)
session_mode = $(firstword $(subst _, ,$(1)))
session_corner = $(patsubst $(call session_mode,$(1))_%,%,$(1))

$(CHECKS_DIR)/sta/%.txt: FORCE
	@mkdir -p $(dir $@)
	python3 checks/flat_sta.py --top $(CHECKS_TOP_SIGNOFF) --framer $(CHECKS_FRAMER_SIGNOFF) \
	  --mode $(call session_mode,$*) --corner $(call session_corner,$*) \
	  --liberty $(LIBERTY_$(call session_corner,$*)) --sdc constraints/$(TOP).sdc \
	  --timeout $(CHECKS_TIMEOUT) --result $@

check-flat-timing: $(call session_result,$(TIMING_SESSIONS))
	python3 checks/flat_timing.py --report $(CHECKS_DIR)/flat_timing.rpt $^

check-clock-tree: $(call session_result,$(CLOCK_SESSIONS))
	python3 checks/clock_tree.py --report $(CHECKS_DIR)/clock_tree.rpt $^

check-link-skew: $(call session_result,$(LINK_SESSIONS))
	python3 checks/link_skew.py --report $(CHECKS_DIR)/link_skew.rpt $^

# routed databases
check-hold-buffers:
	$(CHECKS_ODB_PYTHON) checks/hold_buffers.py --top $(CHECKS_TOP_ODB) --framer $(CHECKS_FRAMER_ODB) \
	  --report $(CHECKS_DIR)/hold_buffers.rpt

check-utilization:
	$(CHECKS_ODB_PYTHON) checks/utilization.py --top $(CHECKS_TOP_ODB) --framer $(CHECKS_FRAMER_ODB) \
	  --limit $(UTILIZATION_LIMIT) --spare-limit $(SPARE_UTILIZATION_LIMIT) --report $(CHECKS_DIR)/utilization.rpt

# signal nets above Metal5 on the top
check-top-layer:
	$(CHECKS_ODB_PYTHON) checks/top_layer.py --top $(CHECKS_TOP_ODB) --report $(CHECKS_DIR)/top_layer.rpt

# kit rules on the finished GDS of the top that sign-off's checks leave out: antenna ratios with the framers' and
# SRAMs' own metal and gates, counting a diode or driver only from the metal that joins it, and the recommended
# rules (checks/gds_rules.py); the antenna deck takes over half an hour on the top
CHECKS_TOP_GDS ?= $(FINISHED_GDS)
CHECKS_GDS_TIMEOUT ?= 5400

check-antenna-gds:
	python3 checks/gds_rules.py antenna --gds $(CHECKS_TOP_GDS) --topcell $(TOP) --work $(CHECKS_DIR)/antenna_gds \
	  --timeout $(CHECKS_GDS_TIMEOUT) --report $(CHECKS_DIR)/antenna_gds.rpt

check-recommended-rules:
	python3 checks/gds_rules.py recommended --gds $(CHECKS_TOP_GDS) --topcell $(TOP) --work $(CHECKS_DIR)/recommended \
	  --timeout $(CHECKS_GDS_TIMEOUT) --report $(CHECKS_DIR)/recommended.rpt

# each fails on a small layout of its own that breaks its rule (tests/cases/gds_rule_faults.py)
check-antenna-gds-fails:
	@mkdir -p $(FAIL_DIR)
	$(PYTHON_EXE) tests/cases/gds_rule_faults.py antenna $(FAIL_DIR)/antenna_fault.gds
	! python3 checks/gds_rules.py antenna --gds $(FAIL_DIR)/antenna_fault.gds --topcell fault \
	  --work $(FAIL_DIR)/antenna_gds --report $(FAIL_DIR)/antenna_gds.rpt
	grep -q "^FAIL: Ant.b_Metal1 ratio 1154 " $(FAIL_DIR)/antenna_gds.rpt

check-recommended-rules-fails:
	@mkdir -p $(FAIL_DIR)
	$(PYTHON_EXE) tests/cases/gds_rule_faults.py recommended $(FAIL_DIR)/recommended_fault.gds
	! python3 checks/gds_rules.py recommended --gds $(FAIL_DIR)/recommended_fault.gds --topcell fault \
	  --work $(FAIL_DIR)/recommended --report $(FAIL_DIR)/recommended.rpt
	grep -q "^FAIL: 1 markers of TM2.bR; 2 markers of TM2.bR (as stated)$$" $(FAIL_DIR)/recommended.rpt

# supply currents of both levels
check-electromigration:
	$(CHECKS_ODB_PYTHON) checks/electromigration.py --tech-lef $(TECH_LEF) \
	  --report $(CHECKS_DIR)/electromigration.rpt $(CHECKS_TOP_SIGNOFF) $(CHECKS_FRAMER_SIGNOFF)

# each check must fail on its bad input
CHECK_CASES = tests/cases/checks
FAIL_DIR = $(CHECKS_DIR)/fail

checks-fail:
	@mkdir -p $(FAIL_DIR)
	! python3 checks/flat_sta.py --top $(CHECK_CASES)/signoff_without_outputs --framer $(CHECK_CASES)/signoff_without_outputs \
	  --mode func --corner slow_1p08V_125C --liberty $(LIBERTY_slow_1p08V_125C) --sdc constraints/$(TOP).sdc \
	  --result $(FAIL_DIR)/sta/func_slow_1p08V_125C.txt
	! python3 checks/flat_timing.py --report $(FAIL_DIR)/flat_timing.rpt $(CHECK_CASES)/sta_unfinished.txt \
	  $(CHECK_CASES)/sta_func_fast.txt $(CHECK_CASES)/sta_shift_slow.txt $(CHECK_CASES)/sta_shift_fast.txt \
	  $(CHECK_CASES)/sta_capture_slow.txt $(CHECK_CASES)/sta_capture_fast.txt
	! python3 checks/clock_tree.py --report $(FAIL_DIR)/clock_tree.rpt $(CHECK_CASES)/sta_func_slow_no_sram.txt \
	  $(CHECK_CASES)/sta_func_typ.txt $(CHECK_CASES)/sta_func_fast.txt
	! python3 checks/link_skew.py --report $(FAIL_DIR)/link_skew.rpt $(CHECK_CASES)/sta_func_slow_link_missing.txt \
	  $(CHECK_CASES)/sta_func_fast.txt
	! $(CHECKS_ODB_PYTHON) checks/hold_buffers.py --top $(CHECK_CASES)/not_a_database.odb \
	  --framer $(CHECK_CASES)/not_a_database.odb --report $(FAIL_DIR)/hold_buffers.rpt
	! $(CHECKS_ODB_PYTHON) checks/utilization.py --top $(CHECK_CASES)/not_a_database.odb \
	  --framer $(CHECK_CASES)/not_a_database.odb --limit $(UTILIZATION_LIMIT) --spare-limit $(SPARE_UTILIZATION_LIMIT) \
	  --report $(FAIL_DIR)/utilization.rpt
	! $(CHECKS_ODB_PYTHON) checks/electromigration.py --tech-lef $(TECH_LEF) --report $(FAIL_DIR)/electromigration.rpt \
	  $(CHECK_CASES)/signoff_bad_current
	! $(CHECKS_ODB_PYTHON) checks/top_layer.py --top $(CHECK_CASES)/not_a_database.odb --report $(FAIL_DIR)/top_layer.rpt
	@echo "checks-fail: every check failed on its bad input"

# the routed databases must fail against a bar with spares below the count without them
check-utilization-fails:
	@mkdir -p $(FAIL_DIR)
	! $(CHECKS_ODB_PYTHON) checks/utilization.py --top $(CHECKS_TOP_ODB) --framer $(CHECKS_FRAMER_ODB) \
	  --limit $(UTILIZATION_LIMIT) --spare-limit 50 --report $(FAIL_DIR)/utilization_spares.rpt > /dev/null 2>&1
	grep '^FAIL: .*chip utilization with spares [0-9.]*% over 50.00%' $(FAIL_DIR)/utilization_spares.rpt

# the routed top must fail with a TopMetal2 strap on a core net, and with the core_clk pin moved off its bond pad
check-top-layer-fails:
	@mkdir -p $(FAIL_DIR)
	$(CHECKS_ODB_PYTHON) tests/cases/top_metal_core_net.py $(CHECKS_TOP_ODB) $(FAIL_DIR)/top_metal_core_net.odb
	! $(CHECKS_ODB_PYTHON) checks/top_layer.py --top $(FAIL_DIR)/top_metal_core_net.odb \
	  --report $(FAIL_DIR)/top_metal_core_net.rpt > /dev/null 2>&1
	grep 'special wire on TopMetal2 .* outside its pad cell and bond pad' $(FAIL_DIR)/top_metal_core_net.rpt
	$(CHECKS_ODB_PYTHON) tests/cases/top_metal_pin_moved.py $(CHECKS_TOP_ODB) $(FAIL_DIR)/top_metal_pin_moved.odb
	! $(CHECKS_ODB_PYTHON) checks/top_layer.py --top $(FAIL_DIR)/top_metal_pin_moved.odb \
	  --report $(FAIL_DIR)/top_metal_pin_moved.rpt > /dev/null 2>&1
	grep '^  core_clk: port pin on TopMetal2 .* outside its pad cell and bond pad' $(FAIL_DIR)/top_metal_pin_moved.rpt
