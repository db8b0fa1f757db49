SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

# Levels that take the post-route ECO stage. The lane's ECO closes shift hold but takes the transmit data
# registers' func setup to -63.5 ps at SS (run r027): its shift round's hold buffers sit on inputs that the
# functional read path shares, and with each register input's shift repair bounded by its functional slack
# (shift_repair_func_bound_ps in flow/rsfec_lane/post_route.tcl) the repair read 43.2 ps left on
# tx_data[118] on its estimates, the routed block -63.5 ps. The lane is final from its routed database until
# that session's estimate of its new nets holds.
ECO_rsfec_lane ?= 0
ECO_rsfec_top ?= 1
TRIM_rsfec_lane ?= 0
TRIM_rsfec_top ?= 1
# The lane's slew stage routes its signal nets again when it resizes or buffers a driver, which moves
# setup by a few ps: the lane built on commit 2f8aa56 missed setup at SS by 1.7 ps on one input path. So
# the lane takes the flavour stage after its slew stage.
VT_rsfec_lane ?= 1
VT_rsfec_top ?= 1
# The lane's routed test_mode net into its core clock multiplexer read 332.3 ps of slew at SS in run r038,
# against 320 (flow/common/eco_slew.tcl).
SLEW_rsfec_lane ?= 1
SLEW_rsfec_top ?= 0

# Results repeat exactly only at a fixed thread count, so each block has its own.
THREADS_rsfec_lane ?= 4
THREADS_rsfec_top ?= 8
# The lane's detailed route took 10,740 s on 8 threads in run r038, and 11 leave 4 cores for other work.
ROUTE_THREADS ?= 11
NUM_THREADS ?= 4                  # sessions outside the stages
CONGESTION ?= 1
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
TIME := /usr/bin/time -f '%e s, %M kB'

PLATFORM := $(FLOW_HOME)/platforms/asap7
BUILD ?= build
KIT := build/kit

export NUM_THREADS ROUTE_THREADS FLOW_HOME KIT BUILD CONGESTION

