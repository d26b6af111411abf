# FPGA flow targets

FLOW_BUILD ?= build/flow
FLOW_FILES ?= rtl/files.f
FLOW_TOP   ?= smem_top_fpga
FLOW_LPF   ?= constraints/smem.lpf
SEED       ?= 1
UNIT       ?=
CLOCKS     ?=

FLOW_ENV = BUILD=$(FLOW_BUILD) FILES=$(FLOW_FILES) TOP=$(FLOW_TOP) LPF=$(FLOW_LPF) SEED=$(SEED)

.PHONY: lint synth pack pnr bit ooc pins pins-check

lint:
	$(FLOW_ENV) flow/lint.sh

# Stage reuse
#
# Synthesis, place and route and out-of-context runs are skipped when the
# sha256 of their inputs equals the stamp left by their last pass. Dates are
# not compared, because every fresh checkout gives the files new ones.
SYNTH_STAMP  = $(FLOW_BUILD)/synth.sha256
SYNTH_INPUTS = -o $(FLOW_BUILD)/$(FLOW_TOP).json TOP=$(FLOW_TOP) -f $(FLOW_FILES) \
               flow/synth.sh flow/ecp5_cells.v -t yosys

synth:
	@flow/stamp.sh $(SYNTH_STAMP) $(SYNTH_INPUTS) || { rm -f $(SYNTH_STAMP) \
	  && $(FLOW_ENV) flow/synth.sh && mv $(SYNTH_STAMP).new $(SYNTH_STAMP); }

pack: synth
	$(FLOW_ENV) flow/pack.sh

# Place and route one seed, also used by the release for each of its seeds.
# The outputs of an earlier run are removed first, so that a failing run
# leaves no stale configuration behind.
pnr_run    = $(FLOW_BUILD)/seed$(1)
pnr_stamp  = $(call pnr_run,$(1))/pnr.sha256
pnr_inputs = -o $(call pnr_run,$(1))/$(FLOW_TOP).config -o $(call pnr_run,$(1))/timing.txt \
             -o $(call pnr_run,$(1))/crossings.txt SEED=$(1) TOP=$(FLOW_TOP) \
             $(FLOW_BUILD)/$(FLOW_TOP).json $(FLOW_LPF) flow/pnr.sh flow/pinplan.py \
             flow/crossings.py -t nextpnr-ecp5
pnr_files  = pnr.sha256 pnr.log report.json timing.txt crossings.txt $(FLOW_TOP).config $(FLOW_TOP).bit
pnr_seed   = flow/stamp.sh $(call pnr_stamp,$(1)) $(call pnr_inputs,$(1)) \
             && cat $(call pnr_run,$(1))/timing.txt $(call pnr_run,$(1))/crossings.txt \
             || { rm -f $(addprefix $(call pnr_run,$(1))/,$(pnr_files)) && $(FLOW_ENV) SEED=$(1) flow/pnr.sh \
             && mv $(call pnr_stamp,$(1)).new $(call pnr_stamp,$(1)); }

pnr: synth
	@$(call pnr_seed,$(SEED))

bit: pnr
	$(FLOW_ENV) flow/bit.sh

# Time one unit out of context
OOC_RUN    = $(FLOW_BUILD)/ooc/$(UNIT)
OOC_STAMP  = $(OOC_RUN)/ooc.sha256
OOC_INPUTS = -o $(OOC_RUN)/timing.txt UNIT=$(UNIT) "CLOCKS=$(CLOCKS)" SEED=$(SEED) \
             -f $(FLOW_FILES) flow/ooc.sh flow/ecp5_cells.v -t yosys -t nextpnr-ecp5

ooc:
	@test -n "$(UNIT)" || { echo "ooc: set UNIT to the module to time"; exit 1; }
	@flow/stamp.sh $(OOC_STAMP) $(OOC_INPUTS) && cat $(OOC_RUN)/timing.txt || { rm -f $(OOC_STAMP) \
	  && $(FLOW_ENV) UNIT=$(UNIT) CLOCKS="$(CLOCKS)" flow/ooc.sh && mv $(OOC_STAMP).new $(OOC_STAMP); }

pins:
	python3 flow/pinplan.py write

pins-check:
	python3 flow/pinplan.py check --lpf $(FLOW_LPF)
