# Hand-off views of both final levels of a release, for chip integration
# HANDOFF_SC_DB and HANDOFF_TOP_DB name the final databases, with their DEF,
# netlist and GDS beside them. SC_RUN and TOP_RUN name each level's run in
# the manifest, RUN both, and each otherwise gives its database's stage.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
# RELEASE picks the release: 1.3, the ECO-ready base, whose views come
# from the base's own make, or 1.1, the lock indication ECO, or 1.0, which
# share release 1.0's partition. In the speed grade's make (make
# fast-handoff) the views are release 1.2's, both levels from the grade's
# own build.
RELEASE ?= $(if $(filter fast,$(GRADE)),1.2,1.3)
HANDOFF_GRADE = $(if $(filter fast,$(GRADE)),fast (1.125 GHz),1.0625 GHz)
HANDOFF_PERIOD = $(if $(filter fast,$(GRADE)),888,941)
HANDOFF_SC_DB ?= $(SC_DIR)/final/$(SC).odb
HANDOFF_TOP_DB ?= $(if $(filter 1.1,$(RELEASE)),$(ECO_DIR)/layout/$(TOP).odb,$(TOP_DIR)/final/$(TOP).odb)
HANDOFF_SC_LEF ?= $(word 1,$(SC_ROUTED_VIEWS))
HANDOFF_SC_LIB_slow ?= $(word 2,$(SC_ROUTED_VIEWS))
HANDOFF_SC_LIB_typical ?= $(word 3,$(SC_ROUTED_VIEWS))
HANDOFF_SC_LIB_fast ?= $(word 4,$(SC_ROUTED_VIEWS))
HANDOFF_SDC = $(SC_SDC) $(SC_SHIFT_SDC) $(TOP_SDC) $(TOP_SHIFT_SDC)
HANDOFF_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Beside each database
handoff_files = $(foreach type,.odb .def .v .gds,$(basename $(1))$(type))

HANDOFF_INPUTS = $(call handoff_files,$(HANDOFF_SC_DB)) $(call handoff_files,$(HANDOFF_TOP_DB)) \
  $(HANDOFF_SC_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SC_LIB_$(corner))) $(HANDOFF_SDC) $(HANDOFF_RULES)

# Run and commit for the manifest and the constraints' headers
handoff_run = $(or $(2),$(if $(filter file undefined,$(origin RUN)),$(notdir $(patsubst %/,%,$(dir $(1)))),$(RUN)))
HANDOFF_COMMIT = $$(cat $(HANDOFF_DIR)/work/commit)

# One session of a level in one mode at one corner
# $(1) level, $(2) mode, $(3) corner, $(4) database, $(5) constraints, $(6) environment
define handoff_session
	LEVEL=$(1) MODE=$(2) CORNER=$(3) IN=$(basename $(4)) SDC=$(5) OUT=$(HANDOFF_DIR) WORK=$(HANDOFF_DIR)/work $(6) \
	$(call PNR_RUN,flow/handoff_stage.tcl,$(HANDOFF_DIR)/work/$(1)_$(2)_$(3)) > /dev/null 2>&1 \
	  || { grep -E 'ERROR|FLW-' $(HANDOFF_DIR)/work/$(1)_$(2)_$(3).log | head -20; tail -5 $(HANDOFF_DIR)/work/$(1)_$(2)_$(3).log; exit 1; }

endef

# Constraints of a level in one mode, headed by the arrivals of its sessions
# $(1) level, $(2) mode, $(3) constraints, $(4) run
define handoff_sdc
	LEVEL=$(1) MODE=$(2) SDC=$(3) OUT=$(HANDOFF_DIR) WORK=$(HANDOFF_DIR)/work RUN=$(4) COMMIT=$(HANDOFF_COMMIT) \
	$(call PNR_RUN,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/work/$(1)_$(2)_sdc) > /dev/null 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/work/$(1)_$(2)_sdc.log; exit 1; }

endef

# Manifest line of one file: $(1) file, $(2) level, $(3) view, $(4) corner or mode, $(5) run
define handoff_entry
	@test -s $(HANDOFF_DIR)/$(1)
	@echo "$(1) $(2) $(3) $(4) $(5) $(HANDOFF_COMMIT)" >> $(HANDOFF_DIR)/manifest.txt

endef

# The partition's session also hands on its routed timing view of the corner,
# and the top's sessions read those views for the partitions.
SC_HANDOFF_ENV = ROUTED_LIB=$(HANDOFF_SC_LIB_$(1))
TOP_HANDOFF_ENV = PARTITION_LEF=$(HANDOFF_SC_LEF) PARTITION_LIB=$(HANDOFF_SC_LIB_$(1)) \
  PARTITION_MACROS=$(notdir $(basename $(lastword $(SC_LIBERTY))))

