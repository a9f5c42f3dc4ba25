# The 1.125 GHz speed grade of release 1.1's design (variant fast), first
# released as 1.2. The grade is a second implementation, built by this
# same Makefile in a make of its own under $(BUILD)/fast: the partition from
# rtl/, the top from release 1.1's patched sources (with the grade's own
# patches after them, if fast/ holds any), the grade's constraints at 888 ps
# and SLVT among the partition's threshold sets. Release 1.0's and 1.1's
# folders, scripts' defaults and bytes stay as they are.
#
#   make fast                  both levels to GDS, with the partition's views
#   make fast-TARGET           any target of this Makefile in the grade's make,
#                              e.g. fast-check-flat-timing LEVEL_STAGE=final
#   make signoff-fast-sc       whole sign-off of the grade's partition
#   make signoff-fast-top      whole sign-off of the grade's top
#   make fast-checks           every own check on the grade's final layouts

FAST_PERIOD := 888
# The partition keeps release 1.0's 216 ps for its samples after their
# budget, so their cut falls on the top's wire, which had 121 ps to spare in
# release 1.0 (plan, Release 1.2); the top's sample inputs keep the
# specification's 425 ps
FAST_INSIDE := --inside $(SC):samples
# The top's marker registers, whose window between setup at SS and hold at
# FF is the narrowest at 888 ps (DR-24): hold on both marker copies is
# repaired with no uncertainty beyond the 10 ps margin, and the slot table's
# copy, whose output paths run 840 ps of logic in the cycle after capture
# (DR-23), takes SLVT scan flops (plan, Release 1.2, runs fast5 and fast6).
# M2 to M4 hold 22% of their tracks from the global router, not 25%: the
# grade's routes crowd the top gcell row along the north edge, where fast7's
# ended 78 tracks over and fast8's none (run record Speed grade fast)
FAST_TOP_ENV := SLVT_REGISTERS=u_ctx_manager.table_mark_* \
  HOLD_LOW_REGISTERS=u_ctx_manager.mark_*,u_ctx_manager.table_mark_* HOLD_LOW_UNCERTAINTY=0 \
  PIN_LAYER_ADJUSTMENT=0.22
# The AHB side's registers get their shift hold repaired on the routed top
# with 35 ps of uncertainty in place of 8, since the flow reads their test
# clock's long wire about 31 ps faster at FF than sign-off does (fast8)
FAST_SHIFT_HOLD_ENV := SHIFT_HOLD_REGISTERS=u_ahb_regs.u_slave.* SHIFT_HOLD_UNCERTAINTY=35
# After the routed repairs, hold buffers on the marker inputs that miss
# setup at SS take their SLVT twin while FF hold keeps 5 ps (DR-24, run
# fast6)
FAST_PORT_SWAP := u_ctx_manager.mark_*,u_ctx_manager.table_mark_*
# Hold buffers that the routed top does not need at FF are taken back (run
# fast11). Marker registers short of setup at SS give up hold buffers, and
# their ports' input buffers take SLVT, down to 2 ps of hold at FF in the
# flow's timing, which lacks sign-off's reconvergence credit on the port's
# reference, as the flat check does. The AHB side's cones, whose test clock
# sign-off reads later than the flow, keep theirs. The launch of sc_enable
# into the slot table and the driver of the master SRAM's read clock take
# SLVT, and setup is repaired to 10 ps outside those cones.
FAST_HOLD_TRIM_ENV := TRIM_FLOOR=18 TRIM_PORT_FLOOR=2 TRIM_PORT_SETUP=3 TRIM_SETUP_MARGIN=10 \
  TRIM_KEEP=u_ahb_regs.* TRIM_PORT_REGISTERS=u_ctx_manager.mark_*,u_ctx_manager.table_mark_* \
  TRIM_SLVT=u_ahb_regs.u_reg_file.sc_enable* TRIM_SLVT_DRIVERS=u_master_loop.u_master_sram.u_macro/rclk
