# Unit benches of the receiver, clocks and resets, and memories (Verilator).
# make BUILD=<dir> all   runs every bench; make BUILD=<dir> bad runs each check on its bad input.

BUILD ?= build
RTL := ../../../rtl
MODELS := ../../models
VERILATOR_FLAGS := --binary --timing --assert -j 2 --timescale 1ns/1ps --no-sched-zero-delay \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-fatal -Wno-lint -Wno-style
KIT := -f $(MODELS)/kit_cells.f
SRAM := -f $(MODELS)/sram.f

FIFO_SOURCES := $(RTL)/olv_async_fifo.sv $(RTL)/olv_sync.sv $(RTL)/olv_clock_gate.sv
RECEIVER_SOURCES := $(RTL)/olv_receiver.sv $(RTL)/olv_reset_sync.sv $(FIFO_SOURCES)
MEMORY_SOURCES := $(RTL)/olv_pkg.sv $(RTL)/olv_mem_system.sv $(RTL)/olv_mbist.sv \
  $(RTL)/olv_sram_256x32.sv $(RTL)/olv_sram_256x48.sv $(RTL)/olv_sram_256x64.sv
CLOCK_SOURCES := $(RTL)/olv_clock_reset.sv $(RTL)/olv_clock_mux.sv $(RTL)/olv_reset_sync.sv

BENCHES := tb_async_fifo tb_receiver tb_mem_system tb_clock_reset

.PHONY: all bad $(BENCHES)

all: $(BENCHES)

$(BUILD)/tb_async_fifo/Vtb_async_fifo: tb_async_fifo.sv $(FIFO_SOURCES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_async_fifo $(KIT) $^

$(BUILD)/tb_receiver/Vtb_receiver: tb_receiver.sv $(RECEIVER_SOURCES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_receiver $(KIT) $^

$(BUILD)/tb_mem_system/Vtb_mem_system: tb_mem_system.sv $(MEMORY_SOURCES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_mem_system $(SRAM) $^

$(BUILD)/tb_clock_reset/Vtb_clock_reset: tb_clock_reset.sv $(CLOCK_SOURCES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_clock_reset $(KIT) $^

tb_async_fifo: $(BUILD)/tb_async_fifo/Vtb_async_fifo
	$<

tb_receiver: $(BUILD)/tb_receiver/Vtb_receiver
	$<

tb_mem_system: $(BUILD)/tb_mem_system/Vtb_mem_system
	$<

tb_clock_reset: $(BUILD)/tb_clock_reset/Vtb_clock_reset
	$<

# Every run below must fail: each one feeds a check the wrong input.
BAD_RUNS := tb_async_fifo:data tb_async_fifo:gray \
  tb_receiver:content tb_receiver:short tb_receiver:cutoff tb_receiver:period tb_receiver:conv \
  tb_receiver:latency tb_receiver:reset tb_receiver:burst \
  tb_mem_system:engine tb_mem_system:gating tb_mem_system:stuck tb_mem_system:r2 tb_mem_system:fbwrite \
  tb_clock_reset:release tb_clock_reset:bypass

bad: $(addprefix $(BUILD)/,$(foreach bench,$(BENCHES),$(bench)/V$(bench)))
	@for run in $(BAD_RUNS); do \
	  bench=$${run%%:*}; input=$${run##*:}; \
	  if $(BUILD)/$$bench/V$$bench +bad=$$input > $(BUILD)/$$bench.$$input.log 2>&1; then \
	    echo "NOT CAUGHT $$bench +bad=$$input"; exit 1; \
	  else \
	    echo "caught $$bench +bad=$$input: $$(grep -m1 -E 'ERROR|Assertion failed' $(BUILD)/$$bench.$$input.log)"; \
	  fi; \
	done
