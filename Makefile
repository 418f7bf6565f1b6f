LEVELS := pixel_pair rop
STAGES := synth floorplan place cts grt route eco metal final check
level = $(MAKE) -f flow/stages.mk LEVEL=$(1) $(2)

# Each level's stages build the same files, so the levels run one at a time.
.NOTPARALLEL:

.PHONY: all $(STAGES) abstract $(foreach level,$(LEVELS),$(foreach stage,$(STAGES) abstract,$(level)-$(stage)))

all: final

synth: pixel_pair-synth rop-synth
floorplan: pixel_pair-floorplan rop-floorplan
place: pixel_pair-place rop-place
cts: pixel_pair-cts rop-cts
grt: pixel_pair-grt rop-grt
route: pixel_pair-route rop-route
eco: pixel_pair-eco rop-eco
metal: pixel_pair-metal rop-metal
final: pixel_pair-final rop-final
check: pixel_pair-check rop-check
abstract: pixel_pair-abstract

$(foreach stage,$(STAGES) abstract,pixel_pair-$(stage)) rop-synth:
	+$(call level,$(firstword $(subst -, ,$@)),$(lastword $(subst -, ,$@)))

# The top reads the partition's abstract, and its GDS takes the partition's.
rop-floorplan rop-place rop-cts rop-grt rop-route rop-eco rop-metal rop-check: pixel_pair-abstract
	+$(call level,rop,$(lastword $(subst -, ,$@)))

rop-final: pixel_pair-abstract pixel_pair-final
	+$(call level,rop,final)

# LAYOUT TARGETS AND FLAT TIMING
check-targets-pixel_pair: pixel_pair-final
	+$(call level,pixel_pair,layout-targets)

check-targets-rop flat-timing port-skew: rop-final
	+$(call level,rop,$(if $(filter check-targets-rop,$@),layout-targets,$@))

.PHONY: check-targets-pixel_pair check-targets-rop flat-timing port-skew

# GATE-LEVEL SIMULATION
# Scan shift through every chain at each level, and a four-state run of the
# whole block in which no control output may be unknown after reset.
PIXEL_PAIR_NETLIST ?= build/pixel_pair/6_final.v
ROP_NETLIST ?= build/rop/6_final.v
GATESIM_DIR ?= build/gatesim

scan-shift: scan-shift-pixel_pair scan-shift-rop

scan-shift-pixel_pair:
	GATESIM_DIR=$(GATESIM_DIR) tests/gatesim/scan_shift.sh pixel_pair $(PIXEL_PAIR_NETLIST)

scan-shift-rop:
	GATESIM_DIR=$(GATESIM_DIR) tests/gatesim/scan_shift.sh rop $(ROP_NETLIST) $(PIXEL_PAIR_NETLIST)

four-state:
	GATESIM_DIR=$(GATESIM_DIR) tests/gatesim/four_state.sh $(ROP_NETLIST) $(PIXEL_PAIR_NETLIST)

.PHONY: scan-shift scan-shift-pixel_pair scan-shift-rop four-state

# LATENCY BENCH
# The span latency bound is measured inside the partitions, which the sign-off
# bench may not reach, so it has a bench of its own.
LATENCY_DIR := build/latency
latency:
	mkdir -p $(LATENCY_DIR)
	verilator --binary -j 4 -Wno-fatal --timing --timescale 1ns/1ps --top-module latency_tb \
	  --Mdir $(LATENCY_DIR)/obj rtl/*.sv rtl/models/*.sv tests/models/asap7_cells.sv \
	  tb/rop_packets.sv tb/rop_model.sv tests/latency_tb.sv > $(LATENCY_DIR)/build.log
	$(LATENCY_DIR)/obj/Vlatency_tb | tee $(LATENCY_DIR)/run.log
	grep -q 'LATENCY PASS' $(LATENCY_DIR)/run.log

# CONTINUOUS INTEGRATION AND SIGN-OFF
# make signoff builds every level from a clean checkout to GDS and runs the
# sign-off command and the project's own checks on the result. It takes
# hours and runs outside CI.
ci:
	tests/ci.sh

signoff:
	tests/signoff.sh

.PHONY: latency ci signoff

# DIRECTED RUNS
# Runs of the top-level bench beyond the sign-off command's twelve: they
# pass, and catch no mutant that the twelve miss (see doc/verification.rst).
BENCH_DIR := build/bench
BENCH_EXTRA := blend_hazard intake_drop write_out_rate
bench-extra:
	mkdir -p $(BENCH_DIR)
	verilator --binary -j 4 -Wno-fatal --timing --timescale 1ns/1ps --top-module rop_tb \
	  --Mdir $(BENCH_DIR)/obj rtl/*.sv rtl/models/*.sv tests/models/asap7_cells.sv \
	  tb/rop_packets.sv tb/rop_model.sv tb/rop_stimulus.sv tb/rop_tb.sv > $(BENCH_DIR)/build.log
	for test in $(BENCH_EXTRA); do \
	  $(BENCH_DIR)/obj/Vrop_tb +test=$$test > $(BENCH_DIR)/$$test.log; \
	  grep -q 'BENCH PASS' $(BENCH_DIR)/$$test.log || { tail -20 $(BENCH_DIR)/$$test.log; exit 1; }; \
	  echo "PASS $$test"; \
	done

.PHONY: bench-extra
