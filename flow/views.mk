# hand-off views of both levels from their routed databases, each view and corner in a session of its own
VIEWS_DIR = build/views
# the constraints' modes of each level
MODES_$(TOP) = func shift capture
MODES_$(FRAMER) = func shift
VIEW_SCRIPTS = flow/views.tcl flow/extract.tcl flow/common.tcl

.PHONY: views views-$(TOP) views-$(FRAMER)

# logs stay apart from the views, and a corner's SPEF and Liberty logs apart from each other; a folder's logs
# other than the release's levels' go in a folder of that name
view_folder = $(notdir $(patsubst %/,%,$(dir $(1))))
view_log = $(VIEWS_DIR)/logs/$(if $(filter $(TOP) $(FRAMER),$(call view_folder,$(1))),,$(call view_folder,$(1))/)$(notdir $(1)).log

# the timing sessions read the kit's own pad views, as sign-off does
PAD_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
VIEW_PADS = LIB_PADS_SLOW=$(PAD_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	LIB_PADS_TYP=$(PAD_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	LIB_PADS_FAST=$(PAD_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# Each view is keyed by the content of what it is made from, as the flow's stages are: its signature under
# KEYS_DIR is rewritten only when it differs, and a copied view is copied only when it differs.
KEYS_DIR = $(VIEWS_DIR)/keys
copy_view = @mkdir -p $(dir $(2)); cmp -s $(1) $(2) || cp $(1) $(2)

# layout, netlists, parasitics and constraints of one level: its name, the sign-off constraints' other inputs, its
# finished GDS, its build folder and the folder of its views
define level_views
$(VIEWS_DIR)/$(5)/$(1).gds: $(3) FORCE
	$$(call copy_view,$(3),$$@)

$(KEYS_DIR)/$(5)/netlist.sig: $(4)/final/$(1).odb $$(VIEW_SCRIPTS) FORCE
	$$(call sign,$$@,$$^)

$(VIEWS_DIR)/$(5)/$(1).v $(VIEWS_DIR)/$(5)/$(1)_power.v &: $(KEYS_DIR)/$(5)/netlist.sig
	$$(call run_stage,$$(call view_log,$$@),LEVEL=$(1) LEVEL_DIR=$(4) VIEWS_OUT=$(VIEWS_DIR)/$(5) VIEW=netlist \
	  $$(OPENROAD) flow/views.tcl)

$(KEYS_DIR)/$(5)/spef_%.sig: $(4)/final/$(1).odb $$(VIEW_SCRIPTS) FORCE
	$$(call sign,$$@,$$^,$$(KIT_SETTINGS))

$(VIEWS_DIR)/$(5)/$(1)_%.spef: $(KEYS_DIR)/$(5)/spef_%.sig
	$$(call run_stage,$$(call view_log,$$@),LEVEL=$(1) LEVEL_DIR=$(4) VIEWS_OUT=$(VIEWS_DIR)/$(5) VIEW=spef \
	  CORNER=$$* $$(OPENROAD) flow/views.tcl)

$(KEYS_DIR)/$(5)/sdc_%.sig: $(VIEWS_DIR)/$(5)/$(1)_slow_1p08V_125C.spef constraints/$(1).sdc $(2) $$(VIEW_SCRIPTS) FORCE
	$$(call sign,$$@,$$^,$$(KIT_SETTINGS) PDK_ROOT)

$(VIEWS_DIR)/$(5)/$(1)_%.sdc: $(KEYS_DIR)/$(5)/sdc_%.sig
	$$(call run_stage,$$(call view_log,$$@),LEVEL=$(1) LEVEL_DIR=$(4) VIEWS_OUT=$(VIEWS_DIR)/$(5) VIEW=sdc \
	  MODE=$$* $$(VIEW_PADS) $$(OPENROAD) flow/views.tcl)

# signatures made by pattern rules are kept, or make would delete them as intermediate files
.PRECIOUS: $(KEYS_DIR)/$(5)/spef_%.sig $(KEYS_DIR)/$(5)/sdc_%.sig

views-$(5): $(addprefix $(VIEWS_DIR)/$(5)/,$(1).gds $(1).v $(1)_power.v $(1).lef \
	$(foreach corner,$(CORNERS),$(1)_$(corner).spef $(1)_$(corner).lib) $(foreach mode,$(MODES_$(1)),$(1)_$(mode).sdc))
endef

$(eval $(call level_views,$(TOP),$(FRAMER_LIBS),$(FINISHED_GDS),$(TOP_DIR),$(TOP)))
$(eval $(call level_views,$(FRAMER),,$(FRAMER_DIR)/final/$(FRAMER).gds,$(FRAMER_DIR),$(FRAMER)))

# the chip: an abstract with its outline and bond-pad pins, and a timing model at its pins for each corner, from a
# build folder into a folder of views
define chip_views
$(KEYS_DIR)/$(2)/lef.sig: $(1)/final/$(TOP).odb $$(VIEW_SCRIPTS) FORCE
	$$(call sign,$$@,$$^)

$(VIEWS_DIR)/$(2)/$(TOP).lef: $(KEYS_DIR)/$(2)/lef.sig
	$$(call run_stage,$$(call view_log,$$@),LEVEL=$(TOP) LEVEL_DIR=$(1) VIEWS_OUT=$(VIEWS_DIR)/$(2) VIEW=lef \
	  $$(OPENROAD) flow/views.tcl)

$(KEYS_DIR)/$(2)/lib_%.sig: $(VIEWS_DIR)/$(2)/$(TOP)_%.spef constraints/$(TOP).sdc $$(FRAMER_LIBS) $$(VIEW_SCRIPTS) FORCE
	$$(call sign,$$@,$$^,$$(KIT_SETTINGS) PDK_ROOT)

.PRECIOUS: $(KEYS_DIR)/$(2)/lib_%.sig

$(VIEWS_DIR)/$(2)/$(TOP)_%.lib: $(KEYS_DIR)/$(2)/lib_%.sig
	$$(call run_stage,$$(call view_log,$$@),LEVEL=$(TOP) LEVEL_DIR=$(1) VIEWS_OUT=$(VIEWS_DIR)/$(2) VIEW=lib \
	  CORNER=$$* $$(VIEW_PADS) $$(OPENROAD) flow/views.tcl)
endef

$(eval $(call chip_views,$(TOP_DIR),$(TOP)))

# the framer: its committed abstract, which the top is built with
FRAMER_ABSTRACT = $(notdir $(FRAMER_LEF) $(FRAMER_LIBS))

$(addprefix $(VIEWS_DIR)/$(FRAMER)/,$(FRAMER_ABSTRACT)): $(VIEWS_DIR)/$(FRAMER)/%: $(FRAMER_VIEWS)/% FORCE
	$(call copy_view,$<,$@)

views: views-$(TOP) views-$(FRAMER)
