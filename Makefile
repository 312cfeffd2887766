NUM_THREADS ?= 8
SHARDS ?= 4
PYTHON_EXE ?= python3
BUILD := build
SYNTH := $(BUILD)/synth
FLOW := $(BUILD)/flow

include tools/tools.mk

comma := ,

SOURCES := rtl/iba_pkg.sv $(filter-out rtl/iba_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SETTINGS := flow/settings.tcl
STAGE_ENV := BUILD_DIR=$(BUILD) NETLIST=$(SYNTH)/nosaxa_iba.v SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)

.PHONY: all synth floorplan place picture check_floorplan test_check_floorplan test_short_edge_gaps check_fifo_bound test_check_fifo_bound ci stitch cts route check_route check_m1_wires test_check_m1_wires check_v0_m1 test_check_v0_m1 check_via_width test_check_via_width gds eco \
  check_scan test_check_scan check_reset_x test_check_reset_x check_vt test_check_vt check_clock test_check_clock signoff clean FORCE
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
	$(call stamp,$(SOURCES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,threads=$(NUM_THREADS) shards=$(SHARDS))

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

# the stage writes its DEF beside the database, so make reads both as new once it has run
$(FLOW)/place.odb $(FLOW)/place.def &: $(FLOW)/place.sha
	$(STAGE_ENV) $(LAYOUT) flow/place.tcl > $(FLOW)/place.log 2>&1 || { tail -20 $(FLOW)/place.log; exit 1; }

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

# largest occupancy of a shard's in-profile and excess queues under the admission rules of rtl/iba_shard.sv
# and rtl/iba_rmw.sv; the failing cases keep no room for a swap's root, which then overflows the excess queue,
# and let in-profile first keys and promotions take the room of the re-keys of grants
check_fifo_bound:
	python3 scripts/fifo_bound.py

test_check_fifo_bound:
	@mkdir -p $(BUILD)
	python3 scripts/fifo_bound.py --no-swap-room > $(BUILD)/check_fifo_bound_bad.txt 2>&1; \
	  status=$$?; cat $(BUILD)/check_fifo_bound_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL' $(BUILD)/check_fifo_bound_bad.txt; then echo "bad case refused as expected"; \
	  else echo "the check passed a swap without room"; exit 1; fi
	python3 scripts/fifo_bound.py --inprof-limits 3 4 > $(BUILD)/check_fifo_bound_inprof_bad.txt 2>&1; \
	  status=$$?; cat $(BUILD)/check_fifo_bound_inprof_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL, re-key in profile without room' $(BUILD)/check_fifo_bound_inprof_bad.txt; \
	  then echo "bad case refused as expected"; else echo "the check passed in-profile limits without room for re-keys"; exit 1; fi

# the project's deck of gaps at short metal edges (signoff/decks/short_edge_gaps.drc), which the sign-off runs
# on the whole die: on a layout with each of its rules broken once by 1 nm on M1, M2 and M3 it has to give
# those 12 markers and no other, and none on the same shapes at exactly each rule's gap
SHORT_EDGE_DECK := signoff/decks/short_edge_gaps.drc
SHORT_EDGE := $(BUILD)/short_edge_gaps

test_short_edge_gaps:
	@mkdir -p $(SHORT_EDGE)
	$(PYTHON_EXE) tests/cases/short_edge_gaps.py bad $(SHORT_EDGE)/bad.gds
	$(PYTHON_EXE) tests/cases/short_edge_gaps.py good $(SHORT_EDGE)/good.gds
	for case in bad good; do klayout -b -r $(SHORT_EDGE_DECK) -rd input=$(SHORT_EDGE)/$$case.gds -rd top_cell=gaps \
	  -rd report=$(SHORT_EDGE)/$$case.lyrdb -rd threads=1 > $(SHORT_EDGE)/$$case.log 2>&1 \
	  || { tail -20 $(SHORT_EDGE)/$$case.log; exit 1; }; done
	$(PYTHON_EXE) scripts/drc_markers.py $(SHORT_EDGE)/bad.lyrdb --expect M1.S.2 M1.S.3 M1.S.4 M1.S.5 M2.S.2 M2.S.3 \
	  M2.S.4 M2.S.5 M3.S.2 M3.S.3 M3.S.4 M3.S.5
	$(PYTHON_EXE) scripts/drc_markers.py $(SHORT_EDGE)/good.lyrdb --expect

# continuous integration
# each sign-off run gets its own folder, and a verdict other than the accepted ones stops the target
SIGNOFF_JOBS ?= $(NUM_THREADS)
SIGNOFF = signoff run signoff/nosaxa_iba.toml -j $(SIGNOFF_JOBS)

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

# the source checks and the layout share nothing, so they run side by side. The sign-off command builds the
# bench once for each of its checks and runs its checks one after another, so the bench, the mutants and
# the coverage go to three runs of their own, each in its own folder.
CI_CHECK_JOBS ?= 2

.PHONY: ci_bench ci_mutants ci_coverage ci_reset_x ci_layout
ci:
	$(MAKE) -j 5 --output-sync=target ci_bench ci_mutants ci_coverage ci_reset_x ci_layout

ci_bench ci_mutants ci_coverage: SIGNOFF_JOBS := $(CI_CHECK_JOBS)
ci_bench:
	$(call signoff_step,--only lock$(comma)design$(comma)bench,signoff_ci,PARTIAL OPEN)

ci_mutants:
	$(call signoff_step,--only mutants,signoff_ci_mutants,PARTIAL OPEN)

ci_coverage:
	$(call signoff_step,--only coverage,signoff_ci_coverage,PARTIAL OPEN)

ci_reset_x:
	$(MAKE) check_reset_x test_check_reset_x
	$(MAKE) check_fifo_bound test_check_fifo_bound
	$(MAKE) test_short_edge_gaps test_check_v0_m1

ci_layout:
	$(MAKE) place
	$(call signoff_step,--early $(FLOW)/place.def,signoff_early,PARTIAL)
	$(MAKE) check_floorplan test_check_floorplan
	$(MAKE) stitch cts route
	$(MAKE) check_route check_m1_wires test_check_m1_wires check_via_width test_check_via_width
	$(MAKE) equiv test_equiv
	$(MAKE) check_scan test_check_scan check_vt test_check_vt test_check_clock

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

# netlist of the last stage, the routed design, and a functional copy for the equivalence check
NETLIST_STAGE ?= final

$(FLOW)/$(NETLIST_STAGE).v $(FLOW)/$(NETLIST_STAGE)_functional.v &: $(FLOW)/$(NETLIST_STAGE).odb flow/netlist.tcl
	BUILD_DIR=$(BUILD) STAGE=$(NETLIST_STAGE) $(LAYOUT) flow/netlist.tcl > $(FLOW)/$(NETLIST_STAGE)_netlist.log 2>&1 \
	  || { tail -20 $(FLOW)/$(NETLIST_STAGE)_netlist.log; exit 1; }

netlist: $(FLOW)/$(NETLIST_STAGE)_functional.v

# equivalence of that netlist with the source
include tools/equiv.mk

# global route, timing repair on it and detailed route, in both modes
$(FLOW)/route.sha: $(FLOW)/cts.odb FORCE
	$(call stamp,$< $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) flow/route_setup.tcl flow/route.tcl,threads=$(NUM_THREADS))

