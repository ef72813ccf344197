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
# The routed views have early twins (view_margin.tcl), read as -min libraries
EARLY_VIEWS := $(if $(filter final,$(PARTITION_VIEWS)),$(foreach corner,SS TT FF,$(PVIEWS)/rim_partition_$(corner)_min.lib))
VIEWS     := $(if $(filter rim_top,$(BLOCK)),$(ABSTRACT) $(EARLY_VIEWS) $(PART)/reports/scan_chains.tsv)
MACRO_GDS := $(if $(filter rim_top,$(BLOCK)),$(PART)/final/rim_partition.lef $(PART)/final/rim_partition.gds)

signoff_targets := signoff signoff-run signoff-partition signoff-top top-final own-checks b0-release b0-partition b0-top b0-own-checks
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
	@$(STAMP) $$@ $(BUILD)/$(2) $(VIEWS) flow/$(3).tcl $(wildcard flow/$(BLOCK)/$(3).tcl) $(4) $(STAGE_SETUP) "$(TOOLS)"

$(BUILD)/$(1).odb: $(BUILD)/$(1).sig
	$(if $(5),$(5),$(OPENROAD) -log $(BUILD)/logs/$(1).log flow/$(3).tcl)
endef

$(eval $(call stage,2_floorplan,1_synth.v,floorplan))
$(eval $(call stage,3_pdn,2_floorplan.odb,pdn))
$(eval $(call stage,4_gpl,3_pdn.odb,global_place))
$(eval $(call stage,5_spares,4_gpl.odb,spares))
$(eval $(call stage,5_scan,5_spares.odb,scan))
$(eval $(call stage,6_dpl,5_scan.odb,detail_place))
$(eval $(call stage,7_cts,6_dpl.odb,cts,flow/rail_ends.tcl))
$(eval $(call stage,8_grt,7_cts.odb,global_route))
$(eval $(call stage,9_route,8_grt.odb,detail_route))
# The ECO's sessions run one after another from flow/eco.sh
ECO_DRIVER = BLOCK=$(BLOCK) BUILD_DIR=$(BUILD) KIT_LIB_DIR=$(abspath $(KIT)/lib) \
             PARTITION_VIEW_DIR=$(abspath $(PART)/$(PARTITION_VIEWS)) THREADS=$(THREADS) flow/eco.sh
$(eval $(call stage,10_eco,9_route.odb,eco,flow/eco.sh flow/extract.tcl flow/eco_common.tcl flow/eco_route.tcl flow/eco_finish.tcl flow/eco_trim.tcl flow/rail_ends.tcl flow/clock_spacing.tcl,$(ECO_DRIVER)))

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

$(FINAL)/views.sig: $(BUILD)/$(ROUTED).odb $(VIEWS) FORCE
	@$(STAMP) $@ $(BUILD)/$(ROUTED).odb $(VIEWS) flow/views.tcl scripts/view_check.tcl scripts/view_margin.tcl \
	    $(STAGE_SETUP) "$(TOOLS)"

