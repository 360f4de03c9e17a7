# kilikiti-dpi build and test entry points; every stage writes under build/

PYTHON ?= python3
SEEDS ?= 1 2 3 4
RTL_FILES := $(shell cat rtl/files.f)
CACHED := $(PYTHON) flow/cached.py

.PHONY: test lint pytest tb engine dispatcher dispatcher-full icarus icarus-build synth pack pins mutants model full pnr coverage netlist-smoke rates sdram-rates golden-image field-image clean

# ci entry point
test: lint pytest pins tb icarus-build engine dispatcher synth pack mutants

lint:
	flow/lint.sh

pytest:
	PYTHONPATH=sw $(PYTHON) -m pytest -q tests/python

pins:
	$(PYTHON) constr/check_pins.py constr/kk_top.lpf

tb:
	tb/run.sh ci

engine:
	tb/run.sh engine

# the dispatcher alone, a short set of seeds
dispatcher:
	tb/dispatcher/run.sh short

icarus:
	tb/run_icarus.sh

# the four-state testbench built alone, so that an RTL construct Icarus
# rejects fails in CI and not only in the long run
icarus-build:
	tb/run_icarus.sh build

synth:
	$(CACHED) synth --inputs rtl/files.f $(RTL_FILES) sim/prims/TRELLIS_DPR16X4.sv sim/prims/DP16KD.sv flow/synth.sh flow/block_ram_check.py --tools yosys -- flow/synth.sh

pack: synth
	$(CACHED) pack --inputs build/synth/current/kk_top.json constr/kk_top.lpf flow/pack.sh --tools nextpnr-ecp5 -- flow/pack.sh build/synth/current/kk_top.json

mutants:
	$(PYTHON) flow/mutants.py run tests/mutants.tsv

# outside ci
model:
	$(MAKE) -C model

# the tag pipeline, the dispatcher and the reorder buffer against release 1.1
formal:
	tb/formal/dispatch_equiv.sh -j 3 tags_prove tags_cover dispatcher_bmc dispatcher_cover reorder_prove reorder_cover

# a seed that misses timing fails its own stage but is still reported. The
# release rule is that every seed meets every clock and hold, with core_clk at
# CORE_FLOOR_MHZ or more, the worst seed of release 1.0.
CORE_FLOOR_MHZ ?= 94.33

pnr: synth
	printf '%s\n' $(SEEDS) | xargs -P 4 -I{} $(CACHED) pnr-seed{} \
	  --inputs build/synth/current/kk_top.json constr/kk_top.lpf flow/pnr.sh flow/timing_report.py \
	    flow/crossing_check.py flow/worst_paths.py flow/placement_picture.py flow/floorplan.py --tools nextpnr-ecp5 ecppack \
	  -- flow/pnr.sh build/synth/current/kk_top.json {} full; \
	$(PYTHON) flow/timing_report.py --mode release --core-floor $(CORE_FLOOR_MHZ) $(foreach seed,$(SEEDS),build/pnr-seed$(seed)/current) && \
	$(PYTHON) flow/crossing_check.py $(foreach seed,$(SEEDS),build/pnr-seed$(seed)/current/report.json) && \
	test -s build/pnr-seed$(firstword $(SEEDS))/current/kk_top.bit

coverage:
	tb/run.sh coverage

netlist-smoke: synth
	tb/run.sh netlist

rates:
	tb/run.sh rates

sdram-rates:
	tb/run.sh sdram-rates

# the dispatcher alone, the long rows of its run record
dispatcher-full:
	tb/dispatcher/run.sh full

# golden image, release 1.0 rebuilt from its commit. A tag of that name is
# optional, and one that points at another commit stops the build.
GOLDEN_COMMIT := 9c8455fb7f1fd8c5ba1f784ed44f72b21b5b3503
GOLDEN_TAG := release-1.0

golden-image:
	flow/golden_image.sh $(GOLDEN_COMMIT) build/golden-image $(GOLDEN_TAG)

# Flash image with the committed seed as field image. Its golden image is
# release 1.0, the shipping image, or with GOLDEN=current the committed seed
# again, for cards not yet shipped. Both are packed from the text
# configuration, so that the golden copy gets next boot address 0.
GOLDEN ?= release-1.0
FIELD_CONFIG = build/pnr-seed$(firstword $(SEEDS))/current/kk_top.config

ifeq ($(GOLDEN),current)
field-image: pnr
	flow/field_image.sh build $(FIELD_CONFIG) $(FIELD_CONFIG) build/field-image-current
else ifeq ($(GOLDEN),release-1.0)
field-image: golden-image pnr
	flow/field_image.sh build build/golden-image/kk_top.config $(FIELD_CONFIG) build/field-image
else
field-image:
	@echo "GOLDEN is $(GOLDEN), neither release-1.0 nor current" >&2; exit 1
endif

full: model formal pnr coverage netlist-smoke rates sdram-rates icarus field-image dispatcher-full

clean:
	rm -rf build/*
