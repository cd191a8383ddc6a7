#------------------------------------------------------------------------------
# Makefile : checks, builds and full-size runs
#------------------------------------------------------------------------------

SHELL  := bash
export TMPDIR := /tmp
PYTHON ?= python3
STEP   := tools/run_step.sh

#==============================================================================
# Checks run by CI
#==============================================================================

CHECKS := pins model-tests async-fifo ctl-receiver framer ldpc-encoder \
          param-engine class-expander scheduler planted-faults host-port sdram-ctrl mac \
          seg-crc rate-matcher lint top-io sim-models no-mult lane \
          timing-budget synth top-cases-short top-cases-coding docs shared-placement crossings pack four-state \
          gear-reset-check gear-reset host-registers top-cases-host top-system-reset tb-selftest \
          top-cases-merge top-cases-sdram shared-placement-worst reset-logic domain-reset \
          unit-paths unit-paths-check
KNOWN_MISSES :=

.PHONY: test $(CHECKS) $(KNOWN_MISSES)

JOBS ?= 6

test:
	@rm -rf build/logs
	@status=0; $(MAKE) --no-print-directory model-tests || true; \
	  $(MAKE) --no-print-directory -k -j $(JOBS) $(filter-out model-tests,$(CHECKS)) $(KNOWN_MISSES) || true; \
	  $(PYTHON) tools/summary.py --known-misses "$(KNOWN_MISSES)" $(CHECKS) || status=1; exit $$status

pins:
	@$(STEP) pins 900 $(PYTHON) -m pytest -q tests/test_pins.py

# With CI set, pytest stops truncating assertion explanations, and a check
# that expects an AssertionError on two long bit lists then spends hours in
# the diff, so the variable is dropped for this step.
model-tests:
	@$(STEP) model-tests 2400 env -u CI $(PYTHON) -m pytest -q -m "not slow" --durations=5 tests/model

async-fifo:
	@$(STEP) async-fifo 600 tests/async_fifo/run.sh

ctl-receiver:
	@$(STEP) ctl-receiver 900 tests/ctl_receiver/run.sh

framer:
	@$(STEP) framer 900 tests/framer/run.sh

ldpc-encoder:
	@$(STEP) ldpc-encoder 900 tests/ldpc_encoder/run.sh

param-engine:
	@$(STEP) param-engine 900 tests/param_engine/run.sh

class-expander:
	@$(STEP) class-expander 900 tests/class_expander/run.sh

scheduler:
	@$(STEP) scheduler 900 tests/scheduler/run.sh

planted-faults:
	@$(STEP) planted-faults 1800 $(PYTHON) tools/mutate.py run

host-port:
	@$(STEP) host-port 900 tests/host_port/run.sh

sdram-ctrl:
	@$(STEP) sdram-ctrl 900 tests/sdram_ctrl/run.sh

mac:
	@$(STEP) mac 900 tests/mac/run.sh

seg-crc:
	@$(STEP) seg-crc 900 tests/seg_crc/run.sh

rate-matcher:
	@$(STEP) rate-matcher 900 tests/rate_matcher/run.sh

lane:
	@$(STEP) lane 900 tests/lane/run.sh

SHORT_CASES  := smoke sdram_read rx_burst lowqm drop budget uci resume
CODING_CASES := lifting short_blocks merge_narrow merge_uci merge_ptrs merge_drain select_tbs select_kb \
                table_load reset_reply rate_above_one uci_early

top-cases-short:
	@$(STEP) top-cases-short 2400 tests/top/run.sh $(SHORT_CASES)

# The coding and merge cases have a testbench build of their own, so the two
# halves of the short cases run side by side.
top-cases-coding:
	@TB_BUILD=build/tb_coding $(STEP) top-cases-coding 2400 tests/top/run.sh $(CODING_CASES)

# The host-side cases build their own copy of the testbench, so they can run
# beside top-cases-short.
top-cases-host:
	@TB_BUILD=build/tb_host $(STEP) top-cases-host 1800 tests/top/run.sh rx_cut mac_change power_up \
	  ctl_crc_reset ctl_reset_slot part3 hold_reset

# The testbench checkers against the loop-back stand-in, in a build of their own
tb-selftest:
	@TB_BUILD=build/tb_selftest $(STEP) tb-selftest 600 tests/top/selftest.sh

# The UCI merge-pace cases have a testbench build of their own beside
# top-cases-short, as they take about two minutes.
top-cases-merge:
	@TB_BUILD=build/tb_merge $(STEP) top-cases-merge 1800 tests/top/run.sh merge_uci_qm merge_uci_reserved merge_full

# Every handset at full band while blocks arrive at 900 Mb/s, in a testbench
# build of its own beside top-cases-short
top-cases-sdram:
	@TB_BUILD=build/tb_sdram $(STEP) top-cases-sdram 900 tests/top/run.sh sdram_share