# Each corner's view is written, compared with the level's own STA (at the
# top also with flat timing of both levels), corrected by the margins found,
# and compared again, which must pass. Against its own STA alone, R20's
# corrected top view stayed up to 11.6 ps optimistic on fft_tdata setup at
# SS against flat timing. The SS corner goes
# last and its main Liberty is renamed last, because that file is the target:
# a stop in an earlier step then leaves no finished stage.
define view_corners
	for corner in TT FF SS; do \
	    CORNER=$$corner $(2) -log $(1)/logs/10_views_$$corner.log flow/views.tcl || exit 1; \
	    $(3) CORNERS=$$corner FINAL_DIR=$(1)/final VIEW_DIR=$(1)/final/raw \
	        OUT_DIR=$(1)/reports/view_check/raw_$$corner sta -no_init -no_splash -exit scripts/view_check.tcl \
	        > $(1)/logs/10_view_check_raw_$$corner.log 2>&1; \
	    status=$$?; [ $$status -le 1 ] || { tail -n 3 $(1)/logs/10_view_check_raw_$$corner.log; exit 1; }; \
	    $(3) CORNER=$$corner REPORT=$(1)/reports/view_check/raw_$$corner/view_check.tsv \
	        RAW=$(1)/final/raw/$(4)_$$corner.lib OUT_DIR=$(1)/final tclsh scripts/view_margin.tcl || exit 1; \
	    $(3) CORNERS=$$corner FINAL_DIR=$(1)/final VIEW_DIR=$(1)/final \
	        OUT_DIR=$(1)/reports/view_check/$$corner sta -no_init -no_splash -exit scripts/view_check.tcl \
	        > $(1)/logs/10_view_check_$$corner.log 2>&1 || { tail -n 3 $(1)/logs/10_view_check_$$corner.log; exit 1; }; \
	    tail -n 1 $(1)/logs/10_view_check_$$corner.log | sed "s/^/$$corner /"; \
	done
endef
VIEW_CHECK_ENV = LEVEL=$(BLOCK) PARTITION_DIR=$(PART)/final KIT_LIB_DIR=$(abspath $(KIT)/lib)

$(FINAL)/$(BLOCK)_SS.lib: $(FINAL)/views.sig
	rm -f $@
	cp constraints/$(BLOCK)/func.sdc $(FINAL)/$(BLOCK).func.sdc
	cp constraints/$(BLOCK)/shift.sdc $(FINAL)/$(BLOCK).shift.sdc
	$(call view_corners,$(BUILD),$(OPENROAD),$(VIEW_CHECK_ENV),$(BLOCK))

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
$(PART)/final/rim_partition_TT.lib $(PART)/final/rim_partition_FF.lib \
$(foreach corner,SS TT FF,$(PART)/final/rim_partition_$(corner)_min.lib): part-final ;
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
# Small PNGs of each level's database for the run records, with a legend, a
# scale bar and the pin sides.
STAGE ?= 6_dpl
pictures:
	for level in rim_partition rim_top; do \
	    LEVEL=$$level STAGE=$(STAGE) BOXES=build/$$level/reports/$(STAGE).boxes \
	        openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > /dev/null || exit 1; \
	    klayout -b -r scripts/layout_picture.py -rd boxes=build/$$level/reports/$(STAGE).boxes \
	        -rd png=runs/$$level.$(STAGE).png -rd width=700 || exit 1; \
	done

clean:
	rm -rf $(BUILD)

FORCE:

# SIGN-OFF
# Both levels to GDS from their sources, then the command at each level and the
# own scripts. Every step runs, and any failure fails the target.
# 12 threads: the top's last ECO round of R15 and R16 ran at 12, and a run
# repeats exactly only at a fixed count.
SIGNOFF_THREADS ?= 12
OWN_CHECKS := $(CHECKS) b0_hooks

