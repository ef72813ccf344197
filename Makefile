BLOCK   ?= rim_partition
THREADS ?= 6
RTL_DIR ?= rtl

BUILD   := build/$(BLOCK)
KIT     := build/kit
PART    := build/rim_partition
STAMP   := flow/stamp.sh
OPENROAD = BLOCK=$(BLOCK) BUILD_DIR=$(BUILD) KIT_LIB_DIR=$(abspath $(KIT)/lib) PARTITION_VIEW_DIR=$(abspath $(PART)/$(PARTITION_VIEWS)) \
           openroad -threads $(THREADS) -no_init -no_splash -exit
TOOLS   := yosys=$(shell yosys -V) openroad=$(shell openroad -version)

export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES := $(sort $(wildcard $(RTL_DIR)/rim_*.sv))
SDC_FILES := $(wildcard constraints/$(BLOCK)/*.sdc)
SETUP     := flow/kit.tcl flow/$(BLOCK)/setup.tcl
STAGE_SETUP := $(SETUP) flow/lib.tcl $(SDC_FILES)
# The top reads the partition's placed abstract (abstract) in CI, and its routed
# views (final) in the full flow.
PARTITION_VIEWS ?= abstract
PVIEWS    := $(PART)/$(PARTITION_VIEWS)
ABSTRACT  := $(PVIEWS)/rim_partition.lef $(PVIEWS)/rim_partition_SS.lib \
             $(PVIEWS)/rim_partition_TT.lib $(PVIEWS)/rim_partition_FF.lib
VIEWS     := $(if $(filter rim_top,$(BLOCK)),$(ABSTRACT) $(PART)/reports/scan_chains.tsv)
MACRO_GDS := $(if $(filter rim_top,$(BLOCK)),$(PART)/final/rim_partition.lef $(PART)/final/rim_partition.gds)

signoff_targets := signoff signoff-run signoff-partition signoff-top top-final own-checks
.PHONY: $(signoff_targets) all synth floorplan pdn gpl spares scan place abstract cts grt route eco views gds final part-final ci ci-mutants ci-layout ci-flow early checks pictures clean FORCE
all: place

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
gpl:       $(BUILD)/4_gpl.odb
spares:    $(BUILD)/5_spares.odb
scan:      $(BUILD)/5_scan.odb
place:     $(BUILD)/6_dpl.odb
abstract:  $(ABSTRACT)

# KIT LIBRARIES
# Unpacked copies of the kit's Liberty, so that Yosys, ABC and OpenROAD read the
# same text.
$(KIT)/lib/.unpacked:
	mkdir -p $(KIT)/lib
	for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[STF][STF]_nldm_2*.lib*; do \
	    case $$file in \
	        *.gz) gunzip -c $$file > $(KIT)/lib/$$(basename $$file .gz) ;; \
	        *) cp $$file $(KIT)/lib/ ;; \
	    esac; \
	done
	touch $@

# SYNTHESIS
$(BUILD)/1_synth.sig: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl $(SETUP) "$(TOOLS)" rtl=$(RTL_DIR)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sig | $(KIT)/lib/.unpacked
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	BLOCK=$(BLOCK) RTL_DIR=$(RTL_DIR) OUT_DIR=$(BUILD) KIT_LIB_DIR=$(abspath $(KIT)/lib) \
	    yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl
	@grep -E "Number of cells|Chip area" $(BUILD)/reports/synth_stat.txt | tail -2

# PHYSICAL STAGES
# Each stage hashes its input database, its own scripts and the constraints.
define stage
$(BUILD)/$(1).sig: $(BUILD)/$(2) $(VIEWS) FORCE
	@$(STAMP) $$@ $(BUILD)/$(2) $(VIEWS) flow/$(3).tcl $(wildcard flow/$(BLOCK)/$(3).tcl) $(STAGE_SETUP) "$(TOOLS)"

$(BUILD)/$(1).odb: $(BUILD)/$(1).sig
	$(OPENROAD) -log $(BUILD)/logs/$(1).log flow/$(3).tcl
endef

$(eval $(call stage,2_floorplan,1_synth.v,floorplan))
$(eval $(call stage,3_pdn,2_floorplan.odb,pdn))
$(eval $(call stage,4_gpl,3_pdn.odb,global_place))
$(eval $(call stage,5_spares,4_gpl.odb,spares))
$(eval $(call stage,5_scan,5_spares.odb,scan))
$(eval $(call stage,6_dpl,5_scan.odb,detail_place))
$(eval $(call stage,7_cts,6_dpl.odb,cts))
$(eval $(call stage,8_grt,7_cts.odb,global_route))
$(eval $(call stage,9_route,8_grt.odb,detail_route))
$(eval $(call stage,10_eco,9_route.odb,eco))

cts:   $(BUILD)/7_cts.odb
grt:   $(BUILD)/8_grt.odb
route: $(BUILD)/9_route.odb
eco:   $(BUILD)/10_eco.odb

# HAND-OFF VIEWS
# Liberty, SPEF and the abstract from the routed database after its ECO, one
# corner a session, then the GDS with the cells' and the partitions' layouts
# merged in.
FINAL  := $(BUILD)/final
ROUTED := 10_eco

$(FINAL)/views.sig: $(BUILD)/$(ROUTED).odb FORCE
	@$(STAMP) $@ $(BUILD)/$(ROUTED).odb flow/views.tcl $(STAGE_SETUP) "$(TOOLS)"

$(FINAL)/$(BLOCK)_SS.lib: $(FINAL)/views.sig
	for corner in SS TT FF; do \
	    CORNER=$$corner $(OPENROAD) -log $(BUILD)/logs/10_views_$$corner.log flow/views.tcl || exit 1; \
	done
	cp constraints/$(BLOCK)/func.sdc $(FINAL)/$(BLOCK).func.sdc
	cp constraints/$(BLOCK)/shift.sdc $(FINAL)/$(BLOCK).shift.sdc

$(FINAL)/$(BLOCK).lef $(FINAL)/$(BLOCK)_TT.lib $(FINAL)/$(BLOCK)_FF.lib $(FINAL)/$(BLOCK).v: $(FINAL)/$(BLOCK)_SS.lib ;

$(FINAL)/gds.sig: $(BUILD)/$(ROUTED).odb $(MACRO_GDS) FORCE
	@$(STAMP) $@ $(BUILD)/$(ROUTED).odb $(MACRO_GDS) flow/gds.sh

$(FINAL)/$(BLOCK).gds: $(FINAL)/gds.sig
	flow/gds.sh $(BLOCK) $(BUILD) $(MACRO_GDS)

views: $(FINAL)/$(BLOCK)_SS.lib
gds:   $(FINAL)/$(BLOCK).gds
final: views gds

ifeq ($(BLOCK),rim_top)
$(PART)/final/rim_partition.lef $(PART)/final/rim_partition.gds $(PART)/final/rim_partition_SS.lib \
$(PART)/final/rim_partition_TT.lib $(PART)/final/rim_partition_FF.lib: part-final ;
endif

part-final:
	@$(MAKE) --no-print-directory BLOCK=rim_partition BUILD=$(PART) final

$(PART)/reports/scan_chains.tsv: FORCE
	@$(MAKE) --no-print-directory BLOCK=rim_partition BUILD=$(PART) place

# PARTITION ABSTRACT
# One session a corner, because with several loaded every view gets the slow
# clock-to-output.
$(PART)/abstract/rim_partition.sig: FORCE
	@$(MAKE) --no-print-directory BLOCK=rim_partition BUILD=$(PART) place
	@$(STAMP) $@ $(PART)/6_dpl.odb flow/abstract.tcl flow/kit.tcl flow/lib.tcl flow/rim_partition/setup.tcl \
	    constraints/rim_partition/func.sdc "$(TOOLS)"

$(PART)/abstract/rim_partition.lef: $(PART)/abstract/rim_partition.sig
	BLOCK=rim_partition BUILD_DIR=$(PART) CORNER=SS KIT_LIB_DIR=$(abspath $(KIT)/lib) \
	    openroad -threads $(THREADS) -no_init -no_splash -exit -log $(PART)/logs/abstract_SS.log flow/abstract.tcl

$(PART)/abstract/rim_partition_SS.lib: $(PART)/abstract/rim_partition.lef
$(PART)/abstract/rim_partition_TT.lib $(PART)/abstract/rim_partition_FF.lib: $(PART)/abstract/rim_partition.sig
	BLOCK=rim_partition BUILD_DIR=$(PART) CORNER=$(lastword $(subst _, ,$(basename $(notdir $@)))) \
	    KIT_LIB_DIR=$(abspath $(KIT)/lib) openroad -threads $(THREADS) -no_init -no_splash -exit \
	    -log $(PART)/logs/abstract_$(lastword $(subst _, ,$(basename $(notdir $@)))).log flow/abstract.tcl

# CI
# The model's tests, the bench on RTL with its coverage, then mutants beside the layout of both
# levels through detailed placement with the own checks and early sign-off.
ci:
	cd model && python3 -m pytest -q -p no:cacheprovider test_model.py
	signoff run -j 4 signoff/rim_top.toml --only lock,design,bench,coverage --out build/signoff/ci.bench
	$(MAKE) --no-print-directory -j 2 ci-mutants ci-layout

ci-mutants:
	signoff run -j 6 signoff/rim_top.toml --only mutants --out build/signoff/ci.mutants

ci-layout:
	$(MAKE) --no-print-directory THREADS=6 BLOCK=rim_partition place
	$(MAKE) --no-print-directory THREADS=6 BLOCK=rim_top place
	$(MAKE) --no-print-directory THREADS=6 checks
	$(MAKE) --no-print-directory THREADS=6 early
	tb/four_state.sh
	tb/scan_shift.sh rim_partition build/rim_partition/6_dpl.v
	tb/scan_shift.sh rim_partition --broken build/rim_partition/6_dpl.v

# Synthesis, floorplan and global placement of the partition. The floorplan and
# placement stages stop on check_setup findings, constraints that match nothing,
# illegal macros and unconnected supplies.
ci-flow:
	$(MAKE) BLOCK=rim_partition gpl

# EARLY SIGN-OFF
early:
	$(MAKE) BLOCK=rim_partition place
	signoff run -j $(THREADS) signoff/rim_partition.toml --early $(PART)/6_dpl.odb --out build/signoff/rim_partition.early
	$(MAKE) BLOCK=rim_top place
	signoff run -j $(THREADS) signoff/rim_top.toml -D partition_views=abstract --early build/rim_top/6_dpl.odb \
	    --out build/signoff/rim_top.early

# OWN CHECKS
# SLVT share, utilisation, spares and the floorplan and scan targets of each
# level's placed database. Every script runs, and any failure fails the target.
CHECKS := slvt_share utilisation spare_share check_floorplan

checks:
	@failed=0; \
	for level in rim_partition rim_top; do \
	    for check in $(CHECKS); do \
	        LEVEL=$$level openroad -no_init -no_splash -exit scripts/$$check.tcl > build/$$level/reports/$$check.log 2>&1 \
	            || failed=1; \
	        tail -n 2 build/$$level/reports/$$check.log | sed "s/^/$$level $$check: /"; \
	    done; \
	done; \
	exit $$failed

# LAYOUT PICTURES
# Small PNGs of each level's placed database for the run records.
STAGE ?= 6_dpl
pictures:
	for level in rim_partition rim_top; do \
	    LEVEL=$$level STAGE=$(STAGE) openroad -no_init -no_splash -exit scripts/layout_boxes.tcl 2>/dev/null \
	        | grep -E '^(die|macro|spare|other|u_)' > build/$$level/reports/$(STAGE).boxes; \
	    klayout -b -r scripts/layout_picture.py -rd boxes=build/$$level/reports/$(STAGE).boxes \
	        -rd png=runs/$$level.$(STAGE).png -rd width=700; \
	done

clean:
	rm -rf $(BUILD)

FORCE:

# SIGN-OFF
# Both levels to GDS from their sources, then the command at each level and the
# own scripts. Every step runs, and any failure fails the target.
SIGNOFF_THREADS ?= 8
OWN_CHECKS := $(CHECKS) b0_hooks

# The partition's sign-off run goes beside the top's flow, which only reads the
# partition's views.
signoff:
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) BLOCK=rim_partition final
	@$(MAKE) --no-print-directory -j 2 -k signoff-partition top-final; \
	status=$$?; \
	$(MAKE) --no-print-directory -k signoff-top own-checks || status=1; \
	exit $$status

top-final:
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) BLOCK=rim_top PARTITION_VIEWS=final final

signoff-run: signoff-partition signoff-top

signoff-partition:
	signoff run -j $(SIGNOFF_THREADS) signoff/rim_partition.toml --out build/signoff/rim_partition

signoff-top:
	signoff run -j $(SIGNOFF_THREADS) signoff/rim_top.toml --out build/signoff/rim_top

own-checks:
	@failed=0; \
	for level in rim_partition rim_top; do \
	    for check in $(OWN_CHECKS); do \
	        LEVEL=$$level ODB=build/$$level/$(ROUTED).odb openroad -no_init -no_splash -exit scripts/$$check.tcl \
	            > build/$$level/reports/$$check.routed.log 2>&1 || failed=1; \
	        tail -n 2 build/$$level/reports/$$check.routed.log | sed "s/^/$$level $$check: /"; \
	    done; \
	    LEVEL=$$level STAGE=$(ROUTED) PARTITION_VIEW_DIR=$(abspath $(PART))/final \
	        openroad -no_init -no_splash -exit scripts/clock_report.tcl \
	        > build/$$level/reports/clock_report.log 2>&1 || failed=1; \
	    grep -E '^(clk|hclk) ' build/$$level/reports/clock_report.log | sed "s/^/$$level clock: /" \
	        || tail -n 1 build/$$level/reports/clock_report.log | sed "s/^/$$level clock: /"; \
	    tb/scan_shift.sh $$level > build/$$level/reports/scan_shift.log 2>&1 || failed=1; \
	    tail -n 1 build/$$level/reports/scan_shift.log | sed "s/^/$$level scan shift: /"; \
	done; \
	tb/four_state.sh > build/rim_top/reports/four_state.log 2>&1 || failed=1; \
	grep -E "^FOUR-STATE" build/rim_top/reports/four_state.log | sed "s/^/four-state: /"; \
	sta -no_init -no_splash -exit scripts/flat_timing.tcl > build/rim_top/reports/flat_timing.log 2>&1 || failed=1; \
	grep -q '^FLAT-TIMING MET' build/rim_top/reports/flat_timing.log || failed=1; \
	grep '^FLAT-TIMING' build/rim_top/reports/flat_timing.log | sed "s/^/flat timing: /"; \
	exit $$failed