FAST_BUILD := $(BUILD)/fast
RELEASE_SDC := $(addprefix constraints/,$(SC).sdc $(SC)_shift.sdc $(TOP).sdc $(TOP)_shift.sdc)
FAST_SDC := $(addprefix constraints/fast/,$(notdir $(RELEASE_SDC)))
FAST_PATCHES := $(sort $(wildcard fast/*.patch))
FAST_SRC := $(FAST_BUILD)/eco/src
FAST_TOP_RTL := $(addprefix $(FAST_SRC)/,$(PKG_RTL) $(LIB_RTL) $(wildcard rtl/top/*.sv) $(wildcard rtl/sc/*.sv))

# The grade's make: its build folder, constraints, thresholds and sources
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) GRADE=fast \
  SC_SDC=constraints/fast/$(SC).sdc SC_SHIFT_SDC=constraints/fast/$(SC)_shift.sdc \
  TOP_SDC=constraints/fast/$(TOP).sdc TOP_SHIFT_SDC=constraints/fast/$(TOP)_shift.sdc \
  SC_VTS="RVT LVT SLVT" GRADE_PATCHES="$(FAST_PATCHES)" \
  TOP_RTL="$(FAST_TOP_RTL)" TOP_INCLUDE_DIRS=$(FAST_SRC)/rtl/pkg TOP_GRADE_ENV="$(FAST_TOP_ENV)" \
  TOP_PORT_SWAP="$(FAST_PORT_SWAP)" TOP_SHIFT_HOLD_ENV="$(FAST_SHIFT_HOLD_ENV)" \
  TOP_HOLD_TRIM_ENV="$(FAST_HOLD_TRIM_ENV)"

.PHONY: fast fast-constraints fast-constraints-check signoff-fast-sc signoff-fast-top fast-checks fast-early-sc fast-early-top

# The grade's constraints, generated from release 1.0's
fast-constraints:
	python3 constraints/grade.py --grade fast --period $(FAST_PERIOD) $(FAST_INSIDE) --out constraints/fast $(RELEASE_SDC)
fast-constraints-check:
	python3 constraints/grade.py --check --grade fast --period $(FAST_PERIOD) $(FAST_INSIDE) --out constraints/fast $(RELEASE_SDC)

fast: fast-constraints-check
	$(FAST_MAKE) grade-layout

fast-%: FORCE
	$(FAST_MAKE) $*

ifeq ($(GRADE),fast)
# The patched top sources come from the grade's copy
$(TOP_RTL): $(ECO_SRC)/done
	@test -f $@

grade-layout: gds-sc views-sc gds-top
.PHONY: grade-layout
endif

# Whole sign-off runs of the grade, on its own layouts and views
signoff-fast-sc: fast-constraints-check
	$(FAST_MAKE) gds-sc
	signoff run signoff/$(SC)_fast.toml --out $(BUILD)/signoff/$(SC)-fast -j $(THREADS) $(SIGNOFF_FLAGS)
signoff-fast-top: fast-constraints-check
	$(FAST_MAKE) eco-src synth-top gds-sc views-sc gds-top
	signoff run signoff/$(TOP)_fast.toml --out $(BUILD)/signoff/$(TOP)-fast -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Early constraint checks of the grade: its globally placed partition, and
# its top's netlist on the partition's placed views
fast-early-sc: fast-constraints-check
	$(FAST_MAKE) global-sc
	$(EARLY) $(FAST_BUILD)/$(SC)/global/$(SC).def --out $(BUILD)/signoff/early_sc_fast signoff/$(SC)_fast.toml
fast-early-top: fast-constraints-check
	$(FAST_MAKE) eco-src synth-top abstract-sc
	$(EARLY) $(FAST_BUILD)/$(TOP)/synth/$(TOP).v --out $(BUILD)/signoff/early_top_fast signoff/$(TOP)_fast.toml \
	  -D sc_lef=$(FAST_BUILD)/$(SC)/abstract/$(SC).lef -D sc_slow=$(FAST_BUILD)/$(SC)/abstract/$(SC)_slow.lib \
	  -D sc_typical=$(FAST_BUILD)/$(SC)/abstract_typical/$(SC)_typical.lib -D sc_fast=$(FAST_BUILD)/$(SC)/abstract_fast/$(SC)_fast.lib

# Own checks on the grade's final layouts, with the grade's partition netlist
# in every slot
FAST_FINAL_SC := $(FAST_BUILD)/$(SC)/final/$(SC).v
FAST_FINAL_TOP := $(FAST_BUILD)/$(TOP)/final/$(TOP).v
fast-checks:
	@failed=0; \
	for check in check-utilization check-slvt check-clock check-flat-timing; do \
	  $(FAST_MAKE) $$check LEVEL_STAGE=final || failed=1; \
	done; \
	$(FAST_MAKE) scan-shift-sc SCAN_NETLIST=$(FAST_FINAL_SC) || failed=1; \
	$(FAST_MAKE) scan-shift-top SCAN_NETLIST=$(FAST_FINAL_SC) TOP_SCAN_NETLIST=$(FAST_FINAL_TOP) || failed=1; \
	$(FAST_MAKE) check-xprop XPROP_NETLIST="$(FAST_FINAL_TOP) $(FAST_FINAL_SC)" || failed=1; \
	exit $$failed

# The grade's planted faults: release 1.1's, on the grade's copy of the sources
FAST_FAULTS := $(addprefix fast/faults/,$(notdir $(wildcard eco/faults/*.patch)))
define fast_fault_text
{ echo "Generated by make fast-faults from eco/faults/$(1), for the grade's copy of the sources"; \
  sed 's#build/eco/src/#build/fast/eco/src/#g' eco/faults/$(1); }
endef
fast-faults:
	@mkdir -p fast/faults
	@$(foreach fault,$(notdir $(FAST_FAULTS)),$(call fast_fault_text,$(fault)) > fast/faults/$(fault);)
fast-faults-check:
	@failed=0; $(foreach fault,$(notdir $(FAST_FAULTS)),\
	  if $(call fast_fault_text,$(fault)) | cmp -s - fast/faults/$(fault); then echo "fast/faults/$(fault): up to date"; \
	  else echo "fast/faults/$(fault): differs from eco/faults/$(fault)"; failed=1; fi;) exit $$failed
.PHONY: fast-faults fast-faults-check