# The partition's sign-off run goes beside the top's flow, which only reads the
# partition's views.
# B0 of the partition goes beside the top's flow, and B0 of the top beside
# the top's sign-off run.
signoff:
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) BLOCK=rim_partition final
	@$(MAKE) --no-print-directory -j 3 -k signoff-partition top-final b0-partition; \
	status=$$?; \
	$(MAKE) --no-print-directory -j 2 -k signoff-top b0-top || status=1; \
	$(MAKE) --no-print-directory -k own-checks base-xor b0-own-checks handoff-all || status=1; \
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
	    grep -E '^(clk|hclk) |^clock-pin|^port-register|^FAIL' build/$$level/reports/clock_report.log \
	        | sed "s/^/$$level clock: /" || tail -n 1 build/$$level/reports/clock_report.log | sed "s/^/$$level clock: /"; \
	    tb/scan_shift.sh $$level > build/$$level/reports/scan_shift.log 2>&1 || failed=1; \
	    tail -n 1 build/$$level/reports/scan_shift.log | sed "s/^/$$level scan shift: /"; \
	done; \
	tb/four_state.sh > build/rim_top/reports/four_state.log 2>&1 || failed=1; \
	grep -E "^FOUR-STATE" build/rim_top/reports/four_state.log | sed "s/^/four-state: /"; \
	sta -no_init -no_splash -exit scripts/flat_timing.tcl > build/rim_top/reports/flat_timing.log 2>&1 || failed=1; \
	grep -q '^FLAT-TIMING MET' build/rim_top/reports/flat_timing.log || failed=1; \
	grep '^FLAT-TIMING' build/rim_top/reports/flat_timing.log | sed "s/^/flat timing: /"; \
	tclsh scripts/ir_sum.tcl > build/rim_top/reports/ir_sum.log 2>&1 || failed=1; \
	sed "s/^/IR sum: /" build/rim_top/reports/ir_sum.log; \
	for level in rim_partition rim_top; do \
	    LEVEL=$$level THREADS=4 OUT_DIR=build/$$level/reports/view_check/all sta -no_init -no_splash -exit \
	        scripts/view_check.tcl > build/$$level/reports/view_check.log 2>&1 || failed=1; \
	    tail -n 1 build/$$level/reports/view_check.log | sed "s/^/$$level view check: /"; \
	done; \
	exit $$failed

# B0
# The metal-only stepping's RTL, model and testbench are copies of A0's with
# the patches in eco/ applied, so that A0 still rebuilds from rtl/. A hunk that
# does not apply exactly stops the target.
B0      := build/b0
B0_PARTS := rtl model tb

.PHONY: b0 b0-rtl b0-model b0-tb b0-cases b0-model-test b0-synth b0-gates b0-bench b0-mutants

b0: b0-rtl b0-model b0-tb b0-cases

$(addprefix b0-,$(B0_PARTS)): b0-%:
	rm -rf $(B0)/$*
	mkdir -p $(B0)
	cp -r $* $(B0)/$*
	patch -d $(B0) -p1 -F0 -N -s --no-backup-if-mismatch -r - < eco/b0_$*.patch

# Cases from the patched model into build/b0/cases
b0-cases: b0-model
	cd $(B0)/model && python3 gen_cases.py --quiet

b0-model-test: b0-model
	cd $(B0)/model && python3 -m pytest -q -p no:cacheprovider test_model.py

# The patched RTL of each level, for the ECO's functional patch and files.synth
b0-synth: b0-rtl
	$(MAKE) --no-print-directory BLOCK=rim_partition RTL_DIR=$(B0)/rtl BUILD=$(B0)/rim_partition synth
	$(MAKE) --no-print-directory BLOCK=rim_top RTL_DIR=$(B0)/rtl BUILD=$(B0)/rim_top synth

# Cells of each change on the spare cells alone. A module is mapped from A0's
# and from B0's RTL and the difference counted, except rim_recon_sub, whose
# resynthesis moves the unchanged datapath: there the cones of the count term
# (count_ok) and of the new D input of sub_s4 (sub_next) are counted, with the
# flops that B0 adds. The top's own logic only rewires the flag chain.
B0_GATES := $(B0)/gates
B0_CONES := "partition rim_recon_sub rim_cmul - - count_ok,sub_next" \
            "partition rim_partition rim_reset_sync,rim_frame,rim_seq_gen,rim_delay_track,rim_derotator,rim_est_store,rim_recon_sub,rim_correlator - - -" \
            "top rim_top rim_partition,rim_reset_sync,rim_ahb_regs,rim_cfg_cdc,rim_sts_cdc,rim_slot_timer,rim_seed_gen,rim_bus_stage - - -" \
            "top rim_sts_cdc - WIDTH=16 WIDTH=17 -" \
            "top rim_ahb_regs - - - -"

