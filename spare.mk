# Release 1.3: the ECO-ready base of release 1.1's design with spare cells
# (variant spare)
# The base is built by this same Makefile in a make of its own under
# $(BUILD)/spare: the partition from rtl/, the top from release 1.1's
# patched sources, both with release 1.0's constraints at 941 ps, scripts
# and margins, and spare groups placed between placement and the tree.
#
#   make spare                 both levels to GDS, with the partition's views
#   make spare-TARGET          any target of this Makefile in the base's make
#   make signoff-spare-sc      whole sign-off of the base's partition
#   make signoff-spare-top     whole sign-off of the base's top
#   make spare-checks          every own check on the base's final layouts
#   make spare-check-faults    the spare check on four faulty copies of a DEF

SPARE_BUILD := $(BUILD)/spare
SPARE_SRC := $(SPARE_BUILD)/eco/src
SPARE_TOP_RTL := $(addprefix $(SPARE_SRC)/,$(PKG_RTL) $(LIB_RTL) $(wildcard rtl/top/*.sv) $(wildcard rtl/sc/*.sv))
# The test clock's wire to the hclk mux gets a repeater halfway, so that the
# AHB side's shift repair needs no uncertainty beyond the release's. The
# SRAM's pin channel holds no cells (see the top's floorplan), and global
# routing holds less of M5 (see the top's global route stage).
SPARE_TOP_ENV := HCLK_TEST_REPEATER=BUFx12f_ASAP7_75t_L M5_LAYER_ADJUSTMENT=0.15
SPARE_PLACE_ENV := SRAM_CHANNEL_EMPTY=1

SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) GRADE=spare \
  TOP_RTL="$(SPARE_TOP_RTL)" TOP_INCLUDE_DIRS=$(SPARE_SRC)/rtl/pkg TOP_GRADE_ENV="$(SPARE_TOP_ENV)" TOP_PLACE_ENV="$(SPARE_PLACE_ENV)"

.PHONY: spare signoff-spare-sc signoff-spare-top spare-checks spare-early-sc spare-early-top check-spares spare-check-faults \
  spare-faults spare-faults-check

spare:
	$(SPARE_MAKE) grade-layout

spare-%: FORCE
	$(SPARE_MAKE) $*

ifeq ($(GRADE),spare)
$(TOP_RTL): $(ECO_SRC)/done
	@test -f $@

# Spare groups after placement, at both levels
$(eval $(call layout_stage,$(SC),spares,flow/spare_stage.tcl,$(SC_DIR)/place/$(SC).odb $(SC_SDC),$(SC_SETUP) flow/spares/$(SC).tcl,$(SC_ENV) IN=$(SC_DIR)/place/$(SC),.odb .def .v .spares))
$(eval $(call layout_stage,$(TOP),spares,flow/spare_stage.tcl,$(TOP_DIR)/place/$(TOP).odb $(TOP_ABSTRACT_FILES),$(TOP_SETUP) flow/spares/$(TOP).tcl,$(TOP_ENV) IN=$(TOP_DIR)/place/$(TOP),.odb .def .v .spares))

grade-layout: gds-sc views-sc gds-top
.PHONY: grade-layout
endif

# Whole sign-off runs of the base; the top reads release 1.1's patched
# sources from the release's own copy, as release 1.1 does
signoff-spare-sc:
	$(SPARE_MAKE) gds-sc
	signoff run signoff/$(SC)_spare.toml --out $(BUILD)/signoff/$(SC)-spare -j $(THREADS) $(SIGNOFF_FLAGS)
signoff-spare-top:
	$(MAKE) --no-print-directory eco-src
	$(SPARE_MAKE) eco-src synth-top gds-sc views-sc gds-top
	signoff run signoff/$(TOP)_spare.toml --out $(BUILD)/signoff/$(TOP)-spare -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Early constraint checks of the base. The partition's globally placed
# netlist is release 1.0's, since the base's flow only parts from it after
# placement, and the top's netlist is release 1.1's patched synthesis.
spare-early-sc: global-sc
	$(EARLY) $(SC_DIR)/global/$(SC).def --out $(BUILD)/signoff/early_sc_spare signoff/$(SC)_spare.toml
spare-early-top: eco-synth abstract-sc
	$(EARLY) $(ECO_DIR)/synth/$(TOP).v --out $(BUILD)/signoff/early_top_spare signoff/$(TOP)_spare.toml \
	  -D sc_lef=$(word 1,$(SC_VIEWS)) -D sc_slow=$(word 2,$(SC_VIEWS)) -D sc_typical=$(word 3,$(SC_VIEWS)) -D sc_fast=$(word 4,$(SC_VIEWS))

# Spare check of both final levels: groups, ties, open outputs, chains and
# the distance rule
SPARE_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SPARE_GROUPS_$(SC) := grid=6
SPARE_GROUPS_$(TOP) := spine=10,west=8,east=5,north=2
SPARE_DISTANCE_$(SC) := 35
SPARE_DISTANCE_$(TOP) := 40
SPARE_CHECK_STAGE ?= final
spare_check = python3 tests/check_spares.py --level $(1) --def $(2) --chains $(SPARE_BUILD)/$(1)/scan/$(1).chains \
  --lef $(SPARE_LEFS) $(if $(filter $(TOP),$(1)),$(SPARE_BUILD)/$(SC)/views/$(SC).lef) \
  --groups $(SPARE_GROUPS_$(1)) --distance $(SPARE_DISTANCE_$(1))
check-spares:
	@failed=0; \
	$(call spare_check,$(SC),$(SPARE_BUILD)/$(SC)/$(SPARE_CHECK_STAGE)/$(SC).def) || failed=1; \
	$(call spare_check,$(TOP),$(SPARE_BUILD)/$(TOP)/$(SPARE_CHECK_STAGE)/$(TOP).def) || failed=1; \
	exit $$failed

# The spare check must fail on each faulty copy of the partition's final DEF
SPARE_FAULTS_DIR := $(SPARE_BUILD)/spare_faults
spare-check-faults:
	python3 tests/spare_faults.py --def $(SPARE_BUILD)/$(SC)/final/$(SC).def --out $(SPARE_FAULTS_DIR)
	@failed=0; \
	for fault in incomplete_group input_on_rail flop_on_clock flop_in_chain; do \
	  if $(call spare_check,$(SC),$(SPARE_FAULTS_DIR)/$$fault.def) > $(SPARE_FAULTS_DIR)/$$fault.log 2>&1; then \
	    echo "spare check passed $$fault.def"; failed=1; \
	  else \
	    echo "spare check fails $$fault.def: $$(grep -m1 -v '^check:' $(SPARE_FAULTS_DIR)/$$fault.log)"; \
	  fi; \
	done; \
	exit $$failed

# Own checks on the base's final layouts, with its partition in every slot
SPARE_FINAL_SC := $(SPARE_BUILD)/$(SC)/final/$(SC).v
SPARE_FINAL_TOP := $(SPARE_BUILD)/$(TOP)/final/$(TOP).v
spare-checks:
	@failed=0; \
	for check in check-utilization check-slvt check-clock check-flat-timing; do \
	  $(SPARE_MAKE) $$check LEVEL_STAGE=final || failed=1; \
	done; \
	$(SPARE_MAKE) scan-shift-sc SCAN_NETLIST=$(SPARE_FINAL_SC) || failed=1; \
	$(SPARE_MAKE) scan-shift-top SCAN_NETLIST=$(SPARE_FINAL_SC) TOP_SCAN_NETLIST=$(SPARE_FINAL_TOP) || failed=1; \
	$(SPARE_MAKE) check-xprop XPROP_NETLIST="$(SPARE_FINAL_TOP) $(SPARE_FINAL_SC)" || failed=1; \
	$(MAKE) --no-print-directory check-spares || failed=1; \
	exit $$failed

# The base's planted faults of release 1.0's top, rewritten for release
# 1.1's copy of the sources, which the base's top configuration reads
SPARE_TOP_FAULTS := leaf_gain_per_subcarrier untagged_errors transfer_through_dsp_reset
define spare_fault_text
{ echo "Generated by make spare-faults from tests/faults/$(1).patch, for release 1.1's copy of the sources"; \
  sed 's#^\(diff --git a/\)rtl/\(.*\) b/rtl/#\1build/eco/src/rtl/\2 b/build/eco/src/rtl/#; s#^\(--- a/\)rtl/#\1build/eco/src/rtl/#; s#^\(+++ b/\)rtl/#\1build/eco/src/rtl/#' tests/faults/$(1).patch; }
endef
spare-faults:
	@mkdir -p spare/faults
	@$(foreach fault,$(SPARE_TOP_FAULTS),$(call spare_fault_text,$(fault)) > spare/faults/$(fault).patch;)
spare-faults-check:
	@failed=0; $(foreach fault,$(SPARE_TOP_FAULTS),\
	  if $(call spare_fault_text,$(fault)) | cmp -s - spare/faults/$(fault).patch; then echo "spare/faults/$(fault).patch: up to date"; \
	  else echo "spare/faults/$(fault).patch: differs from tests/faults/$(fault).patch"; failed=1; fi;) exit $$failed

# Picture of the top's spare groups on its routed layout, drawn by OpenROAD
spare-image: $(SPARE_BUILD)/$(TOP)/final/$(TOP).def flow/spare_image.tcl
	LEVEL=$(TOP) IN=$(SPARE_BUILD)/$(TOP)/final/$(TOP) PARTITION_LEF=$(SPARE_BUILD)/$(SC)/views/$(SC).lef PARTITION_LIB=$(SPARE_BUILD)/$(SC)/views/$(SC)_slow.lib \
	  RESOLUTION=0.2 OUT=$(abspath runs/$(RUN)_top_spares.png) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) -exit flow/spare_image.tcl > $(SPARE_BUILD)/spare_image.log 2>&1 \
	  || { tail -5 $(SPARE_BUILD)/spare_image.log; exit 1; }
	@test -s runs/$(RUN)_top_spares.png
.PHONY: spare-image
