# Olivinex-PE physical flow: ORFS synthesis, then our own openroad stages

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow
BUILD_DIR ?= $(PROJECT_ROOT)/build/olivinex_pe
NUM_CORES ?= 4
PAD_ORDER ?= $(FLOW_DIR)/pad_order.tcl
VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))

export PROJECT_ROOT FLOW_DIR BUILD_DIR NUM_CORES PAD_ORDER

ORFS_WORK = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/olivinex_pe/base
OPENROAD = openroad -no_init -exit
CONSTRAINTS = $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)
COMMON = $(FLOW_DIR)/views.tcl $(FLOW_DIR)/settings.tcl
SIGNOFF_CONFIG = $(PROJECT_ROOT)/signoff/olivinex_pe.toml

.PHONY: all synth floorplan pads grid global_place place repair cts route final ci check-design check-floorplan early scan-sim reports image clean \
  clock-report clock-report-faults utilization utilization-faults pad-paths pad-paths-faults io-budget
.DELETE_ON_ERROR:

all: repair

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pads: $(BUILD_DIR)/3_pads.odb
grid: $(BUILD_DIR)/4_grid.odb
global_place: $(BUILD_DIR)/5_global_place.odb
place: $(BUILD_DIR)/6_place.odb
repair: $(BUILD_DIR)/7_repair.odb
cts: $(BUILD_DIR)/8_cts.odb
route: $(BUILD_DIR)/9_route.odb
final: $(BUILD_DIR)/final.odb

# Synthesis
# ORFS runs in a clean environment, so our own exports don't leak into its variables.
$(BUILD_DIR)/1_synth.v: $(VERILOG_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth_keep.tcl
	rm -rf $(ORFS_WORK)
	mkdir -p $(BUILD_DIR)
	env -i PATH="$(PATH)" HOME="$(HOME)" PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
	  PROJECT_ROOT=$(PROJECT_ROOT) VERILOG_FILES="$(VERILOG_FILES)" NUM_CORES=$(NUM_CORES) \
	  $(ORFS_RESULTS)/1_2_yosys.v > $(BUILD_DIR)/1_synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Our own stages, each from the database of the one before
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(FLOW_DIR)/floorplan.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) -log $(BUILD_DIR)/2_floorplan.log $(FLOW_DIR)/floorplan.tcl

$(BUILD_DIR)/3_pads.odb: $(BUILD_DIR)/2_floorplan.odb $(FLOW_DIR)/pads.tcl $(PAD_ORDER) $(COMMON)
	$(OPENROAD) -log $(BUILD_DIR)/3_pads.log $(FLOW_DIR)/pads.tcl

$(BUILD_DIR)/4_grid.odb: $(BUILD_DIR)/3_pads.odb $(FLOW_DIR)/grid.tcl $(COMMON)
	$(OPENROAD) -log $(BUILD_DIR)/4_grid.log $(FLOW_DIR)/grid.tcl

$(BUILD_DIR)/5_global_place.odb: $(BUILD_DIR)/4_grid.odb $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan_stitch.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) -log $(BUILD_DIR)/5_global_place.log $(FLOW_DIR)/global_place.tcl

$(BUILD_DIR)/6_place.odb: $(BUILD_DIR)/5_global_place.odb $(FLOW_DIR)/place.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) -log $(BUILD_DIR)/6_place.log $(FLOW_DIR)/place.tcl

$(BUILD_DIR)/7_repair.odb: $(BUILD_DIR)/6_place.odb $(FLOW_DIR)/repair.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) -log $(BUILD_DIR)/7_repair.log $(FLOW_DIR)/repair.tcl

$(BUILD_DIR)/8_cts.odb: $(BUILD_DIR)/7_repair.odb $(FLOW_DIR)/cts.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) -log $(BUILD_DIR)/8_cts.log $(FLOW_DIR)/cts.tcl

$(BUILD_DIR)/9_route.odb: $(BUILD_DIR)/8_cts.odb $(FLOW_DIR)/route.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) -log $(BUILD_DIR)/9_route.log $(FLOW_DIR)/route.tcl

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/9_route.odb $(FLOW_DIR)/eco.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) -log $(BUILD_DIR)/10_eco.log $(FLOW_DIR)/eco.tcl

# Checks run by CI on the globally placed design
ci: check-design check-floorplan early

# STA only warns about a name that matches nothing, so its messages are failures here.
UNMATCHED = STA-0349|STA-0351|STA-0361|STA-0363|STA-0366|STA-0441

MODES = func shift mbist

# The modes are checked side by side, since each session is mostly single-threaded.
check-design: $(BUILD_DIR)/5_global_place.odb
	$(MAKE) -f $(FLOW_DIR)/Makefile -j $(words $(MODES)) $(addprefix check-mode-,$(MODES))

check-mode-%: $(BUILD_DIR)/5_global_place.odb
	MODE=$* CHECK_DB=$< $(OPENROAD) -log $(BUILD_DIR)/check_$*.log $(FLOW_DIR)/check_design.tcl
	if grep -E "$(UNMATCHED)" $(BUILD_DIR)/check_$*.log; then echo "mode $*: a constraint matches nothing"; exit 1; fi