# SOURCES
RTL_FILES ?= rtl/rsfec_pkg.sv $(filter-out rtl/rsfec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The lane is built from its own design file's list, so that a change to the top's RTL leaves the
# hardened lane alone.
RTL_FILES_rsfec_lane := $(filter $(RTL_FILES),$(shell python3 -c 'import json; print(*json.load(open("designs/rsfec_lane.json"))["files"])'))
RTL_FILES_rsfec_top := $(RTL_FILES)
SLANG_ARGS ?=
export SLANG_ARGS

COMMON := flow/common/open.tcl flow/common/checks.tcl

.PHONY: all lane top synth place kit clean-lane clean-top check-floorplan lane-global-place lane-grt lane-views test \
  bump-sources layouts top-views handoff doc-tables signoff own-checks FORCE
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
	@printf '%s\n' "rtl=$$(RTL_FILES_$(1))" "slang=$$(SLANG_ARGS)" "sdc=$$(SDC_$(1))" "threads=$$(THREADS_$(1))" "congestion=$$(CONGESTION)" \
	  | cmp -s - $$@ || printf '%s\n' "rtl=$$(RTL_FILES_$(1))" "slang=$$(SLANG_ARGS)" "sdc=$$(SDC_$(1))" \
	  "threads=$$(THREADS_$(1))" "congestion=$$(CONGESTION)" > $$@
endef
$(eval $(call hash_rules,rsfec_lane))
$(eval $(call hash_rules,rsfec_top))

hashes = $(foreach f,$(2),$(BUILD)/$(1)/hash/$(f).md5) $(BUILD)/$(1)/hash/settings.txt

# The router's thread count changes its result, so it is a setting of the route stage alone.
$(BUILD)/%/hash/route_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "route_threads=$(ROUTE_THREADS)" | cmp -s - $@ || echo "route_threads=$(ROUTE_THREADS)" > $@

# Whether a level takes the post-route ECO is a setting of its final stage alone, so switching it remakes
# the final stage from the other routed database.
$(BUILD)/%/hash/final_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "eco=$(ECO_$*)" | cmp -s - $@ || echo "eco=$(ECO_$*)" > $@

# A hash of a flow product gets an explicit rule, so that make never treats the product as an
# intermediate file of the hash pattern. $(1) block, $(2) product
define product_hash
$(BUILD)/$(1)/hash/$(2).md5: $(2)
	@mkdir -p $$(@D)
	@md5sum $$< | cmp -s - $$@ || md5sum $$< > $$@
endef
PRODUCTS := 1_synth.v 2_floorplan.odb 3_pdn.odb 4_global_place.odb 5_place.odb 6_cts.odb 7_grt.odb 8_route.odb \
  8_eco.odb 8_trim.odb 8_vt.odb 8_slew.odb 9_final.odb
$(foreach b,rsfec_lane rsfec_top,$(foreach p,$(PRODUCTS),$(eval $(call product_hash,$(b),$(BUILD)/$(b)/$(p)))))
LANE_VIEWS := $(addprefix $(BUILD)/rsfec_lane/abstract/,rsfec_lane.lef rsfec_lane_SS.lib rsfec_lane_TT.lib rsfec_lane_FF.lib)
$(foreach v,$(LANE_VIEWS),$(eval $(call product_hash,rsfec_top,$(v))))

# CONSTRAINTS
# The block's functional SDC when it exists, else a scratch one in the block's build folder.
sdc_of = $(firstword $(wildcard sdc/$(1).func.sdc) $(BUILD)/$(1)/scratch.sdc)
SDC_rsfec_lane := $(call sdc_of,rsfec_lane)
SDC_rsfec_top := $(call sdc_of,rsfec_top)
SHIFT_SDC_rsfec_lane := $(wildcard sdc/rsfec_lane.shift.sdc)
SHIFT_SDC_rsfec_top := $(wildcard sdc/rsfec_top.shift.sdc)

# STAGES
# The top's timing stages read the lane's timing views.
TIMING_VIEWS_rsfec_lane :=
TIMING_VIEWS_rsfec_top := $(BUILD)/rsfec_lane/abstract/rsfec_lane_SS.lib $(BUILD)/rsfec_lane/abstract/rsfec_lane_FF.lib

# $(1) block, $(2) extra inputs of the floorplan
define block_rules
B_$(1) := $(BUILD)/$(1)

$$(B_$(1))/1_synth.v: $$(call hashes,$(1),$$(RTL_FILES_$(1)) flow/common/synth.tcl flow/common/abc.script \
    scripts/synth_cells.py flow/$(1)/setup.tcl) | $$(KIT_LIBS)
	@mkdir -p $$(@D)/logs $$(@D)/reports
	BLOCK=$(1) OUT=$$@ RTL_FILES="$$(RTL_FILES_$(1))" $$(TIME) -o $$(@D)/logs/1_synth.time \
	  $$(YOSYS) -q -l $$(@D)/logs/1_synth.log -c flow/common/synth.tcl > /dev/null
	$$(PYTHON) scripts/synth_cells.py $$(@D)/reports/synth_stat.json $$(@D)/reports/synth_cells.txt $(1)

$$(B_$(1))/2_floorplan.odb: $$(call hashes,$(1),$$(B_$(1))/1_synth.v $$(SDC_$(1)) $(COMMON) flow/common/floorplan.tcl \
    flow/common/scan.tcl flow/common/pins.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(2))
	$$(call run_openroad,$(1),floorplan,,$$@)

$$(B_$(1))/3_pdn.odb: $$(call hashes,$(1),$$(B_$(1))/2_floorplan.odb $(COMMON) flow/common/pdn.tcl flow/$(1)/setup.tcl)
	$$(call run_openroad,$(1),pdn,$$(B_$(1))/2_floorplan.odb,$$@)

$$(B_$(1))/4_global_place.odb: $$(call hashes,$(1),$$(B_$(1))/3_pdn.odb $$(TIMING_VIEWS_$(1)) $$(SDC_$(1)) $(COMMON) flow/common/global_place.tcl \
    flow/$(1)/setup.tcl)
	$$(call run_openroad,$(1),global_place,$$(B_$(1))/3_pdn.odb,$$@)

$$(B_$(1))/5_place.odb: $$(call hashes,$(1),$$(B_$(1))/4_global_place.odb $$(TIMING_VIEWS_$(1)) $$(SDC_$(1)) $(COMMON) flow/common/place.tcl \
    flow/common/stitch.tcl flow/common/fence_cells.tcl flow/common/report.tcl flow/$(1)/setup.tcl \
    $(wildcard flow/$(1)/channel_nets.tcl))
	$$(call run_openroad,$(1),place,$$(B_$(1))/4_global_place.odb,$$@)

# Stages after placement repair at the slow and the fast corner together.
$$(B_$(1))/6_cts.odb: $$(call hashes,$(1),$$(B_$(1))/5_place.odb $$(TIMING_VIEWS_$(1)) $$(SDC_$(1)) $(COMMON) flow/common/cts.tcl \
    $$(SHIFT_SDC_$(1)) flow/common/shift_hold.tcl flow/common/shift_trees.tcl \
    flow/common/report.tcl flow/common/clock_report.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl)
	$$(call run_openroad,$(1),cts,$$(B_$(1))/5_place.odb,$$(B_$(1))/6_cts.func.odb,SS FF)
	$$(call run_openroad,$(1),shift_hold,$$(B_$(1))/6_cts.func.odb,$$@,SS FF,SHIFT_PARASITICS=placement)

$$(B_$(1))/7_grt.odb: $$(call hashes,$(1),$$(B_$(1))/6_cts.odb $$(TIMING_VIEWS_$(1)) $$(SDC_$(1)) $(COMMON) flow/common/grt.tcl \
    $$(SHIFT_SDC_$(1)) flow/common/shift_hold.tcl flow/common/shift_trees.tcl \
    flow/common/report.tcl flow/common/clock_report.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl)
	$$(call run_openroad,$(1),grt,$$(B_$(1))/6_cts.odb,$$(B_$(1))/7_grt.func.odb,SS FF)
	$$(call run_openroad,$(1),shift_hold,$$(B_$(1))/7_grt.func.odb,$$@,SS FF,SHIFT_PARASITICS=global_routing)

$$(B_$(1))/8_route.odb: $$(call hashes,$(1),$$(B_$(1))/7_grt.odb $(COMMON) flow/common/route.tcl flow/$(1)/setup.tcl \
    flow/$(1)/clock.tcl) $$(B_$(1))/hash/route_settings.txt
	$$(call run_openroad,$(1),route,$$(B_$(1))/7_grt.odb,$$@)

# POST-ROUTE ECO
# A level with ECO_$(1) = 1 gets one functional and one shift-mode repair round on its routed database,
# each timed on parasitics extracted from its own wires, and routed again where cells changed.
# With TRIM_$(1) = 1 a third step takes balance buffers off the clock columns that the ECO's route left
# late, then surplus hold buffers off the worst setup paths, and repairs the remaining slew, timed on the
# extracted wires of the routes before it (flow/common/eco_trim.tcl). Its hold figures come from sessions
# of one corner each, as sign-off's.
# With VT_$(1) = 1, a last step mends the remaining shift hold misses, and then the remaining setup
# misses, by threshold flavour alone, with no routing (flow/common/eco_vt.tcl); a faster swap through which
# hold at FF would fall below its margin, functional or shift, is given back, and so is a slower swap that
# takes a net's slew at SS near the limit.
# The stages run in this order: ECO and trim, slew, flavour (VT); each that a level leaves out passes its
# input on.
TRIMMED_$(1) := $$(if $$(filter 1,$$(TRIM_$(1))),$$(B_$(1))/8_trim.odb,$$(B_$(1))/8_eco.odb)
REPAIRED_$(1) := $$(if $$(filter 1,$$(ECO_$(1))),$$(TRIMMED_$(1)),$$(B_$(1))/8_route.odb)
SLEWED_$(1) := $$(if $$(filter 1,$$(SLEW_$(1))),$$(B_$(1))/8_slew.odb,$$(REPAIRED_$(1)))
ROUTED_$(1) := $$(if $$(filter 1,$$(VT_$(1))),$$(B_$(1))/8_vt.odb,$$(SLEWED_$(1)))
$$(B_$(1))/8_eco.odb: $$(call hashes,$(1),$$(B_$(1))/8_route.odb $$(TIMING_VIEWS_$(1)) $$(SDC_$(1)) $(COMMON) \
    flow/common/eco_route.tcl flow/common/clock_report.tcl $$(SHIFT_SDC_$(1)) flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
    flow/$(1)/eco.tcl $(wildcard flow/$(1)/post_route.tcl)) $$(B_$(1))/hash/route_settings.txt
	$$(call run_openroad,$(1),eco_route,$$(B_$(1))/8_route.odb,$$(B_$(1))/8_eco.func.odb,SS FF,ECO_MODE=func)
	$$(call run_openroad,$(1),eco_route,$$(B_$(1))/8_eco.func.odb,$$@,SS FF,ECO_MODE=shift)

$$(B_$(1))/8_trim.odb: $$(call hashes,$(1),$$(B_$(1))/8_eco.odb $$(TIMING_VIEWS_$(1)) $$(SDC_$(1)) $(COMMON) \
    flow/common/eco_trim.tcl $$(SHIFT_SDC_$(1)) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl \
    $(wildcard flow/$(1)/trim.tcl) $(wildcard flow/$(1)/post_route.tcl) flow/common/clock_report.tcl) \
    $$(B_$(1))/hash/route_settings.txt
	$$(call run_openroad,$(1),eco_trim,$$(B_$(1))/8_eco.odb,$$(B_$(1))/reports/8_trim.eco.spef,SS,TRIM_MODE=extract)
	$$(call run_openroad,$(1),eco_trim,$$(B_$(1))/8_eco.odb,$$(B_$(1))/8_trim.balance.odb,SS,\
	  TRIM_MODE=balance TRIM_SPEF=$$(B_$(1))/reports/8_trim.eco.spef)
	$$(call run_openroad,$(1),eco_trim,$$(B_$(1))/8_trim.balance.odb,$$(B_$(1))/8_trim.shift_FF.txt,FF,\
	  TRIM_MODE=hold TRIM_SDC=$$(SHIFT_SDC_$(1)) TRIM_EXTRACT=1)
	$$(call run_openroad,$(1),eco_trim,$$(B_$(1))/8_trim.balance.odb,$$(B_$(1))/8_trim.func_FF.txt,FF,\
	  TRIM_MODE=hold TRIM_SDC=$$(SDC_$(1)))
	$$(call run_openroad,$(1),eco_trim,$$(B_$(1))/8_trim.balance.odb,$$@,SS FF,TRIM_MODE=func)

$$(B_$(1))/8_vt.odb: $$(call hashes,$(1),$$(SLEWED_$(1)) $$(TIMING_VIEWS_$(1)) $$(SDC_$(1)) $(COMMON) \
    flow/common/eco_vt.tcl flow/common/slew.tcl $$(SHIFT_SDC_$(1)) flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
    flow/$(1)/eco.tcl)
	$$(call run_openroad,$(1),eco_vt,$$(SLEWED_$(1)),$$(B_$(1))/reports/8_vt.extract.spef,FF,VT_MODE=extract)
	$$(call run_openroad,$(1),eco_vt,$$(SLEWED_$(1)),$$(B_$(1))/8_vt.slew_SS.txt,SS,\
	  VT_MODE=slew VT_SPEF=$$(B_$(1))/reports/8_vt.extract.spef)
	$$(call run_openroad,$(1),eco_vt,$$(SLEWED_$(1)),$$(B_$(1))/8_vt.shift_FF.txt,FF,\
	  VT_MODE=hold VT_SDC=$$(SHIFT_SDC_$(1)) VT_SPEF=$$(B_$(1))/reports/8_vt.extract.spef VT_SLEW=$$(B_$(1))/8_vt.slew_SS.txt)
	$$(call run_openroad,$(1),eco_vt,$$(SLEWED_$(1)),$$(B_$(1))/8_vt.setup.odb,SS,\
	  VT_MODE=setup VT_SPEF=$$(B_$(1))/reports/8_vt.extract.spef VT_SWAPS=$$(B_$(1))/8_vt.shift_FF.txt \
	  VT_FAST=$$(B_$(1))/8_vt.fast_SS.txt)
	$$(call run_openroad,$(1),eco_vt,$$(B_$(1))/8_vt.setup.odb,$$(B_$(1))/8_vt.func.odb,FF,\
	  VT_MODE=check VT_SDC=$$(SDC_$(1)) VT_SPEF=$$(B_$(1))/reports/8_vt.extract.spef VT_FAST=$$(B_$(1))/8_vt.fast_SS.txt)
	$$(call run_openroad,$(1),eco_vt,$$(B_$(1))/8_vt.func.odb,$$@,FF,\
	  VT_MODE=check VT_SDC=$$(SHIFT_SDC_$(1)) VT_SPEF=$$(B_$(1))/reports/8_vt.extract.spef VT_FAST=$$(B_$(1))/8_vt.fast_SS.txt)

# With SLEW_$(1) = 1 the drivers of nets still near the slew limit take a faster threshold flavour, then
# the next drive strength, and a net still near it gets a buffer; the signal nets are routed again when a
# cell was resized or added (flow/common/eco_slew.tcl).
$$(B_$(1))/8_slew.odb: $$(call hashes,$(1),$$(REPAIRED_$(1)) $$(TIMING_VIEWS_$(1)) $$(SDC_$(1)) $(COMMON) \
    flow/common/eco_slew.tcl flow/common/slew.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl)
	$$(call run_openroad,$(1),eco_slew,$$(REPAIRED_$(1)),$$(B_$(1))/reports/8_slew.extract.spef,SS,SLEW_MODE=extract)
	$$(call run_openroad,$(1),eco_slew,$$(REPAIRED_$(1)),$$@,SS,\
	  SLEW_MODE=swap SLEW_SPEF=$$(B_$(1))/reports/8_slew.extract.spef)

$$(B_$(1))/9_final.odb: $$(call hashes,$(1),$$(ROUTED_$(1)) $$(TIMING_VIEWS_$(1)) $$(SDC_$(1)) $(COMMON) flow/common/final.tcl \
    flow/common/report.tcl flow/common/clock_report.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl) \
    $$(B_$(1))/hash/final_settings.txt
	$$(call run_openroad,$(1),final,$$(ROUTED_$(1)),$$@)
	test -s $$(B_$(1))/9_final.def && test -s $$(B_$(1))/9_final.v && test -s $$(B_$(1))/9_final.spef

# GDS
# The cells' GDS are merged under the routed DEF by the flow's own KLayout script. The technology file
# is written beside the DEF, because KLayout finds the LEFs relative to it.
$$(B_$(1))/9_final.gds: $$(call hashes,$(1),$$(B_$(1))/9_final.odb) $(3)
	$$(PYTHON) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM)/KLayout/asap7.lyt \
	  --output $$(B_$(1))/klayout.lyt --reference-dir $$(B_$(1)) \
	  --lef-files $$(PLATFORM)/lef/asap7_tech_1x_201209.lef $$(wildcard $$(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(4) \
	  > $$(B_$(1))/logs/9_final_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=$(1) -rd in_def=$$(B_$(1))/9_final.def \
	  -rd in_files="$$(wildcard $$(PLATFORM)/gds/asap7sc7p5t_28_[LRS]*_220121a.gds) $(5)" -rd seal_file="" \
	  -rd out_file=$$(basename $$@).tmp.gds -rd tech_file=$$(B_$(1))/klayout.lyt -rd layer_map="" \
	  -r $$(FLOW_HOME)/util/def2stream.py >> $$(B_$(1))/logs/9_final_gds.log 2>&1 \
	  || { tail -n 20 $$(B_$(1))/logs/9_final_gds.log; exit 1; }
	mv $$(basename $$@).tmp.gds $$@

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

# $(1) block, $(2) stage, $(3) input database, $(4) output, $(5) timing corners if not the slow one alone,
# $(6) further settings of the stage
define run_openroad
@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
$(6) BLOCK=$(1) STAGE=$(2) IN=$(3) OUT=$(4) SDC_FILE=$(SDC_$(1)) TIMING_CORNERS="$(5)" NUM_THREADS=$(THREADS_$(1)) \
  $(TIME) -o $(BUILD)/$(1)/logs/$(notdir $(basename $(4))).time \
  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS_$(1)) flow/common/$(2).tcl \
  > $(BUILD)/$(1)/logs/$(notdir $(basename $(4))).log 2>&1 \
  || { tail -n 20 $(BUILD)/$(1)/logs/$(notdir $(basename $(4))).log; exit 1; }
test -s $(4)
endef

$(eval $(call block_rules,rsfec_lane,flow/rsfec_top/setup.tcl,,,))
$(eval $(call block_rules,rsfec_top,$(BUILD)/rsfec_lane/abstract/rsfec_lane.lef flow/rsfec_top/fences.tcl,\
  $(BUILD)/rsfec_lane/9_final.gds,$(BUILD)/rsfec_lane/abstract/rsfec_lane.lef $(PLATFORM)/lef/fakeregfile_128x64.lef,\
  $(BUILD)/rsfec_lane/9_final.gds))

# LANE ABSTRACT FOR THE TOP
# From the routed lane by default. LANE_ABSTRACT_DB=build/rsfec_lane/5_place.odb gives early views from
# the placed lane with a trial tree, so that the top can be tried before the lane is routed. The session
# also measures the lane's derated setup and hold and its earliest clock-to-output (.figures.txt), and
# scripts/patch_view.py writes them into write_timing_model's model (kept as .model) to give the view.
LANE_ABSTRACT_DB ?= $(BUILD)/rsfec_lane/9_final.odb
LANE_ABSTRACT_DEPS = $(call hashes,rsfec_lane,$(LANE_ABSTRACT_DB) $(SDC_rsfec_lane) $(COMMON) flow/common/abstract.tcl \
  flow/rsfec_lane/clock.tcl scripts/patch_view.py)
# $(1) view, $(2) corner
define lane_view
$(call run_openroad,rsfec_lane,abstract,$(LANE_ABSTRACT_DB),$(1),$(2),VIEW_FIGURES=$(basename $(1)).figures.txt)
mv $(1) $(basename $(1)).model
$(PYTHON) scripts/patch_view.py $(basename $(1)).model $(basename $(1)).figures.txt $(1)
endef
$(BUILD)/rsfec_lane/abstract/rsfec_lane_SS.lib: $(LANE_ABSTRACT_DEPS)
	$(call lane_view,$@,SS)
	test -s $(@D)/rsfec_lane.lef
$(BUILD)/rsfec_lane/abstract/rsfec_lane.lef: $(BUILD)/rsfec_lane/abstract/rsfec_lane_SS.lib
	test -s $@
$(BUILD)/rsfec_lane/abstract/rsfec_lane_%.lib: $(LANE_ABSTRACT_DEPS)
	$(call lane_view,$@,$*)
lane-views: $(LANE_VIEWS)

# Lane stages up to global placement, for CI
lane-global-place: $(BUILD)/rsfec_lane/4_global_place.odb

# Lane clock tree and global route
lane-grt: $(BUILD)/rsfec_lane/7_grt.odb

# BUMP SITES
# The committed feed points of the top's IR analysis must match the built grid.
bump-sources: $(BUILD)/rsfec_top/reports/bump_sources.toml
	cmp $< signoff/rsfec_top.power.toml || { echo "signoff/rsfec_top.power.toml is stale: copy $<"; exit 1; }
$(BUILD)/rsfec_top/reports/bump_sources.toml: $(BUILD)/rsfec_top/3_pdn.odb scripts/bump_sources.tcl flow/rsfec_top/setup.tcl
	@mkdir -p $(@D)
	DB=$< OUT=$@ $(OPENROAD) -exit -no_init -no_splash scripts/bump_sources.tcl > $(BUILD)/rsfec_top/logs/bump_sources.log 2>&1 \
	  || { tail -n 20 $(BUILD)/rsfec_top/logs/bump_sources.log; exit 1; }

# HAND-OFF
# GDS, DEF, abstract, timing models, netlists, parasitics and constraints of each level for the chip. The
# parasitics, the exported netlists and the resolved constraints come from the sign-off runs, so this
# follows them. build/handoff is written afresh each time and never committed. RUN_rsfec_lane and
# RUN_rsfec_top name the runs in the manifest and in the generated tables.
HANDOFF := $(BUILD)/handoff
RUN_rsfec_lane ?=
RUN_rsfec_top ?=
export RUN_rsfec_lane RUN_rsfec_top
LAYOUTS := $(foreach b,rsfec_lane rsfec_top,$(BUILD)/$(b)/9_final.gds) $(LANE_VIEWS)
layouts: $(LAYOUTS)

# Top views for the chip, one session a corner and mended by scripts/patch_view.py as the lane's are.
# TOP_VIEWS_DIR moves them for a trial.
TOP_VIEWS_DIR ?= $(BUILD)/rsfec_top/abstract
TOP_VIEWS := $(addprefix $(TOP_VIEWS_DIR)/,rsfec_top.lef rsfec_top_SS.lib rsfec_top_TT.lib rsfec_top_FF.lib)
TOP_ABSTRACT_DEPS = $(call hashes,rsfec_top,$(BUILD)/rsfec_top/9_final.odb $(SDC_rsfec_top) $(COMMON) \
  flow/common/abstract.tcl flow/rsfec_top/clock.tcl scripts/patch_view.py $(LANE_VIEWS))
# $(1) view, $(2) corner
define top_view
$(call run_openroad,rsfec_top,abstract,$(BUILD)/rsfec_top/9_final.odb,$(1),$(2),VIEW_FIGURES=$(basename $(1)).figures.txt)
mv $(1) $(basename $(1)).model
$(PYTHON) scripts/patch_view.py $(basename $(1)).model $(basename $(1)).figures.txt $(1)
endef
$(TOP_VIEWS_DIR)/rsfec_top_SS.lib: $(TOP_ABSTRACT_DEPS)
	$(call top_view,$@,SS)
	test -s $(@D)/rsfec_top.lef
$(TOP_VIEWS_DIR)/rsfec_top.lef: $(TOP_VIEWS_DIR)/rsfec_top_SS.lib
	test -s $@
$(TOP_VIEWS_DIR)/rsfec_top_%.lib: $(TOP_ABSTRACT_DEPS)
	$(call top_view,$@,$*)
top-views: $(TOP_VIEWS)

handoff: $(LAYOUTS) $(TOP_VIEWS)
	$(PYTHON) scripts/handoff.py --build $(BUILD) --out $(HANDOFF) --signoff $(SIGNOFF_OUT) --top-views $(TOP_VIEWS_DIR) \
	  --run rsfec_lane=$(RUN_rsfec_lane) --run rsfec_top=$(RUN_rsfec_top)

# Tables that the integration notes include, from the final layouts, the sign-off runs and the own
# checks. They are written into doc/generated with the run names above, for review and commit. A figure
# in the documents names its run, so both names are required, and the Gray-bus table copied from the own
# checks must carry the same names.
doc-tables:
	test -n "$(RUN_rsfec_lane)" -a -n "$(RUN_rsfec_top)" \
	  || { echo "name the runs: make doc-tables RUN_rsfec_lane=rNNN RUN_rsfec_top=rNNN"; exit 1; }
	$(PYTHON) scripts/pin_table.py doc/generated/pins.rst rsfec_top=$(BUILD)/rsfec_top/9_final.def=$(RUN_rsfec_top) \
	  rsfec_lane=$(BUILD)/rsfec_lane/9_final.def=$(RUN_rsfec_lane)
	$(PYTHON) scripts/integration_tables.py doc/generated --lane-signoff $(SIGNOFF_OUT)/rsfec_lane \
	  --top-signoff $(SIGNOFF_OUT)/rsfec_top --lane-build $(BUILD)/rsfec_lane --top-build $(BUILD)/rsfec_top \
	  --flat-timing $(BUILD)/checks/flat_timing.txt --lane-run "$(RUN_rsfec_lane)" --top-run "$(RUN_rsfec_top)"
	test -s $(BUILD)/checks/gray_bus.rst
	grep -q "lane run $(RUN_rsfec_lane), top run $(RUN_rsfec_top)" $(BUILD)/checks/gray_bus.rst \
	  || { echo "$(BUILD)/checks/gray_bus.rst names other runs: run make own-checks with these run names"; exit 1; }
	cp $(BUILD)/checks/gray_bus.rst doc/generated/gray_bus.rst

# OWN CHECKS
# Targets that the sign-off command does not measure, on the final databases and the sign-off runs.
own-checks: $(foreach b,rsfec_lane rsfec_top,$(BUILD)/$(b)/9_final.odb) $(LANE_VIEWS)
	@mkdir -p $(BUILD)/checks
	status=0; \
	for b in rsfec_lane rsfec_top; do \
	  $(PYTHON) scripts/scan_flush.py --block $$b --db $(BUILD)/$$b/9_final.odb --work $(BUILD)/checks/scan_flush_$$b \
	    > $(BUILD)/checks/scan_flush_$$b.txt 2>&1 || status=1; \
	  tail -n 1 $(BUILD)/checks/scan_flush_$$b.txt; \
	  BLOCK=$$b DB=$(BUILD)/$$b/9_final.odb $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl \
	    > $(BUILD)/checks/floorplan_$$b.txt 2>&1 || status=1; \
	  tail -n 1 $(BUILD)/checks/floorplan_$$b.txt; \
	done; \
	bash scripts/xprop.sh $(BUILD)/checks/xprop > $(BUILD)/checks/xprop.txt 2>&1 || status=1; \
	tail -n 1 $(BUILD)/checks/xprop.txt; \
	bash scripts/checks/run_all.sh || status=1; \
	exit $$status

# SIGN-OFF
# Every level is built and signed off, the lane first, because the top's run reads the lane's. The
# hand-off views, which take the runs' parasitics, and the project's own checks follow. A failing level
# does not stop the others.
# Each step has a line of its own and notes a failure in a file. Make runs a line that names $(MAKE) even
# under -n, so a sign-off run must never share a line with it, or make -n signoff would start the run.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FAILED := $(BUILD)/signoff.failed
signoff:
	$(MAKE) layouts bump-sources
	rm -f $(SIGNOFF_FAILED)
	signoff run signoff/rsfec_lane.toml || echo "signoff run rsfec_lane" >> $(SIGNOFF_FAILED)
	signoff run signoff/rsfec_top.toml || echo "signoff run rsfec_top" >> $(SIGNOFF_FAILED)
	$(MAKE) handoff || echo handoff >> $(SIGNOFF_FAILED)
	$(MAKE) own-checks || echo own-checks >> $(SIGNOFF_FAILED)
	if [ -s $(SIGNOFF_FAILED) ]; then echo "failed: $$(paste -sd, $(SIGNOFF_FAILED))"; exit 1; fi
