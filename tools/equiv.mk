# equivalence of the last netlist of the flow with the source
EQUIV := $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_MEMORY_GB ?= 16
EQUIV_NETLIST := $(FLOW)/$(NETLIST_STAGE)_functional.v
EQUIV_MUTANT_PORT := grant_valid

# the libraries of synthesis, macros last
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(addprefix $(EQUIV_LIB_DIR)/,$(addsuffix .lib,fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64 fakeram_256x64))

# reference from the source, with the scan outputs left out as in the functional netlist
$(EQUIV)/reference.sha: FORCE
	$(call stamp,$(SOURCES) tools/equiv.mk,shards=$(SHARDS))

$(EQUIV)/reference.v: $(EQUIV)/reference.sha
	gatesyn ref --top nosaxa_iba -G SHARDS=$(SHARDS) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $(EQUIV)/reference.findings -o $@ $(SOURCES) \
	  > $(EQUIV)/reference.log 2>&1 || { tail -20 $(EQUIV)/reference.log; exit 1; }

# one checker run: job name, netlist, and optionally the job template and the golden design. eqcheck refuses
# a path through a symbolic link and inputs in its working folder, so it runs in the real build folder and
# every path of the job is relative to that, one folder down. The exit code goes to JOB.status, and only 0
# is a proof.
define equiv_run
	@libraries=$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e 's|@REFERENCE@|$(patsubst $(BUILD)/%,%,$(or $(4),$(EQUIV)/reference.v))|g' \
	    -e 's|@NETLIST@|$(patsubst $(BUILD)/%,%,$(2))|' \
	    -e "s|@LIBRARIES@|$${libraries%, }|" \
	    -e 's|@HINTS@|$(patsubst $(BUILD)/%,%,$(SYNTH))/stages|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@MEMORY@|$(EQUIV_MEMORY_GB)|' \
	    -e 's|@REPORT@|$(patsubst $(BUILD)/%,%,$(EQUIV))/$(1).json|' \
	    -e 's|@LOG@|$(patsubst $(BUILD)/%,%,$(EQUIV))/$(1).detail.log|' \
	    $(or $(3),tools/equiv.yaml) > $(EQUIV)/$(1).yaml
	@rm -f $(EQUIV)/$(1).json $(EQUIV)/$(1).status
	@echo "eqcheck --config $(EQUIV)/$(1).yaml   ($(2))"
	@cd "$$(realpath $(BUILD))" && { eqcheck --config $(patsubst $(BUILD)/%,%,$(EQUIV))/$(1).yaml \
	  > $(patsubst $(BUILD)/%,%,$(EQUIV))/$(1).log 2>&1; echo $$? > $(patsubst $(BUILD)/%,%,$(EQUIV))/$(1).status; }
	@grep -h 'Verdict:' $(EQUIV)/$(1).log | tail -n 1 | sed 's/^.*Verdict: /  /' || true
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1]))["resources"]; \
	  print("  %.0f s, peak %.1f GB, %d threads" % (r["wall_s"], r["peak_rss_mb"] / 1024, r["hardware_threads"]))' \
	  $(EQUIV)/$(1).json 2>/dev/null || echo "  no report from the checker"
endef

equiv: $(EQUIV)/reference.v $(EQUIV_NETLIST) $(SYNTH)/nosaxa_iba.v
	$(call equiv_run,netlist,$(EQUIV_NETLIST))
	@status=$$(cat $(EQUIV)/netlist.status); if [ "$$status" != 0 ]; then \
	  echo "make equiv: the netlist is not proved equal to the source (eqcheck exit $$status)"; \
	  tail -20 $(EQUIV)/netlist.log; exit 1; fi

# the same proof on a copy with one gate complemented, which has to end in a difference (exit 1)
test_equiv: $(EQUIV)/reference.v $(EQUIV_NETLIST) $(SYNTH)/nosaxa_iba.v
	python3 scripts/mutate_netlist.py $(EQUIV_NETLIST) $(EQUIV_MUTANT_PORT) $(EQUIV)/mutant.v
	$(call equiv_run,mutant,$(EQUIV)/mutant.v)
	@status=$$(cat $(EQUIV)/mutant.status); \
	  if [ "$$status" = 1 ] && python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	    sys.exit(r["verdict"] != "NOT-EQUIVALENT" or sys.argv[2] not in [d["candidate"] for d in r["comparison"]["differences"]])' \
	    $(EQUIV)/mutant.json $(EQUIV_MUTANT_PORT); then \
	    echo "changed gate found at $(EQUIV_MUTANT_PORT) as expected"; \
	  else echo "make test_equiv: the changed netlist was not refused at $(EQUIV_MUTANT_PORT) (eqcheck exit $$status)"; \
	    tail -20 $(EQUIV)/mutant.log; exit 1; fi

.PHONY: equiv test_equiv

# the late ECO: the reference from the patched source, with the same options
ECO_EQUIV := $(BUILD)/eco/equiv

$(ECO_EQUIV)/reference.v: $(BUILD)/eco/src/applied
	@mkdir -p $(ECO_EQUIV)
	gatesyn ref --top nosaxa_iba -G SHARDS=$(SHARDS) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $(ECO_EQUIV)/reference.findings -o $@ $(ECO_RTL) \
	  > $(ECO_EQUIV)/reference.log 2>&1 || { tail -20 $(ECO_EQUIV)/reference.log; exit 1; }

# word-level copies of the frozen and the patched source, read by the ECO's patch step
ECO_REFERENCE := $(BUILD)/eco/reference

$(ECO_REFERENCE)/frozen.json: $(EQUIV)/reference.sha
	@mkdir -p $(ECO_REFERENCE)
	gatesyn ref --top nosaxa_iba -G SHARDS=$(SHARDS) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --json $@ -o $(ECO_REFERENCE)/frozen.v $(SOURCES) \
	  > $(ECO_REFERENCE)/frozen.log 2>&1 || { tail -20 $(ECO_REFERENCE)/frozen.log; exit 1; }

$(ECO_REFERENCE)/patched.json: $(BUILD)/eco/src/applied
	@mkdir -p $(ECO_REFERENCE)
	gatesyn ref --top nosaxa_iba -G SHARDS=$(SHARDS) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --json $@ -o $(ECO_REFERENCE)/patched.v $(ECO_RTL) \
	  > $(ECO_REFERENCE)/patched.log 2>&1 || { tail -20 $(ECO_REFERENCE)/patched.log; exit 1; }

# the patched synthesis without its scan output port, as the golden of the ECO netlist's proof register by
# register; the reference already leaves that port out
ECO_EQUIV_SYNTH := $(ECO_EQUIV)/synthesis.v
EQUIV_PAIRED_JOB := tools/equiv_paired.yaml

$(ECO_EQUIV_SYNTH): $(BUILD)/eco/synth/nosaxa_iba.v
	@mkdir -p $(ECO_EQUIV)
	sed -e 's/, scan_in, scan_out);$$/, scan_in);/' -e 's/^  output \[15:0\] scan_out;$$/  wire [15:0] scan_out;/' $< > $@
	@if grep -q 'output .*scan_out' $@ || grep -q 'scan_out);$$' $@; then echo "$@: scan_out is still a port"; exit 1; fi