ifeq ($(RELEASE)$(GRADE),1.3)
handoff:
	$(SPARE_MAKE) handoff
else
handoff: THREADS = 4
handoff:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: missing input $$file"; missing=1; fi; \
	done; exit $$missing
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/work
	echo $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty) > $(HANDOFF_DIR)/work/commit

	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(SC),func,$(corner),$(HANDOFF_SC_DB),$(SC_SDC),$(call SC_HANDOFF_ENV,$(corner))))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(SC),shift,$(corner),$(HANDOFF_SC_DB),$(SC_SHIFT_SDC),))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(TOP),func,$(corner),$(HANDOFF_TOP_DB),$(TOP_SDC),$(call TOP_HANDOFF_ENV,$(corner))))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(TOP),shift,$(corner),$(HANDOFF_TOP_DB),$(TOP_SHIFT_SDC),$(call TOP_HANDOFF_ENV,$(corner))))
	$(call handoff_sdc,$(SC),func,$(SC_SDC),$(call handoff_run,$(HANDOFF_SC_DB),$(SC_RUN)))
	$(call handoff_sdc,$(SC),shift,$(SC_SHIFT_SDC),$(call handoff_run,$(HANDOFF_SC_DB),$(SC_RUN)))
	$(call handoff_sdc,$(TOP),func,$(TOP_SDC),$(call handoff_run,$(HANDOFF_TOP_DB),$(TOP_RUN)))
	$(call handoff_sdc,$(TOP),shift,$(TOP_SHIFT_SDC),$(call handoff_run,$(HANDOFF_TOP_DB),$(TOP_RUN)))

# Databases, layouts and netlists as the final stages left them
	$(foreach level,SC TOP,$(foreach type,.odb .def .v .gds,cp $(basename $(HANDOFF_$(level)_DB))$(type) $(HANDOFF_DIR)/$($(level))$(type);))
	cp $(HANDOFF_SC_LEF) $(HANDOFF_DIR)/$(SC).lef

	echo "# release $(RELEASE), grade $(HANDOFF_GRADE), dsp_clk period $(HANDOFF_PERIOD) ps" > $(HANDOFF_DIR)/manifest.txt
	echo "# file level view corner_or_mode run commit" >> $(HANDOFF_DIR)/manifest.txt
	$(foreach level,SC TOP,$(call handoff_entry,$($(level)).odb,$($(level)),database,-,$(call handoff_run,$(HANDOFF_$(level)_DB),$($(level)_RUN))))
	$(foreach level,SC TOP,$(call handoff_entry,$($(level)).def,$($(level)),def,-,$(call handoff_run,$(HANDOFF_$(level)_DB),$($(level)_RUN))))
	$(foreach level,SC TOP,$(call handoff_entry,$($(level)).gds,$($(level)),gds,-,$(call handoff_run,$(HANDOFF_$(level)_DB),$($(level)_RUN))))
	$(foreach level,SC TOP,$(call handoff_entry,$($(level)).lef,$($(level)),lef,-,$(call handoff_run,$(HANDOFF_$(level)_DB),$($(level)_RUN))))
	$(foreach level,SC TOP,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,$($(level))_$(corner).lib,$($(level)),liberty,$(corner),$(call handoff_run,$(HANDOFF_$(level)_DB),$($(level)_RUN)))))
	$(foreach level,SC TOP,$(call handoff_entry,$($(level)).v,$($(level)),netlist,-,$(call handoff_run,$(HANDOFF_$(level)_DB),$($(level)_RUN))))
	$(foreach level,SC TOP,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,$($(level))_$(corner).spef,$($(level)),spef,$(corner),$(call handoff_run,$(HANDOFF_$(level)_DB),$($(level)_RUN)))))
	$(foreach level,SC TOP,$(call handoff_entry,$($(level)).sdc,$($(level)),sdc,func,$(call handoff_run,$(HANDOFF_$(level)_DB),$($(level)_RUN))))
	$(foreach level,SC TOP,$(call handoff_entry,$($(level))_shift.sdc,$($(level)),sdc,shift,$(call handoff_run,$(HANDOFF_$(level)_DB),$($(level)_RUN))))

# The partition's timing views must carry its scan arcs, to scan_out among them.
	@failed=0; for corner in $(HANDOFF_CORNERS); do \
	  arcs=$$(awk '/ pin\(/ { scan = /scan_out/ } scan && /timing\(\)/ { count++ } END { print count + 0 }' $(HANDOFF_DIR)/$(SC)_$$corner.lib); \
	  echo "handoff: $(SC)_$$corner.lib has $$arcs timing arcs at scan_out"; \
	  if [ $$arcs -eq 0 ]; then failed=1; fi; \
	done; exit $$failed
endif
.PHONY: handoff
