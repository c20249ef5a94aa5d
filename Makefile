# Kloof-TL1 build

REV ?= base
TOP := kloof_tl1
ROOT := $(CURDIR)
BUILD := build/$(REV)

# Both revisions place the one netlist, which synthesis writes beside the base revision
SYNTH_BUILD := build/base
SYNTH_DIR = $(abspath $(SYNTH_BUILD))/synth

include tools/tools.mk

# Sources and settings that the stages read
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/flow.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
STAGE := python3 scripts/stage.py
SIGNOFF := signoff run signoff/$(TOP).toml -D rev=$(REV)


.PHONY: all synth floorplan pdn place signoff-early equiv check-floorplan ci image model \
        cts route congestion final gds views signoff clean-stage

all: place

synth:
	@mkdir -p $(SYNTH_DIR)/reports
	@$(STAGE) synth $(SYNTH_BUILD)/synth/stamp --log $(SYNTH_BUILD)/synth/synth.log \
	  --inputs $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) \
	  --outputs $(SYNTH_BUILD)/synth/$(TOP).v --value "$(SYNTH_SETTINGS)" -- '$(SYNTH_CMD) && $(SYNTH_COUNT_CMD)'
	@python3 scripts/unit_counts.py $(SYNTH_BUILD)/synth

floorplan: synth
	@$(STAGE) floorplan $(BUILD)/floorplan/stamp --log $(BUILD)/floorplan/floorplan.log \
	  --inputs $(SYNTH_BUILD)/synth/$(TOP).v flow/config.tcl flow/floorplan.tcl $(CONSTRAINTS) \
	  --outputs $(BUILD)/floorplan/$(TOP).odb --value $(REV) -- $(PNR_CMD) flow/floorplan.tcl
	@grep '^floorplan:' $(BUILD)/floorplan/floorplan.log

pdn: floorplan
	@$(STAGE) pdn $(BUILD)/pdn/stamp --log $(BUILD)/pdn/pdn.log \
	  --inputs $(BUILD)/floorplan/$(TOP).def flow/config.tcl flow/pdn.tcl \
	  --outputs $(BUILD)/pdn/$(TOP).odb --value $(REV) -- $(PNR_CMD) flow/pdn.tcl

place: pdn
	@$(STAGE) place $(BUILD)/place/stamp --log $(BUILD)/place/place.log \
	  --inputs $(BUILD)/pdn/$(TOP).def flow/config.tcl flow/place.tcl $(CONSTRAINTS) $(PNR_HOOKS) \
	  --outputs $(BUILD)/place/$(TOP).def --value $(REV) -- $(PNR_CMD) flow/place.tcl
	@python3 scripts/check_place_log.py $(BUILD)/place

signoff-early: place
	$(SIGNOFF) --early $(BUILD)/place/$(TOP).def

equiv: place
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(EQ_REF_CMD)
	$(EQ_JOB_CMD)
	$(EQ_CMD)

check-floorplan: place
	openroad -python -exit scripts/check_floorplan.py --def $(BUILD)/place/$(TOP).def \
	  --outline $(BUILD)/floorplan/outline.txt --rev $(REV)

# Draw the layout as routed, and with the routing off and the cells colored by unit, then
# bring both to 16 colors for the documents (the routed one for the base revision only)
IMAGE_STAGE ?= final
IMAGE_DIR = $(BUILD)/image
IMAGE_DOC = doc/$(if $(filter base,$(REV)),layout,layout_$(REV)).png
# Leave out the time stamps, so an unchanged layout gives the same files
IMAGE_PNG_OPTIONS := -define png:exclude-chunks=date,time
image:
	@mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/$(IMAGE_STAGE)/$(TOP).def IMAGE_DIR=$(abspath $(IMAGE_DIR)) \
	  BUILD_DIR=$(abspath $(BUILD)) ROOT=$(ROOT) REV=$(REV) openroad -exit flow/image.tcl
	convert $(IMAGE_DIR)/units.png +dither -remap $(IMAGE_DIR)/palette.ppm $(IMAGE_PNG_OPTIONS) PNG8:$(IMAGE_DOC)
	$(if $(filter base,$(REV)),convert $(IMAGE_DIR)/routed.png -resize 1000x -colors 16 $(IMAGE_PNG_OPTIONS) PNG8:doc/layout_routed.png)

