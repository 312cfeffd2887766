NUM_THREADS ?= 8
SHARDS ?= 8
BUILD := build
SYNTH := $(BUILD)/synth
FLOW := $(BUILD)/flow

include tools/tools.mk

SOURCES := rtl/iba_pkg.sv $(filter-out rtl/iba_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SETTINGS := flow/settings.tcl
STAGE_ENV := BUILD_DIR=$(BUILD) NETLIST=$(SYNTH)/nosaxa_iba.v SDC=$(FUNC_SDC)

.PHONY: all synth floorplan place picture check_floorplan test_check_floorplan cts route finish eco signoff clean FORCE
.DELETE_ON_ERROR:

all: place picture check_floorplan

# a stamp holds the hash of a step's inputs and settings and changes only with them, so steps are redone
# when content changes, not dates
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; { $(TOOL_VERSIONS); } 2>&1 | grep -v '^generated-by'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(SYNTH)/inputs.sha: FORCE
	$(call stamp,$(SOURCES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk Makefile,threads=$(NUM_THREADS) shards=$(SHARDS))

$(SYNTH)/nosaxa_iba.v: $(SYNTH)/inputs.sha
	@mkdir -p $(SYNTH)/reports
	rm -rf $(SYNTH)/stages
	$(SYNTHESIZE) $@ $(SYNTH)/stages $(SYNTH)/reports $(NUM_THREADS) $(FUNC_SDC) $(SHARDS) $(SOURCES) > $(SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH)/synth.log; exit 1; }

synth: $(SYNTH)/nosaxa_iba.v

# floorplan, scan swap and power grid
$(FLOW)/floorplan.sha: $(SYNTH)/nosaxa_iba.v FORCE
	$(call stamp,$< $(FUNC_SDC) $(SETTINGS) flow/floorplan.tcl tools/tools.mk,threads=$(NUM_THREADS))

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.sha
	$(STAGE_ENV) $(LAYOUT) flow/floorplan.tcl > $(FLOW)/floorplan.log 2>&1 || { tail -20 $(FLOW)/floorplan.log; exit 1; }

$(FLOW)/scan.sha: $(FLOW)/floorplan.odb FORCE
	$(call stamp,$< $(SETTINGS) flow/scan_swap.tcl,threads=$(NUM_THREADS))

$(FLOW)/scan.odb: $(FLOW)/scan.sha
	$(STAGE_ENV) $(LAYOUT) flow/scan_swap.tcl > $(FLOW)/scan.log 2>&1 || { tail -20 $(FLOW)/scan.log; exit 1; }

$(FLOW)/pdn.sha: $(FLOW)/scan.odb FORCE
	$(call stamp,$< $(SETTINGS) flow/pdn.tcl,threads=$(NUM_THREADS))

$(FLOW)/pdn.odb: $(FLOW)/pdn.sha
	$(STAGE_ENV) $(LAYOUT) flow/pdn.tcl > $(FLOW)/pdn.log 2>&1 || { tail -20 $(FLOW)/pdn.log; exit 1; }

floorplan: $(FLOW)/pdn.odb

# global placement and design repair
$(FLOW)/place.sha: $(FLOW)/pdn.odb FORCE
	$(call stamp,$< $(FUNC_SDC) $(SETTINGS) flow/place.tcl,threads=$(NUM_THREADS))

$(FLOW)/place.odb: $(FLOW)/place.sha
	$(STAGE_ENV) $(LAYOUT) flow/place.tcl > $(FLOW)/place.log 2>&1 || { tail -20 $(FLOW)/place.log; exit 1; }

$(FLOW)/place.def: $(FLOW)/place.odb

place: $(FLOW)/place.odb

$(FLOW)/placed.png: $(FLOW)/place.def flow/picture.tcl
	BUILD_DIR=$(BUILD) DEF=$< IMAGE=$@ $(PICTURE) flow/picture.tcl > $(FLOW)/picture.log 2>&1 || { tail -20 $(FLOW)/picture.log; exit 1; }

picture: $(FLOW)/placed.png

# floorplan targets on the placed design
check_floorplan: $(FLOW)/place.def
	python3 scripts/check_floorplan.py $(FLOW)/place.def $(SETTINGS)

test_check_floorplan:
	python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def $(SETTINGS) > $(BUILD)/check_floorplan_bad.txt 2>&1; \
	  status=$$?; cat $(BUILD)/check_floorplan_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL' $(BUILD)/check_floorplan_bad.txt; then echo "bad case refused as expected"; \
	  else echo "the check passed a bad floorplan"; exit 1; fi

# later stages
cts route finish eco signoff:
	@echo "make $@: this stage is not written yet" >&2; exit 1

clean:
	rm -rf $(SYNTH) $(FLOW)
