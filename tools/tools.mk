# Tool command lines for the Kloof-TL1 build

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
THREADS ?= 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
MACROS := fakeram_256x64 fakeram7_64x256 fakeregfile_64x64

# Slow corner, LVT first; the macros come last because the first library sets the units
SLOW_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Synthesis: flops only in LVT (the clock gate wrapper brings its own RVT cell), no flop without
# a scan twin, no inferred scan flops, clock gates or latches, and the platform's congestion bars
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DHL* DLL* DFF*_R DFF*_SL
SYNTH_EFFORT ?= medium
SYNTH_PARAMS ?=
SYNTH_SETTINGS = $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(THREADS) $(SYNTH_PARAMS)

# make synth: gatesyn with tools/synth.tcl in the stage's folder
SYNTH_CMD = cd $(SYNTH_DIR) && rm -rf stages && \
  KLOOF_TOP=$(TOP) KLOOF_NETLIST=$(SYNTH_DIR)/$(TOP).v KLOOF_REPORTS=$(SYNTH_DIR)/reports \
  KLOOF_STAGES=$(SYNTH_DIR)/stages KLOOF_THREADS=$(THREADS) KLOOF_LIBS="$(SLOW_LIBS)" KLOOF_LEFS="$(LEFS)" \
  KLOOF_DONT_USE="$(SYNTH_DONT_USE)" KLOOF_RTL="$(abspath $(RTL_FILES))" KLOOF_SDC=$(ROOT)/$(FLOW_SDC) \
  KLOOF_SDC_HELPER=/opt/signoff/sdc.tcl KLOOF_EFFORT=$(SYNTH_EFFORT) KLOOF_PARAMS="$(SYNTH_PARAMS)" \
  $(GATESYN) $(ROOT)/tools/synth.tcl

# Unit counts from the flat netlist's path names
SYNTH_COUNT_CMD = $(GATESYN) counts --lib "$(SLOW_LIBS)" --macro-lib "$(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)" \
  --top $(TOP) -o $(SYNTH_DIR)/reports/cells.txt $(SYNTH_DIR)/$(TOP).v

# make floorplan, pdn, place: one laypnr session a stage
PNR_HOOKS := $(wildcard tools/hooks/*.tcl)
PNR_CMD = BUILD_DIR=$(abspath $(BUILD)) SYNTH_NETLIST=$(SYNTH_DIR)/$(TOP).v ROOT=$(ROOT) REV=$(REV) FLOW_HOOKS=$(ROOT)/tools/hooks $(LAYPNR) -exit

# make eqcheck: the reference without scan outputs, then eqcheck in the real folder (it refuses links)
# An ECO compares its own netlist with the patched RTL through EQ_NETLIST, EQ_RTL and EQ_DIR.
EQ_DIR = $(realpath $(BUILD))/eqcheck
EQ_NETLIST = $(realpath $(BUILD))/place/$(TOP).v
EQ_RTL = $(RTL_FILES)
EQ_BUDGET = 1500
EQ_STAGES = $(SYNTH_DIR)/stages
EQ_REF_CMD = $(GATESYN) ref --top $(TOP) --lib "$(SLOW_LIBS)" --remove-port scan_out \
  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(abspath $(EQ_RTL))
EQ_JOB_CMD = python3 $(ROOT)/tools/eqcheck_job.py --dir $(EQ_DIR) --top $(TOP) \
  --netlist $(EQ_NETLIST) --stages $(EQ_STAGES) \
  --clocks clk_core clk_reg --budget $(EQ_BUDGET) --hold scan_en=0 --strip-port scan_out --threads $(THREADS) --libs $(SLOW_LIBS)
EQ_CMD = cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

# An ECO netlist against the synthesized netlist of its patched RTL, register by register
EQ_PAIRED_JOB_CMD = python3 $(ROOT)/tools/eqcheck_job.py --dir $(EQ_DIR) --top $(TOP) \
  --netlist $(EQ_NETLIST) --golden $(EQ_GOLDEN) --boxes $(EQ_BOXES) \
  --clocks clk_core clk_reg --budget $(EQ_BUDGET) --hold scan_en=0 --strip-port scan_out --threads $(THREADS) --libs $(SLOW_LIBS)

# make tools-check: every program that the flow and the checks run is installed
TOOL_PROGRAMS := $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) openroad signoff verilator
.PHONY: tools-check
tools-check:
	@for program in $(TOOL_PROGRAMS); do \
	  command -v $$program > /dev/null || { echo "tools-check: $$program is not installed"; exit 1; }; \
	done
	@echo "tools-check: all programs found"