b0-gates: b0-rtl | $(KIT)/lib/.unpacked
	@mkdir -p $(B0_GATES)
	@for cone in $(B0_CONES); do \
	    set -- $$cone; \
	    boxes=$$(echo $$3 | tr , ' ' | sed 's/^-$$//'); \
	    nets=$$(echo $$6 | sed 's/^-$$//' | tr , ' '); \
	    for rev in a0 b0; do \
	        if [ $$rev = a0 ]; then dir=rtl; params=$$4; else dir=$(B0)/rtl; params=$$5; fi; \
	        [ "$$params" = - ] && params=; \
	        KIT_LIB_DIR=$(abspath $(KIT)/lib) RTL_DIR=$$dir TOP=$$2 BOXES="$$boxes" PARAMS="$$params" CONES="$$nets" \
	            OUT=$(B0_GATES)/$$2.$$rev.txt yosys -q -l $(B0_GATES)/$$2.$$rev.log -c eco/b0_gates.tcl > /dev/null || exit 1; \
	    done; \
	    a0=$$(awk '$$NF == "cells" {print $$1; exit}' $(B0_GATES)/$$2.a0.txt); \
	    b0=$$(awk '$$NF == "cells" {print $$1; exit}' $(B0_GATES)/$$2.b0.txt); \
	    if [ -n "$$nets" ]; then \
	        added=$$(awk '$$NF == "cells" && seen++ {n += $$1} END {print n + 0}' $(B0_GATES)/$$2.b0.txt); \
	        flops_a0=$$(awk '$$2 ~ /^DFFHQN/ {print $$1; exit}' $(B0_GATES)/$$2.a0.txt); \
	        flops_b0=$$(awk '$$2 ~ /^DFFHQN/ {print $$1; exit}' $(B0_GATES)/$$2.b0.txt); \
	        printf '%-10s %-14s cones of %s: %d cells and %d flops\n' $$1 $$2 "$$nets" $$added $$((flops_b0 - flops_a0)); \
	    else \
	        printf '%-10s %-14s A0 %5d  B0 %5d  added %4d\n' $$1 $$2 $$a0 $$b0 $$((b0 - a0)); \
	    fi; \
	done

b0-bench: b0
	signoff run -j 2 signoff/rim_top.b0.toml --only lock,design,bench,coverage --out build/signoff/rim_top.b0.bench

b0-mutants: b0
	signoff run -j 2 signoff/rim_top.b0.toml --only mutants --out build/signoff/rim_top.b0.mutants
# HAND-OFF FOLDER
# One level's views from final/ with the spare map and a manifest, for A0
# (BUILD=build/BLOCK) and B0 (BUILD=build/b0/BLOCK PART=build/b0/rim_partition).
# The views are taken as they stand and no stage is rebuilt, because a B0
# folder has no stage chain, so A0 runs final first.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_VIEWS := $(BLOCK).gds $(BLOCK).lef $(BLOCK).v $(BLOCK).func.sdc $(BLOCK).shift.sdc \
                 $(foreach corner,SS TT FF,$(BLOCK)_$(corner).lib $(BLOCK)_$(corner)_min.lib $(BLOCK).$(corner).spef)
HANDOFF_SOURCES := $(BUILD)/$(ROUTED).odb $(BUILD)/$(ROUTED).def \
                   $(if $(filter rim_top,$(BLOCK)),$(foreach view,.lef .gds _SS.lib _TT.lib _FF.lib,$(PART)/final/rim_partition$(view)))

