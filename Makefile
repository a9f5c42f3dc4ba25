# Layout flow of the tracker, through global routing for both levels

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
export PLATFORM_DIR

include tools/tools.mk

SC := tracker_sc
TOP := tracker_top
SC_DIR := $(BUILD)/$(SC)
TOP_DIR := $(BUILD)/$(TOP)
comma := ,

PKG_RTL = $(wildcard rtl/pkg/*.sv)
LIB_RTL = $(wildcard rtl/lib/*.sv)
SC_RTL ?= $(PKG_RTL) $(LIB_RTL) $(wildcard rtl/sc/*.sv)
TOP_RTL ?= $(PKG_RTL) $(LIB_RTL) $(wildcard rtl/top/*.sv) $(wildcard rtl/sc/*.sv)
INCLUDE_DIRS ?= rtl/pkg
TOP_INCLUDE_DIRS ?= $(INCLUDE_DIRS)
SC_SDC ?= constraints/$(SC).sdc
SC_SHIFT_SDC ?= constraints/$(SC)_shift.sdc
TOP_SDC ?= constraints/$(TOP).sdc

# Slow-corner Liberty for synthesis, cells first and macros last
VTS := RVT LVT
NLDM := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBERTY := $(foreach vt,$(VTS),$(foreach group,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SC_LIBERTY := $(CELL_LIBERTY) $(NLDM)/fakeram7_128x64.lib
TOP_LIBERTY := $(CELL_LIBERTY) $(NLDM)/fakeregfile_128x64.lib

FLOW_COMMON := flow/common.tcl tools/layout_hooks.tcl
SC_SETUP := $(FLOW_COMMON) $(wildcard flow/$(SC)/*.tcl)
TOP_SETUP := $(FLOW_COMMON) $(wildcard flow/$(TOP)/*.tcl)

.PHONY: all synth-sc floorplan-sc global-sc scan-sc place-sc clock-sc route-sc finish-sc final-sc gds-sc views-sc signoff-sc abstract-sc equiv-sc early-sc \
        synth-top floorplan-top global-top scan-top place-top early-top grt-sc grt-top \
        check-floorplan images maps ci-flow clean FORCE

all: place-sc abstract-sc place-top check-floorplan

# Content stamps
# A stage's stamp is rewritten only when the hash of its inputs and settings
# changes, so make redoes exactly the stages whose inputs changed.
# $(1) stamp file, $(2) settings text, $(3) input files
define stamp_rule
$(1): $(3) tools/tools.mk FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { echo '$(2)'; sha256sum $(3) tools/tools.mk; } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# Partition synthesis
$(eval $(call stamp_rule,$(SC_DIR)/synth.stamp,$(SC) $(SYNTH_DONT_USE) $(SC_LIBERTY),$(SC_RTL) $(SC_SDC) tools/synth.tcl))
$(SC_DIR)/synth/$(SC).v: $(SC_DIR)/synth.stamp
	rm -rf $(SC_DIR)/synth && mkdir -p $(SC_DIR)/synth
	DESIGN=$(SC) OUT_DIR=$(SC_DIR)/synth THREADS=$(THREADS) LIBERTY="$(SC_LIBERTY)" \
	DONT_USE="$(SYNTH_DONT_USE)" INCLUDE_DIRS="$(INCLUDE_DIRS)" BLACKBOXES="" RESETS=rst_n \
	RTL_FILES="$(SC_RTL)" SDC=$(SC_SDC) SDC_DIR=$(SIGNOFF_DIR) \
	$(call SYNTH_RUN,$(SC_DIR)/synth) > $(SC_DIR)/synth/synth.log 2>&1 || { tail -30 $(SC_DIR)/synth/synth.log; exit 1; }
synth-sc: $(SC_DIR)/synth/$(SC).v

# Layout stages of one level
# $(1) level, $(2) stage, $(3) script, $(4) inputs, $(5) settings files,
# $(6) environment, $(7) outputs beside the database
define layout_stage
$(eval $(call stamp_rule,$(BUILD)/$(1)/$(2).stamp,$(1) $(2) $(6),$(4) $(3) $(5)))
$(BUILD)/$(1)/$(2)/done: $(BUILD)/$(1)/$(2).stamp
	rm -rf $(BUILD)/$(1)/$(2) && mkdir -p $(BUILD)/$(1)/$(2)
	LEVEL=$(1) OUT=$(BUILD)/$(1)/$(2)/$(1) $(6) \
	$$(call PNR_LAYOUT_RUN,$(3),$(BUILD)/$(1)/$(2)/$(2)) > /dev/null 2>&1 \
	  || { grep -E 'ERROR|FLW-' $(BUILD)/$(1)/$(2)/$(2).log | head -20; tail -5 $(BUILD)/$(1)/$(2)/$(2).log; exit 1; }
	touch $$@
$(addprefix $(BUILD)/$(1)/$(2)/$(1),$(or $(7),.odb .def .v)): $(BUILD)/$(1)/$(2)/done
	@test -f $$@
endef

# SC_VTS names the partition's threshold sets for a speed grade; release 1.0
# leaves it empty, and the partition's settings default to RVT and LVT.
SC_VTS ?=
SC_VTS_ENV = $(if $(SC_VTS),FLOW_VTS="$(SC_VTS)")
SC_ENV = SDC=$(SC_SDC)$(if $(SC_VTS), $(SC_VTS_ENV))
$(eval $(call layout_stage,$(SC),floorplan,flow/floorplan_stage.tcl,$(SC_DIR)/synth/$(SC).v $(SC_SDC),$(SC_SETUP),$(SC_ENV) NETLIST=$(SC_DIR)/synth/$(SC).v))
$(eval $(call layout_stage,$(SC),global,flow/global_place_stage.tcl,$(SC_DIR)/floorplan/$(SC).odb $(SC_SDC),$(SC_SETUP),$(SC_ENV) IN=$(SC_DIR)/floorplan/$(SC)))
$(eval $(call layout_stage,$(SC),scan,flow/scan_stage.tcl,$(SC_DIR)/global/$(SC).odb $(SC_SDC),$(SC_SETUP),$(SC_ENV) IN=$(SC_DIR)/global/$(SC),.odb .def .v .chains))
$(eval $(call layout_stage,$(SC),place,flow/detail_place_stage.tcl,$(SC_DIR)/scan/$(SC).odb $(SC_SDC),$(SC_SETUP),$(SC_ENV) IN=$(SC_DIR)/scan/$(SC)))
floorplan-sc: $(SC_DIR)/floorplan/$(SC).odb
global-sc: $(SC_DIR)/global/$(SC).odb
scan-sc: $(SC_DIR)/scan/$(SC).odb
place-sc: $(SC_DIR)/place/$(SC).odb

# Scan shift of the placed netlist through every chain; SCAN_NETLIST names
# another (the final one, say), and SCAN_BREAK=N ties the SI of the Nth scan
# flop low in a copy, to see the check fail
SCAN_NETLIST ?= $(SC_DIR)/place/$(SC).v
SCAN_BREAK ?=
scan-shift-sc: $(SCAN_NETLIST) $(SC_DIR)/scan/$(SC).chains tests/scan_shift.sh tests/scan_shift_tb.sv
	SIM="$(NETLIST_SIM_RUN)" tests/scan_shift.sh $< $(SC_DIR)/scan/$(SC).chains $(SC_DIR)/scan_shift$(if $(SCAN_BREAK),_broken) $(SCAN_BREAK)
.PHONY: scan-shift-sc

# Clock tree and the repairs after it
# A base with spare cells (GRADE=spare) places its groups in a stage of its
# own between placement and the tree, at both levels.
CLOCK_FROM := $(if $(filter spare,$(GRADE)),spares,place)
$(eval $(call layout_stage,$(SC),clock,flow/clock_stage.tcl,$(SC_DIR)/$(CLOCK_FROM)/$(SC).odb $(SC_SDC),$(SC_SETUP),$(SC_ENV) IN=$(SC_DIR)/$(CLOCK_FROM)/$(SC)))
clock-sc: $(SC_DIR)/clock/$(SC).odb

# Routing, repair on extracted wires, fill and the final database
$(eval $(call layout_stage,$(SC),route,flow/route_stage.tcl,$(SC_DIR)/clock/$(SC).odb $(SC_SDC),$(SC_SETUP),$(SC_ENV) IN=$(SC_DIR)/clock/$(SC)))
$(eval $(call layout_stage,$(SC),finish,flow/finish_stage.tcl,$(SC_DIR)/route/$(SC).odb $(SC_SDC),$(SC_SETUP),$(SC_ENV) IN=$(SC_DIR)/route/$(SC)))
$(eval $(call layout_stage,$(SC),final,flow/final_stage.tcl,$(SC_DIR)/finish/$(SC).odb $(SC_SDC),$(SC_SETUP),$(SC_ENV) IN=$(SC_DIR)/finish/$(SC),.odb .def .v .spef))
route-sc: $(SC_DIR)/route/$(SC).odb
finish-sc: $(SC_DIR)/finish/$(SC).odb
final-sc: $(SC_DIR)/final/$(SC).def

# GDS merge of the final DEF with the kit's cell layouts, by KLayout
# The technology file is a run-time copy whose LEF paths count from the
# DEF's folder. The fake SRAM has no layout and stays an empty cell.
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
SC_GDS_VTS = $(patsubst %VT,%,$(or $(SC_VTS),RVT LVT))
SC_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(SC_GDS_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SC_CELL_GDS = $(foreach vt,$(SC_GDS_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The merged file is written once more without time stamps, so that the
# same DEF always gives the same GDS and the hash that sign-off recorded.
$(eval $(call stamp_rule,$(SC_DIR)/gds.stamp,$(SC) gds,$(SC_DIR)/final/$(SC).def))
$(SC_DIR)/final/$(SC).gds: $(SC_DIR)/gds.stamp $(SC_DIR)/final/done
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(SC_DIR)/final/klayout.lyt \
	  --lef-files $(SC_LEFS) --reference-dir $(SC_DIR)/final --map-files > $(SC_DIR)/final/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(SC) -rd in_def=$(SC_DIR)/final/$(SC).def -rd in_files="$(SC_CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$(SC_DIR)/final/$(SC).new.gds -rd tech_file=$(SC_DIR)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(SC_DIR)/final/gds.log 2>&1 || { tail -20 $(SC_DIR)/final/gds.log; exit 1; }
	! grep -E '^\[ERROR\]' $(SC_DIR)/final/gds.log
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); options = db.SaveLayoutOptions(); \
	  options.gds2_write_timestamps = False; layout.write(sys.argv[2], options)' $(SC_DIR)/final/$(SC).new.gds $@
	rm $(SC_DIR)/final/$(SC).new.gds
gds-sc: $(SC_DIR)/final/$(SC).gds

# Views of the routed partition for the top, one session a corner
$(eval $(call layout_stage,$(SC),views,flow/view_stage.tcl,$(SC_DIR)/final/$(SC).odb $(SC_SDC),$(SC_SETUP),$(SC_ENV) IN=$(SC_DIR)/final/$(SC) CORNER=slow,.lef _slow.lib))
$(eval $(call layout_stage,$(SC),views_typical,flow/view_stage.tcl,$(SC_DIR)/final/$(SC).odb $(SC_SDC),$(SC_SETUP),$(SC_ENV) IN=$(SC_DIR)/final/$(SC) CORNER=typical,_typical.lib))
$(eval $(call layout_stage,$(SC),views_fast,flow/view_stage.tcl,$(SC_DIR)/final/$(SC).odb $(SC_SDC),$(SC_SETUP),$(SC_ENV) IN=$(SC_DIR)/final/$(SC) CORNER=fast,_fast.lib))
SC_ROUTED_VIEWS := $(SC_DIR)/views/$(SC).lef $(SC_DIR)/views/$(SC)_slow.lib $(SC_DIR)/views_typical/$(SC)_typical.lib $(SC_DIR)/views_fast/$(SC)_fast.lib
views-sc: $(SC_ROUTED_VIEWS)

# Options of both whole sign-off runs: --record renews the figures in
# runs/signoff.csv; the release runs with --release, which compares them.
SIGNOFF_FLAGS ?= --record

# Whole sign-off of the routed partition
signoff-sc: $(SC_DIR)/final/$(SC).def $(SC_DIR)/final/$(SC).gds
	signoff run signoff/$(SC).toml --out $(BUILD)/signoff/$(SC) -j $(THREADS) $(SIGNOFF_FLAGS)

# Early abstract of the placed partition, one session a corner
$(eval $(call layout_stage,$(SC),abstract,flow/abstract_stage.tcl,$(SC_DIR)/place/$(SC).odb $(SC_SDC),$(SC_SETUP),$(SC_ENV) IN=$(SC_DIR)/place/$(SC) CORNER=slow,.lef _slow.lib))
$(eval $(call layout_stage,$(SC),abstract_fast,flow/abstract_stage.tcl,$(SC_DIR)/place/$(SC).odb $(SC_SDC),$(SC_SETUP),$(SC_ENV) IN=$(SC_DIR)/place/$(SC) CORNER=fast,_fast.lib))
$(eval $(call layout_stage,$(SC),abstract_typical,flow/abstract_stage.tcl,$(SC_DIR)/place/$(SC).odb $(SC_SDC),$(SC_SETUP),$(SC_ENV) IN=$(SC_DIR)/place/$(SC) CORNER=typical,_typical.lib))
SC_ABSTRACT := $(SC_DIR)/abstract/$(SC)
SC_VIEWS := $(SC_ABSTRACT).lef $(SC_ABSTRACT)_slow.lib $(SC_DIR)/abstract_typical/$(SC)_typical.lib $(SC_DIR)/abstract_fast/$(SC)_fast.lib
abstract-sc: $(SC_VIEWS)

# Early constraint checks, on the globally placed partition and the top's netlist
# The top's check reads the partition's placed views, named over its
# configuration's routed ones.
EARLY = signoff run -j $(THREADS) --early
early-sc: $(SC_DIR)/global/$(SC).def
	$(EARLY) $< --out $(BUILD)/signoff/early_sc signoff/$(SC).toml
early-top: $(TOP_DIR)/synth/$(TOP).v $(SC_VIEWS)
	$(EARLY) $< --out $(BUILD)/signoff/early_top signoff/$(TOP).toml \
	  -D sc_lef=$(word 1,$(SC_VIEWS)) -D sc_slow=$(word 2,$(SC_VIEWS)) -D sc_typical=$(word 3,$(SC_VIEWS)) -D sc_fast=$(word 4,$(SC_VIEWS))

# Equivalence of the globally placed netlist, the last of the CI flow
$(eval $(call stamp_rule,$(SC_DIR)/equiv.stamp,$(SC) $(SC_LIBERTY),$(SC_RTL) $(SC_DIR)/global/$(SC).odb tools/equivalence.sh))
$(SC_DIR)/equiv/result.txt: $(SC_DIR)/equiv.stamp
	LIBERTY="$(SC_LIBERTY)" RTL_FILES="$(SC_RTL)" INCLUDE_DIRS="$(INCLUDE_DIRS)" THREADS=$(THREADS) \
	$(EQUIV_RUN) $(SC) $(SC_DIR)/global/$(SC).v $(SC_DIR)/synth/stages $(SC_DIR)/equiv
equiv-sc: $(SC_DIR)/equiv/result.txt

# Top synthesis, with the partition as a black box
$(eval $(call stamp_rule,$(TOP_DIR)/synth.stamp,$(TOP) $(SYNTH_DONT_USE) $(TOP_LIBERTY),$(TOP_RTL) $(TOP_SDC) tools/synth.tcl))
$(TOP_DIR)/synth/$(TOP).v: $(TOP_DIR)/synth.stamp
	rm -rf $(TOP_DIR)/synth && mkdir -p $(TOP_DIR)/synth
	DESIGN=$(TOP) OUT_DIR=$(TOP_DIR)/synth THREADS=$(THREADS) LIBERTY="$(TOP_LIBERTY)" \
	DONT_USE="$(SYNTH_DONT_USE)" INCLUDE_DIRS="$(TOP_INCLUDE_DIRS)" BLACKBOXES="$(SC)" RESETS="dsp_rst_n hclk_rst_n" \
	RTL_FILES="$(TOP_RTL)" SDC=$(TOP_SDC) SDC_DIR=$(SIGNOFF_DIR) \
	$(call SYNTH_RUN,$(TOP_DIR)/synth) > $(TOP_DIR)/synth/synth.log 2>&1 || { tail -30 $(TOP_DIR)/synth/synth.log; exit 1; }
synth-top: $(TOP_DIR)/synth/$(TOP).v

# Top layout on the partition's early abstract
# TOP_PLACE_ENV carries a variant's settings of the floorplan and placement;
# release 1.0 leaves it empty.
TOP_PLACE_ENV ?=
TOP_ENV = SDC=$(TOP_SDC) PARTITION_LEF=$(SC_ABSTRACT).lef PARTITION_LIB=$(SC_ABSTRACT)_slow.lib$(if $(TOP_PLACE_ENV), $(TOP_PLACE_ENV))
TOP_ABSTRACT_FILES = $(SC_ABSTRACT).lef $(SC_ABSTRACT)_slow.lib $(TOP_SDC)
$(eval $(call layout_stage,$(TOP),floorplan,flow/floorplan_stage.tcl,$(TOP_DIR)/synth/$(TOP).v $(TOP_ABSTRACT_FILES),$(TOP_SETUP),$(TOP_ENV) NETLIST=$(TOP_DIR)/synth/$(TOP).v))
$(eval $(call layout_stage,$(TOP),global,flow/global_place_stage.tcl,$(TOP_DIR)/floorplan/$(TOP).odb $(TOP_ABSTRACT_FILES),$(TOP_SETUP),$(TOP_ENV) IN=$(TOP_DIR)/floorplan/$(TOP)))
$(eval $(call layout_stage,$(TOP),scan,flow/scan_stage.tcl,$(TOP_DIR)/global/$(TOP).odb $(TOP_ABSTRACT_FILES),$(TOP_SETUP),$(TOP_ENV) IN=$(TOP_DIR)/global/$(TOP),.odb .def .v .chains))
$(eval $(call layout_stage,$(TOP),place,flow/detail_place_stage.tcl,$(TOP_DIR)/scan/$(TOP).odb $(TOP_ABSTRACT_FILES),$(TOP_SETUP),$(TOP_ENV) IN=$(TOP_DIR)/scan/$(TOP)))
floorplan-top: $(TOP_DIR)/floorplan/$(TOP).odb
global-top: $(TOP_DIR)/global/$(TOP).odb
scan-top: $(TOP_DIR)/scan/$(TOP).odb
place-top: $(TOP_DIR)/place/$(TOP).odb

# Scan shift of the placed top through its own chains, and through the
# partitions' chains with the placed partition netlist in every slot;
# SCAN_BREAK as for the partition
TOP_SCAN_NETLIST ?= $(TOP_DIR)/place/$(TOP).v
scan-shift-top: $(TOP_SCAN_NETLIST) $(TOP_DIR)/scan/$(TOP).chains $(SCAN_NETLIST) $(SC_DIR)/scan/$(SC).chains tests/scan_shift.sh tests/scan_shift_top_tb.sv
	SIM="$(NETLIST_SIM_RUN)" BENCH=scan_shift_top_tb MODELS="rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_128x64.sv" \
	PARTITION_NETLIST=$(SCAN_NETLIST) PARTITION_CHAINS=$(SC_DIR)/scan/$(SC).chains PARTITIONS=8 \
	tests/scan_shift.sh $< $(TOP_DIR)/scan/$(TOP).chains $(TOP_DIR)/scan_shift$(if $(SCAN_BREAK),_broken) $(SCAN_BREAK)
.PHONY: scan-shift-top

# Top clock trunk, the trees below its gates and the repairs after them, timed
# on the routed partition's views
# TOP_GRADE_ENV carries a speed grade's settings of the top's stages from
# the tree on; release 1.0 leaves it empty.
TOP_GRADE_ENV ?=
TOP_CLOCK_ENV = SDC=$(TOP_SDC) PARTITION_LEF=$(word 1,$(SC_ROUTED_VIEWS)) PARTITION_LIB=$(word 2,$(SC_ROUTED_VIEWS)) \
  PARTITION_LIB_SLOW=$(word 2,$(SC_ROUTED_VIEWS)) PARTITION_LIB_TYPICAL=$(word 3,$(SC_ROUTED_VIEWS)) PARTITION_LIB_FAST=$(word 4,$(SC_ROUTED_VIEWS))$(if $(TOP_GRADE_ENV), $(TOP_GRADE_ENV))
$(eval $(call layout_stage,$(TOP),clock,flow/top_clock_stage.tcl,$(TOP_DIR)/$(CLOCK_FROM)/$(TOP).odb $(SC_ROUTED_VIEWS) $(TOP_SDC),$(TOP_SETUP),$(TOP_CLOCK_ENV) IN=$(TOP_DIR)/$(CLOCK_FROM)/$(TOP),.odb .def .v .spef))
clock-top: $(TOP_DIR)/clock/$(TOP).odb
.PHONY: clock-top

# Top hold repair in shift, routing, repair on extracted wires, fill, last
# repairs around the fill in both modes and the final database. The detailed router starts only on global routes without
# overflow.
TOP_SHIFT_SDC := constraints/$(TOP)_shift.sdc
$(eval $(call layout_stage,$(TOP),shift_hold,flow/top_shift_hold_stage.tcl,$(TOP_DIR)/clock/$(TOP).odb $(SC_ROUTED_VIEWS) $(TOP_SHIFT_SDC),$(TOP_SETUP),$(TOP_CLOCK_ENV) SHIFT_SDC=$(TOP_SHIFT_SDC) IN=$(TOP_DIR)/clock/$(TOP)))
$(eval $(call layout_stage,$(TOP),route_global,flow/top_route_global_stage.tcl,$(TOP_DIR)/shift_hold/$(TOP).odb $(SC_ROUTED_VIEWS) $(TOP_SDC),$(TOP_SETUP),$(TOP_CLOCK_ENV) IN=$(TOP_DIR)/shift_hold/$(TOP),.odb .def .guide))
$(eval $(call layout_stage,$(TOP),route,flow/top_route_stage.tcl,$(TOP_DIR)/route_global/$(TOP).odb $(TOP_DIR)/route_global/$(TOP).guide,$(TOP_SETUP),$(TOP_CLOCK_ENV) IN=$(TOP_DIR)/route_global/$(TOP)))
$(eval $(call layout_stage,$(TOP),finish,flow/finish_stage.tcl,$(TOP_DIR)/route/$(TOP).odb $(SC_ROUTED_VIEWS) $(TOP_SDC),$(TOP_SETUP),$(TOP_CLOCK_ENV) IN=$(TOP_DIR)/route/$(TOP)))
$(eval $(call layout_stage,$(TOP),eco,flow/top_eco_stage.tcl,$(TOP_DIR)/finish/$(TOP).odb $(SC_ROUTED_VIEWS) $(TOP_SDC),$(TOP_SETUP),$(TOP_CLOCK_ENV) IN=$(TOP_DIR)/finish/$(TOP)))
# TOP_SHIFT_HOLD_ENV carries a speed grade's settings of the shift repair
# on the routed top; release 1.0 leaves it empty.
TOP_SHIFT_HOLD_ENV ?=
$(eval $(call layout_stage,$(TOP),eco_shift,flow/top_eco_shift_stage.tcl,$(TOP_DIR)/eco/$(TOP).odb $(SC_ROUTED_VIEWS) $(TOP_SHIFT_SDC),$(TOP_SETUP),$(TOP_CLOCK_ENV) SHIFT_SDC=$(TOP_SHIFT_SDC)$(if $(TOP_SHIFT_HOLD_ENV), $(TOP_SHIFT_HOLD_ENV)) IN=$(TOP_DIR)/eco/$(TOP)))
# A speed grade may swap the thresholds of the hold buffers on its port
# paths after the repairs (TOP_PORT_SWAP names the registers): one stage at
# SS swaps, one at FF takes back what hold cannot spare. Release 1.0 has
# none, and its final stage reads the shift repair's database.
TOP_PORT_SWAP ?=
ifneq ($(TOP_PORT_SWAP),)
TOP_PORT_SWAP_ENV = PORT_SWAP_REGISTERS=$(TOP_PORT_SWAP) PORT_SWAP_SETUP=5 PORT_SWAP_HOLD=5
$(eval $(call layout_stage,$(TOP),port_setup,flow/top_port_swap_stage.tcl,$(TOP_DIR)/eco_shift/$(TOP).odb $(SC_ROUTED_VIEWS) $(TOP_SDC),$(TOP_SETUP),$(TOP_CLOCK_ENV) $(TOP_PORT_SWAP_ENV) CORNER=slow IN=$(TOP_DIR)/eco_shift/$(TOP),.odb .def .v .swaps))
$(eval $(call layout_stage,$(TOP),port_hold,flow/top_port_swap_stage.tcl,$(TOP_DIR)/port_setup/$(TOP).odb $(TOP_DIR)/port_setup/$(TOP).swaps $(SC_ROUTED_VIEWS) $(TOP_SDC),$(TOP_SETUP),$(TOP_CLOCK_ENV) $(TOP_PORT_SWAP_ENV) CORNER=fast IN=$(TOP_DIR)/port_setup/$(TOP),.odb .def .v .swaps))
TOP_FINAL_IN = port_hold
else
TOP_FINAL_IN = eco_shift
endif
# A speed grade may take back hold buffers that the routed top does not need
# (TOP_HOLD_TRIM_ENV, see the trim stage): hold is measured at FF in each
# mode, and the trim stage removes buffers and routes again. Release 1.0
# has none.
TOP_HOLD_TRIM_ENV ?=
ifneq ($(TOP_HOLD_TRIM_ENV),)
TRIM_FROM := $(TOP_FINAL_IN)
$(eval $(call layout_stage,$(TOP),trim_func,flow/top_hold_trim_stage.tcl,$(TOP_DIR)/$(TRIM_FROM)/$(TOP).odb $(SC_ROUTED_VIEWS) $(TOP_SDC),$(TOP_SETUP),$(TOP_CLOCK_ENV) STEP=measure IN=$(TOP_DIR)/$(TRIM_FROM)/$(TOP),.slacks))
$(eval $(call layout_stage,$(TOP),trim_shift,flow/top_hold_trim_stage.tcl,$(TOP_DIR)/$(TRIM_FROM)/$(TOP).odb $(SC_ROUTED_VIEWS) $(TOP_SHIFT_SDC),$(TOP_SETUP),$(TOP_CLOCK_ENV) STEP=measure SDC=$(TOP_SHIFT_SDC) IN=$(TOP_DIR)/$(TRIM_FROM)/$(TOP),.slacks))
$(eval $(call layout_stage,$(TOP),trim,flow/top_hold_trim_stage.tcl,tools/trim_hooks.tcl $(TOP_DIR)/$(TRIM_FROM)/$(TOP).odb $(TOP_DIR)/trim_func/$(TOP).slacks $(TOP_DIR)/trim_shift/$(TOP).slacks $(SC_ROUTED_VIEWS) $(TOP_SDC),$(TOP_SETUP),$(TOP_CLOCK_ENV) STEP=trim $(TOP_HOLD_TRIM_ENV) TRIM_MEASURES=$(TOP_DIR)/trim_func/$(TOP).slacks$(comma)$(TOP_DIR)/trim_shift/$(TOP).slacks IN=$(TOP_DIR)/$(TRIM_FROM)/$(TOP)))
TOP_FINAL_IN := trim
endif
$(eval $(call layout_stage,$(TOP),final,flow/final_stage.tcl,$(TOP_DIR)/$(TOP_FINAL_IN)/$(TOP).odb $(SC_ROUTED_VIEWS) $(TOP_SDC),$(TOP_SETUP),$(TOP_CLOCK_ENV) IN=$(TOP_DIR)/$(TOP_FINAL_IN)/$(TOP),.odb .def .v .spef))
route-global-top: $(TOP_DIR)/route_global/$(TOP).odb
route-top: $(TOP_DIR)/route/$(TOP).odb
finish-top: $(TOP_DIR)/finish/$(TOP).odb
eco-top: $(TOP_DIR)/eco/$(TOP).odb
final-top: $(TOP_DIR)/final/$(TOP).def
.PHONY: route-global-top route-top finish-top eco-top final-top

# Top GDS, with the partition's own GDS in each of its places
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(word 1,$(SC_ROUTED_VIEWS))
TOP_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(SC_DIR)/final/$(SC).gds)
$(eval $(call stamp_rule,$(TOP_DIR)/gds.stamp,$(TOP) gds,$(TOP_DIR)/final/$(TOP).def $(SC_DIR)/final/$(SC).gds))
$(TOP_DIR)/final/$(TOP).gds: $(TOP_DIR)/gds.stamp $(TOP_DIR)/final/done
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(TOP_DIR)/final/klayout.lyt \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR)/final --map-files > $(TOP_DIR)/final/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(TOP_DIR)/final/$(TOP).def -rd in_files="$(TOP_CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$(TOP_DIR)/final/$(TOP).new.gds -rd tech_file=$(TOP_DIR)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_DIR)/final/gds.log 2>&1 || { tail -20 $(TOP_DIR)/final/gds.log; exit 1; }
	! grep -E '^\[ERROR\]' $(TOP_DIR)/final/gds.log
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); options = db.SaveLayoutOptions(); \
	  options.gds2_write_timestamps = False; layout.write(sys.argv[2], options)' $(TOP_DIR)/final/$(TOP).new.gds $@
	rm $(TOP_DIR)/final/$(TOP).new.gds
gds-top: $(TOP_DIR)/final/$(TOP).gds
.PHONY: gds-top

# Whole sign-off of the routed top, on the routed partition's views and GDS
SIGNOFF_THREADS ?= 4
signoff-top: $(TOP_DIR)/final/$(TOP).def $(TOP_DIR)/final/$(TOP).gds $(SC_ROUTED_VIEWS) $(SC_DIR)/final/$(SC).gds
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
.PHONY: signoff-top

# Global routing of the placed levels, to judge their fit
$(eval $(call layout_stage,$(SC),global_route,flow/global_route_stage.tcl,$(SC_DIR)/place/$(SC).odb $(SC_SDC),$(SC_SETUP),$(SC_ENV) IN=$(SC_DIR)/place/$(SC),.odb .def .gcells))
$(eval $(call layout_stage,$(TOP),global_route,flow/global_route_stage.tcl,$(TOP_DIR)/place/$(TOP).odb $(TOP_ABSTRACT_FILES),$(TOP_SETUP),$(TOP_ENV) IN=$(TOP_DIR)/place/$(TOP),.odb .def .gcells))

# Density and congestion maps of a routed level
# The heat maps are filled only in a GUI session, which runs without a screen here.
MAPS = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) -exit flow/heatmap_image.tcl
# $(1) level, $(2) microns a pixel, $(3) layer groups, $(4) environment
define map_rule
$(BUILD)/$(1)/global_route/$(1)_density.png: $(BUILD)/$(1)/global_route/done flow/heatmap_image.tcl
	rm -f $(BUILD)/$(1)/global_route/$(1)_*.png
	LEVEL=$(1) IN=$(BUILD)/$(1)/global_route/$(1) OUT=$(BUILD)/$(1)/global_route/$(1) RESOLUTION=$(2) LAYER_GROUPS="$(3)" $(4) \
	$$(MAPS) > $(BUILD)/$(1)/global_route/maps.log 2>&1 || { tail -5 $(BUILD)/$(1)/global_route/maps.log; exit 1; }
	@for group in $(3); do test -s $(BUILD)/$(1)/global_route/$(1)_congestion_$$$$group.png; done
	@test -s $$@
endef
$(eval $(call map_rule,$(SC),0.2,M2-M5,))
$(eval $(call map_rule,$(TOP),0.55,M2-M5 M6-M7,$(TOP_ENV)))
OVERFLOW = sed -n '/Final congestion report/,/^Total/p'
grt-sc: $(SC_DIR)/global_route/$(SC)_density.png
	@$(OVERFLOW) $(SC_DIR)/global_route/$(SC).route.rpt
grt-top: $(TOP_DIR)/global_route/$(TOP)_density.png
	@$(OVERFLOW) $(TOP_DIR)/global_route/$(TOP).route.rpt

# Floorplan and scan targets on the placed levels
check-floorplan: $(SC_DIR)/place/$(SC).odb $(TOP_DIR)/place/$(TOP).odb
	failed=0; \
	for level in $(SC) $(TOP); do \
	  LEVEL=$$level IN=$(BUILD)/$$level/place/$$level $(TOP_ENV) \
	  $(call PNR_RUN,flow/check_floorplan.tcl,$(BUILD)/$$level/check_floorplan) > /dev/null 2>&1 || failed=1; \
	  grep -E '^check:|ERROR' $(BUILD)/$$level/check_floorplan.log | sed "s/^/$$level /"; \
	done; \
	exit $$failed

# Pictures of the placed levels for the run records, drawn by OpenROAD
IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/layout_image.tcl > /dev/null 2>&1
RUN ?= latest
images: $(SC_DIR)/place/$(SC).def $(TOP_DIR)/place/$(TOP).def
	LEVEL=$(SC) IN=$(SC_DIR)/place/$(SC) RESOLUTION=0.24 OUT=runs/$(RUN)_sc_placed.png $(IMAGE)
	LEVEL=$(TOP) IN=$(TOP_DIR)/place/$(TOP) $(TOP_ENV) RESOLUTION=0.3 OUT=runs/$(RUN)_top_placed.png $(IMAGE)
	LEVEL=$(TOP) IN=$(TOP_DIR)/place/$(TOP) $(TOP_ENV) RESOLUTION=0.08 AREA="75 60 118 230" \
	  OUT=runs/$(RUN)_top_spine.png $(IMAGE)

# Pictures of the routed levels for the run records
image-sc: $(SC_DIR)/final/$(SC).def
	LEVEL=$(SC) IN=$(SC_DIR)/final/$(SC) $(SC_VTS_ENV) RESOLUTION=0.22 OUT=runs/$(RUN)_sc_routed.png $(IMAGE)
.PHONY: image-sc

# Picture of the routed top, on the routed partition's abstract
image-top: $(TOP_DIR)/final/$(TOP).def
	LEVEL=$(TOP) IN=$(TOP_DIR)/final/$(TOP) $(TOP_CLOCK_ENV) RESOLUTION=0.3 OUT=runs/$(RUN)_top_routed.png $(IMAGE)
.PHONY: image-top

# The README's floorplan picture, drawn from the final top's DEF, with the
# partition's SRAM placed from the partition's own DEF
PYTHON_EXE ?= python3
FLOORPLAN_LEFS = $(TOP_LEFS) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
image-floorplan: $(TOP_DIR)/final/$(TOP).def $(SC_DIR)/final/$(SC).def flow/floorplan_image.py
	$(PYTHON_EXE) flow/floorplan_image.py --def $(TOP_DIR)/final/$(TOP).def --partition-def $(SC_DIR)/final/$(SC).def \
	  $(addprefix --lef ,$(FLOORPLAN_LEFS)) --out doc/floorplan.png
.PHONY: image-floorplan

# Maps of the globally routed levels for the run records
maps: $(SC_DIR)/global_route/$(SC)_density.png $(TOP_DIR)/global_route/$(TOP)_density.png
	for map in density congestion_M2-M5; do cp $(SC_DIR)/global_route/$(SC)_$$map.png runs/$(RUN)_sc_$$map.png; done
	for map in density congestion_M2-M5 congestion_M6-M7; do cp $(TOP_DIR)/global_route/$(TOP)_$$map.png runs/$(RUN)_top_$$map.png; done

# CI: the partition through global placement, whose checks stop the run, then its proof
ci-flow: global-sc equiv-sc

clean:
	rm -rf $(BUILD)/$(SC) $(BUILD)/$(TOP)

FORCE:

# Power-up from any state: the top bench's reset run from all-zero, all-one
# and random register contents (kit cells from the platform's models)
SIM_CELLS := $(foreach group,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
TOP_SIM_FILES = $(PKG_RTL) $(LIB_RTL) $(wildcard rtl/models/*.sv) $(wildcard rtl/sc/*.sv) $(wildcard rtl/top/*.sv) $(SIM_CELLS) tb/tracker_top_tb.sv
POWERUP_STARTS := 0 1 random:1 random:2
powerup:
	@failed=0; for start in $(POWERUP_STARTS); do \
	  log=$(BUILD)/powerup/$${start/:/_}.log; mkdir -p $(BUILD)/powerup; \
	  if $(call SIM_RUN,tracker_top_tb,$(TOP_SIM_FILES),+test=resets +period_ns=0.941,$$start) > $$log 2>&1 \
	     && tail -1 $$log | grep -qx 'BENCH PASS'; then echo "powerup $$start: pass"; \
	  else echo "powerup $$start: FAIL (see $$log)"; failed=1; fi; \
	done; exit $$failed
.PHONY: powerup

# Floorplan and scan targets on the placed partition alone, for CI
check-floorplan-sc: $(SC_DIR)/place/$(SC).odb
	failed=0; \
	LEVEL=$(SC) IN=$(SC_DIR)/place/$(SC) $(TOP_ENV) \
	$(call PNR_RUN,flow/check_floorplan.tcl,$(SC_DIR)/check_floorplan) > /dev/null 2>&1 || failed=1; \
	grep -E '^check:|ERROR' $(SC_DIR)/check_floorplan.log | sed "s/^/$(SC) /"; \
	exit $$failed
.PHONY: check-floorplan-sc

# Everything that CI runs; the README names this as the test command
ci:
	bash tests/ci.sh
.PHONY: ci

# Both levels of the current release from the committed files to GDS, their
# whole sign-off runs and the own checks on the final layouts; outside CI,
# since it takes hours
signoff:
	bash tests/signoff.sh
.PHONY: signoff

# Release: the same with sign-off's release bars, then the hand-off views
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
	$(MAKE) handoff RUN=release
.PHONY: release

# Own checks of the targets that sign-off does not measure
# The layout checks read the stage that LEVEL_STAGE names, or SC_STAGE and
# TOP_STAGE for one level. A check whose input is missing fails.
LEVEL_STAGE ?= final
SC_STAGE ?= $(LEVEL_STAGE)
TOP_STAGE ?= $(LEVEL_STAGE)
.PHONY: check-xprop check-utilization check-slvt check-clock check-flat-timing own-checks
own-checks: check-xprop check-utilization check-slvt check-clock check-flat-timing

# Four-state reset check of the top RTL, or of the netlists in XPROP_NETLIST
XPROP_NETLIST ?=
XPROP_FILES ?= $(if $(XPROP_NETLIST),$(wildcard rtl/models/*.sv) $(XPROP_NETLIST),$(filter-out tb/%,$(TOP_SIM_FILES)))
check-xprop:
	$(if $(XPROP_NETLIST),KIT_CELLS=$(PLATFORM_DIR)/verilog/stdcell SIM="$(NETLIST_SIM_RUN)",SIM="$(XPROP_SIM_RUN)") \
	  tests/xprop.sh $(BUILD)/xprop$(if $(XPROP_NETLIST),_netlist) $(XPROP_FILES)

# Utilization of each level, and the channels and strips of the top
SC_CHECK_DEF ?= $(SC_DIR)/$(SC_STAGE)/$(SC).def
TOP_CHECK_DEF ?= $(TOP_DIR)/$(TOP_STAGE)/$(TOP).def
check-utilization:
	@failed=0; \
	LEVEL=$(SC) DEF=$(SC_CHECK_DEF) $(SC_VTS_ENV) $(call PNR_RUN,tests/check_utilization.tcl,$(SC_DIR)/check_utilization) > /dev/null 2>&1 || failed=1; \
	grep -E '^(check|note):|ERROR' $(SC_DIR)/check_utilization.log | sed 's/^/$(SC) /'; \
	LEVEL=$(TOP) DEF=$(TOP_CHECK_DEF) $(TOP_ENV) $(call PNR_RUN,tests/check_utilization.tcl,$(TOP_DIR)/check_utilization) > /dev/null 2>&1 || failed=1; \
	grep -E '^(check|note):|ERROR' $(TOP_DIR)/check_utilization.log | sed 's/^/$(TOP) /'; \
	exit $$failed

# SLVT share of each level's netlist
SC_CHECK_NETLIST ?= $(SC_DIR)/$(SC_STAGE)/$(SC).v
TOP_CHECK_NETLIST ?= $(TOP_DIR)/$(TOP_STAGE)/$(TOP).v
check-slvt:
	@failed=0; \
	tclsh tests/check_slvt.tcl $(SC) $(SC_CHECK_NETLIST) || failed=1; \
	tclsh tests/check_slvt.tcl $(TOP) $(TOP_CHECK_NETLIST) || failed=1; \
	exit $$failed

# Insertion delay, skew and gate arrival at the slow corner, or at CLOCK_CORNER
# The partition is timed alone from its database, on its extracted
# parasitics when SC_CHECK_SPEF names them and on the flow's estimate
# otherwise. The top is timed flat with every partition in place, and needs
# the parasitics of both levels.
SC_CHECK_DB ?= $(SC_DIR)/$(SC_STAGE)/$(SC)
SC_CHECK_SPEF ?= $(wildcard $(SC_CHECK_DB).spef)
TOP_CHECK_SPEF ?= $(TOP_DIR)/$(TOP_STAGE)/$(TOP).spef
CLOCK_CORNER ?= slow
check-clock:
	@failed=0; \
	LEVEL=$(SC) CORNER=$(CLOCK_CORNER) IN=$(SC_CHECK_DB) SPEF=$(SC_CHECK_SPEF) SDC=$(SC_SDC) $(SC_VTS_ENV) \
	$(call PNR_RUN,tests/check_clock.tcl,$(SC_DIR)/check_clock) > /dev/null 2>&1 || failed=1; \
	grep -E '^(check|note):|ERROR' $(SC_DIR)/check_clock.log | sed 's/^/$(SC) /'; \
	LEVEL=$(TOP) CORNER=$(CLOCK_CORNER) IN=$(basename $(TOP_CHECK_NETLIST)) SPEF=$(TOP_CHECK_SPEF) SDC=$(TOP_SDC) $(TOP_ENV) \
	PARTITION_NETLIST=$(SC_CHECK_NETLIST) PARTITION_SPEF=$(or $(SC_CHECK_SPEF),$(SC_CHECK_DB).spef) \
	$(call PNR_RUN,tests/check_clock.tcl,$(TOP_DIR)/check_clock) > /dev/null 2>&1 || failed=1; \
	grep -E '^(check|note):|ERROR' $(TOP_DIR)/check_clock.log | sed 's/^/$(TOP) /'; \
	exit $$failed

# Setup and hold of the whole top, flat, with the partition's netlist and
# parasitics in every slot, one session for each mode and corner. The
# inputs are those of check-clock, and FLAT_MODES and FLAT_CORNERS can
# pick fewer sessions.
FLAT_DIR ?= $(TOP_DIR)/flat_timing
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SDC_func ?= $(TOP_SDC)
FLAT_SDC_shift ?= $(TOP_SHIFT_SDC)
check-flat-timing: THREADS = 4
check-flat-timing:
	@mkdir -p $(FLAT_DIR); failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	LEVEL=$(TOP) $(TOP_ENV) SDC=$(FLAT_SDC_$(mode)) MODE=$(mode) CORNER=$(corner) \
	NETLIST=$(TOP_CHECK_NETLIST) SPEF=$(TOP_CHECK_SPEF) \
	PARTITION_NETLIST=$(SC_CHECK_NETLIST) PARTITION_SPEF=$(or $(SC_CHECK_SPEF),$(SC_CHECK_DB).spef) \
	$(call PNR_RUN,tests/check_flat_timing.tcl,$(FLAT_DIR)/$(mode)_$(corner)) > /dev/null 2>&1 || failed=1; \
	grep -E '^(check|note):|ERROR' $(FLAT_DIR)/$(mode)_$(corner).log | sed 's/^/$(TOP) /';)) \
	exit $$failed

include handoff.mk
include eco.mk
include fast.mk
include spare.mk
