# Chervil-XB: build, checks and sign-off

SHELL := /bin/bash
LEVELS := xb_row_tile xb_col_tile chervil_xb
PYTHON ?= python3
SIGNOFF_BUILD ?= build/signoff-runs

.PHONY: all test bench mutants coverage early model vectors model-test flow signoff clean

all: flow

include flow/Makefile.inc
include scripts/checks.mk
include scripts/verif.mk
include eco/eco.mk

# CI: the README's test command
test:
	.ci/test.sh

# Specification, bench and design files at every level
bench:
	@for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/bench_$$level || exit 1; \
	done

mutants:
	signoff run signoff/chervil_xb.toml --only lock,design,bench,mutants --out $(SIGNOFF_BUILD)/mutants_chervil_xb

coverage:
	signoff run signoff/chervil_xb.toml --only coverage --out $(SIGNOFF_BUILD)/coverage_chervil_xb

# Murphi models of the credit scheme and the row pipeline (outside CI)
model:
	$(MAKE) -C model/murphi

# Reference model self-test and the workload vectors it generates
model-test:
	$(PYTHON) model/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

flow: $(foreach level,$(LEVELS),flow-$(level))

clean:
	rm -rf build/*

# Every level from a clean checkout to GDS, then the whole sign-off of each level and the
# project's own checks, then the ECO revision from the base revision's databases and its
# whole sign-off. The tiles' runs go to build/signoff, where the top's levels check finds
# them. Every step runs, and the target fails if any failed or any level is not SIGNOFF PASS.
signoff:
	@status=0; \
	$(MAKE) -j2 flow-xb_row_tile-views flow-xb_col_tile-views || status=1; \
	$(MAKE) flow-chervil_xb-gds || status=1; \
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml > build/signoff_$$level.log 2>&1; \
		tail -1 build/signoff_$$level.log; \
		grep -q "^SIGNOFF PASS" build/signoff_$$level.log || status=1; \
	done; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) checks SCAN_STAGE=9_final || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) scan-flush SCAN_STAGE=9_final || status=1; \
	exit $$status

# Layout pictures for runs/: cells by unit from a placed database, routing by layer from the GDS
PICTURE_STAGE ?= 5_place
PICTURE_DIR ?= runs
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
PICTURE_LEFS_chervil_xb = $(FLOW_BUILD)/xb_row_tile/views/xb_row_tile.lef $(FLOW_BUILD)/xb_col_tile/views/xb_col_tile.lef
PICTURE_LEFS_xb_row_tile = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),picture-$(level) picture-routed-$(level))

# Pictures are cut to a palette (pngquant, a Debian package), about a third of their size.
picture-routed-%:
	$(PYTHON_EXE) scripts/gds_picture.py $(PICTURE_DIR)/$*_routed.png $(FLOW_BUILD)/$*/9_final.gds
	pngquant --quality 60-85 --force --ext .png $(PICTURE_DIR)/$*_routed.png

picture-%:
	FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$* FLOW_BUILD=$(abspath $(FLOW_BUILD)/$*) PICTURE_STAGE=$(PICTURE_STAGE) \
		openroad -no_init -no_splash -exit -threads 1 flow/scripts/write_def.tcl > $(FLOW_BUILD)/$*/logs/picture.log 2>&1 \
		|| (tail -n 20 $(FLOW_BUILD)/$*/logs/picture.log; exit 1)
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DIR)/$*_placement.png $(FLOW_BUILD)/$*/$(PICTURE_STAGE).def \
		$(PICTURE_LEFS) $(PICTURE_LEFS_$*)
	pngquant --quality 60-85 --force --ext .png $(PICTURE_DIR)/$*_placement.png