top-system-reset:
	@TB_BUILD=build/tb_system_reset $(STEP) top-system-reset 900 tests/top/run.sh system_reset

host-registers:
	@$(STEP) host-registers 600 tests/host_registers/run.sh

lint:
	@$(STEP) lint 900 flow/lint.sh

top-io:
	@$(STEP) top-io 900 tests/top_io/run.sh

sim-models:
	@$(STEP) sim-models 900 tests/sim_models/run.sh

no-mult:
	@$(STEP) no-mult 900 $(PYTHON) -m pytest -q tests/test_check_no_mult.py

# Combinational paths from an input to an output of each datapath unit,
# against constraints/unit_paths.txt
unit-paths:
	@$(STEP) unit-paths 600 flow/unit_paths.sh

unit-paths-check:
	@$(STEP) unit-paths-check 300 $(PYTHON) -m pytest -q tests/test_check_unit_paths.py

reset-logic:
	@$(STEP) reset-logic 300 $(PYTHON) -m pytest -q tests/test_reset_to_logic.py

domain-reset:
	@$(STEP) domain-reset 300 $(PYTHON) -m pytest -q tests/test_domain_reset.py

timing-budget:
	@$(STEP) timing-budget 900 $(PYTHON) -m pytest -q tests/test_timing_budget.py

synth:
	@$(STEP) synth 3600 flow/synth.sh

crossings:
	@$(STEP) crossings 300 $(PYTHON) -m pytest -q tests/test_check_crossings.py

docs:
	@$(STEP) docs 300 $(PYTHON) -m pytest -q tests/test_docs.py

shared-placement:
	@$(STEP) shared-placement 900 tests/shared_placement/run.sh

# The slot whose reserved REs all take ACK and CSI part 2, and the slots at
# the link check's limit
shared-placement-worst:
	@TB_BUILD=build/place_area/shared_placement_worst $(STEP) shared-placement-worst 900 \
	  tests/shared_placement/run.sh --worst

four-state:
	@$(STEP) four-state 900 tests/four_state/run.sh

gear-reset-check:
	@$(STEP) gear-reset-check 300 $(PYTHON) -m pytest -q tests/test_check_gear_reset.py

gear-reset:
	@$(STEP) gear-reset 600 flow/check_gear_reset.sh

# pack needs the netlist of synth
pack: synth
	@$(STEP) pack 1800 flow/pack.sh

#==============================================================================
# Runs outside CI
#==============================================================================

.PHONY: model model-mutants mutants pnr pnr-seeds cases-all top-cases top-long coverage gate-smoke release

# The committed seed and the three after it
SEED  ?= 4
SEEDS := 4 5 6 7

pnr:
	flow/synth.sh
	flow/pnr.sh $(SEED)

# the committed seed and three others, side by side (nextpnr uses one core)
pnr-seeds:
	flow/synth.sh
	status=0; for seed in $(SEEDS); do flow/pnr.sh $$seed > build/pnr_seed$$seed.out 2>&1 & done; \
	  for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

cases-all:
	$(PYTHON) tests/cases/gen_cases.py --all --out build/cases

top-cases:
	tests/top/run.sh $(SHORT_CASES) $(CODING_CASES) merge_uci_qm merge_uci_reserved merge_full sdram_share rx_cut system_reset mac_change power_up ctl_crc_reset ctl_reset_slot part3 hold_reset

# the long case is written from the model on demand and not committed
top-long:
	$(PYTHON) tests/cases/gen_cases.py --case long --out build/cases
	TB_BUILD=build/tb_long tests/top/run.sh --timeout 14400 build/cases/long

# line coverage of rtl/ over every committed case and the long one
coverage:
	$(PYTHON) tests/cases/gen_cases.py --case long --out build/cases
	TB_BUILD=build/tb_coverage tests/top/run.sh --coverage --timeout 14400 \
	  $(SHORT_CASES) $(CODING_CASES) merge_uci_qm merge_uci_reserved merge_full sdram_share rx_cut system_reset mac_change power_up \
	  ctl_crc_reset ctl_reset_slot part3 hold_reset build/cases/long
	tests/top/coverage.sh build/tb_coverage/top_coverage

# smoke case on the synthesized netlist
gate-smoke:
	flow/synth.sh
	yosys -q -p "read_json build/synth/ulsch_top.json; write_verilog -noattr build/synth/ulsch_top_gate.v"
	TB_BUILD=build/tb_gate tests/top/run.sh --netlist build/synth/ulsch_top_gate.v --timeout 14400 smoke

# every full-size result, from committed files
release: test model model-mutants top-cases top-long coverage gate-smoke pnr-seeds

model:
	$(MAKE) -C model/murphi model

model-mutants:
	$(MAKE) -C model/murphi model-mutants

mutants:
	$(PYTHON) tools/mutate.py run
