FLOW_HOME ?= /opt/orfs/flow
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
export FLOW_HOME
PYTHON ?= python3
NUM_CORES = 8
# The router alone takes most of the machine (two do not fit in memory together); its thread
# count is pinned, since its result depends on it.
ROUTE_CORES = 14

BUILD = $(CURDIR)/build
TECH = $(BUILD)/tech
WORK = $(BUILD)/flow
KEYS = $(BUILD)/keys
RESULTS = $(WORK)/results/asap7/dorris_iq/base
REPORTS = $(WORK)/reports/asap7/dorris_iq/base
LOGS = $(WORK)/logs/asap7/dorris_iq/base

KIT = $(FLOW_HOME)/platforms/asap7
VT = LVT RVT SLVT
RC_FIT = $(wildcard flow/layer_rc_fit.tcl)

.PHONY: all techsetup synth floorplan place cts grt route final eco views signoff record own-checks check check-bad-case \
        lockstep lockstep-mutant test test-function test-model test-scripts test-lockstep test-flow clean
all: place

# CONTENT KEYS
# A stage reruns when the content of its inputs changes, never on dates alone, because the
# checkout is laid anew while build/ survives. key NAME, FILES, SECTIONS, TEXT rewrites
# build/keys/NAME only when the digest of the files, of those sections of flow/config.mk
# and of the text differs from the one stored there.
define key
$(shell mkdir -p $(KEYS); \
        digest=$$( (cat $(2) /dev/null; awk -v sections=' $(3) ' '/^\# [A-Z]+( [A-Z]+)*$$/ { part = $$2 } index(sections, " " part " ")' \
                      flow/config.mk flow/backend.mk; \
                    echo '$(4)') | sha256sum | cut -c1-32); \
        [ "$$(cat $(KEYS)/$(1) 2>/dev/null)" = "$$digest" ] || echo $$digest > $(KEYS)/$(1))$(KEYS)/$(1)
endef

# TECHNOLOGY SET-UP
KIT_FILES = $(KIT)/config.mk $(KIT)/setRC.tcl $(KIT)/openRoad/make_tracks.tcl \
            $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)
TECH_KEY := $(call key,tech,scripts/techsetup.py $(KIT_FILES) $(RC_FIT),,$(VT))

techsetup: $(TECH)/tech.mk

$(TECH)/tech.mk: $(TECH_KEY)
	$(PYTHON) scripts/techsetup.py --kit $(KIT) --out $(TECH) --vt "$(VT)" $(if $(RC_FIT),--rc-fit $(RC_FIT))
	touch $@

ifeq ($(filter clean techsetup,$(MAKECMDGOALS)),)
include $(TECH)/tech.mk
endif

# FLOW
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) TECH_DIR=$(TECH) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
       MAKE_TRACKS=$(MAKE_TRACKS) FASTROUTE_TCL=$(FASTROUTE_TCL)

