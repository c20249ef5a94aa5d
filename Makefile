# Kloof-TL1 build

REV ?= base
TOP := kloof_tl1
ROOT := $(CURDIR)
BUILD := build/$(REV)
SYNTH_DIR = $(abspath $(BUILD))/synth

include tools/tools.mk

# Sources and settings that the stages read
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/flow.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
STAGE := python3 scripts/stage.py
SIGNOFF := signoff run signoff/$(TOP).toml -D rev=$(REV)


.PHONY: all synth floorplan pdn place signoff-early equiv check-floorplan ci image model \
        cts route final views signoff clean-stage

all: place

synth:
	@mkdir -p $(SYNTH_DIR)/reports
	@$(STAGE) synth $(BUILD)/synth/stamp --log $(BUILD)/synth/synth.log \
	  --inputs $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) \
	  --outputs $(BUILD)/synth/$(TOP).v --value "$(SYNTH_SETTINGS)" -- '$(SYNTH_CMD) && $(SYNTH_COUNT_CMD)'
	@python3 scripts/unit_counts.py $(BUILD)/synth

floorplan: synth
	@$(STAGE) floorplan $(BUILD)/floorplan/stamp --log $(BUILD)/floorplan/floorplan.log \
	  --inputs $(BUILD)/synth/$(TOP).v flow/config.tcl flow/floorplan.tcl $(CONSTRAINTS) \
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

# Draw at a scale that still shows standard cells, then shrink the picture for the documents
image: place
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/place/$(TOP).def IMAGE_PNG=$(BUILD)/place/layout.png \
	  BUILD_DIR=$(abspath $(BUILD)) ROOT=$(ROOT) REV=$(REV) openroad -exit flow/image.tcl
	convert $(BUILD)/place/layout.png -resize 1000x -colors 16 PNG8:doc/layout.png

ci:
	bash scripts/ci.sh

# Protocol models, outside CI
model:
	bash model/murphi/run.sh

# Later stages of the flow
cts route final views signoff:
	@echo "$@: this stage is not part of the flow yet"; exit 1
