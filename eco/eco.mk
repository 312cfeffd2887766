# the late ECO: equal keys of one class go to the lower VF index. The frozen rtl/ and tb/ stay as they
# are, and the patched copies live under build/eco/src.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SOURCES))
ECO_BENCH := $(ECO_SRC)/tb/iba_model.sv $(ECO_SRC)/tb/iba_tb.sv
ECO_DESIGN := $(ECO)/design.json
ECO_SYNTH := $(ECO)/synth

.PHONY: eco_sources eco_bench test_eco_bench eco_synth

# patched copies of the source and the bench
$(ECO)/sources.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(SOURCES) $(wildcard tb/*.sv) design.json scripts/eco_design.py,)

$(ECO_SRC)/applied: $(ECO)/sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(patch) &&) true
	python3 scripts/eco_design.py design.json $(ECO_SRC) tied_tags $(ECO_DESIGN)
	touch $@

$(ECO_RTL) $(ECO_BENCH) $(ECO_DESIGN): $(ECO_SRC)/applied

eco_sources: $(ECO_SRC)/applied

# every run of the design's bench and the tied keys, on the patched source; each run's log and status
# go to build/eco/bench. A run that fails is repeated with the frozen source and bench: the simulator starts
# every register unknown, and a run that fails there in the same way is no change of the ECO's.
ECO_BENCH_DIR := $(ECO)/bench
eco_runs = $(shell python3 -c "import json, sys; print(' '.join(repr(p) for p in json.load(open(sys.argv[1]))['bench']['plusargs']))" $(1))

eco_bench: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_DIR)
	$(call sim_files,patched,$(ECO_BENCH_DIR),$(ECO_RTL),$(ECO_BENCH))
	$(call sim_files,baseline,$(ECO_BENCH_DIR),$(SOURCES),tb/iba_model.sv tb/iba_tb.sv)
	@index=0; changed=0; for run in $(call eco_runs,$(ECO_DESIGN)); do \
	  index=$$((index + 1)); log=$(ECO_BENCH_DIR)/patched_$$index.log; \
	  $(call simulate_bench,$(ECO_BENCH_DIR)/patched.f,iba_tb,$$run) > $$log 2>&1; \
	  result=$$(grep -h '^BENCH ' $$log | tail -n 1); \
	  if [ "$$result" != "BENCH PASS" ]; then \
	    $(call simulate_bench,$(ECO_BENCH_DIR)/baseline.f,iba_tb,$$run) > $(ECO_BENCH_DIR)/baseline_$$index.log 2>&1; \
	    baseline=$$(grep -h '^BENCH ' $(ECO_BENCH_DIR)/baseline_$$index.log | tail -n 1); \
	    if [ -n "$$result" ] && [ "$$result" = "$$baseline" ]; then result="$$result (the same on the frozen design)"; \
	    else changed=$$((changed + 1)); fi; \
	  fi; echo "$$run: $${result:-no verdict}"; \
	done; echo $$changed > $(ECO_BENCH_DIR)/patched.status
	@if [ "$$(cat $(ECO_BENCH_DIR)/patched.status)" != 0 ]; then \
	  echo "make eco_bench: $$(cat $(ECO_BENCH_DIR)/patched.status) runs fail on the patched source only"; exit 1; fi

# the tied keys on the frozen source, which has to fail on the grant order
test_eco_bench: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_DIR)
	$(call sim_files,frozen,$(ECO_BENCH_DIR),$(SOURCES),$(ECO_BENCH))
	-$(call simulate_bench,$(ECO_BENCH_DIR)/frozen.f,iba_tb,+test=tied_tags) > $(ECO_BENCH_DIR)/frozen.log 2>&1
	@grep -E '^BENCH' $(ECO_BENCH_DIR)/frozen.log | head -n 8
	@if grep -q '^BENCH FAIL' $(ECO_BENCH_DIR)/frozen.log && grep -Eq 'tied_tags.*(granted before|expected VF)' \
	  $(ECO_BENCH_DIR)/frozen.log; then echo "frozen source refused on the tied keys as expected"; \
	  else echo "make test_eco_bench: the frozen source passed the tied keys"; exit 1; fi

# the tied keys on copies of the patched source with the index compare broken, one copy per line of the
# list; each has to fail on the grant order
ECO_MUTANT_LIST ?= eco/mutants.txt
ECO_MUTANT_DIR := $(ECO)/mutant
eco_mutants = $(shell cut -f 1 $(ECO_MUTANT_LIST))

.PHONY: test_eco_mutant
test_eco_mutant: $(ECO_SRC)/applied $(ECO_MUTANT_LIST) scripts/eco_mutant.py
	@mkdir -p $(ECO_MUTANT_DIR)
	$(call sim_files,patched,$(ECO_MUTANT_DIR),$(ECO_RTL),$(ECO_BENCH))
	@missed=0; for name in $(eco_mutants); do \
	  python3 scripts/eco_mutant.py $(ECO_MUTANT_LIST) $$name $(ECO_SRC) $(ECO_MUTANT_DIR)/$$name || exit 1; \
	  sed 's#^$(ECO_SRC)/#$(ECO_MUTANT_DIR)/'$$name'/#' $(ECO_MUTANT_DIR)/patched.f > $(ECO_MUTANT_DIR)/$$name.f; \
	  $(call simulate_bench,$(ECO_MUTANT_DIR)/$$name.f,iba_tb,+test=tied_tags) > $(ECO_MUTANT_DIR)/$$name.log 2>&1; \
	  if grep -q '^BENCH FAIL' $(ECO_MUTANT_DIR)/$$name.log && \
	    grep -Eq 'tied_tags.*(granted before|expected VF)' $(ECO_MUTANT_DIR)/$$name.log; then \
	    echo "$$name: refused, $$(grep -m 1 '^BENCH ERROR' $(ECO_MUTANT_DIR)/$$name.log)"; \
	  else echo "$$name: not refused ($$(grep -h '^BENCH ' $(ECO_MUTANT_DIR)/$$name.log | tail -n 1))"; \
	    missed=$$((missed + 1)); fi; \
	done; if [ $$missed != 0 ]; then echo "make test_eco_mutant: $$missed mutants pass the tied keys"; exit 1; fi

# synthesis of the patched source, with the frozen build's script and settings
$(ECO)/synth.sha: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,threads=$(NUM_THREADS) shards=$(SHARDS))

$(ECO_SYNTH)/nosaxa_iba.v: $(ECO)/synth.sha
	@mkdir -p $(ECO_SYNTH)/reports
	rm -rf $(ECO_SYNTH)/stages
	$(SYNTHESIZE) $@ $(ECO_SYNTH)/stages $(ECO_SYNTH)/reports $(NUM_THREADS) $(FUNC_SDC) $(SHARDS) $(ECO_RTL) \
	  > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

eco_synth: $(ECO_SYNTH)/nosaxa_iba.v

# the ECO stage on the routed database as it stands: its netlist, the patch towards the patched synthesis,
# then the change, legalization and routing of the touched nets. The frozen flow is not rebuilt here.
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(ECO_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(addprefix $(ECO_LIB_DIR)/,$(addsuffix .lib,fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64 fakeram_256x64))
ECO_HELD := scan_en scan_mode

.PHONY: eco_layout eco_gds

# the frozen database may come from another build, so its content is stamped instead of a rule of its own
$(ECO)/frozen.sha: FORCE
	@test -f $(FLOW)/final.odb || { echo "no routed database $(FLOW)/final.odb: make route first"; exit 1; }
	$(call stamp,$(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.spef,)

$(ECO)/frozen.v: $(ECO)/frozen.sha flow/eco_netlist.tcl
	@mkdir -p $(ECO)
	BUILD_DIR=$(BUILD) DATABASE=$(FLOW)/final.odb NETLIST=$@ $(LAYOUT) flow/eco_netlist.tcl > $(ECO)/frozen_netlist.log 2>&1 \
	  || { tail -20 $(ECO)/frozen_netlist.log; exit 1; }

$(ECO)/frozen_functional.v: $(ECO)/frozen.v
	BUILD_DIR=$(BUILD) DATABASE=$(FLOW)/final.odb NETLIST=$(ECO)/frozen_copy.v FUNCTIONAL=$@ $(LAYOUT) flow/eco_netlist.tcl \
	  > $(ECO)/frozen_functional.log 2>&1 || { tail -20 $(ECO)/frozen_functional.log; exit 1; }

# the patch: every register and macro input that the change reaches takes its cone from the patched
# synthesis, and the old logic left without loads is removed. With --rectify added, laid-out gates that
# compute the asked function of their inputs stay and pass the asks on, nets proved equal are reused, and
# only the rest is copied (Rectifier in scripts/eco_compares.py; tried in run 026, not the default)
ECO_WORDS ?= 256
ECO_PATCH_OPTIONS ?= --cones synthesis --whole --remove-dead

$(ECO)/patch.sha: $(ECO)/frozen.v $(ECO_REFERENCE)/frozen.json $(ECO_REFERENCE)/patched.json $(ECO_SYNTH)/nosaxa_iba.v FORCE
	$(call stamp,$(filter-out FORCE,$^) scripts/eco_compares.py scripts/word_logic.py scripts/netlist_logic.py,words=$(ECO_WORDS) $(ECO_PATCH_OPTIONS))

$(ECO)/patch.txt $(ECO)/patch_report.txt &: $(ECO)/patch.sha
	python3 scripts/eco_compares.py $(ECO)/frozen.v $(ECO_REFERENCE)/frozen.json $(ECO_REFERENCE)/patched.json \
	  --libs $(ECO_LIBS) --synthesis $(ECO_SYNTH)/nosaxa_iba.v --hold $(ECO_HELD) --words $(ECO_WORDS) --jobs $(NUM_THREADS) $(ECO_PATCH_OPTIONS) \
	  --patch $(ECO)/patch.txt --netlist $(ECO)/patched_logic.v --report $(ECO)/patch_report.txt \
	  > $(ECO)/patch.log 2>&1 || { tail -20 $(ECO)/patch.log; exit 1; }
	@head -n 8 $(ECO)/patch_report.txt

# the frozen database with the patch alone, before any placement, for an early equivalence check
$(ECO)/patched.odb: $(ECO)/patch.txt flow/eco_change.tcl flow/route_setup.tcl $(SETTINGS)
	$(STAGE_ENV) ECO_DIR=$(ECO) ECO_PATCH_ONLY=1 $(LAYOUT) flow/eco_change.tcl > $(ECO)/eco_patch_only.log 2>&1 \
	  || { tail -20 $(ECO)/eco_patch_only.log; exit 1; }

$(ECO)/patched_functional.v: $(ECO)/patched.odb flow/eco_netlist.tcl
	BUILD_DIR=$(BUILD) DATABASE=$< NETLIST=$(ECO)/patched_netlist.v FUNCTIONAL=$@ $(LAYOUT) flow/eco_netlist.tcl \
	  > $(ECO)/patched_netlist.log 2>&1 || { tail -20 $(ECO)/patched_netlist.log; exit 1; }

# the patched source against its synthesis, proved as make equiv proves the frozen design
$(ECO_EQUIV)/synthesis.status: EQUIV := $(ECO_EQUIV)
$(ECO_EQUIV)/synthesis.status: SYNTH := $(ECO_SYNTH)
$(ECO_EQUIV)/synthesis.status: $(ECO_EQUIV)/reference.v $(ECO_EQUIV_SYNTH)
	$(call equiv_run,synthesis,$(ECO_EQUIV_SYNTH))

define eco_synthesis_proved
	@status=$$(cat $(ECO_EQUIV)/synthesis.status); if [ "$$status" != 0 ]; then \
	  echo "the patched synthesis is not proved equal to the patched source (exit $$status)"; \
	  tail -20 $(ECO_EQUIV)/synthesis.log; exit 1; fi
endef

# the patch copies the patched synthesis's cones, so the patched netlist is proved against that synthesis
# register by register, and through it against the patched source
.PHONY: eco_patch_equiv
eco_patch_equiv: EQUIV := $(ECO_EQUIV)
eco_patch_equiv: SYNTH := $(ECO_SYNTH)
eco_patch_equiv: $(ECO_EQUIV)/synthesis.status $(ECO)/patched_functional.v
	$(eco_synthesis_proved)
	$(call equiv_run,patched,$(ECO)/patched_functional.v,$(EQUIV_PAIRED_JOB),$(ECO_EQUIV_SYNTH))
	@status=$$(cat $(EQUIV)/patched.status); if [ "$$status" != 0 ]; then \
	  echo "make eco_patch_equiv: the patched netlist is not proved equal to the patched synthesis (exit $$status)"; \
	  tail -20 $(EQUIV)/patched.log; exit 1; fi

$(ECO)/eco_final.odb $(ECO)/eco_final.def $(ECO)/eco_final.v $(ECO)/eco_summary.txt &: $(ECO)/patch.txt \
  flow/eco_change.tcl flow/route_setup.tcl $(SETTINGS)
	$(STAGE_ENV) ECO_DIR=$(ECO) $(LAYOUT) flow/eco_change.tcl > $(ECO)/eco_change.log 2>&1 \
	  || { tail -20 $(ECO)/eco_change.log; exit 1; }
	@cat $(ECO)/eco_summary.txt

eco_layout: $(ECO)/eco_final.odb

$(ECO)/eco_final.gds: $(ECO)/eco_final.def scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py $< $@ > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; exit 1; }

eco_gds: $(ECO)/eco_final.gds

# equivalence of the ECO netlist with the patched source, in two proofs as for the patch alone. The frozen
# netlist against the patched synthesis must not be proved: it lacks the new registers and the new compare.
ECO_FUNCTIONAL := $(ECO)/eco_final_functional.v

$(ECO_FUNCTIONAL): $(ECO)/eco_final.odb flow/eco_netlist.tcl
	BUILD_DIR=$(BUILD) DATABASE=$< NETLIST=$(ECO)/eco_final_netlist.v FUNCTIONAL=$@ $(LAYOUT) flow/eco_netlist.tcl \
	  > $(ECO)/eco_netlist.log 2>&1 || { tail -20 $(ECO)/eco_netlist.log; exit 1; }

.PHONY: eco_equiv test_eco_equiv
eco_equiv test_eco_equiv: EQUIV := $(ECO_EQUIV)
eco_equiv test_eco_equiv: SYNTH := $(ECO_SYNTH)

eco_equiv: $(ECO_EQUIV)/synthesis.status $(ECO_FUNCTIONAL)
	$(eco_synthesis_proved)
	$(call equiv_run,eco,$(ECO_FUNCTIONAL),$(EQUIV_PAIRED_JOB),$(ECO_EQUIV_SYNTH))
	@status=$$(cat $(EQUIV)/eco.status); if [ "$$status" != 0 ]; then \
	  echo "make eco_equiv: the ECO netlist is not proved equal to the patched synthesis (exit $$status)"; \
	  tail -20 $(EQUIV)/eco.log; exit 1; fi

test_eco_equiv: $(ECO_EQUIV_SYNTH) $(ECO)/frozen_functional.v
	$(call equiv_run,frozen,$(ECO)/frozen_functional.v,$(EQUIV_PAIRED_JOB),$(ECO_EQUIV_SYNTH))
	@status=$$(cat $(EQUIV)/frozen.status); \
	  if [ "$$status" = 1 -o "$$status" = 2 ] && grep -Eq '"verdict": *"(NOT-EQUIVALENT|INCONCLUSIVE)"' $(EQUIV)/frozen.json; then \
	    echo "frozen netlist refused against the patched synthesis, as expected (exit $$status)"; \
	  else echo "make test_eco_equiv: the frozen netlist was not refused (exit $$status)"; exit 1; fi

# the cells that the ECO removed or moved, written under [frozen] except of its configuration
.PHONY: eco_except eco_config
eco_except: $(ECO)/eco_summary.txt
	python3 scripts/eco_frozen_except.py $(ECO)/eco_changed.txt signoff/nosaxa_iba_eco.toml

# the ECO's configuration takes modes, macros, power sources and the rest from the frozen one
eco_config:
	python3 scripts/eco_config.py signoff/nosaxa_iba.toml signoff/nosaxa_iba_eco.toml

# the ECO layout's picture, new cells in red over the frozen ones (runs/eco_routed.png is a copy)
.PHONY: eco_picture
$(ECO)/eco_routed.png: $(ECO)/eco_final.def $(FLOW)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py $< $@ --frozen-def $(FLOW)/final.def

eco_picture: $(ECO)/eco_routed.png

# the loads of the design review's open items E1, E2 and E5 on the patched source, and E5 also on
# the frozen source with the patched bench. Each run prints its figure, its verdict and how often the insertion
# FIFO's assertions fired; a failing case is a listed miss and does not stop the target, a run without a verdict does
ECO_PROBE_DIR := $(ECO)/probe
ECO_PROBE_RUNS ?= patched:rare_pick_rate patched:held_queue_rate patched:paired_queue_overflow \
  frozen:paired_queue_overflow

.PHONY: eco_probe test_eco_probe
eco_probe: $(ECO_SRC)/applied
	@mkdir -p $(ECO_PROBE_DIR)
	$(call sim_files,patched,$(ECO_PROBE_DIR),$(ECO_RTL),$(ECO_BENCH))
	$(call sim_files,frozen,$(ECO_PROBE_DIR),$(SOURCES),$(ECO_BENCH))
	@silent=0; for run in $(ECO_PROBE_RUNS); do \
	  source=$${run%%:*}; name=$${run#*:}; log=$(ECO_PROBE_DIR)/$${source}_$$name.log; \
	  $(call simulate_bench,$(ECO_PROBE_DIR)/$$source.f,iba_tb,+test=$$name) > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -h '^BENCH ' $$log | tail -n 1); figure=$$(grep -h '^FIGURE ' $$log | tail -n 1); \
	  fired=$$(grep -c 'iba_key_fifo\.sv:' $$log); \
	  echo "$$source $$name: $${figure:-no figure}; FIFO assertions fired $$fired times; $${verdict:-no verdict}"; \
	  if [ -z "$$verdict" ] || [ $$status -ge 128 ]; then silent=$$((silent + 1)); fi; \
	done; if [ $$silent != 0 ]; then echo "make eco_probe: $$silent runs ended without a verdict"; exit 1; fi

# the E5 load on a copy of the patched source whose doorbell admission allows six keys more, which has to overflow
# the FIFO and be seen doing so
ECO_PROBE_LOOSE := $(ECO_PROBE_DIR)/loose/iba_shard.sv

test_eco_probe: $(ECO_SRC)/applied
	@mkdir -p $(dir $(ECO_PROBE_LOOSE))
	sed '/db_ready <=/s/(QUEUE_DEPTH))/(QUEUE_DEPTH + 6))/' $(ECO_SRC)/rtl/iba_shard.sv > $(ECO_PROBE_LOOSE)
	@if cmp -s $(ECO_SRC)/rtl/iba_shard.sv $(ECO_PROBE_LOOSE); then \
	  echo "make test_eco_probe: no admission bound in iba_shard.sv to loosen"; exit 1; fi
	$(call sim_files,loose,$(ECO_PROBE_DIR),$(patsubst $(ECO_SRC)/rtl/iba_shard.sv,$(ECO_PROBE_LOOSE),$(ECO_RTL)),$(ECO_BENCH))
	-$(call simulate_bench,$(ECO_PROBE_DIR)/loose.f,iba_tb,+test=paired_queue_overflow) > $(ECO_PROBE_DIR)/loose.log 2>&1
	@grep -h '^FIGURE ' $(ECO_PROBE_DIR)/loose.log
	@if grep -q '^FIGURE e5_fifo_overflow 1$$' $(ECO_PROBE_DIR)/loose.log && grep -q 'iba_key_fifo\.sv:' $(ECO_PROBE_DIR)/loose.log; \
	  then echo "overflow of the loosened admission found as expected"; \
	  else echo "make test_eco_probe: the loosened admission's overflow was not found"; exit 1; fi
