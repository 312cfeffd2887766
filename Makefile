NUM_THREADS ?= 8
SHARDS ?= 4
BUILD := build
SYNTH := $(BUILD)/synth
FLOW := $(BUILD)/flow

include tools/tools.mk

comma := ,

SOURCES := rtl/iba_pkg.sv $(filter-out rtl/iba_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SETTINGS := flow/settings.tcl
STAGE_ENV := BUILD_DIR=$(BUILD) NETLIST=$(SYNTH)/nosaxa_iba.v SDC=$(FUNC_SDC)

.PHONY: all synth floorplan place picture check_floorplan test_check_floorplan ci stitch cts route finish eco signoff clean FORCE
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

# the same placement with each shard's registers in a colour of its own
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef,$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_LEF)/fakeregfile_128x64.lef,$(PLATFORM_LEF)/fakeregfile_64x64.lef,$(PLATFORM_LEF)/fakeram_256x64.lef

$(FLOW)/shards.png: $(FLOW)/place.def scripts/shard_picture.py
	python3 scripts/shard_picture.py $< $(CELL_LEFS),$(MACRO_LEFS) $@

picture: $(FLOW)/placed.png $(FLOW)/shards.png

# floorplan targets on the placed design
check_floorplan: $(FLOW)/place.def
	python3 scripts/check_floorplan.py $(FLOW)/place.def $(SETTINGS)

test_check_floorplan:
	@mkdir -p $(BUILD)
	python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def $(SETTINGS) > $(BUILD)/check_floorplan_bad.txt 2>&1; \
	  status=$$?; cat $(BUILD)/check_floorplan_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL' $(BUILD)/check_floorplan_bad.txt; then echo "bad case refused as expected"; \
	  else echo "the check passed a bad floorplan"; exit 1; fi

# continuous integration
# each sign-off run gets its own folder, and a verdict other than the accepted ones stops the target
SIGNOFF := signoff run signoff/nosaxa_iba.toml -j $(NUM_THREADS)

define signoff_step
	@mkdir -p $(BUILD)
	@echo "$(SIGNOFF) $(1) --out $(BUILD)/$(2)"
	@$(SIGNOFF) $(1) --out $(BUILD)/$(2) > $(BUILD)/$(2).log 2>&1; status=$$?; cat $(BUILD)/$(2).log; \
	  verdict=$$(grep '^SIGNOFF ' $(BUILD)/$(2).log | tail -n 1); \
	  case "$$status:$$verdict" in \
	    $(foreach v,$(3),"0:SIGNOFF $(v)"*|) "never") ;; \
	    *) echo "make ci: $(2) ended with '$${verdict:-no verdict}' (exit $$status), failed checks:"; \
	       grep -E '^(FAIL|ERROR) ' $(BUILD)/$(2).log | sed 's/^/  /'; exit 1 ;; \
	  esac
endef

ci:
	$(call signoff_step,--only lock$(comma)design$(comma)bench,signoff_ci,PARTIAL OPEN)
	$(MAKE) place
	$(call signoff_step,--early $(FLOW)/place.def,signoff_early,PARTIAL)
	$(MAKE) check_floorplan test_check_floorplan

# scan chains stitched by location, then clock trees and timing repair at both corners
$(FLOW)/stitch.sha: $(FLOW)/place.odb FORCE
	$(call stamp,$< $(FUNC_SDC) $(SETTINGS) flow/scan_stitch.tcl,threads=$(NUM_THREADS))

$(FLOW)/stitch.odb: $(FLOW)/stitch.sha
	$(STAGE_ENV) $(LAYOUT) flow/scan_stitch.tcl > $(FLOW)/stitch.log 2>&1 || { tail -20 $(FLOW)/stitch.log; exit 1; }

stitch: $(FLOW)/stitch.odb

$(FLOW)/cts.sha: $(FLOW)/stitch.odb FORCE
	$(call stamp,$< $(FUNC_SDC) $(SETTINGS) flow/cts.tcl,threads=$(NUM_THREADS))

$(FLOW)/cts.odb: $(FLOW)/cts.sha
	$(STAGE_ENV) $(LAYOUT) flow/cts.tcl > $(FLOW)/cts.log 2>&1 || { tail -20 $(FLOW)/cts.log; exit 1; }

cts: $(FLOW)/cts.odb

# later stages
route finish eco signoff:
	@echo "make $@: this stage is not written yet" >&2; exit 1

clean:
	rm -rf $(SYNTH) $(FLOW)