orfs_run = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# SYNTHESIS
# Yosys reruns on the RTL, the set-up and the clock period; a change elsewhere in the SDC only
# renews the synthesized database and its constraints.
RTL = $(sort $(wildcard rtl/*.sv))
CLOCK_PERIOD = $(shell grep -o -- '-period [0-9.]*' constraints/func.sdc)
YOSYS_KEY := $(call key,yosys,$(RTL) $(TECH)/tech.mk,DESIGN SYNTHESIS,$(CLOCK_PERIOD))
BUFFERS_KEY := $(call key,buffers,scripts/synthesis_buffers.py,,)
SDC_KEY := $(call key,sdc,constraints/func.sdc,,)

synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys_abc.v: $(YOSYS_KEY) | $(TECH)/tech.mk
	$(ORFS) do-yosys-canonicalize do-yosys
	mv $(RESULTS)/1_2_yosys.v $@

# ABC's buffers are taken out in a step of its own, so that a change of the script does not map
# the design again.
$(RESULTS)/1_2_yosys.v: $(RESULTS)/1_2_yosys_abc.v $(BUFFERS_KEY)
	cp $(RESULTS)/1_2_yosys_abc.v $@
	$(PYTHON) scripts/synthesis_buffers.py $@ --report $(REPORTS)/synthesis_buffers.txt \
	  --liberty $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz)
	$(PYTHON) scripts/synthesis_buffers.py $@ --check $(RESULTS)/1_2_yosys_abc.v
	awk '/Chip area|cells$$/ { print } /DFFHQN|SDFH|ICG|fakeregfile/ { print }' $(REPORTS)/synth_stat.txt | \
	  cat - $(REPORTS)/synthesis_buffers.txt | tee $(REPORTS)/synth_summary.txt

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(SDC_KEY)
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

# FLOORPLAN
# The RAMs are placed by flow/floorplan.tcl, so the stock macro placer is not run.
FLOORPLAN_FILES = flow/floorplan.tcl flow/plan.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl \
                  scripts/scan_swap.tcl $(TECH)/tech.mk $(TECH)/layer_rc.tcl $(TECH)/make_tracks.tcl $(TECH)/fastroute.tcl
FLOORPLAN_KEY := $(call key,floorplan,$(FLOORPLAN_FILES),FLOORPLAN)

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_KEY)
	$(ORFS) do-2_1_floorplan
	cp $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# PLACEMENT
PLACE_FILES = flow/global_place.tcl flow/scan_enable.tcl flow/spare_cells.tcl flow/detail_place.tcl scripts/scan_stitch.tcl scripts/scan_common.tcl $(TECH)/tech.mk $(TECH)/layer_rc.tcl
# The placement repair reads SETUP_REPAIR_ITERATIONS from the clock tree's settings.
PLACE_KEY := $(call key,place,$(PLACE_FILES),PLACEMENT CLOCK)
PLACE_REPORT_KEY := $(call key,place_report,flow/report_place.tcl constraints/func.sdc,)

place: $(REPORTS)/3_place_paths.rpt

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_KEY)
	$(ORFS) do-place

$(REPORTS)/3_place_paths.rpt: $(RESULTS)/3_place.odb $(PLACE_REPORT_KEY)
	$(call orfs_run,flow/report_place.tcl,3_place_paths)

# CLOCK TREE
SHIFT_FILES = flow/shift_hold.tcl flow/scan_enable.tcl constraints/shift.sdc
CTS_KEY := $(call key,cts,flow/cts.tcl flow/post_cts.tcl flow/clock_trim.tcl scripts/scan_reorder.tcl scripts/scan_common.tcl constraints/func.sdc \
                         $(SHIFT_FILES) $(TECH)/layer_rc.tcl,CLOCK)

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_KEY)
	$(ORFS) do-cts

# ROUTING
GRT_KEY := $(call key,grt,flow/global_route.tcl flow/via_capacitance_fit.tcl flow/via_resistance.tcl $(SHIFT_FILES) $(TECH)/fastroute.tcl,GLOBAL)
ROUTE_KEY := $(call key,route,,DETAILED)
FILL_KEY := $(call key,fill,,FILL)

grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(GRT_KEY)
	$(ORFS) do-5_1_grt

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(ROUTE_KEY)
	$(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(ROUTE_CORES),$(ORFS)) do-5_2_route

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb $(FILL_KEY)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# FINISHING
# The routed variant is finished without a GDS. The ECO round reads its database and SPEF and
# writes the final database and GDS in a variant of its own, also when it has nothing to repair.
ECO_RESULTS = $(WORK)/results/asap7/dorris_iq/eco
FINAL_KEY := $(call key,final,flow/final.tcl flow/final_timing.tcl,FINISHING)
ECO_KEY := $(call key,eco,flow/eco.tcl $(SHIFT_FILES),ECO)

final: $(RESULTS)/6_final.odb
eco: $(ECO_RESULTS)/6_final.gds

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(FINAL_KEY)
	$(ORFS) do-finish

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(ECO_KEY)
	$(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(ROUTE_CORES),$(ORFS)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# SIGN-OFF
# The hand-off views are built and read back first, then the level is judged, and the project's
# own checks run whatever its verdict. make fails on a FAIL or on any own check or read-back that
# misses. Sign-off compares the run's figures with runs/signoff.csv. make record judges the same
# database again and writes its figures there instead: it is run on purpose, after a change that
# moves them, and the file is committed with the run's record.
RAM_VIEW = $(BUILD)/views/fakeregfile_32x46.lib

$(RAM_VIEW): scripts/ram_power_view.py $(KIT)/lib/NLDM/fakeregfile_32x46.lib
	$(PYTHON) scripts/ram_power_view.py $(KIT)/lib/NLDM/fakeregfile_32x46.lib $@

signoff: $(ECO_RESULTS)/6_final.gds $(RAM_VIEW)
	status=0; $(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/dorris_iq.toml -j 8 --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; exit $$status

record: $(ECO_RESULTS)/6_final.gds $(RAM_VIEW)
	signoff run signoff/dorris_iq.toml -j 8 --record --out $(SIGNOFF_OUT)/record

# OWN CHECKS
# What the sign-off command does not measure, on the final database and netlist.
CHECKS = $(BUILD)/checks
FINAL_ODB = $(ECO_RESULTS)/6_final.odb
OWN_CHECKS = check-scan check-reset check-clock check-vt check-rc check-margins check-layout
# The margin table takes sign-off's slack from make signoff's run, or from make record's when named.
SIGNOFF_REPORT = $(SIGNOFF_OUT)/full/report.json

own-checks: $(OWN_CHECKS)

$(OWN_CHECKS): | $(CHECKS)
$(CHECKS):
	mkdir -p $@

check-scan:
	$(PYTHON) scripts/scan_shift.py $(FINAL_ODB) --work $(CHECKS)/scan_shift 2>&1 | tee $(CHECKS)/scan_shift.log

check-reset:
	$(PYTHON) scripts/reset_xcheck.py $(FINAL_ODB) --work $(CHECKS)/reset_xcheck 2>&1 | tee $(CHECKS)/reset_xcheck.log

check-clock:
	CLOCK_DB=$(FINAL_ODB) openroad -exit -no_splash scripts/clock_report.tcl 2>&1 \
	  | tee $(CHECKS)/clock_report.log

check-vt:
	$(PYTHON) scripts/vt_share.py $(FINAL_ODB) 2>&1 | tee $(CHECKS)/vt_share.log

# Global route reads the fold file, which must be written again from the set-up in force.
RC_FOLD = flow/via_capacitance_fit.tcl
RC_CHECK_KEY := $(call key,rc_check,scripts/layer_rc.py scripts/layer_rc.tcl $(RC_FOLD),,)

check-rc: $(RC_CHECK_KEY)
	$(PYTHON) scripts/layer_rc.py $(FINAL_ODB) --fold $(RC_FOLD) --work $(CHECKS)/layer_rc 2>&1 | tee $(CHECKS)/layer_rc.log

check-margins:
	$(PYTHON) scripts/stage_margins.py --final-reports $(WORK)/reports/asap7/dorris_iq/eco \
	  --eco-log $(WORK)/logs/asap7/dorris_iq/eco/7_eco.log --signoff $(SIGNOFF_REPORT) --out $(CHECKS)/stage_margins.rst 2>&1 \
	  | tee $(CHECKS)/stage_margins.log

check-layout:
	CHECK_ODB=$(FINAL_ODB) $(call orfs_run,scripts/check_floorplan.py,7_check_layout)

# HAND-OFF VIEWS
# Built from the final database, the netlist and the GDS beside it. FINAL_ODB can name another
# final database. Each corner's model is written in a session of its own, and the block's own
# port timing, which the read-back holds the model to, in another.
VIEWS = $(BUILD)/views
VIEWS_CHECK = $(CHECKS)/views
VIEW_CORNERS = slow fast
FINAL_GDS = $(FINAL_ODB:.odb=.gds)
VIEWS_KEY := $(call key,views,flow/views.tcl flow/views_load.tcl flow/views_abstract.py scripts/views_block.tcl constraints/func.sdc,,$(FINAL_ODB))
VIEW_FILES = $(VIEWS)/dorris_iq.gds $(VIEWS)/dorris_iq.v $(VIEWS)/dorris_iq.lef \
             $(VIEWS)/dorris_iq_func.sdc $(VIEWS)/dorris_iq_shift.sdc \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dorris_iq_func_$(corner).lib $(VIEWS_CHECK)/ports_$(corner).tsv)

views_run = VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS) VIEWS_CHECK=$(VIEWS_CHECK) VIEWS_SDC=$(VIEWS_CHECK)/func_model.sdc \
            $(ORFS) $(if $(2),CORNERS=$(2) VIEWS_CORNER=$(2)) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(3)

views: $(VIEW_FILES)
	$(PYTHON) scripts/views_readback.py --views $(VIEWS) --reference $(VIEWS_CHECK) 2>&1 | tee $(VIEWS_CHECK)/readback.log
	$(PYTHON) scripts/test_checks.py views

$(VIEWS)/dorris_iq.gds: $(FINAL_GDS) | $(VIEWS_CHECK)
	cp $< $@

$(VIEWS)/dorris_iq.v: $(FINAL_GDS) | $(VIEWS_CHECK)
	cp $(FINAL_ODB:.odb=.v) $@

$(VIEWS)/dorris_iq_%.sdc: constraints/%.sdc | $(VIEWS_CHECK)
	cp $< $@

# write_timing_model counts the clock port's driving cell into every arc, so the models are
# written from the SDC without set_driving_cell.
$(VIEWS_CHECK)/func_model.sdc: $(VIEWS_KEY) | $(VIEWS_CHECK)
	sed '/set_driving_cell/d' constraints/func.sdc > $@

$(VIEWS)/dorris_iq.lef: $(FINAL_GDS) $(VIEWS_KEY) | $(VIEWS_CHECK)
	$(call views_run,flow/views_abstract.py,,8_views_abstract)

$(VIEWS)/dorris_iq_func_%.lib: $(FINAL_GDS) $(VIEWS_CHECK)/func_model.sdc
	$(call views_run,flow/views.tcl,$*,8_views_$*)

$(VIEWS_CHECK)/ports_%.tsv: $(VIEWS)/dorris_iq_func_%.lib
	$(call views_run,scripts/views_block.tcl,$*,8_views_block_$*)

$(VIEWS_CHECK):
	mkdir -p $@ $(VIEWS)

# CHECKS
check: $(RESULTS)/3_place.odb
	$(call orfs_run,scripts/check_floorplan.py,3_check_floorplan)

# The check must fail on a copy of the placed design with one wakeup pin moved to the left edge,
# and on one with a spare NAND2's input taken off its tie cell. The feed points must not match a
# smaller box.
check-bad-case: $(RESULTS)/3_place.odb
	$(call orfs_run,scripts/move_pin.tcl,3_move_pin)
	! CHECK_ODB=$(WORK)/objects/asap7/dorris_iq/base/3_place_moved_pin.odb $(call orfs_run,scripts/check_floorplan.py,3_check_moved_pin)
	grep -q "MISS pins off their edge" $(LOGS)/3_check_moved_pin.log
	$(call orfs_run,scripts/untie_spare.tcl,3_untie_spare)
	! CHECK_ODB=$(WORK)/objects/asap7/dorris_iq/base/3_place_untied_spare.odb $(call orfs_run,scripts/check_floorplan.py,3_check_untied_spare)
	grep -q "MISS spare inputs on their tie cells" $(LOGS)/3_check_untied_spare.log
	! $(PYTHON) scripts/feed_points.py --check --box 100.44

# LOCKSTEP WITH RELEASE 1.3
# Release 1.3's RTL, read from its commit with its throttle patch applied, runs beside the working
# tree's on random traffic whose configuration packets carry every throttle, and the two must agree
# on every output in every cycle. The cycle counts are per mix, LOCKSTEP_MIXES (comma-separated)
# narrows the run, and LOCKSTEP_BUILD replaces the build folder, build/lockstep. lockstep-mutant
# must see each named mutation of the working tree's copy reported.
LOCKSTEP_CYCLES = 400000
LOCKSTEP_MUTANT_CYCLES = 200000
LOCKSTEP_SEED = 1
LOCKSTEP_MIXES =
LOCKSTEP_BUILD =
lockstep_run = $(PYTHON) scripts/lockstep.py $(1) --seed $(LOCKSTEP_SEED) $(if $(LOCKSTEP_MIXES),--mixes $(LOCKSTEP_MIXES)) \
               $(if $(LOCKSTEP_BUILD),--build $(LOCKSTEP_BUILD))

lockstep:
	$(call lockstep_run,run) --cycles $(LOCKSTEP_CYCLES)

lockstep-mutant:
	$(call lockstep_run,mutants) --cycles $(LOCKSTEP_MUTANT_CYCLES)

# TESTS
# The repository's test command. Each part fails on its own miss, and make stops at the first.
SIGNOFF_OUT = $(BUILD)/signoff

test: test-function test-model test-scripts test-lockstep test-flow

test-function: $(RAM_VIEW)
	signoff run signoff/dorris_iq.toml --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/function

test-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/generate_traces.py
	git diff --exit-code --stat -- tests/cases

test-scripts:
	$(PYTHON) scripts/test_checks.py

test-lockstep:
	$(call lockstep_run,run) --cycles 100000

test-flow: place $(RAM_VIEW)
	signoff run signoff/dorris_iq.toml --early $(RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early
	$(MAKE) --no-print-directory check check-bad-case

clean:
	rm -rf $(WORK) $(TECH) $(KEYS)
