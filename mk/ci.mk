# what CI runs on every landing; each step is judged on its own and the tally ends the log
CI_DIR = $(BUILD)/ci
CI_STEPS = synth place flow-check check-floorplan check-floorplan-bad equiv early-tile early-top \
           bench-top bench-tile rtl-checks-bad

ci-synth = $(MAKE) synth
ci-place = $(MAKE) place-tile_sorter
ci-flow-check = $(MAKE) flow-check
ci-check-floorplan = $(call check_floorplan,tile_sorter,flow)
ci-check-floorplan-bad = $(MAKE) check-floorplan-bad
ci-equiv = $(MAKE) equiv-placed
ci-early-tile = signoff run signoff/tile_sorter.toml -j $(THREADS) --early $(PNR_DIR)/tile_sorter/3_place.def \
  --out $(CI_DIR)/early-tile_sorter
ci-early-top = signoff run signoff/ers_top.toml -j $(THREADS) --early $(SYNTH_DIR)/ers_top/ers_top.v \
  --out $(CI_DIR)/early-ers_top
ci-bench-top = signoff run signoff/ers_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench-ers_top
ci-bench-tile = signoff run signoff/tile_sorter.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
  --out $(CI_DIR)/bench-tile_sorter
ci-rtl-checks-bad = $(MAKE) rtl-checks-bad

.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  case $$step in \
	    synth) command='$(ci-synth)' ;; \
	    place) command='$(ci-place)' ;; \
	    flow-check) command='$(ci-flow-check)' ;; \
	    check-floorplan) command='$(ci-check-floorplan)' ;; \
	    check-floorplan-bad) command='$(ci-check-floorplan-bad)' ;; \
	    equiv) command='$(ci-equiv)' ;; \
	    early-tile) command='$(ci-early-tile)' ;; \
	    early-top) command='$(ci-early-top)' ;; \
	    bench-top) command='$(ci-bench-top)' ;; \
	    bench-tile) command='$(ci-bench-tile)' ;; \
	    rtl-checks-bad) command='$(ci-rtl-checks-bad)' ;; \
	  esac; \
	  start=$$(date +%s); \
	  if bash -c "$$command" > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; tail -n 25 $(CI_DIR)/$$step.log; \
	  fi; \
	  grep -h "^SIGNOFF\|FIGURE\|^figures" $(CI_DIR)/$$step.log || true; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
