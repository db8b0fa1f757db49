SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

NUM_THREADS ?= 4
CONGESTION ?= 1
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
TIME := /usr/bin/time -f '%e s, %M kB'

PLATFORM := $(FLOW_HOME)/platforms/asap7
BUILD ?= build
KIT := build/kit

export NUM_THREADS FLOW_HOME KIT BUILD CONGESTION

# SOURCES
RTL_FILES ?= rtl/rsfec_pkg.sv $(filter-out rtl/rsfec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLANG_ARGS ?=
export SLANG_ARGS

COMMON := flow/common/open.tcl flow/common/checks.tcl

.PHONY: all lane top synth place kit clean-lane clean-top check-floorplan lane-global-place lane-grt test FORCE
all: lane top
lane: $(BUILD)/rsfec_lane/5_place.odb $(BUILD)/rsfec_lane/reports/5_place.png $(BUILD)/rsfec_lane/reports/5_place.small.png
top: $(BUILD)/rsfec_top/5_place.odb $(BUILD)/rsfec_top/reports/5_place.png $(BUILD)/rsfec_top/reports/5_place.small.png
synth: $(BUILD)/rsfec_lane/1_synth.v $(BUILD)/rsfec_top/1_synth.v
place: lane top
check-floorplan: $(BUILD)/rsfec_lane/reports/check_floorplan.txt $(BUILD)/rsfec_top/reports/check_floorplan.txt
# The project's test command, which CI runs.
test:
	bash scripts/test.sh

FORCE:

# KIT
KIT_VTS := RVT LVT SLVT
KIT_CORNERS := SS TT FF
KIT_GZ := $(foreach v,$(KIT_VTS),$(foreach c,$(KIT_CORNERS),\
  asap7sc7p5t_AO_$(v)_$(c)_nldm_211120 asap7sc7p5t_INVBUF_$(v)_$(c)_nldm_220122 \
  asap7sc7p5t_OA_$(v)_$(c)_nldm_211120 asap7sc7p5t_SIMPLE_$(v)_$(c)_nldm_211120))
KIT_PLAIN := $(foreach v,$(KIT_VTS),$(foreach c,$(KIT_CORNERS),asap7sc7p5t_SEQ_$(v)_$(c)_nldm_220123))
KIT_LIBS := $(addprefix $(KIT)/,$(addsuffix .lib,$(KIT_GZ) $(KIT_PLAIN)))
kit: $(KIT_LIBS)

$(KIT)/%.lib: | $(PLATFORM)/lib/NLDM
	@mkdir -p $(@D)
	if [ -f $(PLATFORM)/lib/NLDM/$*.lib.gz ]; then gunzip -c $(PLATFORM)/lib/NLDM/$*.lib.gz > $@.tmp; \
	else cp $(PLATFORM)/lib/NLDM/$*.lib $@.tmp; fi
	mv $@.tmp $@

# CONTENT HASHES
# A stage depends on the hashes of its inputs. A hash file is rewritten only when the content
# changes, so a touched but unchanged input starts nothing.
define hash_rules
$(BUILD)/$(1)/hash/%.md5: % FORCE
	@mkdir -p $$(@D)
	@md5sum $$< | cmp -s - $$@ || md5sum $$< > $$@

$(BUILD)/$(1)/hash/settings.txt: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' "rtl=$$(RTL_FILES)" "slang=$$(SLANG_ARGS)" "sdc=$$(SDC_$(1))" "threads=$$(NUM_THREADS)" "congestion=$$(CONGESTION)" \
	  | cmp -s - $$@ || printf '%s\n' "rtl=$$(RTL_FILES)" "slang=$$(SLANG_ARGS)" "sdc=$$(SDC_$(1))" \
	  "threads=$$(NUM_THREADS)" "congestion=$$(CONGESTION)" > $$@
endef
$(eval $(call hash_rules,rsfec_lane))
$(eval $(call hash_rules,rsfec_top))

hashes = $(foreach f,$(2),$(BUILD)/$(1)/hash/$(f).md5) $(BUILD)/$(1)/hash/settings.txt

# A hash of a flow product gets an explicit rule, so that make never treats the product as an
# intermediate file of the hash pattern. $(1) block, $(2) product
define product_hash
$(BUILD)/$(1)/hash/$(2).md5: $(2)
	@mkdir -p $$(@D)
	@md5sum $$< | cmp -s - $$@ || md5sum $$< > $$@
endef
PRODUCTS := 1_synth.v 2_floorplan.odb 3_pdn.odb 4_global_place.odb 5_place.odb 6_cts.odb 7_grt.odb
$(foreach b,rsfec_lane rsfec_top,$(foreach p,$(PRODUCTS),$(eval $(call product_hash,$(b),$(BUILD)/$(b)/$(p)))))
$(eval $(call product_hash,rsfec_lane,$(BUILD)/rsfec_lane/abstract/rsfec_lane.lef))
$(eval $(call product_hash,rsfec_top,$(BUILD)/rsfec_lane/abstract/rsfec_lane.lef))

# CONSTRAINTS
# The block's functional SDC when it exists, else a scratch one in the block's build folder.
sdc_of = $(firstword $(wildcard sdc/$(1).func.sdc) $(BUILD)/$(1)/scratch.sdc)
SDC_rsfec_lane := $(call sdc_of,rsfec_lane)
SDC_rsfec_top := $(call sdc_of,rsfec_top)

# STAGES
# $(1) block, $(2) extra inputs of the floorplan
define block_rules
B_$(1) := $(BUILD)/$(1)

$$(B_$(1))/1_synth.v: $$(call hashes,$(1),$$(RTL_FILES) flow/common/synth.tcl flow/common/abc.script \
    scripts/synth_cells.py flow/$(1)/setup.tcl) | $$(KIT_LIBS)
	@mkdir -p $$(@D)/logs $$(@D)/reports
	BLOCK=$(1) OUT=$$@ RTL_FILES="$$(RTL_FILES)" $$(TIME) -o $$(@D)/logs/1_synth.time \
	  $$(YOSYS) -q -l $$(@D)/logs/1_synth.log -c flow/common/synth.tcl > /dev/null
	$$(PYTHON) scripts/synth_cells.py $$(@D)/reports/synth_stat.json $$(@D)/reports/synth_cells.txt $(1)

$$(B_$(1))/2_floorplan.odb: $$(call hashes,$(1),$$(B_$(1))/1_synth.v $$(SDC_$(1)) $(COMMON) flow/common/floorplan.tcl \
    flow/common/scan.tcl flow/common/pins.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(2))
	$$(call run_openroad,$(1),floorplan,,$$@)

$$(B_$(1))/3_pdn.odb: $$(call hashes,$(1),$$(B_$(1))/2_floorplan.odb $(COMMON) flow/common/pdn.tcl flow/$(1)/setup.tcl)
	$$(call run_openroad,$(1),pdn,$$(B_$(1))/2_floorplan.odb,$$@)

$$(B_$(1))/4_global_place.odb: $$(call hashes,$(1),$$(B_$(1))/3_pdn.odb $$(SDC_$(1)) $(COMMON) flow/common/global_place.tcl \
    flow/$(1)/setup.tcl)
	$$(call run_openroad,$(1),global_place,$$(B_$(1))/3_pdn.odb,$$@)

$$(B_$(1))/5_place.odb: $$(call hashes,$(1),$$(B_$(1))/4_global_place.odb $$(SDC_$(1)) $(COMMON) flow/common/place.tcl \
    flow/common/stitch.tcl flow/common/fence_cells.tcl flow/common/report.tcl flow/$(1)/setup.tcl \
    $(wildcard flow/$(1)/channel_nets.tcl))
	$$(call run_openroad,$(1),place,$$(B_$(1))/4_global_place.odb,$$@)

# Stages after placement repair at the slow and the fast corner together.
$$(B_$(1))/6_cts.odb: $$(call hashes,$(1),$$(B_$(1))/5_place.odb $$(SDC_$(1)) $(COMMON) flow/common/cts.tcl \
    flow/common/report.tcl flow/common/clock_report.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl)
	$$(call run_openroad,$(1),cts,$$(B_$(1))/5_place.odb,$$@,SS FF)

$$(B_$(1))/7_grt.odb: $$(call hashes,$(1),$$(B_$(1))/6_cts.odb $$(SDC_$(1)) $(COMMON) flow/common/grt.tcl \
    flow/common/report.tcl flow/common/clock_report.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl)
	$$(call run_openroad,$(1),grt,$$(B_$(1))/6_cts.odb,$$@,SS FF)

$$(B_$(1))/reports/5_place.png: $$(call hashes,$(1),$$(B_$(1))/5_place.odb flow/common/image.tcl)
	@mkdir -p $$(@D)
	BLOCK=$(1) IN=$$(B_$(1))/5_place.odb OUT=$$@ QT_QPA_PLATFORM=offscreen \
	  $$(OPENROAD) -exit -no_init -no_splash -gui flow/common/image.tcl > $$(B_$(1))/logs/5_place_image.log 2>&1
	test -s $$@

# A small picture for documents: blocks, macros, fences and the placed cells' density.
$$(B_$(1))/reports/5_place.small.png: $$(call hashes,$(1),$$(B_$(1))/5_place.odb flow/common/layout_dump.tcl \
    scripts/layout_picture.py)
	@mkdir -p $$(@D)
	IN=$$(B_$(1))/5_place.odb OUT=$$(B_$(1))/reports/5_place.layout \
	  $$(OPENROAD) -exit -no_init -no_splash flow/common/layout_dump.tcl > $$(B_$(1))/logs/5_place_dump.log 2>&1
	$$(PYTHON) scripts/layout_picture.py $$(B_$(1))/reports/5_place.layout $$@ 1000
	test -s $$@

$$(B_$(1))/reports/check_floorplan.txt: $$(B_$(1))/5_place.odb scripts/check_floorplan.tcl flow/$(1)/setup.tcl FORCE
	BLOCK=$(1) DB=$$(B_$(1))/5_place.odb $$(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl \
	  > $$@.tmp 2>&1 || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@

clean-$(subst rsfec_,,$(1)):
	rm -rf $$(B_$(1))/[1-9]_* $$(B_$(1))/hash $$(B_$(1))/logs $$(B_$(1))/reports
endef

# $(1) block, $(2) stage, $(3) input database, $(4) output, $(5) timing corners if not the slow one alone
define run_openroad
@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
BLOCK=$(1) STAGE=$(2) IN=$(3) OUT=$(4) SDC_FILE=$(SDC_$(1)) TIMING_CORNERS="$(5)" \
  $(TIME) -o $(BUILD)/$(1)/logs/$(notdir $(basename $(4))).time \
  $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS) flow/common/$(2).tcl \
  > $(BUILD)/$(1)/logs/$(notdir $(basename $(4))).log 2>&1 \
  || { tail -n 20 $(BUILD)/$(1)/logs/$(notdir $(basename $(4))).log; exit 1; }
test -s $(4)
endef

$(eval $(call block_rules,rsfec_lane,flow/rsfec_top/setup.tcl))
$(eval $(call block_rules,rsfec_top,$(BUILD)/rsfec_lane/abstract/rsfec_lane.lef flow/rsfec_top/fences.tcl))

# LANE ABSTRACT FOR THE TOP
$(BUILD)/rsfec_lane/abstract/rsfec_lane.lef: $(call hashes,rsfec_lane,$(BUILD)/rsfec_lane/5_place.odb \
    $(SDC_rsfec_lane) $(COMMON) flow/common/abstract.tcl flow/rsfec_lane/clock.tcl)
	$(call run_openroad,rsfec_lane,abstract,$(BUILD)/rsfec_lane/5_place.odb,$@)
	test -s $(@D)/rsfec_lane.lib

# Lane stages up to global placement, for CI
lane-global-place: $(BUILD)/rsfec_lane/4_global_place.odb

# Lane clock tree and global route
lane-grt: $(BUILD)/rsfec_lane/7_grt.odb
