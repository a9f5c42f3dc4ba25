# Release 1.1: the lock indication ECO on release 1.0's routed top
# The patches in eco/ apply to a copy of the sources under build/eco/src,
# so that rtl/, tb/ and release 1.0's scripts stay as released.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
# A speed grade adds its own patches after release 1.1's (GRADE_PATCHES).
ECO_PATCHES := $(wildcard eco/*.patch) $(GRADE_PATCHES)
ECO_SOURCES := $(shell find rtl tb model -type f -not -name '*.pyc' -not -path '*/__pycache__/*' | sort) design.json

.PHONY: eco-src

# Patched copy of the sources, with the test cases generated again by the
# patched model
$(eval $(call stamp_rule,$(ECO_DIR)/src.stamp,eco sources,$(ECO_SOURCES) $(ECO_PATCHES) eco/design.json))
$(ECO_SRC)/done: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	cp eco/design.json $(ECO_SRC)/design.json
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_DIR)/gen_cases.log 2>&1 || { tail -20 $(ECO_DIR)/gen_cases.log; exit 1; }
	touch $@

eco-src: $(ECO_SRC)/done

# Patched RTL, synthesized as release 1.0's top was; equivalence compares the
# ECO's layout with this netlist
ECO_RTL = $(addprefix $(ECO_SRC)/,$(PKG_RTL) $(LIB_RTL) $(wildcard rtl/top/*.sv) $(wildcard rtl/sc/*.sv))
$(eval $(call stamp_rule,$(ECO_DIR)/synth.stamp,$(TOP) eco $(SYNTH_DONT_USE) $(TOP_LIBERTY),$(ECO_DIR)/src.stamp $(TOP_SDC) tools/synth.tcl))
$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth.stamp $(ECO_SRC)/done
	rm -rf $(ECO_DIR)/synth && mkdir -p $(ECO_DIR)/synth
	DESIGN=$(TOP) OUT_DIR=$(ECO_DIR)/synth THREADS=$(THREADS) LIBERTY="$(TOP_LIBERTY)" \
	DONT_USE="$(SYNTH_DONT_USE)" INCLUDE_DIRS="$(ECO_SRC)/rtl/pkg" BLACKBOXES="$(SC)" RESETS="dsp_rst_n hclk_rst_n" \
	RTL_FILES="$(ECO_RTL)" SDC=$(TOP_SDC) SDC_DIR=$(SIGNOFF_DIR) \
	$(call SYNTH_RUN,$(ECO_DIR)/synth) > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -30 $(ECO_DIR)/synth/synth.log; exit 1; }
eco-synth: $(ECO_DIR)/synth/$(TOP).v
.PHONY: eco-synth

# ECO layout
# The lock patch is synthesized alone and built into release 1.0's final top:
# new cells placed beside their loads with every start cell held, the
# touched nets routed again, repair in both modes, fill and the GDS. Each
# step keeps its database, so a rerun starts from the step whose inputs
# changed. The release's databases and views are read, never made, here:
# they are hashed into the stamps, so that make leaves their folders alone.
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_START := $(TOP_DIR)/final/$(TOP)
ECO_CHAINS := $(TOP_DIR)/scan/$(TOP).chains
ECO_REFERENCE := $(ECO_DIR)/synth/$(TOP).v
PATCH_DIR := $(ECO_LAYOUT)/patch
PATCH_NETLIST := $(PATCH_DIR)/lock_patch.v
PATCH_RTL := $(PKG_RTL) eco/lock_patch.sv
PATCH_SDC := flow/tracker_top_eco/lock_patch.sdc
ECO_SETUP := $(TOP_SETUP) flow/tracker_top/scan.tcl flow/tracker_top_eco/procs.tcl
ECO_RELEASE_FILES := $(ECO_START).odb $(ECO_CHAINS) $(SC_ROUTED_VIEWS)

.PHONY: eco eco-patch eco-timing eco-image eco-scan-shift

# $(1) stamp file, $(2) settings text, $(3) input files, $(4) files that are
# hashed but not made
define eco_stamp_rule
$(1): $(3) tools/tools.mk FORCE
	@mkdir -p $$(@D)
	@for file in $(4); do test -f $$$$file || { echo "$$$$file is missing"; exit 1; }; done
	@new=$$@.new.$$$$$$$$; { echo '$(2)'; sha256sum $(3) $(4) tools/tools.mk; } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# Patch synthesis, with the top's libraries and cells to avoid
$(eval $(call eco_stamp_rule,$(ECO_LAYOUT)/patch.stamp,lock_patch $(SYNTH_DONT_USE) $(CELL_LIBERTY),$(PATCH_RTL) $(PATCH_SDC) tools/synth.tcl,))
$(PATCH_NETLIST): $(ECO_LAYOUT)/patch.stamp
	rm -rf $(PATCH_DIR) && mkdir -p $(PATCH_DIR)
	DESIGN=lock_patch OUT_DIR=$(PATCH_DIR) THREADS=$(THREADS) LIBERTY="$(CELL_LIBERTY)" \
	DONT_USE="$(SYNTH_DONT_USE)" INCLUDE_DIRS="$(INCLUDE_DIRS)" BLACKBOXES="" RESETS="" \
	RTL_FILES="$(PATCH_RTL)" SDC=$(PATCH_SDC) SDC_DIR=$(SIGNOFF_DIR) \
	$(call SYNTH_RUN,$(PATCH_DIR)) > $(PATCH_DIR)/synth.log 2>&1 || { tail -30 $(PATCH_DIR)/synth.log; exit 1; }
eco-patch: $(PATCH_NETLIST)

# ECO steps
# $(1) step, $(2) script, $(3) inputs, $(4) release files read, $(5)
# environment, $(6) outputs beside the database
define eco_stage
$(eval $(call eco_stamp_rule,$(ECO_LAYOUT)/$(1).stamp,eco $(1) $(5),$(3) $(2) $(ECO_SETUP),$(4)))
$(ECO_LAYOUT)/$(1)/done: $(ECO_LAYOUT)/$(1).stamp
	rm -rf $(ECO_LAYOUT)/$(1) && mkdir -p $(ECO_LAYOUT)/$(1)
	LEVEL=$(TOP) OUT=$(ECO_LAYOUT)/$(1)/$(TOP) $(TOP_CLOCK_ENV) $(5) \
	$$(call PNR_LAYOUT_RUN,$(2),$(ECO_LAYOUT)/$(1)/$(1)) > /dev/null 2>&1 \
	  || { grep -E 'ERROR|FLW-' $(ECO_LAYOUT)/$(1)/$(1).log | head -20; tail -5 $(ECO_LAYOUT)/$(1)/$(1).log; exit 1; }
	touch $$@
$(addprefix $(ECO_LAYOUT)/$(1)/$(TOP),$(or $(6),.odb .def .v)): $(ECO_LAYOUT)/$(1)/done
	@test -f $$@
endef

ECO_PLACE := $(ECO_LAYOUT)/place/$(TOP)
$(eval $(call eco_stage,place,flow/tracker_top_eco/place.tcl,$(PATCH_NETLIST) $(ECO_REFERENCE) $(TOP_SDC),$(ECO_RELEASE_FILES),\
  IN=$(ECO_START) PATCH=$(PATCH_NETLIST) REFERENCE=$(ECO_REFERENCE) CHAINS=$(ECO_CHAINS),.odb .def .v .guide .chains .start .fill))
$(eval $(call eco_stage,route,flow/tracker_top_eco/route.tcl,$(ECO_PLACE).odb $(ECO_PLACE).guide,,IN=$(ECO_PLACE)))
$(eval $(call eco_stage,repair,flow/tracker_top_eco/repair.tcl,$(ECO_LAYOUT)/route/$(TOP).odb $(ECO_PLACE).start $(TOP_SDC),$(SC_ROUTED_VIEWS),\
  IN=$(ECO_LAYOUT)/route/$(TOP) START=$(ECO_PLACE).start))
$(eval $(call eco_stage,shift,flow/tracker_top_eco/shift.tcl,$(ECO_LAYOUT)/repair/$(TOP).odb $(ECO_PLACE).start $(TOP_SHIFT_SDC),$(SC_ROUTED_VIEWS),\
  IN=$(ECO_LAYOUT)/repair/$(TOP) START=$(ECO_PLACE).start SHIFT_SDC=$(TOP_SHIFT_SDC)))
$(eval $(call eco_stage,final,flow/tracker_top_eco/final.tcl,$(ECO_LAYOUT)/shift/$(TOP).odb $(ECO_PLACE).start $(ECO_PLACE).fill $(TOP_SDC),$(SC_ROUTED_VIEWS),\
  IN=$(ECO_LAYOUT)/shift/$(TOP) START=$(ECO_PLACE).start FILL=$(ECO_PLACE).fill,.odb .def .v .spef))

# The final database, netlist and chain table beside the GDS
ECO_FINAL := $(addprefix $(ECO_LAYOUT)/$(TOP),.odb .def .v .spef)
$(ECO_FINAL): $(ECO_LAYOUT)/$(TOP)%: $(ECO_LAYOUT)/final/$(TOP)%
	cp $< $@
$(ECO_LAYOUT)/$(TOP).chains: $(ECO_PLACE).chains
	cp $< $@

# GDS, with the partition's own GDS in each of its places, as for release 1.0
$(eval $(call eco_stamp_rule,$(ECO_LAYOUT)/gds.stamp,$(TOP) eco gds,$(ECO_LAYOUT)/$(TOP).def,$(SC_DIR)/final/$(SC).gds $(word 1,$(SC_ROUTED_VIEWS))))
$(ECO_LAYOUT)/$(TOP).gds: $(ECO_LAYOUT)/gds.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(ECO_LAYOUT)/klayout.lyt \
	  --lef-files $(TOP_LEFS) --reference-dir $(ECO_LAYOUT) --map-files > $(ECO_LAYOUT)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_LAYOUT)/$(TOP).def -rd in_files="$(TOP_CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$(ECO_LAYOUT)/$(TOP).new.gds -rd tech_file=$(ECO_LAYOUT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(ECO_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }
	! grep -E '^\[ERROR\]' $(ECO_LAYOUT)/gds.log
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); options = db.SaveLayoutOptions(); \
	  options.gds2_write_timestamps = False; layout.write(sys.argv[2], options)' $(ECO_LAYOUT)/$(TOP).new.gds $@
	rm $(ECO_LAYOUT)/$(TOP).new.gds

eco: $(ECO_LAYOUT)/$(TOP).gds $(ECO_FINAL) $(ECO_LAYOUT)/$(TOP).chains

# Setup and hold of both modes at SS and FF, on release 1.0's final top and
# on the ECO's, one session each
ECO_TIMING := $(ECO_LAYOUT)/timing
ECO_TIMING_RUNS := $(foreach db,release eco,$(foreach mode,func shift,$(foreach corner,slow fast,$(db)_$(mode)_$(corner))))
ECO_TIMING_IN_release := $(ECO_START)
ECO_TIMING_IN_eco := $(ECO_LAYOUT)/$(TOP)
ECO_TIMING_SDC_func := $(TOP_SDC)
ECO_TIMING_SDC_shift := $(TOP_SHIFT_SDC)
eco-timing: $(ECO_LAYOUT)/$(TOP).odb flow/tracker_top_eco/timing.tcl
	@mkdir -p $(ECO_TIMING); failed=0; \
	$(foreach run,$(ECO_TIMING_RUNS), \
	LEVEL=$(TOP) $(TOP_CLOCK_ENV) IN=$(ECO_TIMING_IN_$(word 1,$(subst _, ,$(run)))) MODE=$(word 2,$(subst _, ,$(run))) CORNER=$(word 3,$(subst _, ,$(run))) \
	SDC=$(ECO_TIMING_SDC_$(word 2,$(subst _, ,$(run)))) OUT=$(ECO_TIMING)/$(run) \
	$(call PNR_RUN,flow/tracker_top_eco/timing.tcl,$(ECO_TIMING)/$(run)) > /dev/null 2>&1 || failed=1; \
	echo "$(run): $$(grep -hE '^(worst slack|tns|gated|patch)' $(ECO_TIMING)/$(run).rpt | tr '\n' ';')";) \
	exit $$failed

# Picture of the new cells on the ECO's top, drawn by OpenROAD from the DEF
eco-image: $(ECO_LAYOUT)/$(TOP).def flow/tracker_top_eco/image.tcl
	LEVEL=$(TOP) IN=$(ECO_LAYOUT)/$(TOP) START=$(ECO_PLACE).start $(TOP_CLOCK_ENV) RESOLUTION=0.2 OUT=$(abspath runs/eco_cells.png) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) -exit flow/tracker_top_eco/image.tcl > $(ECO_LAYOUT)/image.log 2>&1 \
	  || { tail -5 $(ECO_LAYOUT)/image.log; exit 1; }
	@test -s runs/eco_cells.png

# Scan shift of the ECO's netlist through its chain table, with the placed
# partition in every slot; SCAN_BREAK as for the release's top
eco-scan-shift: $(ECO_LAYOUT)/$(TOP).v $(ECO_LAYOUT)/$(TOP).chains tests/scan_shift.sh tests/scan_shift_top_tb.sv
	SIM="$(NETLIST_SIM_RUN)" BENCH=scan_shift_top_tb MODELS="rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_128x64.sv" \
	PARTITION_NETLIST=$(SCAN_NETLIST) PARTITION_CHAINS=$(SC_DIR)/scan/$(SC).chains PARTITIONS=8 \
	tests/scan_shift.sh $< $(ECO_LAYOUT)/$(TOP).chains $(ECO_LAYOUT)/scan_shift$(if $(SCAN_BREAK),_broken) $(SCAN_BREAK)

# Whole sign-off of the ECO, on release 1.0's partition
signoff-eco: $(ECO_SRC)/done $(ECO_DIR)/synth/$(TOP).v $(ECO_LAYOUT)/$(TOP).def $(ECO_LAYOUT)/$(TOP).gds $(SC_ROUTED_VIEWS) $(SC_DIR)/final/$(SC).gds
	signoff run signoff/$(TOP)_eco.toml --out $(BUILD)/signoff/$(TOP)-eco -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
.PHONY: signoff-eco

# Own checks on the ECO's layout, with release 1.0's partition in every slot
ECO_CHECKS := $(ECO_DIR)/checks
ECO_CHECK_VARS := TOP_DIR=$(ECO_CHECKS) TOP_CHECK_DEF=$(ECO_LAYOUT)/$(TOP).def TOP_CHECK_NETLIST=$(ECO_LAYOUT)/$(TOP).v \
  TOP_CHECK_SPEF=$(ECO_LAYOUT)/$(TOP).spef SC_STAGE=final
eco-checks: $(ECO_FINAL) $(ECO_LAYOUT)/$(TOP).chains
	@mkdir -p $(ECO_CHECKS); failed=0; \
	for check in check-utilization check-slvt check-clock check-flat-timing; do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || failed=1; \
	done; \
	$(MAKE) --no-print-directory eco-scan-shift SCAN_NETLIST=$(SC_DIR)/final/$(SC).v || failed=1; \
	exit $$failed
.PHONY: eco-checks