ci:
	bash scripts/ci.sh

# Protocol models, outside CI
model:
	bash model/murphi/run.sh

cts: place
	@$(STAGE) cts $(BUILD)/cts/stamp --log $(BUILD)/cts/cts.log \
	  --inputs $(BUILD)/place/$(TOP).def flow/config.tcl flow/cts.tcl flow/spares.tcl flow/restitch.tcl $(CONSTRAINTS) $(PNR_HOOKS) \
	  --outputs $(BUILD)/cts/$(TOP).def --value $(REV) -- $(PNR_CMD) flow/cts.tcl
	@grep '^cts:' $(BUILD)/cts/cts.log
	@cat $(BUILD)/cts/timing.txt

route: cts
	@$(STAGE) route $(BUILD)/route/stamp --log $(BUILD)/route/route.log \
	  --inputs $(BUILD)/cts/$(TOP).def flow/config.tcl flow/route.tcl $(CONSTRAINTS) $(PNR_HOOKS) \
	  --outputs $(BUILD)/route/$(TOP).def --value $(REV) -- $(PNR_CMD) flow/route.tcl; \
	status=$$?; grep '^route:' $(BUILD)/route/route.log; $(MAKE) --no-print-directory congestion; exit $$status

# Draw the global routes' demand over capacity, also after a route that stopped on overflow
congestion:
	python3 scripts/congestion_map.py --def $(BUILD)/cts/$(TOP).def --guide $(BUILD)/route/$(TOP).guide \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --report $(BUILD)/route/congestion.rpt --png $(BUILD)/route/congestion.png

final: route
	@$(STAGE) final $(BUILD)/final/stamp --log $(BUILD)/final/final.log \
	  --inputs $(BUILD)/route/$(TOP).def flow/config.tcl flow/final.tcl $(CONSTRAINTS) \
	  --outputs $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v --value $(REV) -- $(PNR_CMD) flow/final.tcl
	@grep '^final:' $(BUILD)/final/final.log

# Merge the standard cells' layouts into the routed design; macros without a layout stay empty
gds: final
	@$(STAGE) gds $(BUILD)/final/gds.stamp --log $(BUILD)/final/gds.log \
	  --inputs $(BUILD)/final/$(TOP).def scripts/def2gds.py \
	  --outputs $(BUILD)/final/$(TOP).gds --value $(REV) -- \
	  klayout -b -r scripts/def2gds.py -rd def_file=$(BUILD)/final/$(TOP).def -rd out=$(BUILD)/final/$(TOP).gds \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd allow_empty='fake.*'
	@tail -n 3 $(BUILD)/final/gds.log

# Release of both revisions: layout, whole sign-off with the release bars, project checks,
# views and the pin comparison, with each step's verdict at the end (scripts/release.sh)
RELEASE_OUT ?= build/release
signoff:
	@RELEASE_OUT=$(RELEASE_OUT) SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash scripts/release.sh

# Spare cluster sites of both revisions for the release notes, from the tree stage's reports
.PHONY: spare-sites
spare-sites:
	python3 scripts/spare_sites.py --base build/base/cts/spares.txt --narrow build/narrow/cts/spares.txt \
	  --out doc/spare_sites.rst

# Releases 1.0 and 1.1 from commit 2c2e25e in a worktree under build/, checked against the
# DEF hashes in runs/release-1.0.sha256 and runs/release-1.1.sha256; no sign-off runs again
.PHONY: old-releases
old-releases:
	@bash scripts/old_releases.sh

# Whole sign-off of one revision's final layout with the release bars, then the project's checks
# A whole run took 81 to 93 minutes at twelve cores (runs/022, runs/025); the one-core
# constraint audit ended 38 minutes after the rest
SIGNOFF_OUT ?= build/signoff/$(TOP)-$(REV)
SIGNOFF_JOBS ?= 12
SIGNOFF_CHECKS ?= $(MAKE) project-checks REV=$(REV)
.PHONY: signoff-rev
signoff-rev: gds
	$(SIGNOFF) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)
	$(if $(SIGNOFF_CHECKS),$(SIGNOFF_CHECKS))

