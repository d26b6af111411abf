# FPGA flow targets

FLOW_BUILD ?= build/flow
FLOW_FILES ?= rtl/files.f
FLOW_TOP   ?= smem_top_fpga
FLOW_LPF   ?= constraints/smem.lpf
SEED       ?= 1
UNIT       ?=
CLOCKS     ?=

FLOW_ENV = BUILD=$(FLOW_BUILD) FILES=$(FLOW_FILES) TOP=$(FLOW_TOP) LPF=$(FLOW_LPF) SEED=$(SEED)

.PHONY: lint synth pack pnr bit ooc pins pins-check flow-force

lint:
	$(FLOW_ENV) flow/lint.sh

# Resynthesize when the list, its name or any listed file changes. The copy
# of the list is touched only when its content differs.
$(FLOW_BUILD)/files.f: flow-force
	@mkdir -p $(FLOW_BUILD)
	@cmp -s $(FLOW_FILES) $@ || cp $(FLOW_FILES) $@

$(FLOW_BUILD)/$(FLOW_TOP).json: $(FLOW_BUILD)/files.f $(shell cat $(FLOW_FILES) 2>/dev/null) flow/synth.sh flow/ecp5_cells.v
	$(FLOW_ENV) flow/synth.sh

synth: $(FLOW_BUILD)/$(FLOW_TOP).json

pack: $(FLOW_BUILD)/$(FLOW_TOP).json
	$(FLOW_ENV) flow/pack.sh

pnr: $(FLOW_BUILD)/$(FLOW_TOP).json
	$(FLOW_ENV) flow/pnr.sh

bit: pnr
	$(FLOW_ENV) flow/bit.sh

ooc:
	$(FLOW_ENV) UNIT=$(UNIT) CLOCKS="$(CLOCKS)" flow/ooc.sh

pins:
	python3 flow/pinplan.py write

pins-check:
	python3 flow/pinplan.py check --lpf $(FLOW_LPF)