.PHONY: handoff handoff-all spare-map base-xor
handoff:
	@for file in $(addprefix $(FINAL)/,$(HANDOFF_VIEWS)) $(HANDOFF_SOURCES); do \
	    test -f $$file || { echo "handoff: $$file missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF).tmp
	mkdir -p $(HANDOFF).tmp
	cp $(addprefix $(FINAL)/,$(HANDOFF_VIEWS)) $(HANDOFF).tmp/
	$(call spare_map,$(HANDOFF).tmp/$(BLOCK).spare_map)
	@commit=$$(git rev-parse HEAD); \
	git diff --quiet HEAD || commit=$$commit+modified; \
	{ printf 'file\tbytes\tsha256\tcommit\tfrom\n'; \
	  for file in $(HANDOFF).tmp/*; do \
	      name=$$(basename $$file); \
	      case $$name in \
	          *.gds) from="$(BUILD)/$(ROUTED).def $(MACRO_GDS)" ;; \
	          *.sdc) from=constraints/$(BLOCK)/$${name#$(BLOCK).} ;; \
	          *.lib) from="$(BUILD)/$(ROUTED).odb $(if $(filter rim_top,$(BLOCK)),$(PART)/final/rim_partition_CORNER.lib)" ;; \
	          *) from=$(BUILD)/$(ROUTED).odb ;; \
	      esac; \
	      corner=$$(echo $$name | sed -n 's/.*_\([STF][STF]\)\(_min\)\{0,1\}\.lib$$/\1/p'); \
	      printf '%s\t%s\t%s\t%s\t%s\n' $$name $$(stat -L -c %s $$file) $$(sha256sum < $$file | cut -c1-64) $$commit \
	          "$$(echo $$from | sed "s/CORNER/$$corner/")"; \
	  done; \
	  for file in $(HANDOFF_SOURCES) $(addprefix constraints/$(BLOCK)/,func.sdc shift.sdc); do \
	      printf '%s\t%s\t%s\t%s\t%s\n' $$file $$(stat -L -c %s $$file) $$(sha256sum < $$file | cut -c1-64) $$commit source; \
	  done; } > $(HANDOFF).manifest
	mv $(HANDOFF).manifest $(HANDOFF).tmp/manifest.tsv
	rm -rf $(HANDOFF)
	mv $(HANDOFF).tmp $(HANDOFF)
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/manifest.tsv) - 1)) rows in $(HANDOFF)/manifest.tsv"

# A0 and B0 of both levels, each into its own build folder's handoff/
handoff-all:
	$(MAKE) --no-print-directory BLOCK=rim_partition handoff
	$(MAKE) --no-print-directory BLOCK=rim_top handoff
	$(MAKE) --no-print-directory BLOCK=rim_partition BUILD=build/b0/rim_partition PART=build/b0/rim_partition handoff
	$(MAKE) --no-print-directory BLOCK=rim_top BUILD=build/b0/rim_top PART=build/b0/rim_partition handoff

# SPARE MAP
# Every spare group of the routed database, the cells a metal-only ECO has
# used, and a picture of the groups.
define spare_map
mkdir -p $(dir $(1))
LEVEL=$(BLOCK) ODB=$(BUILD)/$(ROUTED).odb TABLE=$(1).tsv BOXES=$(1).boxes \
    openroad -threads $(THREADS) -no_init -no_splash -exit scripts/spare_map.tcl > $(1).log 2>&1 \
    || { tail -n 5 $(1).log; exit 1; }
@tail -n 1 $(1).log
klayout -b -r scripts/layout_picture.py -rd boxes=$(1).boxes -rd png=$(1).png -rd width=700
rm $(1).boxes $(1).log
endef

spare-map:
	$(call spare_map,$(BUILD)/reports/spare_map)

# BASE-LAYER XOR
# B0 against A0 on every layer under M1 at both levels.
A0_BUILD ?= build
B0_BUILD ?= build/b0
base-xor:
	@failed=0; \
	for level in rim_partition rim_top; do \
	    mkdir -p $(B0_BUILD)/$$level/reports; \
	    $(PYTHON_EXE) scripts/base_layer_xor.py $(A0_BUILD)/$$level/final/$$level.gds $(B0_BUILD)/$$level/final/$$level.gds \
	        --threads $(THREADS) > $(B0_BUILD)/$$level/reports/base_layer_xor.log 2>&1 || failed=1; \
	    tail -n 1 $(B0_BUILD)/$$level/reports/base_layer_xor.log | sed "s/^/$$level: /"; \
	done; \
	exit $$failed

# B0 ECO
# The metal-only change on A0's routed database of each level (A0_ROUTED, build
# by default), written with its views and GDS under build/b0. The partition
# comes first, and the top is timed and merged with the partition's B0 views.
A0_ROUTED ?= build
B0_PART   := $(B0)/rim_partition
B0_OPENROAD = BUILD_DIR=$(B0)/$(1) KIT_LIB_DIR=$(abspath $(KIT)/lib) PARTITION_VIEW_DIR=$(abspath $(B0_PART)/final) \
              BLOCK=$(1) openroad -threads $(THREADS) -no_init -no_splash -exit

.PHONY: b0-eco b0-eco-partition b0-eco-top

b0-eco: b0-eco-top
b0-eco-partition: $(B0_PART)/final/rim_partition.gds $(B0_PART)/final/rim_partition_SS.lib
b0-eco-top: $(B0)/rim_top/final/rim_top.gds $(B0)/rim_top/final/rim_top_SS.lib

$(B0)/%/10_eco.odb: $(A0_ROUTED)/%/10_eco.odb eco/b0_eco.tcl eco/b0_routing.tcl eco/b0_route.tcl eco/b0_finish.tcl | $(KIT)/lib/.unpacked
	mkdir -p $(B0)/$*/logs
	A0_ODB=$< $(call B0_OPENROAD,$*) -log $(B0)/$*/logs/10_eco.log eco/b0_eco.tcl

$(B0)/rim_top/10_eco.odb: $(B0_PART)/final/rim_partition_SS.lib

define b0_views
$(B0)/$(1)/final/$(1)_SS.lib: $(B0)/$(1)/10_eco.odb
	rm -f $$@
	mkdir -p $(B0)/$(1)/final $(B0)/$(1)/reports
	cp constraints/$(1)/func.sdc $(B0)/$(1)/final/$(1).func.sdc
	cp constraints/$(1)/shift.sdc $(B0)/$(1)/final/$(1).shift.sdc
	$$(call view_corners,$(B0)/$(1),$$(call B0_OPENROAD,$(1)),LEVEL=$(1) PARTITION_DIR=$(B0_PART)/final KIT_LIB_DIR=$(abspath $(KIT)/lib),$(1))
endef
$(foreach level,rim_partition rim_top,$(eval $(call b0_views,$(level))))

$(B0_PART)/final/rim_partition.lef: $(B0_PART)/final/rim_partition_SS.lib ;

$(B0_PART)/final/rim_partition.gds: $(B0_PART)/10_eco.odb
	flow/gds.sh rim_partition $(B0_PART)

$(B0)/rim_top/final/rim_top.gds: $(B0)/rim_top/10_eco.odb $(B0_PART)/final/rim_partition.gds $(B0_PART)/final/rim_partition_SS.lib
	flow/gds.sh rim_top $(B0)/rim_top $(B0_PART)/final/rim_partition.lef $(B0_PART)/final/rim_partition.gds


# B0 SIGN-OFF
# The top's new flops keep their spare names, which follow from A0's placement,
# so their crossing entries take the names from the ECO's table.
B0_FLOP_NAMES = $(shell awk -F'\t' '$$2 == "flop" {printf " -D b0_%s=%s", $$1, $$3}' $(B0)/rim_top/reports/b0_spares.tsv)

.PHONY: b0-signoff b0-signoff-partition b0-signoff-top
b0-signoff: b0-signoff-partition b0-signoff-top

b0-signoff-partition: b0
	signoff run -j $(SIGNOFF_THREADS) signoff/rim_partition.b0.toml --out build/signoff/rim_partition.b0

b0-signoff-top: b0
	@test -s $(B0)/rim_top/reports/b0_spares.tsv || { echo "b0-signoff-top: no ECO table"; exit 1; }
	signoff run -j $(SIGNOFF_THREADS) signoff/rim_top.b0.toml$(B0_FLOP_NAMES) --out build/signoff/rim_top.b0

# B0 RELEASE
# The metal-only stepping on the A0 just built: both ECOs, both sign-off runs,
# the base-layer XOR and the own scripts on B0's databases and netlists.
b0-partition:
	$(MAKE) --no-print-directory b0-synth
	$(MAKE) --no-print-directory THREADS=4 b0-eco-partition
	$(MAKE) --no-print-directory b0-signoff-partition

b0-top:
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) b0-eco-top
	$(MAKE) --no-print-directory b0-signoff-top

b0-release:
	@status=0; \
	$(MAKE) --no-print-directory -k b0-partition || status=1; \
	$(MAKE) --no-print-directory -k b0-top || status=1; \
	$(MAKE) --no-print-directory -k base-xor b0-own-checks || status=1; \
	exit $$status

# Spares left after the ECO, scan shift through B0's netlists, the four-state
# run on B0's RTL, and flat timing and the IR sum from B0's sign-off runs.
B0_TOP_NETLISTS := $(B0)/rim_top/final/rim_top.v $(B0_PART)/final/rim_partition.v
b0-own-checks:
	@failed=0; \
	for level in rim_partition rim_top; do \
	    mkdir -p $(B0)/$$level/reports; \
	    LEVEL=$$level ODB=$(B0)/$$level/10_eco.odb TABLE=$(B0)/$$level/reports/spare_map.tsv \
	        BOXES=$(B0)/$$level/reports/spare_map.boxes openroad -no_init -no_splash -exit scripts/spare_map.tcl \
	        > $(B0)/$$level/reports/spare_map.log 2>&1 || failed=1; \
	    tail -n 1 $(B0)/$$level/reports/spare_map.log | sed "s/^/B0 $$level spares: /"; \
	done; \
	SCAN_SHIFT_DIR=$(B0)/scan_shift tb/scan_shift.sh rim_partition --report $(PART)/reports/scan_chains.tsv \
	    $(B0_PART)/final/rim_partition.v > $(B0_PART)/reports/scan_shift.log 2>&1 || failed=1; \
	tail -n 1 $(B0_PART)/reports/scan_shift.log | sed "s/^/B0 rim_partition scan shift: /"; \
	SCAN_SHIFT_DIR=$(B0)/scan_shift tb/scan_shift.sh rim_top --report build/rim_top/reports/scan_chains.tsv \
	    $(B0_TOP_NETLISTS) > $(B0)/rim_top/reports/scan_shift.log 2>&1 || failed=1; \
	tail -n 1 $(B0)/rim_top/reports/scan_shift.log | sed "s/^/B0 rim_top scan shift: /"; \
	FOUR_STATE_DIR=$(abspath $(B0))/four_state DESIGN_JSON=designs/rim_top.b0.json tb/four_state.sh \
	    > $(B0)/rim_top/reports/four_state.log 2>&1 || failed=1; \
	grep -E "^FOUR-STATE" $(B0)/rim_top/reports/four_state.log | sed "s/^/B0 four-state: /"; \
	TOP_NETLIST=build/signoff/rim_top.b0/layout/final.v PART_NETLIST=build/signoff/rim_partition.b0/layout/final.v \
	TOP_SPEF_DIR=build/signoff/rim_top.b0/parasitics PART_SPEF_DIR=build/signoff/rim_partition.b0/parasitics \
	OUT_DIR=build/flat_timing.b0 sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > $(B0)/rim_top/reports/flat_timing.log 2>&1 || failed=1; \
	grep -q '^FLAT-TIMING MET' $(B0)/rim_top/reports/flat_timing.log || failed=1; \
	grep '^FLAT-TIMING' $(B0)/rim_top/reports/flat_timing.log | sed "s/^/B0 flat timing: /"; \
	TOP_REPORT=build/signoff/rim_top.b0/report.json PART_REPORT=build/signoff/rim_partition.b0/report.json \
	    tclsh scripts/ir_sum.tcl > $(B0)/rim_top/reports/ir_sum.log 2>&1 || failed=1; \
	sed "s/^/B0 IR sum: /" $(B0)/rim_top/reports/ir_sum.log; \
	exit $$failed