# Hand-off views of the final layout: abstract, netlist and parasitics, the constraints of both
# modes, and a timing model for each corner, written in a session of its own that loads only
# that corner's libraries
VIEWS := $(foreach suffix,.lef .v .spef _func.sdc _shift.sdc _ss.lib _tt.lib _ff.lib,$(BUILD)/views/$(TOP)$(suffix))
views: gds
	@$(MAKE) --no-print-directory views-stage

.PHONY: views-stage
views-stage:
	@$(STAGE) views $(BUILD)/views/stamp --log $(BUILD)/views/views.log \
	  --inputs $(BUILD)/final/$(TOP).odb flow/config.tcl flow/views.tcl flow/views_mode.tcl flow/views_model.tcl $(CONSTRAINTS) \
	  --outputs $(VIEWS) --value $(REV) -- '$(PNR_CMD) flow/views.tcl && \
	  VIEWS_MODE=func $(PNR_CMD) flow/views_mode.tcl && VIEWS_MODE=shift $(PNR_CMD) flow/views_mode.tcl && \
	  VIEWS_CORNER=ss $(PNR_CMD) flow/views_model.tcl && VIEWS_CORNER=tt $(PNR_CMD) flow/views_model.tcl && \
	  VIEWS_CORNER=ff $(PNR_CMD) flow/views_model.tcl'
	@grep '^views:' $(BUILD)/views/views.log
	@for view in $(VIEWS); do \
	  test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	@ls -l $(VIEWS)

# Worst paths of the requirements' named risks at SS, on a sign-off run's parasitics and constraints
RISK_RUN ?= $(SIGNOFF_OUT)
.PHONY: risk-paths
risk-paths:
	@SIGNOFF_RUN=$(abspath $(RISK_RUN)) RISK_REPORT=$(abspath $(BUILD))/final/risk_paths.rpt \
	  $(PNR_CMD) scripts/risk_paths.tcl | grep '^risk_paths:'

# Project checks of the latest layout: scan shift, reset, Vt mix, utilization and clock report
.PHONY: project-checks project-checks-faults
project-checks:
	@PNR_CMD='$(PNR_CMD)' SYNTH_NETLIST=$(SYNTH_DIR)/$(TOP).v bash scripts/project_checks.sh $(BUILD) $(REV)

# Each project check on its bad input from tests/cases, where it must fail
project-checks-faults:
	@PNR_CMD='$(PNR_CMD)' SYNTH_NETLIST=$(SYNTH_DIR)/$(TOP).v bash scripts/test_project_checks.sh $(BUILD) $(REV)

# STATUS.BUSY and INVALIDATE with a response held at the east port: the port bench on the
# RTL, where it must pass, and on each bad input from tests/cases/east_hold, where it must fail
.PHONY: east-hold
east-hold:
	@bash scripts/test_east_hold.sh

# Pins of the narrow revision against the base on the north, west and east edges
.PHONY: compare-pins compare-pins-faults
PINS_STAGE ?= final
compare-pins:
	@python3 scripts/compare_pins.py build/base/$(PINS_STAGE)/$(TOP).def build/narrow/$(PINS_STAGE)/$(TOP).def

# The pin comparison on its cases from tests/cases, each passing or failing as named
compare-pins-faults:
	@bash scripts/test_compare_pins.sh

# Functional ECO on each revision's routed design: ECO names a folder eco/NAME with the
# patches of the RTL and testbench and the edit script for flow/eco.tcl. Release 1.1 made the
# ID register this way; its folder and sign-off configuration stay in commit 2c2e25e, and main
# has no ECO open. The patched RTL and testbench are built in a copy; rtl/ and tb/ stay as they are.
ECO ?=
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_DIR = $(BUILD)/eco
.PHONY: eco-src eco-synth eco eco-gds eco-equiv-synth eco-equiv eco-views eco-checks

