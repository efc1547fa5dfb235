# RELEASE RUN
# Included by the main Makefile. `make signoff` takes both levels from RTL to GDS, runs sign-off at both levels,
# writes the hand-off views and reads them back, runs the own checks on the final data, and then writes
# runs/release.rst with flow/release_record.py. It takes hours and runs outside CI.
# Each step writes build/release/STEP.log and a row of build/release/steps.tsv: exit code, seconds and its last
# PASS, FAIL or SIGNOFF line. When a build step fails, the steps after it are recorded as not run. The record is
# written whatever failed; the target then exits non-zero if a step failed or did not run. SIGNOFF OPEN exits 0,
# as sign-off defines it, and the record shows it as OPEN.
#   make signoff         the whole run, from an empty build/
#   make release-record  the record again from the outputs of the last run
#   make handoff-check   flow/handoff_check.py on build/handoff
#   make release-test    flow/handoff_check.py on bad copies of build/handoff: each case must fail

RELEASE := build/release
# Threads of each OpenROAD session (flow/common/open.tcl takes 8 without it). Sign-off sets its own.
THREADS ?= 8
export THREADS

# The hand-off is written after both sign-off runs, because it takes sign-off's SPEF of each corner.
# The bank's GDS fill reads its final abstract, so the views come before it.
# Both levels are built from their RTL; the die's picture is drawn from the final DEF. The bank's RTL and flow are
# release 1.1's, so bank-base-check compares its DEF, netlist, abstract and timing views with release 1.1's
# checksums (release/1_1/MANIFEST).
RELEASE_BUILD := bank-final bank-views bank-gds bank-base-check die-final die-gds die-picture

.PHONY: signoff release-record handoff-check release-test
# Outputs of an earlier run are removed first, so that the record can read nothing stale.
signoff:
	rm -rf $(RELEASE) build/signoff/dft_bank build/signoff/bateleur_dcr build/handoff && mkdir -p $(RELEASE)
	@{ echo "COMMIT=$$(git rev-parse HEAD 2>/dev/null)"; \
	  echo "CHANGED=$$(git status --porcelain --untracked-files=no 2>/dev/null | wc -l)"; \
	  echo "THREADS=$(THREADS)"; echo "START=$$(date -u +%FT%TZ)"; echo "START_S=$$(date +%s)"; } > $(RELEASE)/run.env
	@printf 'step\texit\tseconds\tresult\tcommand\n' > $(RELEASE)/steps.tsv
	@failed=0; built=1; \
	step() { \
	  name=$$1; shift; \
	  if [ $$built -eq 0 ]; then \
	    printf '%s\t-\t0\tnot run: a build step failed\t%s\n' "$$name" "$$*" >> $(RELEASE)/steps.tsv; \
	    failed=1; return 1; \
	  fi; \
	  echo "== $$name: $$*"; \
	  start=$$(date +%s); \
	  "$$@" > $(RELEASE)/$$name.log 2>&1; code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  result=$$(grep -E '^(PASS|FAIL) |^SIGNOFF ' $(RELEASE)/$$name.log | tail -1); \
	  last=$$(tail -1 $(RELEASE)/$$name.log | cut -c1-160); \
	  [ -n "$$result" ] || { [ $$code -eq 0 ] && result="done: $$last" || result="could not run: $$last"; }; \
	  printf '%s\t%s\t%s\t%s\t%s\n' "$$name" "$$code" "$$seconds" "$$result" "$$*" >> $(RELEASE)/steps.tsv; \
	  echo "   exit $$code, $$seconds s: $$result"; \
	  [ $$code -eq 0 ] || failed=1; \
	  return $$code; \
	}; \
	for target in $(RELEASE_BUILD); do \
	  step $$target $(MAKE) --no-print-directory $$target || built=0; \
	done; \
	step signoff_dft_bank signoff run signoff/dft_bank.toml --record --out build/signoff/dft_bank; \
	step signoff_bateleur_dcr signoff run signoff/bateleur_dcr.toml --record --out build/signoff/bateleur_dcr; \
	check="python3 flow/handoff_check.py --handoff build/handoff --build build --work build/handoff_check"; \
	if step handoff $(MAKE) --no-print-directory handoff; then step handoff_check $$check; \
	else printf 'handoff_check\t-\t0\tnot run: no hand-off\t%s\n' "$$check" >> $(RELEASE)/steps.tsv; fi; \
	step utilization checks/utilization.py build/die/6_final.odb build/bank/6_final.odb; \
	step keepout checks/keepout.py build/die/6_final.odb; \
	step pad_order checks/pad_order.py build/die/6_final.odb; \
	step floorplan_targets checks/floorplan_targets.py build/die/6_final.odb build/bank/6_final.odb; \
	step scan_flush_bateleur_dcr checks/scan_flush.py bateleur_dcr build/signoff/bateleur_dcr/layout/final.v \
	  build/signoff/dft_bank/layout/final.v; \
	step scan_flush_dft_bank checks/scan_flush.py dft_bank build/signoff/dft_bank/layout/final.v; \
	step clock_flat checks/clock_flat.py --die build/signoff/bateleur_dcr --bank build/signoff/dft_bank; \
	step two_pulse checks/two_pulse.py bateleur_dcr build/signoff/bateleur_dcr/layout/final.v \
	  build/signoff/dft_bank/layout/final.v --parasitics build/signoff/bateleur_dcr/parasitics \
	  --bank-parasitics build/signoff/dft_bank/parasitics; \
	step ir_total checks/ir_total.py build/signoff/bateleur_dcr build/signoff/dft_bank; \
	{ echo "END=$$(date -u +%FT%TZ)"; \
	  echo "WALL_S=$$(( $$(date +%s) - $$(sed -n 's/^START_S=//p' $(RELEASE)/run.env) ))"; } >> $(RELEASE)/run.env; \
	python3 flow/release_record.py --release $(RELEASE) --signoff build/signoff --out runs/release.rst || failed=1; \
	cut -f1-4 $(RELEASE)/steps.tsv; \
	[ $$failed -eq 0 ] || { echo "signoff: a step failed or did not run; see runs/release.rst and $(RELEASE)/"; exit 1; }