check-floorplan: $(BUILD_DIR)/5_global_place.odb
	openroad -no_init -exit -python $(FLOW_DIR)/check_floorplan.py $<
	openroad -no_init -exit -python $(FLOW_DIR)/check_floorplan_faults.py $< $(BUILD_DIR)/floorplan_faults

early: $(BUILD_DIR)/5_global_place.odb
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_global_place.odb -j $(NUM_CORES)

# Scan shift and capture through every chain, in Verilator; SCAN_DB=FILE for another database
SCAN_DB ?= $(BUILD_DIR)/final.odb
SCAN_CHAINS ?= $(dir $(SCAN_DB))scan_chains.json

scan-sim: $(SCAN_DB)
	cd $(PROJECT_ROOT) && SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BUILD=$(BUILD_DIR)/scan sh tests/scan/run.sh

# Reports and the layout picture of the repaired placement
reports: $(BUILD_DIR)/7_repair.odb
	REPORT_DB=$< $(OPENROAD) -log $(BUILD_DIR)/paths.log $(FLOW_DIR)/report_paths.tcl
	openroad -no_init -exit -python $(FLOW_DIR)/report_channels.py $< > $(BUILD_DIR)/channels.log
	cat $(BUILD_DIR)/channels.log
	$(OPENROAD) -log $(BUILD_DIR)/congestion.log $(FLOW_DIR)/congestion.tcl

# Own reports on the final database and the sign-off run
FINAL_DB ?= $(BUILD_DIR)/final.odb
CLOCK_DB ?= $(FINAL_DB)
UTILIZATION_DB ?= $(FINAL_DB)
SIGNOFF_RUN ?= $(PROJECT_ROOT)/build/signoff/olivinex_pe
PAD_NETLIST ?= $(SIGNOFF_RUN)/layout/final.v

# Our corner and the name of the sign-off run's SPEF for it
PAD_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C
PAD_LOGS = $(foreach corner,slow fast,$(foreach mode,$(MODES),$(BUILD_DIR)/pad_paths_$(mode)_$(corner).log))

# CLOCK_SPEF names the slow corner's SPEF; without it parasitics are estimated from the placement.
clock-report: clock-report-faults
	CLOCK_DB=$(CLOCK_DB) $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) $(OPENROAD) -log $(BUILD_DIR)/clock_report.log $(FLOW_DIR)/clock_report.tcl

clock-report-faults:
	CLOCK_DB=$(CLOCK_DB) openroad -no_init -exit -python $(FLOW_DIR)/clock_report_faults.py $(CLOCK_DB) \
	  $(BUILD_DIR)/clock_faults

utilization: utilization-faults
	openroad -no_init -exit -python $(FLOW_DIR)/utilization.py $(UTILIZATION_DB)

utilization-faults:
	openroad -no_init -exit -python $(FLOW_DIR)/utilization_faults.py $(UTILIZATION_DB) $(BUILD_DIR)/utilization_faults

# One session for each mode and corner. PAD_DB takes a placed database instead of the
# sign-off run, with estimated parasitics and ideal clocks, for a look before routing.
PAD_DESIGN = $(if $(PAD_DB),PAD_DB=$(PAD_DB) PAD_CLOCKS=ideal,PAD_NETLIST=$(PAD_NETLIST) \
  PAD_SPEF=$(SIGNOFF_RUN)/parasitics/$$spef.spef)

pad-paths: pad-paths-faults
	@failed=0; for pair in $(PAD_CORNERS); do corner=$${pair%%:*}; spef=$${pair#*:}; for mode in $(MODES); do \
	  log=$(BUILD_DIR)/pad_paths_$${mode}_$${corner}.log; \
	  PAD_MODE=$$mode PAD_CORNER=$$corner $(PAD_DESIGN) $(OPENROAD) $(FLOW_DIR)/pad_paths.tcl > $$log 2>&1 \
	    || { failed=1; echo "pad paths failed in mode $$mode at corner $$corner, see $$log"; }; \
	  grep -E '^(Pad paths|source|FAIL|note|PAD PATHS)| [|] ' $$log; \
	done; done; test $$failed -eq 0

pad-paths-faults:
	spef=slow_1p08V_125C; $(PAD_DESIGN) python3 $(FLOW_DIR)/pad_paths_faults.py $(BUILD_DIR)/pad_paths_faults

# The measured columns of the I/O budget, from the sign-off run that PAD_RUN names
io-budget: pad-paths
	python3 $(FLOW_DIR)/io_budget_measured.py $(PROJECT_ROOT)/doc/io_budget.rst --run "$(PAD_RUN)" $(PAD_LOGS)

# The gui draws without a display on Qt's offscreen platform.
image: $(BUILD_DIR)/7_repair.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_FILE=$(PROJECT_ROOT)/runs/placed.png \
	  openroad -no_init -no_splash -gui $(FLOW_DIR)/layout_image.tcl

clean:
	rm -rf $(BUILD_DIR)
