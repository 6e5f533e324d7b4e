# Olivinex-PE top-level targets

PYTHON ?= /usr/bin/python3
NUM_CORES ?= 4
CONFIG = signoff/olivinex_pe.toml
SIGNOFF_OUT = build/signoff
UNIT_NAMES = $(sort $(patsubst tests/unit/%/run.sh,%,$(wildcard tests/unit/*/run.sh)))

export PYTHON NUM_CORES

.PHONY: ci ci-sources ci-flow placed-checks cases check-cases unit bench bench-starts mutants flow placed reset-x early \
  check-floorplan current-density-faults signoff own-checks power-estimate current-density views clean

# What CI runs on every landing. The checks on the sources and the flow through global placement share nothing,
# so they run side by side. A failure in one stream does not stop the other. The flow stream gets half of the
# threads, but synthesis and most of global placement use one or two, so the sources stream also gets half of
# the flow stream's share and the two together ask for about a quarter more threads than NUM_CORES.
FLOW_CORES = $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))
SOURCE_CORES = $(shell echo $$(( $(NUM_CORES) - $(FLOW_CORES) / 2 )))

ci:
	$(MAKE) -k -j 2 ci-sources ci-flow

ci-sources:
	@status=0; \
	for target in check-cases unit bench bench-starts; do \
	  $(MAKE) $$target NUM_CORES=$(SOURCE_CORES) || status=1; \
	done; \
	exit $$status

# Synthesis comes first, so that the netlist simulation of reset-x runs beside global placement
# with no second synthesis started by it. The checks on the placed database share one make,
# which places the design once and then runs them side by side.
ci-flow:
	$(MAKE) -f flow/Makefile synth NUM_CORES=$(FLOW_CORES)
	$(MAKE) -k -j 3 placed-checks reset-x current-density-faults NUM_CORES=$(FLOW_CORES)

placed-checks:
	$(MAKE) -k -j 2 -f flow/Makefile ci

# Generated test inputs
cases:
	$(PYTHON) tests/gen_cases.py tests/cases

check-cases:
	rm -rf build/cases
	mkdir -p build/cases
	$(PYTHON) tests/gen_cases.py build/cases
	diff -r -q tests/cases build/cases

# Unit benches, one folder each, side by side with two compile jobs each
unit:
	@mkdir -p build/unit
	@$(MAKE) -k -j $$(( $(NUM_CORES) / 2 > 0 ? $(NUM_CORES) / 2 : 1 )) $(UNIT_NAMES:%=unit-%)

unit-%:
	@bash tests/unit/$*/run.sh > build/unit/$*.log 2>&1 && echo "unit $* passed" || \
	  { cat build/unit/$*.log; echo "UNIT FAIL tests/unit/$*/run.sh"; exit 1; }

# Sign-off groups that need only the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench -j $(NUM_CORES)

mutants:
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j $(NUM_CORES)

# The bench from random flop and memory states on the RTL, with a damaged copy that must fail
bench-starts:
	BUILD_DIR=build/bench_starts sh tests/bench_starts/run.sh

# Physical flow
flow:
	$(MAKE) -f flow/Makefile

placed:
	$(MAKE) -f flow/Makefile check-design

early: placed
	$(MAKE) -f flow/Makefile early

check-floorplan: placed
	$(MAKE) -f flow/Makefile check-floorplan

# Four-state reset simulation of the synthesized netlist and the RTL
reset-x:
	sh tests/reset_x/run.sh

# Every stage to GDS, the sign-off run, then our own checks on its results. A failure
# of one does not stop the rest, and any failure fails the target.
signoff:
	$(MAKE) -f flow/Makefile final gds
	@status=0; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/olivinex_pe -j $(NUM_CORES) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# Each check runs whatever the others give; make -k alone skips this recipe once a
# prerequisite fails, which left the flow's checks out of the release run.
own-checks:
	@status=0; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) power-estimate || status=1; \
	$(MAKE) -k -f flow/Makefile scan-sim clock-report utilization pad-paths check-gds check-wells \
	  CLOCK_SPEF=$(CURDIR)/$(SIGNOFF_OUT)/olivinex_pe/parasitics/slow_1p08V_125C.spef || status=1; \
	exit $$status

# The sign-off's power and IR checks cannot build their workload bench on this design, so
# our own estimate and its currents stand in for them and for the current density.
ESTIMATE_DIR = build/olivinex_pe/power_estimate

power-estimate:
	$(MAKE) -f flow/Makefile power-estimate POWER_DIR=$(CURDIR)/$(ESTIMATE_DIR)
	$(MAKE) current-density IR_DIR=$(ESTIMATE_DIR) SUPPLY_GEOMETRY=$(ESTIMATE_DIR)/supply_geometry.json

# Hand-off views of the final database, from the sign-off run's parasitics
views:
	$(MAKE) -f flow/Makefile -j $(NUM_CORES) views

# Supply grid current density, from the currents of the last sign-off run or, with IR_DIR,
# of another folder (the power estimate's). With SUPPLY_GEOMETRY (the estimate's supply_geometry.json)
# each segment and via is judged by what is drawn, otherwise at the bound.
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
IR_DIR ?= $(SIGNOFF_OUT)/olivinex_pe/ir
SUPPLY_GEOMETRY ?=

current-density:
	$(PYTHON) flow/current_density.py $(TECH_LEF) $(IR_DIR) $(CONFIG) $(if $(SUPPLY_GEOMETRY),--geometry $(SUPPLY_GEOMETRY))

current-density-faults:
	$(PYTHON) flow/current_density_faults.py $(TECH_LEF) tests/current_density build/current_density_faults

clean:
	rm -rf build/olivinex_pe build/signoff build/cases