release-record:
	python3 flow/release_record.py --release $(RELEASE) --signoff build/signoff --out runs/release.rst

handoff-check:
	python3 flow/handoff_check.py --handoff build/handoff --build build --work build/handoff_check

# BAD HAND-OFFS
# Each case links every file of build/handoff, replaces one with a faulty copy and writes its own manifest:
#   lef_size       the bank's LEF one row taller than the bank;
#   sdc_unmatched  the die's func SDC names a port that the netlist lacks;
#   spef_missing   the die's typical SPEF left out;
#   netlist_cell   one filler cell removed from the bank's netlist.
HANDOFF_CASES := build/handoff_check/cases
release-test:
	@test -f build/handoff/MANIFEST.md5 || { echo "FAIL release-test: no build/handoff; run make signoff first"; exit 1; }
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	@failures=0; \
	make_case() { \
	  name=$$1; \
	  for level in dft_bank bateleur_dcr; do \
	    mkdir -p $(HANDOFF_CASES)/$$name/handoff/$$level; \
	    for file in build/handoff/$$level/*; do ln -s $(CURDIR)/$$file $(HANDOFF_CASES)/$$name/handoff/$$level/; done; \
	  done; \
	}; \
	manifest() { (cd $(HANDOFF_CASES)/$$1/handoff && find . -type f -o -type l | grep -v MANIFEST | sort | xargs md5sum > MANIFEST.md5); }; \
	expect_fail() { \
	  name=$$1; level=$$2; pattern=$$3; \
	  python3 flow/handoff_check.py --handoff $(HANDOFF_CASES)/$$name/handoff --build build --level $$level \
	    --work $(HANDOFF_CASES)/$$name/work > $(HANDOFF_CASES)/$$name.log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] && grep -q "^FAIL $$pattern" $(HANDOFF_CASES)/$$name.log; then \
	    echo "ok   $$name fails: $$(grep "^FAIL $$pattern" $(HANDOFF_CASES)/$$name.log | head -1)"; \
	  else echo "FAILED $$name: exit $$code, no 'FAIL $$pattern'"; failures=$$((failures + 1)); fi; \
	}; \
	make_case lef_size; \
	rm $(HANDOFF_CASES)/lef_size/handoff/dft_bank/dft_bank.lef; \
	awk '/^  SIZE / {$$4 = $$4 + 3.78} {print}' build/handoff/dft_bank/dft_bank.lef > $(HANDOFF_CASES)/lef_size/handoff/dft_bank/dft_bank.lef; \
	manifest lef_size; \
	expect_fail lef_size dft_bank "lef dft_bank: macro outline"; \
	make_case sdc_unmatched; \
	rm $(HANDOFF_CASES)/sdc_unmatched/handoff/bateleur_dcr/bateleur_dcr.func.sdc; \
	{ cat build/handoff/bateleur_dcr/bateleur_dcr.func.sdc; echo "set_load 0.01 [get_ports NO_SUCH_PORT]"; } \
	  > $(HANDOFF_CASES)/sdc_unmatched/handoff/bateleur_dcr/bateleur_dcr.func.sdc; \
	manifest sdc_unmatched; \
	expect_fail sdc_unmatched bateleur_dcr "sdc bateleur_dcr func: 1 warnings"; \
	make_case spef_missing; \
	rm $(HANDOFF_CASES)/spef_missing/handoff/bateleur_dcr/bateleur_dcr_typ.spef; \
	manifest spef_missing; \
	expect_fail spef_missing bateleur_dcr "spef bateleur_dcr typ: cannot read"; \
	make_case netlist_cell; \
	rm $(HANDOFF_CASES)/netlist_cell/handoff/dft_bank/dft_bank.v; \
	awk '!done && /^ sg13g2_fill_1 / {done = 1; next} {print}' build/handoff/dft_bank/dft_bank.v \
	  > $(HANDOFF_CASES)/netlist_cell/handoff/dft_bank/dft_bank.v; \
	manifest netlist_cell; \
	expect_fail netlist_cell dft_bank "netlist dft_bank: [0-9]* cells, the DEF has"; \
	[ $$failures -eq 0 ] && echo "PASS release-test: every bad hand-off failed" || { echo "FAIL release-test: $$failures case(s)"; exit 1; }
