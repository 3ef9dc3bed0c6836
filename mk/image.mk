# PIN-LEVEL IMAGE
IMAGE_DIR := $(BUILD)/image
IMAGE_SOURCES := $(shell cat flow/sources.f)
IMAGE_LPF := constraints/wicket_tu.lpf

.PHONY: image-synth image-pnr image-pack image-selftest
IMAGE_TARGETS += image-synth image-pack
TEST_TARGETS += image-selftest

image-synth: $(IMAGE_DIR)/wicket_tu.json
image-pnr: $(IMAGE_DIR)/wicket_tu.config
image-pack: $(IMAGE_DIR)/wicket_tu.bit

$(IMAGE_DIR)/wicket_tu.json: flow/synth.tcl flow/sources.f $(IMAGE_SOURCES)
	mkdir -p $(IMAGE_DIR)
	PLACEHOLDER=1 IMAGE_DIR=$(IMAGE_DIR) yosys -q -l $(IMAGE_DIR)/synth.log -c flow/synth.tcl
	cat $(IMAGE_DIR)/utilisation.txt

# Also checks every clock against its target and draws the placement
$(IMAGE_DIR)/wicket_tu.config: $(IMAGE_DIR)/wicket_tu.json flow/pnr.sh flow/seed $(IMAGE_LPF) scripts/nextpnr_report.py scripts/placement_png.py
	flow/pnr.sh $(IMAGE_DIR) $(IMAGE_LPF)

$(IMAGE_DIR)/wicket_tu.bit: $(IMAGE_DIR)/wicket_tu.config
	ecppack --compress $< $@

image-selftest:
	python3 scripts/image_selftest.py tests/cases/image $(IMAGE_DIR)/selftest
