# Lane smoke test: make -C tests/lane (good macros, then a faulty state macro)
ROOT := $(abspath ../..)
KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
EXTRA ?=
OBJ ?= $(ROOT)/build/lane/smoke
TIMEOUT ?= 900

MODELS_GOOD := $(ROOT)/tb/models/fakeram_256x128.v $(ROOT)/tb/models/fakeram_256x64.v
MODELS_FAULTY := $(ROOT)/tb/models/fakeram_256x128_faulty.v $(ROOT)/tb/models/fakeram_256x64.v
SOURCES := lane_smoke_tb.sv $(EXTRA) $(KIT_CELLS)
DEPENDS := $(SOURCES) $(wildcard $(ROOT)/rtl/*.sv)

# modules are found in rtl/ by file name
VERILATOR_FLAGS := --binary --timing --assert -j 2 --top-module lane_smoke_tb -y $(ROOT)/rtl \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

.PHONY: all good faulty clean

all: good faulty

good faulty: %: $(OBJ)/%/Vlane_smoke_tb
	timeout $(TIMEOUT) $< > $(OBJ)/$@.log 2>&1; status=$$?; tail -4 $(OBJ)/$@.log; \
	  test $$status -eq 0 && grep -q '^PASS' $(OBJ)/$@.log

$(OBJ)/good/Vlane_smoke_tb: $(DEPENDS) $(MODELS_GOOD)
	mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) --Mdir $(OBJ)/good $(SOURCES) $(MODELS_GOOD) \
	  > $(OBJ)/good_build.log 2>&1 || (tail -30 $(OBJ)/good_build.log; false)

$(OBJ)/faulty/Vlane_smoke_tb: $(DEPENDS) $(MODELS_FAULTY)
	mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) -DFAULTY_MACRO --Mdir $(OBJ)/faulty $(SOURCES) $(MODELS_FAULTY) \
	  > $(OBJ)/faulty_build.log 2>&1 || (tail -30 $(OBJ)/faulty_build.log; false)

clean:
	rm -rf $(OBJ)