eco-src:
	@test -n "$(ECO)" -a -d "eco/$(ECO)" || { echo "eco: give ECO=NAME of a folder eco/NAME"; exit 1; }
	@python3 scripts/eco_src.py --eco eco/$(ECO) --out $(ECO_BUILD)

# Synthesize the patched RTL with the project's synthesis script, for the equivalence of the ECO layouts
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth SYNTH_BUILD=$(ECO_BUILD) \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')"

# Add, place and route the ECO's cells on the routed design, then refill
eco: gds eco-src
	@$(STAGE) eco $(ECO_DIR)/stamp --log $(ECO_DIR)/eco.log \
	  --inputs $(BUILD)/final/$(TOP).def flow/config.tcl flow/eco.tcl eco/$(ECO)/edit.tcl $(CONSTRAINTS) \
	  --outputs $(ECO_DIR)/$(TOP).def $(ECO_DIR)/$(TOP).v $(ECO_DIR)/$(TOP)_logic.v --value $(REV) -- \
	  ECO_EDIT=$(ROOT)/eco/$(ECO)/edit.tcl $(PNR_CMD) flow/eco.tcl
	@grep '^eco:' $(ECO_DIR)/eco.log

eco-gds: eco
	@$(STAGE) eco-gds $(ECO_DIR)/gds.stamp --log $(ECO_DIR)/gds.log \
	  --inputs $(ECO_DIR)/$(TOP).def scripts/def2gds.py \
	  --outputs $(ECO_DIR)/$(TOP).gds --value $(REV) -- \
	  klayout -b -r scripts/def2gds.py -rd def_file=$(ECO_DIR)/$(TOP).def -rd out=$(ECO_DIR)/$(TOP).gds \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd allow_empty='fake.*'
	@tail -n 3 $(ECO_DIR)/gds.log

# Prove the ECO netlist equal to the patched RTL in two steps, with scan_en held at 0: the
# patched RTL against its synthesis, as make equiv does for the placed netlist, then that
# synthesis against the ECO netlist without fill and taps, register by register. Against the
# RTL directly the checker gave no answer on the routed netlist (runs/030).
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2> /dev/null)
eco-equiv-synth: EQ_DIR = $(realpath $(ECO_BUILD))/equiv
eco-equiv-synth: EQ_NETLIST = $(realpath $(ECO_BUILD))/synth/$(TOP).v
eco-equiv-synth: EQ_RTL = $(ECO_RTL)
eco-equiv-synth: EQ_STAGES = $(realpath $(ECO_BUILD))/synth/stages
eco-equiv-synth: eco-synth
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(EQ_REF_CMD)
	$(EQ_JOB_CMD)
	$(EQ_CMD)

eco-equiv: EQ_DIR = $(realpath $(BUILD))/eco/equiv
eco-equiv: EQ_NETLIST = $(realpath $(ECO_DIR))/$(TOP)_logic.v
eco-equiv: EQ_GOLDEN = $(realpath $(ECO_BUILD))/synth/$(TOP).v
eco-equiv: EQ_BOXES = $(realpath $(ECO_BUILD))/equiv/in/ref.v.boxes
eco-equiv: eco eco-equiv-synth
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(EQ_PAIRED_JOB_CMD)
	$(EQ_CMD)

# Hand-off views of the ECO layout, made by the views stage from a folder whose final database is the ECO's
eco-views: eco
	@mkdir -p $(ECO_DIR)/final
	@ln -sfn ../$(TOP).odb $(ECO_DIR)/final/$(TOP).odb
	@$(MAKE) --no-print-directory views-stage BUILD=$(ECO_DIR) REV=$(REV)

# Project checks of the ECO layout, with the patched RTL for the reset check
eco-checks: eco eco-src
	@CHECK_STAGE=eco RTL_ROOT=$(ECO_SRC) PNR_CMD='$(PNR_CMD)' SYNTH_NETLIST=$(SYNTH_DIR)/$(TOP).v \
	  bash scripts/project_checks.sh $(BUILD) $(REV)