$(FLOW)/route.odb: $(FLOW)/route.sha
	$(STAGE_ENV) $(LAYOUT) flow/route.tcl > $(FLOW)/route.log 2>&1 || { tail -20 $(FLOW)/route.log; exit 1; }

# the ECO stage on the routed database: repairs on extracted wires, the touched and marked nets routed again,
# then fill; it writes the final database
$(FLOW)/eco.sha: $(FLOW)/route.odb FORCE
	$(call stamp,$< $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) flow/route_setup.tcl flow/eco.tcl,threads=$(NUM_THREADS))

# the DEF and the route summary come with the final database, so that the GDS is streamed again after each
# new database
$(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/route_summary.txt &: $(FLOW)/eco.sha
	$(STAGE_ENV) $(LAYOUT) flow/eco.tcl > $(FLOW)/eco.log 2>&1 || { tail -20 $(FLOW)/eco.log; exit 1; }

$(FLOW)/routed.png: $(FLOW)/final.def flow/routed_picture.tcl
	BUILD_DIR=$(BUILD) DEF=$< IMAGE=$@ $(PICTURE) flow/routed_picture.tcl > $(FLOW)/routed_picture.log 2>&1 \
	  || { tail -20 $(FLOW)/routed_picture.log; exit 1; }

eco: $(FLOW)/final.odb
route: $(FLOW)/final.odb $(FLOW)/routed.png

# an unrouted net, a router violation or negative slack at any corner stops the flow
check_route: $(FLOW)/route_summary.txt
	python3 scripts/check_route.py $< signoff/pending

# no signal wire or patch on M1 over the whole die, only V1 vias onto the cells' pins
check_m1_wires: $(FLOW)/final.def
	python3 scripts/check_m1_wires.py $<

# rule V0.M1.AUX.3 of the kit's deck alone over the whole die, from a run-time copy of the deck, since the
# sign-off command runs the deck on a draw of windows (signoff/pending, drc_whole_die)
DRC_DIE := $(BUILD)/drc_die
DRC_DIE_THREADS ?= 4

check_v0_m1: $(FLOW)/final.gds
	python3 scripts/drc_rule_die.py $< $(DRC_DIE)/v0_m1.lyrdb V0.M1.AUX.3 --threads $(DRC_DIE_THREADS)

# a V0 inside an M1 wider than itself, beside one on an M1 of its own width, which has to give one marker
test_check_v0_m1:
	@mkdir -p $(DRC_DIE)/bad
	$(PYTHON_EXE) tests/cases/v0_m1_bad.py $(DRC_DIE)/bad/v0_m1_bad.gds
	python3 scripts/drc_rule_die.py $(DRC_DIE)/bad/v0_m1_bad.gds $(DRC_DIE)/bad/v0_m1.lyrdb V0.M1.AUX.3 --threads 1 \
	  > $(DRC_DIE)/bad/result.txt 2>&1; status=$$?; cat $(DRC_DIE)/bad/result.txt; \
	  if [ $$status -eq 1 ] && grep -q '^V0.M1.AUX.3: 1 markers' $(DRC_DIE)/bad/result.txt; then echo "bad case refused as expected"; \
	  else echo "the check passed a V0 inside a wider M1"; exit 1; fi

# the via-width rules of the kit's deck (a via as wide as the metal above it, across that metal) on every via of
# the router over the whole die: the DEF's nets alone, without the supply grid, in tiles. V5.M6.AUX.2 is run
# as the design rule manual gives it (scripts/drc_rule_die.py, MANUAL). The grid's own vias are not judged
# here (signoff/pending, drc_supply_via_width)
VIA_WIDTH_RULES := V1.M2.AUX.2 V2.M3.AUX.2 V3.M4.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2 V6.M7.AUX.2
VIA_WIDTH := $(DRC_DIE)/via_width

check_via_width: $(FLOW)/final.def
	@mkdir -p $(VIA_WIDTH)
	$(PYTHON_EXE) scripts/routing_layout.py $< $(VIA_WIDTH)/signal.gds signal > $(VIA_WIDTH)/layout.log 2>&1 \
	  || { tail -20 $(VIA_WIDTH)/layout.log; exit 1; }
	python3 scripts/drc_rule_die.py $(VIA_WIDTH)/signal.gds $(VIA_WIDTH)/signal.lyrdb $(VIA_WIDTH_RULES) \
	  --as-manual V5.M6.AUX.2 --threads $(DRC_DIE_THREADS)

# for each via layer a via on a wire of its own width and one under a wider patch: one marker for each rule
test_check_via_width:
	@mkdir -p $(VIA_WIDTH)/bad
	$(PYTHON_EXE) scripts/routing_layout.py tests/cases/via_width_bad.def $(VIA_WIDTH)/bad/bad.gds signal \
	  > $(VIA_WIDTH)/bad/layout.log 2>&1 || { tail -20 $(VIA_WIDTH)/bad/layout.log; exit 1; }
	python3 scripts/drc_rule_die.py $(VIA_WIDTH)/bad/bad.gds $(VIA_WIDTH)/bad/bad.lyrdb $(VIA_WIDTH_RULES) \
	  --as-manual V5.M6.AUX.2 --threads 1 > $(VIA_WIDTH)/bad/result.txt 2>&1; status=$$?; \
	  cat $(VIA_WIDTH)/bad/result.txt; missed=""; \
	  for rule in $(VIA_WIDTH_RULES); do grep -q "^$$rule: 1 markers" $(VIA_WIDTH)/bad/result.txt || missed="$$missed $$rule"; done; \
	  if [ $$status -eq 1 ] && [ -z "$$missed" ]; then echo "bad case refused as expected"; \
	  else echo "the check did not give one marker for each of:$${missed:- (exit status $$status)}"; exit 1; fi

# a stub of M1 between two vias onto one pin, and a patch beside it, which have to fail
test_check_m1_wires:
	@mkdir -p $(BUILD)
	python3 scripts/check_m1_wires.py tests/cases/m1_wire_bad.def > $(BUILD)/check_m1_wires_bad.txt 2>&1; \
	  status=$$?; cat $(BUILD)/check_m1_wires_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q '1 wire segments, 1 patches' $(BUILD)/check_m1_wires_bad.txt; \
	  then echo "bad case refused as expected"; else echo "the check passed signal metal on M1"; exit 1; fi

# the kit's cells and the routed DEF in one GDS; the memories have no layout and stay empty cells
$(FLOW)/final.gds: $(FLOW)/final.def scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py $< $@ > $(FLOW)/gds.log 2>&1 || { tail -20 $(FLOW)/gds.log; exit 1; }

gds: $(FLOW)/final.gds

# simulation runs, and their models: the kit's cells, read in place, and the project's macros
include tools/sim.mk

SIM_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(sort $(wildcard $(SIM_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v))
PHYSICAL_MODELS = $(SIM_MODEL_DIR)/empty.v
MACRO_MODELS := models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv models/fakeregfile_32x46.sv \
  models/fakeram_256x64.sv

# wrappers for the LVT and SLVT cells that a design names, then the file list of a run: name, folder,
# design files, testbench
define sim_files
	@test -n "$(KIT_MODELS)" || { echo "no cell models under $(SIM_MODEL_DIR)"; exit 1; }
	@mkdir -p $(2)
	@python3 scripts/sim_cells.py $(2)/$(1)_cells.v --models $(KIT_MODELS) $(PHYSICAL_MODELS) --design $(3)
	@printf '%s\n' $(2)/$(1)_cells.v $(KIT_MODELS) $(PHYSICAL_MODELS) $(MACRO_MODELS) $(3) $(4) > $(2)/$(1).f
endef

# scan shift through every chain of the last stage's netlist, in shift mode with both clocks running. The
# chains are traced in the netlist for their lengths and inversions (each scan flop passes on QN), and the
# simulation shifts a flush and then a pseudo-random stream through all of them. Run: name, netlist; the
# result goes to NAME.status, 0 only when both passed.
SCAN := $(BUILD)/scan
SCAN_NETLIST := $(FLOW)/$(NETLIST_STAGE).v
SCAN_CUT_CHAIN := 5

define scan_run
	@rm -f $(SCAN)/$(1).hex $(SCAN)/$(1).status
	$(call sim_files,$(1),$(SCAN),$(2),tb/scan_tb.sv)
	@python3 scripts/scan_chains.py $(2) --models $(KIT_MODELS) --table $(SCAN)/$(1).hex > $(SCAN)/$(1).trace 2>&1; \
	  trace=$$?; grep -E 'BROKEN|^scan chains|^FAIL' $(SCAN)/$(1).trace; \
	  if [ -s $(SCAN)/$(1).hex ]; then $(call simulate_netlist,$(SCAN)/$(1).f,scan_tb,+chains=$(SCAN)/$(1).hex) \
	    > $(SCAN)/$(1).log 2>&1; simulation=$$?; else echo "no chain table" > $(SCAN)/$(1).log; simulation=1; fi; \
	  grep -E '^(chain|scan shift|ERROR|FATAL)' $(SCAN)/$(1).log; \
	  if [ $$trace = 0 ] && [ $$simulation = 0 ] && grep -q '^scan shift: all 16 chains pass' $(SCAN)/$(1).log; \
	  then echo 0; else echo 1; fi > $(SCAN)/$(1).status
endef

check_scan: $(SCAN_NETLIST)
	$(call scan_run,netlist,$(SCAN_NETLIST))
	@if [ "$$(cat $(SCAN)/netlist.status)" != 0 ]; then echo "make check_scan: failed on $(SCAN_NETLIST), see $(SCAN)/netlist.log"; \
	  exit 1; fi

# a copy of the netlist with one flop's shift input cut, which has to fail in that chain alone
test_check_scan: $(SCAN_NETLIST)
	@mkdir -p $(SCAN)
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --models $(KIT_MODELS) --cut $(SCAN_CUT_CHAIN) $(SCAN)/cut.v
	$(call scan_run,cut,$(SCAN)/cut.v)
	@if [ "$$(cat $(SCAN)/cut.status)" = 1 ] && grep -Eq '^chain +$(SCAN_CUT_CHAIN): .*, [1-9][0-9]* wrong$$' $(SCAN)/cut.log \
	  && grep -q 'scan shift: 1 of 16 chains failed' $(SCAN)/cut.log; then echo "cut chain $(SCAN_CUT_CHAIN) refused as expected"; \
	  else echo "make test_check_scan: the cut in chain $(SCAN_CUT_CHAIN) was not found"; exit 1; fi

# control outputs known after both resets at their minimum lengths, in a four-state run of the source
RESET_X := $(BUILD)/reset_x
RESET_X_MUTANT := rtl/iba_axi.sv

define reset_x_run
	@rm -f $(RESET_X)/$(1).status
	$(call sim_files,$(1),$(RESET_X),$(2),tb/reset_x_tb.sv)
	@$(call simulate_rtl,$(RESET_X)/$(1).f,reset_x_tb) > $(RESET_X)/$(1).log 2>&1; simulation=$$?; \
	  grep -Ev '^\s*Time: ' $(RESET_X)/$(1).log | tail -n 25; \
	  if [ $$simulation = 0 ] && grep -q '^reset_x: every control output known' $(RESET_X)/$(1).log; \
	  then echo 0; else echo 1; fi > $(RESET_X)/$(1).status
endef

check_reset_x:
	$(call reset_x_run,source,$(SOURCES))
	@if [ "$$(cat $(RESET_X)/source.status)" != 0 ]; then echo "make check_reset_x: failed, see $(RESET_X)/source.log"; exit 1; fi

# the AXI slave with the reset of its address flag removed, which leaves awready unknown once the core is ready
test_check_reset_x:
	@mkdir -p $(RESET_X)
	sed "/^ *aw_taken <= 1'b0;$$/d" $(RESET_X_MUTANT) > $(RESET_X)/$(notdir $(RESET_X_MUTANT))
	@if cmp -s $(RESET_X_MUTANT) $(RESET_X)/$(notdir $(RESET_X_MUTANT)); then \
	  echo "make test_check_reset_x: no reset of aw_taken in $(RESET_X_MUTANT) to remove"; exit 1; fi
	$(call reset_x_run,mutant,$(patsubst $(RESET_X_MUTANT),$(RESET_X)/$(notdir $(RESET_X_MUTANT)),$(SOURCES)))
	@if [ "$$(cat $(RESET_X)/mutant.status)" = 1 ] && grep -q 's_axi_awready unknown' $(RESET_X)/mutant.log; then \
	  echo "missing reset found as expected"; else echo "make test_check_reset_x: the missing reset was not found"; exit 1; fi

# clock arrival at every register clock pin of the final layout against the tree's skew bound and the
# insertion-delay budget of the specification (section Clock tree)
CLOCK := $(BUILD)/clock
CLOCK_SKEW_LIMIT := 30
CLOCK_INSERTION_LIMIT := 300

$(CLOCK)/summary.txt: $(FLOW)/final.odb flow/clock.tcl
	@mkdir -p $(CLOCK)
	$(STAGE_ENV) SUMMARY=$@ $(LAYOUT) flow/clock.tcl > $(CLOCK)/clock.log 2>&1 || { tail -20 $(CLOCK)/clock.log; exit 1; }

check_clock: $(CLOCK)/summary.txt
	python3 scripts/check_clock.py $< $(CLOCK_SKEW_LIMIT) $(CLOCK_INSERTION_LIMIT)

# a clock spread over twice the bound, with a late memory pin, which has to fail
test_check_clock:
	@mkdir -p $(BUILD)
	python3 scripts/check_clock.py tests/cases/clock_bad.txt $(CLOCK_SKEW_LIMIT) $(CLOCK_INSERTION_LIMIT) \
	  > $(BUILD)/check_clock_bad.txt 2>&1; status=$$?; cat $(BUILD)/check_clock_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q '^clock check: FAIL' $(BUILD)/check_clock_bad.txt; then echo "bad case refused as expected"; \
	  else echo "the check passed a clock beyond its bounds"; exit 1; fi

# share of SLVT among the standard cells of the newest layout DEF
VT_SLVT_LIMIT := 25
VT_DEF ?= $(firstword $(shell ls -t $(wildcard $(FLOW)/final.def $(FLOW)/cts.def $(FLOW)/stitch.def $(FLOW)/place.def) 2>/dev/null))

check_vt:
	@test -n "$(VT_DEF)" || { echo "make check_vt: no layout DEF in $(FLOW)"; exit 1; }
	python3 scripts/check_vt.py $(VT_DEF) $(VT_SLVT_LIMIT)

test_check_vt:
	@mkdir -p $(BUILD)
	python3 scripts/check_vt.py tests/cases/vt_bad.def $(VT_SLVT_LIMIT) > $(BUILD)/check_vt_bad.txt 2>&1; \
	  status=$$?; cat $(BUILD)/check_vt_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL' $(BUILD)/check_vt_bad.txt; then echo "bad case refused as expected"; \
	  else echo "the check passed a DEF with too many SLVT cells"; exit 1; fi

# the whole sign-off: every result rebuilt to GDS, the project's own checks, then the sign-off command on
# all of its checks with four threads, since the whole run does not fit in memory with more
SIGNOFF_THREADS := 4
# SIGNOFF_RECORD=--record adds the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=

signoff: gds handoff
	@mkdir -p $(BUILD)
	-$(MAKE) -k check_route check_m1_wires check_v0_m1 check_via_width check_floorplan equiv check_scan check_reset_x check_vt check_clock check_fifo_bound; \
	  echo $$? > $(BUILD)/own_checks.status
	@echo "signoff run signoff/nosaxa_iba.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff_full"
	@signoff run signoff/nosaxa_iba.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff_full > $(BUILD)/signoff_full.log 2>&1; \
	  echo $$? > $(BUILD)/signoff_full.status; tail -n 60 $(BUILD)/signoff_full.log
	@if [ "$$(cat $(BUILD)/own_checks.status)" != 0 ]; then echo "make signoff: an own check failed, see above"; exit 1; fi
	@if [ "$$(cat $(BUILD)/signoff_full.status)" != 0 ]; then echo "make signoff: the sign-off run did not pass"; exit 1; fi

clean:
	rm -rf $(SYNTH) $(FLOW) $(EQUIV)

# hand-off views, from the final database
HANDOFF := $(BUILD)/handoff
HANDOFF_SOURCE ?= $(FLOW)/final
HANDOFF_CORNERS := slow fast
HANDOFF_COMMITTED := nosaxa_iba.lef nosaxa_iba_pins.csv $(foreach corner,$(HANDOFF_CORNERS),nosaxa_iba_$(corner).lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(HANDOFF_COMMITTED) nosaxa_iba.v nosaxa_iba.gds \
  $(foreach corner,$(HANDOFF_CORNERS),nosaxa_iba_$(corner).spef) nosaxa_iba_func.sdc nosaxa_iba_shift.sdc)
HANDOFF_ENV := BUILD_DIR=$(BUILD) DATABASE=$(HANDOFF_SOURCE).odb

# the committed views lose the writer's stamp line, which names a tool version, so that they still compare
# equal after an upgrade
HANDOFF_UNSTAMP = sed -i '/generated-by: /d'

.PHONY: handoff update_handoff

# the source is stamped after make builds it with its own rule
$(HANDOFF)/source.sha: $(HANDOFF_SOURCE).odb FORCE
	@test -f $(HANDOFF_SOURCE).odb -a -f $(HANDOFF_SOURCE).def || \
	  { echo "no database $(HANDOFF_SOURCE).odb and .def: make route first"; exit 1; }
	$(call stamp,$(HANDOFF_SOURCE).odb $(HANDOFF_SOURCE).def,)

$(HANDOFF)/nosaxa_iba.lef $(HANDOFF)/nosaxa_iba.v $(HANDOFF)/nosaxa_iba_pins.csv &: $(HANDOFF)/source.sha \
  flow/abstract.tcl scripts/abstract_outline.py $(SETTINGS)
	$(HANDOFF_ENV) LEF=$(HANDOFF)/nosaxa_iba.lef NETLIST=$(HANDOFF)/nosaxa_iba.v PIN_ORDER=$(HANDOFF)/nosaxa_iba_pins.csv \
	  $(LAYOUT) flow/abstract.tcl > $(HANDOFF)/abstract.log 2>&1 || { tail -20 $(HANDOFF)/abstract.log; exit 1; }
	$(HANDOFF_UNSTAMP) $(HANDOFF)/nosaxa_iba.lef
	python3 scripts/abstract_outline.py $(HANDOFF)/nosaxa_iba.lef $(HANDOFF_SOURCE).def

# the timing views are written from the functional constraints without their driving cells, which the
# model would otherwise count into every arc from the clock port
$(HANDOFF)/func_undriven.sdc: $(FUNC_SDC)
	@mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "a driving cell is left in $@"; exit 1; fi

$(HANDOFF)/nosaxa_iba_%.lib $(HANDOFF)/nosaxa_iba_%.spef: $(HANDOFF)/source.sha $(HANDOFF)/func_undriven.sdc \
  flow/timing_view.tcl $(SETTINGS)
	$(HANDOFF_ENV) CORNER=$* SDC=$(HANDOFF)/func_undriven.sdc LIBERTY=$(HANDOFF)/nosaxa_iba_$*.lib \
	  SPEF=$(HANDOFF)/nosaxa_iba_$*.spef $(LAYOUT) flow/timing_view.tcl > $(HANDOFF)/timing_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/timing_$*.log; exit 1; }
	$(HANDOFF_UNSTAMP) $(HANDOFF)/nosaxa_iba_$*.lib

$(HANDOFF)/nosaxa_iba_func.sdc: $(HANDOFF)/source.sha $(FUNC_SDC) flow/write_sdc.tcl
	$(HANDOFF_ENV) SDC=$(FUNC_SDC) OUTPUT=$@ $(LAYOUT) flow/write_sdc.tcl > $(HANDOFF)/sdc_func.log 2>&1 \
	  || { tail -20 $(HANDOFF)/sdc_func.log; exit 1; }

$(HANDOFF)/nosaxa_iba_shift.sdc: $(HANDOFF)/source.sha $(SHIFT_SDC) flow/write_sdc.tcl
	$(HANDOFF_ENV) SDC=$(SHIFT_SDC) OUTPUT=$@ $(LAYOUT) flow/write_sdc.tcl > $(HANDOFF)/sdc_shift.log 2>&1 \
	  || { tail -20 $(HANDOFF)/sdc_shift.log; exit 1; }

$(HANDOFF)/nosaxa_iba.gds: $(HANDOFF)/source.sha scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py $(HANDOFF_SOURCE).def $@ > $(HANDOFF)/gds.log 2>&1 || { tail -20 $(HANDOFF)/gds.log; exit 1; }

handoff: $(HANDOFF_VIEWS)
	@echo "hand-off views from $(HANDOFF_SOURCE) in $(HANDOFF)"

# the committed views, which the sign-off command compares with the ones just built
update_handoff: handoff
	@mkdir -p handoff
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_COMMITTED)) handoff/
