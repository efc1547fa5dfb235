SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

RTL := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
COMMON := flow/common/platform.tcl flow/common/open.tcl
YOSYS := yosys
OPENROAD := openroad -no_init -exit

# Stage that the bank's abstract is written from: the final, routed and extracted bank.
BANK_ABSTRACT_STAGE ?= 6_final

# Global placement target density of each level: utilization plus room to spread.
BANK_DENSITY ?= 0.70
DIE_DENSITY ?= 0.62

.PHONY: pictures all ci-unit ci-formal synth bank-synth die-synth bank-floorplan bank-pdn bank-place bank-report bank-views \
	die-floorplan die-pdn die-gp die-place die-report ci-flow early early-bank early-die clean-flow FORCE

all: bank-views die-final

# A stage reruns when the content of its inputs changes: each stage keeps an md5 list of its inputs (.STAGE.md5)
# that is rewritten only when a checksum differs, and the stage's output depends on that list, not on file dates.
# dft_bank builds in build/bank, bateleur_dcr in build/die.
define update
	@mkdir -p $(dir $@)
	@md5sum $(1) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

# SYNTHESIS
synth: bank-synth die-synth
bank-synth: build/bank/1_synth.v
die-synth: build/die/1_synth.v

build/bank/.synth.md5: FORCE
	$(call update,$(RTL) flow/synth.tcl flow/common/platform.tcl flow/common/abc_delay.script)
build/bank/1_synth.v: build/bank/.synth.md5
	LEVEL=dft_bank OUT=build/bank RTL="$(RTL)" $(YOSYS) -q -l build/bank/1_synth.log -c flow/synth.tcl
	@cat build/bank/1_synth_cells.txt

build/die/.synth.md5: FORCE
	$(call update,$(RTL) flow/synth.tcl flow/common/platform.tcl flow/common/abc_delay.script)
build/die/1_synth.v: build/die/.synth.md5
	LEVEL=bateleur_dcr OUT=build/die RTL="$(RTL)" $(YOSYS) -q -l build/die/1_synth.log -c flow/synth.tcl
	@cat build/die/1_synth_cells.txt

# DFT_BANK
bank-floorplan: build/bank/2_floorplan.odb
bank-pdn: build/bank/3_pdn.odb
bank-place: build/bank/4_place.odb
bank-views: build/bank/views/dft_bank.lef

build/bank/.floorplan.md5: build/bank/1_synth.v FORCE
	$(call update,$< flow/floorplan.tcl flow/bank/floorplan.tcl $(COMMON) constraints/dft_bank.func.sdc)
build/bank/2_floorplan.odb: build/bank/.floorplan.md5
	LEVEL=dft_bank $(OPENROAD) flow/floorplan.tcl 2>&1 | tee build/bank/2_floorplan.log > /dev/null

build/bank/.pdn.md5: build/bank/2_floorplan.odb FORCE
	$(call update,$< flow/pdn.tcl flow/bank/grid.tcl $(COMMON))
build/bank/3_pdn.odb: build/bank/.pdn.md5
	LEVEL=dft_bank $(OPENROAD) flow/pdn.tcl 2>&1 | tee build/bank/3_pdn.log > /dev/null

build/bank/.place.md5: build/bank/3_pdn.odb FORCE
	$(call update,$< flow/place.tcl flow/bank/scan.tcl flow/common/scan.tcl flow/common/ties.tcl flow/common/spare.tcl $(COMMON) constraints/dft_bank.func.sdc)
build/bank/4_place.odb: build/bank/.place.md5
	LEVEL=dft_bank PLACE_DENSITY=$(BANK_DENSITY) $(OPENROAD) flow/place.tcl 2>&1 | tee build/bank/4_place.log > /dev/null
	$(MAKE) --no-print-directory bank-report

bank-report:
	LEVEL=dft_bank STAGE=4_place MODE=func $(OPENROAD) flow/report.tcl > build/bank/4_place_func.log 2>&1
	LEVEL=dft_bank STAGE=4_place MODE=capture $(OPENROAD) flow/report.tcl > build/bank/4_place_capture.log 2>&1
	LEVEL=dft_bank STAGE=4_place MODE=shift $(OPENROAD) flow/report.tcl > build/bank/4_place_shift.log 2>&1
	LEVEL=dft_bank STAGE=4_place $(OPENROAD) flow/area.tcl > build/bank/4_place_area.log 2>&1
	@cat build/bank/reports/4_place_area.txt
	@cat build/bank/reports/4_place_func.txt build/bank/reports/4_place_capture.txt

# Each timing view is written in a session with one corner loaded, so that no view takes another corner's delays.
build/bank/.views.md5: build/bank/$(BANK_ABSTRACT_STAGE).odb FORCE
	$(call update,$< flow/views.tcl $(COMMON) constraints/dft_bank.func.sdc)
build/bank/views/dft_bank.lef: build/bank/.views.md5
	@mkdir -p build/bank/views
	for corner in slow typ fast; do \
	  LEVEL=dft_bank STAGE=$(BANK_ABSTRACT_STAGE) CORNER=$$corner $(OPENROAD) flow/views.tcl \
	    > build/bank/views/$$corner.log 2>&1 || exit 1; \
	done

# BATELEUR_DCR
die-floorplan: build/die/2_floorplan.odb
die-pdn: build/die/3_pdn.odb
die-gp: build/die/4_place_gp.odb
die-place: build/die/4_place.odb

build/die/.floorplan.md5: build/die/1_synth.v build/bank/views/dft_bank.lef FORCE
	$(call update,build/die/1_synth.v build/bank/views/* flow/floorplan.tcl flow/die/floorplan.tcl $(COMMON) constraints/bateleur_dcr.func.sdc)
build/die/2_floorplan.odb: build/die/.floorplan.md5
	LEVEL=bateleur_dcr $(OPENROAD) flow/floorplan.tcl 2>&1 | tee build/die/2_floorplan.log > /dev/null

build/die/.pdn.md5: build/die/2_floorplan.odb FORCE
	$(call update,$< flow/pdn.tcl flow/die/pdn.tcl flow/die/grid.tcl $(COMMON))
build/die/3_pdn.odb: build/die/.pdn.md5
	LEVEL=bateleur_dcr $(OPENROAD) flow/pdn.tcl 2>&1 | tee build/die/3_pdn.log > /dev/null

build/die/.place.md5: build/die/3_pdn.odb FORCE
	$(call update,$< flow/place.tcl flow/die/scan.tcl flow/common/scan.tcl flow/common/ties.tcl flow/common/spare.tcl $(COMMON) constraints/bateleur_dcr.func.sdc \
	  build/bank/reports/scan_chains.txt)
build/die/4_place_gp.odb: build/die/.place.md5
	LEVEL=bateleur_dcr PLACE_DENSITY=$(DIE_DENSITY) STOP_AFTER=global $(OPENROAD) flow/place.tcl 2>&1 | tee build/die/4_place_gp.log > /dev/null
build/die/4_place.odb: build/die/.place.md5
	LEVEL=bateleur_dcr PLACE_DENSITY=$(DIE_DENSITY) $(OPENROAD) flow/place.tcl 2>&1 | tee build/die/4_place.log > /dev/null
	$(MAKE) --no-print-directory die-report

die-report:
	LEVEL=bateleur_dcr STAGE=4_place MODE=func $(OPENROAD) flow/report.tcl > build/die/4_place_func.log 2>&1
	LEVEL=bateleur_dcr STAGE=4_place MODE=capture $(OPENROAD) flow/report.tcl > build/die/4_place_capture.log 2>&1
	LEVEL=bateleur_dcr STAGE=4_place MODE=shift $(OPENROAD) flow/report.tcl > build/die/4_place_shift.log 2>&1
	LEVEL=bateleur_dcr STAGE=4_place $(OPENROAD) flow/area.tcl > build/die/4_place_area.log 2>&1
	@cat build/die/reports/4_place_area.txt
	@cat build/die/reports/4_place_func.txt build/die/reports/4_place_capture.txt

# CLOCK TREE TO FINAL DATABASE (both levels)
# 5_cts: clock trees and repair; 5_1_groute: global routing, repair, antennas, fill cells; 5_2_route: detailed routing;
# 5_3_eco: the scripted ECO on the routed database; 6_final: database, DEF, netlist and SPEF for sign-off and views.
# $(1) is the folder (bank, die), $(2) the level, $(3) extra inputs of the clock-tree stage.
define backend
$(1)-cts: build/$(1)/5_cts.odb
$(1)-groute: build/$(1)/5_1_groute.odb
$(1)-route: build/$(1)/5_2_route.odb
$(1)-eco: build/$(1)/5_3_eco.odb
$(1)-final: build/$(1)/6_final.odb

build/$(1)/.cts.md5: build/$(1)/4_place.odb FORCE
	$$(call update,$$< flow/cts.tcl flow/common/clock.tcl flow/common/clock_balance.tcl flow/common/repair.tcl $$(wildcard flow/$(1)/cts*.tcl flow/$(1)/shift_balance.tcl) $(3) $$(COMMON) constraints/$(2).func.sdc)
build/$(1)/5_cts.odb: build/$(1)/.cts.md5
	LEVEL=$(2) $$(OPENROAD) flow/cts.tcl 2>&1 | tee build/$(1)/5_cts.log > /dev/null
	if [ -f flow/$(1)/shift_balance.tcl ]; then \
	  LEVEL=$(2) $$(OPENROAD) flow/$(1)/shift_balance.tcl 2>&1 | tee build/$(1)/5_cts_shift.log > /dev/null; fi
	LEVEL=$(2) STAGE=5_cts MODE=func $$(OPENROAD) flow/report.tcl > build/$(1)/5_cts_func.log 2>&1
	@cat build/$(1)/reports/5_cts_func.txt
	for mode in func shift; do \
	  LEVEL=$(2) STAGE=5_cts MODE=$$$$mode $$(OPENROAD) flow/clocks.tcl > build/$(1)/5_cts_clocks_$$$$mode.log 2>&1 || exit 1; \
	  cat build/$(1)/reports/5_cts_clocks_$$$$mode.txt; \
	done

build/$(1)/.groute.md5: build/$(1)/5_cts.odb FORCE
	$$(call update,$$< flow/groute.tcl $$(wildcard flow/$(1)/groute.tcl flow/$(1)/grt_layers.tcl) $$(COMMON) constraints/$(2).func.sdc)
build/$(1)/5_1_groute.odb: build/$(1)/.groute.md5
	LEVEL=$(2) $$(OPENROAD) flow/groute.tcl 2>&1 | tee build/$(1)/5_1_groute.log > /dev/null
	LEVEL=$(2) STAGE=5_1_groute MODE=func $$(OPENROAD) flow/report.tcl > build/$(1)/5_1_groute_func.log 2>&1
	@cat build/$(1)/reports/5_1_groute_func.txt

build/$(1)/.route.md5: build/$(1)/5_1_groute.odb FORCE
	$$(call update,$$< flow/droute.tcl $$(COMMON))
build/$(1)/5_2_route.odb: build/$(1)/.route.md5
	LEVEL=$(2) $$(OPENROAD) flow/droute.tcl 2>&1 | tee build/$(1)/5_2_route.log > /dev/null

build/$(1)/.eco.md5: build/$(1)/5_2_route.odb FORCE
	$$(call update,$$< flow/eco.tcl flow/eco_mode.tcl flow/eco_limits.tcl flow/eco_trim.tcl flow/eco_trim_shift.tcl flow/eco_trim_apply.tcl flow/eco_retrim.tcl flow/eco_setup.tcl flow/spef_trim.py flow/eco_clock.tcl flow/eco_apply.tcl flow/eco_fix.tcl flow/eco_hold.tcl flow/eco_keep.tcl flow/extract.tcl flow/common/antenna.tcl $$(wildcard flow/$(1)/grt_layers.tcl flow/$(1)/eco_route.tcl) $$(COMMON) constraints/$(2).func.sdc constraints/$(2).shift.sdc constraints/$(2).capture.sdc)
# The ECO (flow/eco.tcl) plans its edits on the routed database under the functional constraints, with the misses
# of shift and capture read first by flow/eco_mode.tcl and the clock pins over the slew limit by
# flow/eco_clock.tcl; flow/eco_apply.tcl makes them and routes the touched nets.
# If the ECO cannot run or its routing fails, the routed database stands and reports/5_3_eco_decision.txt says why.
# After the ECO's routing, flow/eco_retrim.tcl plans delay on clock branches that routing left below their target
# window, and flow/eco_apply.tcl makes it on 5_3_eco; then flow/eco_hold.tcl (shift, capture) and flow/eco_fix.tcl (func) list what is left over a
# slew or capacitance limit or under 0.02 ns of hold slack; flow/eco_apply.tcl makes that plan on 5_3_eco.
build/$(1)/5_3_eco.odb: build/$(1)/.eco.md5
	rm -f build/$(1)/5_3_eco.odb build/$(1)/reports/5_3_eco_decision.txt build/$(1)/reports/5_3_eco_plan.txt
	LEVEL=$(2) STAGE=5_2_route $$(OPENROAD) flow/extract.tcl > build/$(1)/5_2_route_extract.log 2>&1
	for mode in func shift; do \
	  LEVEL=$(2) STAGE=5_2_route MODE=$$$$mode $$(OPENROAD) flow/clocks.tcl > build/$(1)/5_2_route_clocks_$$$$mode.log 2>&1 || exit 1; done
	LEVEL=$(2) MODE=func $$(OPENROAD) flow/eco_trim.tcl > build/$(1)/5_3_eco_trim.log 2>&1
	LEVEL=$(2) MODE=shift $$(OPENROAD) flow/eco_trim.tcl > build/$(1)/5_3_eco_trim_shift.log 2>&1
	for mode in shift capture; do \
	  LEVEL=$(2) MODE=$$$$mode $$(OPENROAD) flow/eco_mode.tcl > build/$(1)/5_3_eco_$$$$mode.log 2>&1; done
	LEVEL=$(2) $$(OPENROAD) flow/eco_clock.tcl > build/$(1)/5_3_eco_clock.log 2>&1
	LEVEL=$(2) $$(OPENROAD) flow/eco.tcl > build/$(1)/5_3_eco.log 2>&1 || \
	  echo "flow/eco.tcl failed (5_3_eco.log): kept the routed database (5_2_route)" > build/$(1)/reports/5_3_eco_decision.txt
	if [ -f build/$(1)/reports/5_3_eco_plan.txt ] && [ ! -f build/$(1)/reports/5_3_eco_decision.txt ]; then \
	  LEVEL=$(2) $$(OPENROAD) flow/eco_apply.tcl > build/$(1)/5_3_eco_apply.log 2>&1 || \
	  echo "flow/eco_apply.tcl failed (5_3_eco_apply.log): kept the routed database (5_2_route)" > build/$(1)/reports/5_3_eco_decision.txt; fi
	if [ -f build/$(1)/reports/5_3_eco_decision.txt ] && grep -q failed build/$(1)/reports/5_3_eco_decision.txt; then \
	  cat build/$(1)/reports/5_3_eco_decision.txt; cp build/$(1)/5_2_route.odb build/$(1)/5_3_eco.odb; fi
	test -f build/$(1)/5_3_eco.odb
	if [ -f build/$(1)/reports/5_2_route_slack.txt ] && ! cmp -s build/$(1)/5_3_eco.odb build/$(1)/5_2_route.odb; then \
	  LEVEL=$(2) STAGE=5_3_eco $$(OPENROAD) flow/extract.tcl > build/$(1)/5_3_eco_extract.log 2>&1 && \
	  LEVEL=$(2) $$(OPENROAD) flow/eco_keep.tcl 2>&1 | tee build/$(1)/5_3_eco_keep.log | grep "^routed:"; fi
	LEVEL=$(2) STAGE=5_3_eco $$(OPENROAD) flow/extract.tcl > build/$(1)/5_3_eco_extract.log 2>&1
	LEVEL=$(2) MODE=func $$(OPENROAD) flow/eco_retrim.tcl > build/$(1)/5_3_eco_retrim.log 2>&1
	LEVEL=$(2) MODE=shift $$(OPENROAD) flow/eco_retrim.tcl > build/$(1)/5_3_eco_retrim_shift.log 2>&1
	if grep -q "^resize\|^delay\|^move\|^drive" build/$(1)/reports/5_3_eco_retrim.txt; then \
	  LEVEL=$(2) ECO_IN=5_3_eco ECO_PLAN=reports/5_3_eco_retrim.txt ECO_OUT=5_3_eco $$(OPENROAD) flow/eco_apply.tcl \
	    > build/$(1)/5_3_eco_retrim_apply.log 2>&1 && \
	  LEVEL=$(2) STAGE=5_3_eco $$(OPENROAD) flow/extract.tcl > build/$(1)/5_3_eco_extract.log 2>&1; fi
	for mode in shift capture; do \
	  LEVEL=$(2) MODE=$$$$mode $$(OPENROAD) flow/eco_hold.tcl > build/$(1)/5_3_eco_hold_$$$$mode.log 2>&1 || exit 1; done
	LEVEL=$(2) $$(OPENROAD) flow/eco_fix.tcl 2>&1 | tee build/$(1)/5_3_eco_fix.log | grep "^eco_fix:"
	if grep -q "^resize\|^drive\|^insert" build/$(1)/reports/5_3_eco_fix_plan.txt; then \
	  LEVEL=$(2) ECO_IN=5_3_eco ECO_PLAN=reports/5_3_eco_fix_plan.txt ECO_OUT=5_3_eco $$(OPENROAD) flow/eco_apply.tcl \
	    > build/$(1)/5_3_eco_fix_apply.log 2>&1; fi

build/$(1)/.final.md5: build/$(1)/$$(FINAL_IN_$(1)).odb FORCE
	$$(call update,$$< flow/finish.tcl $$(COMMON))
build/$(1)/6_final.odb: build/$(1)/.final.md5
	FINAL_IN=$$(FINAL_IN_$(1)) LEVEL=$(2) $$(OPENROAD) flow/finish.tcl 2>&1 | tee build/$(1)/6_final.log > /dev/null
	for mode in func shift capture; do \
	  LEVEL=$(2) STAGE=6_final MODE=$$$$mode $$(OPENROAD) flow/report.tcl > build/$(1)/6_final_$$$$mode.log 2>&1 || exit 1; \
	  cat build/$(1)/reports/6_final_$$$$mode.txt; \
	  LEVEL=$(2) STAGE=6_final MODE=$$$$mode $$(OPENROAD) flow/clocks.tcl > build/$(1)/6_final_clocks_$$$$mode.log 2>&1 || exit 1; \
	  cat build/$(1)/reports/6_final_clocks_$$$$mode.txt; \
	done
endef
# The database that each level's final stage takes: each level's own ECO on its routed database. The die is built
# from its RTL through every stage. DIE_FINAL_IN=6_2_metal takes the metal-only ECO of release 1.2 instead (below),
# which runs as it did at commit 8c0c0d4 and is outside `make signoff` and CI.
DIE_FINAL_IN ?= 5_3_eco
FINAL_IN_bank := 5_3_eco
FINAL_IN_die := $(DIE_FINAL_IN)
$(eval $(call backend,bank,dft_bank,))
# The bank's clock insertion is written by its final stage.
build/bank/reports/clock_insertion.txt: build/bank/6_final.odb
	@test -s $@
$(eval $(call backend,die,bateleur_dcr,build/bank/reports/clock_insertion.txt))
.PHONY: bank-cts bank-groute bank-route bank-eco bank-final die-cts die-groute die-route die-eco die-final

# RELEASE 1.2: METAL-ONLY ECO ON RELEASE 1.1'S DIE
# Kept as release 1.2 was built (full run of commit 8c0c0d4); neither `make signoff` nor CI runs these targets.
# 1_1_final  release 1.1's final die database, unpacked from release/1_1 (flow/archive_base.sh wrote the archive
#            from the full run of the commit that its MANIFEST names). Its database, DEF and netlist must have the
#            MD5 of that run: reports/1_1_base.txt says PASS or the step fails.
# 6_1_patch  flow/eco_patch.py: the registers whose next state the new RTL changes, their patch logic mapped onto
#            spare cells, the new register on a spare scan flip-flop, proved against the new synthesized netlist
#            (reports/6_1_patch.txt, the pin moves; reports/6_1_patch_table.txt, each spare used).
# 6_2_metal  flow/eco_metal.tcl makes the pin moves on 1_1_final and routes the touched nets: no cell is added,
#            removed, moved or resized, and the power grid, TopMetal1 and TopMetal2 stay as they are.
DIE_BASE := release/1_1
ECO_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
.PHONY: die-base die-patch die-metal
die-base: build/die/1_1_final.odb
die-patch: build/die/reports/6_1_patch.txt
die-metal: build/die/6_2_metal.odb

build/die/.base.md5: $(DIE_BASE)/bateleur_dcr_6_final.odb.gz $(DIE_BASE)/MANIFEST FORCE
	$(call update,$(DIE_BASE)/bateleur_dcr_6_final.odb.gz $(DIE_BASE)/MANIFEST flow/eco_base.tcl flow/eco_cells.tcl flow/base_check.sh)
build/die/1_1_final.odb: build/die/.base.md5
	@mkdir -p build/die/reports
	rm -f $@ build/die/reports/1_1_base.txt
	gunzip -c $(DIE_BASE)/bateleur_dcr_6_final.odb.gz > build/die/1_1_final.odb.new
	LEVEL=bateleur_dcr ECO_BASE=build/die/1_1_final.odb.new $(OPENROAD) flow/eco_base.tcl > build/die/1_1_final.log 2>&1
	LEVEL=bateleur_dcr ECO_BASE=build/die/1_1_final.odb.new ECO_CELLS=build/die/1_1_final.cells.tsv \
	  $(OPENROAD) flow/eco_cells.tcl >> build/die/1_1_final.log 2>&1
	@{ echo "# Release base: MD5 of the unpacked database and of the DEF and netlist written from it, against"; \
	  echo "# $(DIE_BASE)/MANIFEST (the files of the released run)"; \
	  sh flow/base_check.sh $(DIE_BASE)/MANIFEST build/die/1_1_final.odb.new:die/6_final.odb \
	    build/die/1_1_final.def:die/6_final.def build/die/1_1_final.v:die/6_final.v || true; } > build/die/reports/1_1_base.txt
	@cat build/die/reports/1_1_base.txt
	! grep -q '^FAIL' build/die/reports/1_1_base.txt
	mv build/die/1_1_final.odb.new $@

# The bank of release 1.2 is release 1.1's: rebuilt from the same RTL and flow, its DEF, netlist, abstract and
# timing views must have the MD5 of the released run.
.PHONY: bank-base-check
bank-base-check: build/bank/6_final.odb build/bank/views/dft_bank.lef
	@{ echo "# The bank against $(DIE_BASE)/MANIFEST (the files of the released run)"; \
	  sh flow/base_check.sh $(DIE_BASE)/MANIFEST build/bank/6_final.def:bank/6_final.def build/bank/6_final.v:bank/6_final.v \
	    build/bank/views/dft_bank.lef:bank/views/dft_bank.lef build/bank/views/dft_bank_slow.lib:bank/views/dft_bank_slow.lib \
	    build/bank/views/dft_bank_typ.lib:bank/views/dft_bank_typ.lib build/bank/views/dft_bank_fast.lib:bank/views/dft_bank_fast.lib \
	    || true; \
	  } > build/bank/reports/1_1_base.txt
	@cat build/bank/reports/1_1_base.txt
	! grep -q '^FAIL' build/bank/reports/1_1_base.txt

build/die/.patch.md5: build/die/1_1_final.odb build/die/1_synth.v build/bank/views/dft_bank.lef FORCE
	$(call update,build/die/1_1_final.v build/die/1_1_final.cells.tsv build/die/1_synth.v build/bank/views/dft_bank.lef flow/eco_patch.py checks/netlist.py)
build/die/reports/6_1_patch.txt: build/die/.patch.md5
	python3 flow/eco_patch.py --base build/die/1_1_final.v --new build/die/1_synth.v \
	  --lefs build/bank/views/dft_bank.lef --lib $(ECO_LIB) --cells build/die/1_1_final.cells.tsv \
	  --patch build/die/reports/6_1_patch.txt.new --table build/die/reports/6_1_patch_table.txt \
	  --work build/die/6_1_patch 2>&1 | tee build/die/6_1_patch.log
	grep -q '^PASS proof' build/die/6_1_patch.log
	mv build/die/reports/6_1_patch.txt.new $@

build/die/.metal.md5: build/die/reports/6_1_patch.txt FORCE
	$(call update,build/die/1_1_final.odb build/die/reports/6_1_patch.txt flow/eco_metal.tcl $(COMMON))
build/die/6_2_metal.odb: build/die/.metal.md5
	rm -f $@
	LEVEL=bateleur_dcr ECO_BASE=build/die/1_1_final.odb ECO_PATCH=build/die/reports/6_1_patch.txt \
	  ECO_OUT=build/die/6_2_metal.odb ECO_TAG=6_2_metal $(OPENROAD) flow/eco_metal.tcl > build/die/6_2_metal.log 2>&1 || \
	  { grep -E 'FAIL|ERROR' build/die/6_2_metal.log | head -5; exit 1; }
	@grep -E '^eco_metal: (PASS|FAIL)' build/die/6_2_metal.log
	test -f $@

# The die's scan chain lengths after the ECO, traced on its final netlist with the bank's (flow/eco_scan_chains.py),
# in place of the report that the flow's stitch writes at placement: the ECO stitched a register in by metal.
# On release 1.1's netlists the trace gives the stitch's own report line for line.
.PHONY: die-scan-chains
die-scan-chains: build/die/6_final.odb build/bank/6_final.odb
	python3 flow/eco_scan_chains.py build/die/6_final.v build/bank/6_final.v build/die/reports/scan_chains.txt

# Setup and hold at the endpoints that the patch joins, per mode (flow/eco_paths.tcl), on the final database.
.PHONY: die-eco-paths
die-eco-paths: build/die/6_final.odb
	for mode in func shift capture; do \
	  LEVEL=bateleur_dcr MODE=$$mode $(OPENROAD) flow/eco_paths.tcl > build/die/6_2_metal_paths_$$mode.log 2>&1 || exit 1; \
	  cat build/die/reports/6_2_metal_paths_$$mode.txt; done

# Release 1.1's die GDS, streamed from the unpacked base as flow/gds.mk streams every die, for the mask comparison.
# The die stream takes the bank's GDS of the same stage name: the bank of release 1.2 is release 1.1's.
.PHONY: die-base-gds die-masks
die-base-gds: build/die/1_1_final.gds
build/bank/1_1_final.gds: build/bank/6_final.gds
	cp $< $@
# The masks that the ECO changed: flow/mask_diff.py compares release 1.1's die GDS with the patched one, layer by
# layer (XOR of the flattened top cells), and lists each layer as changed or unchanged. The changed shapes of
# Metal1 (8/0) are listed one by one with the cells under them: the ECO routes on Metal2 and above, so a Metal1
# change is the enclosure of a Via1 beyond a cell's pin, and the list says at which cell.
die-masks: build/die/reports/6_2_metal_masks.txt
build/die/reports/6_2_metal_masks.txt: build/die/1_1_final.gds build/die/6_final.gds flow/mask_diff.py
	klayout -b -r flow/mask_diff.py -rd base=build/die/1_1_final.gds -rd new=build/die/6_final.gds \
	  -rd report=$@.new -rd top=bateleur_dcr -rd threads=$(THREADS) -rd where=8/0 \
	  > build/die/6_2_metal_masks.log 2>&1 \
	  || { tail -3 build/die/6_2_metal_masks.log; exit 1; }
	mv $@.new $@
	@tail -1 $@

# Hold delay cells of each level and stage by origin, with the cause of each endpoint group they repair
# (flow/hold_count.tcl): reports/STAGE_hold_cells.txt in each level's build folder.
.PHONY: hold-cells
hold-cells: build/bank/6_final.odb build/die/6_final.odb
	for stage in 5_cts 5_1_groute 5_2_route 6_final; do \
	  LEVEL=dft_bank STAGE=$$stage $(OPENROAD) flow/hold_count.tcl > build/bank/$${stage}_hold_cells.log 2>&1 || exit 1; \
	  LEVEL=bateleur_dcr STAGE=$$stage $(OPENROAD) flow/hold_count.tcl > build/die/$${stage}_hold_cells.log 2>&1 || exit 1; \
	done

# HAND-OFF VIEWS
# Each level's final views in build/handoff/LEVEL: GDS, netlist, SPEF (the flow's nominal extraction, and
# LEVEL_CORNER.spef per corner from sign-off's parasitics, so `make handoff` follows both sign-off runs) and the
# SDC of each mode; the bank also its abstract LEF and one Liberty per corner, each written in a session of its own.
.PHONY: handoff
handoff: build/bank/6_final.gds build/die/6_final.gds build/bank/views/dft_bank.lef \
	build/signoff/dft_bank/report.json build/signoff/bateleur_dcr/report.json
	rm -rf build/handoff && mkdir -p build/handoff/dft_bank build/handoff/bateleur_dcr
	cp build/bank/6_final.gds build/handoff/dft_bank/dft_bank.gds
	cp build/bank/6_final.v build/handoff/dft_bank/dft_bank.v
	cp build/bank/6_final.spef build/handoff/dft_bank/dft_bank.spef
	cp build/bank/views/dft_bank.lef build/bank/views/dft_bank_*.lib build/handoff/dft_bank/
	cp build/die/6_final.gds build/handoff/bateleur_dcr/bateleur_dcr.gds
	cp build/die/6_final.v build/handoff/bateleur_dcr/bateleur_dcr.v
	cp build/die/6_final.spef build/handoff/bateleur_dcr/bateleur_dcr.spef
	for mode in func shift capture; do \
	  cp constraints/dft_bank.$$mode.sdc build/handoff/dft_bank/; \
	  cp constraints/bateleur_dcr.$$mode.sdc build/handoff/bateleur_dcr/; \
	done
	for level in dft_bank bateleur_dcr; do \
	  for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	    cp build/signoff/$$level/parasitics/$${corner#*:}.spef build/handoff/$$level/$${level}_$${corner%%:*}.spef || exit 1; \
	  done; \
	done
	cd build/handoff && find . -type f ! -name MANIFEST.md5 | sort | xargs md5sum > MANIFEST.md5
	@cat build/handoff/MANIFEST.md5

# GDS: stream-out, fill and seal ring (flow/gds.mk).
include flow/gds.mk
# The full run (`make signoff`), its record runs/release.rst and the hand-off read-back (flow/release.mk).
include flow/release.mk

# PICTURES
# A PNG of each placed level under runs/pictures, drawn by KLayout from the DEF and the kit's LEF files.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
BANK_LEFS := $(KIT_LEFS) $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
DIE_LEFS := $(KIT_LEFS) $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	$(KIT)/sg13g2_io/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(CURDIR)/build/bank/views/dft_bank.lef

pictures: runs/pictures/dft_bank_place.png runs/pictures/bateleur_dcr_place.png \
	runs/pictures/dft_bank_final.png runs/pictures/bateleur_dcr_final.png
# The routed levels, from the DEF that the final stage writes with its database.
runs/pictures/dft_bank_final.png: build/bank/6_final.odb
	@mkdir -p runs/pictures
	klayout -zz -r flow/picture.py -rd def=build/bank/6_final.def -rd png=$@ -rd lefs="$(BANK_LEFS)"
# The routed die with the bank's layout drawn in it.
.PHONY: die-picture
die-picture: runs/pictures/bateleur_dcr_final.png
runs/pictures/bateleur_dcr_final.png: build/die/6_final.odb
	@mkdir -p runs/pictures
	klayout -zz -r flow/picture.py -rd def=build/die/6_final.def -rd png=$@ -rd lefs="$(DIE_LEFS)" \
	  -rd bank_def=build/bank/6_final.def -rd bank_lefs="$(BANK_LEFS)"
runs/pictures/dft_bank_place.png: build/bank/4_place.odb
	@mkdir -p runs/pictures
	LEVEL=dft_bank STAGE=4_place $(OPENROAD) flow/write_def.tcl > build/bank/4_place_def.log 2>&1
	klayout -zz -r flow/picture.py -rd def=build/bank/4_place.def -rd png=$@ -rd lefs="$(BANK_LEFS)"
runs/pictures/bateleur_dcr_place.png: build/die/4_place.odb
	@mkdir -p runs/pictures
	LEVEL=bateleur_dcr STAGE=4_place $(OPENROAD) flow/write_def.tcl > build/die/4_place_def.log 2>&1
	klayout -zz -r flow/picture.py -rd def=build/die/4_place.def -rd png=$@ -rd lefs="$(DIE_LEFS)" \
	  -rd bank_def=build/bank/6_final.def -rd bank_lefs="$(BANK_LEFS)"

# CI
# The die through global placement, with the bank placed and abstracted first. Fails on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply, in every mode.
ci-flow: build/die/4_place_gp.odb
	for mode in func shift capture; do \
	  LEVEL=dft_bank STAGE=4_place MODE=$$mode $(OPENROAD) flow/check.tcl > build/bank/check_$$mode.log 2>&1 || \
	    { grep "CHECK FAIL" build/bank/check_$$mode.log; exit 1; }; \
	  LEVEL=bateleur_dcr STAGE=4_place_gp MODE=$$mode $(OPENROAD) flow/check.tcl > build/die/check_$$mode.log 2>&1 || \
	    { grep "CHECK FAIL" build/die/check_$$mode.log; exit 1; }; \
	done
	@echo "ci-flow: checks passed in func, shift and capture at both levels"

# Sign-off's early check of each level's constraints and taps, each with its own output folder.
early: early-bank early-die
early-bank: build/bank/4_place.odb
	signoff run signoff/dft_bank.toml --early build/bank/4_place.odb --out build/signoff/dft_bank.early
early-die: build/die/1_synth.v
	signoff run signoff/bateleur_dcr.toml --early $(if $(wildcard build/die/4_place.odb),build/die/4_place.odb,build/die/1_synth.v) \
	  --out build/signoff/bateleur_dcr.early

clean-flow:
	rm -rf build/bank build/die build/kit

FORCE:

# CONTINUOUS INTEGRATION
# The README's test command. Each signoff run has its own output folder, since a run empties its folder.
# The own checks' tests read the placed databases, so they run after the flow.
.PHONY: ci ci-model ci-bench ci-checks ci-floorplan
ci: ci-model ci-bench ci-unit ci-formal ci-flow early ci-floorplan ci-checks
	@echo "ci: every step passed"

ci-model:
	python3 -m unittest discover -s tests/model

# Unit benches of the host interface (tb_occ, tb_spi, tb_snapshot, tb_top) with their bad-input cases.
ci-unit:
	sh tests/unit/host/run.sh

# Formal proofs behind timing exceptions inside one clock, with their bad cases.
ci-formal:
	sh tests/formal/run.sh

ci-bench:
	signoff run signoff/dft_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_dft_bank
	signoff run signoff/bateleur_dcr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bateleur_dcr

# Floorplan and scan targets on the die after detailed placement and repair, where utilization is judged.
ci-floorplan: build/die/4_place.odb build/bank/4_place.odb
	checks/floorplan_targets.py --placed build/die/4_place.odb build/bank/4_place.odb
	checks/pad_order.py build/die/4_place.odb
	checks/keepout.py build/die/4_place.odb
	LEVEL=bateleur_dcr $(OPENROAD) flow/power_sources.tcl > build/die/power_sources.log 2>&1
	grep '^sources\.' build/die/power_sources.log > build/die/power_sources.txt
	checks/power_sources.py build/die/power_sources.txt signoff/bateleur_dcr.toml

# The metal-only ECO of release 1.2 on release 1.1's die, with its own tests (the base against its MANIFEST, the
# patch and its proof, bad patches, the mask comparison). It ran in CI up to commit 6a85c01 and is not part of `ci`.
.PHONY: ci-eco
ci-eco: build/die/6_2_metal.odb
	sh tests/cases/eco_patch/run.sh
	ECO_BASE=$(CURDIR)/build/die/1_1_final.odb sh tests/cases/eco_metal/run.sh
	sh tests/cases/mask_diff/run.sh
	sh flow/base_check.sh release/1_1/MANIFEST build/die/1_1_final.v:die/6_final.def > build/die/base_check_bad.log 2>&1 \
	  && { echo "FAIL base_check: a netlist passed as the released DEF"; exit 1; } \
	  || { grep -q '^FAIL die/6_final.def' build/die/base_check_bad.log && echo "ok   base_check fails on a wrong file"; }

ci-checks: build/die/4_place.odb
	bash tests/checks/run.sh
