# ============================================================================
# Makefile : flow stages of the partition and the top
# ============================================================================

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 4

YOSYS    := yosys
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
PYTHON_EXE ?= python3
PLATFORM := $(FLOW_HOME)/platforms/asap7

# RTL in dependency order, as each level's design file lists it
rtl_of = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

# Tool versions count as inputs of every stage.
TOOL_VERSIONS := $(shell $(YOSYS) -V; openroad -version)

.PHONY: FORCE
FORCE:

# Keys and reports are kept even where make sees them as intermediate.
.SECONDARY:

# ============================================================================
# Stage keys
# ============================================================================
# A stage is redone when the content of its inputs changes, not their dates.
# Each stage's key lists the hash of every input and is rewritten only when
# that list changes, so an input that is rebuilt to the same content stops
# the rebuild there.
define write_key
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Runs one OpenROAD script on a level; the log sits beside the result.
define run_openroad
	@echo "$(DESIGN): $(notdir $(basename $@))"
	@DESIGN=$(DESIGN) OUT=$(@D) BUILD=$(BUILD) STAGE=$(STAGE) \
	  $(OPENROAD) $(1) > $(basename $@).log 2>&1 \
	  || { tail -40 $(basename $@).log; exit 1; }
endef

COMMON := flow/platform.tcl flow/load.tcl

# ============================================================================
# One level
# ============================================================================
# $(1) short name, $(2) design, $(3) design file, $(4) views from elsewhere,
# $(5) layouts from elsewhere, $(6) their abstracts
define level

$(1)_RTL      ?= $$(call rtl_of,$(3))
$(1)_DIR      := $(BUILD)/$(2)
$(1)_SETTINGS := flow/$(2).tcl
$(1)_BACKEND  := flow/$(2)_backend.tcl
$(1)_SDC      := constraints/$(2).func.sdc constraints/$(2).shift.sdc

# ---------------------------------------------------------------- synthesis
$$($(1)_DIR)/1_synth.key: flow/synth.tcl flow/platform.tcl $$($(1)_SETTINGS) $$($(1)_RTL) FORCE
	$$(write_key)

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.key
	@echo "$(2): synthesis"
	@DESIGN=$(2) OUT=$$(@D) RTL_FILES="$$($(1)_RTL)" $$(YOSYS) -c flow/synth.tcl > $$(@D)/1_synth.log 2>&1 \
	  || { tail -40 $$(@D)/1_synth.log; exit 1; }

# ---------------------------------------------------------------- floorplan
$$($(1)_DIR)/2_floorplan.key: flow/floorplan.tcl $$(COMMON) $$($(1)_SETTINGS) $(4) $$($(1)_DIR)/1_synth.v FORCE
	$$(write_key)

$$($(1)_DIR)/2_floorplan.odb: DESIGN := $(2)
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.key
	$$(call run_openroad,flow/floorplan.tcl)

# ---------------------------------------------------------------- power grid
$$($(1)_DIR)/3_pdn.key: flow/pdn.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_DIR)/2_floorplan.odb FORCE
	$$(write_key)

$$($(1)_DIR)/3_pdn.odb: DESIGN := $(2)
$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/3_pdn.key
	$$(call run_openroad,flow/pdn.tcl)

# ---------------------------------------------------------------- scan flops
$$($(1)_DIR)/4_scan.key: flow/scan.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_DIR)/3_pdn.odb FORCE
	$$(write_key)

$$($(1)_DIR)/4_scan.odb: DESIGN := $(2)
$$($(1)_DIR)/4_scan.odb: $$($(1)_DIR)/4_scan.key
	$$(call run_openroad,flow/scan.tcl)

# ---------------------------------------------------------------- global placement
$$($(1)_DIR)/5_global_place.key: flow/global_place.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_SDC) $$($(1)_DIR)/4_scan.odb FORCE
	$$(write_key)

$$($(1)_DIR)/5_global_place.odb: DESIGN := $(2)
$$($(1)_DIR)/5_global_place.odb: $$($(1)_DIR)/5_global_place.key
	$$(call run_openroad,flow/global_place.tcl)

# ---------------------------------------------------------------- detailed placement
$$($(1)_DIR)/6_place.key: flow/detail_place.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_SDC) $$($(1)_DIR)/5_global_place.odb FORCE
	$$(write_key)

$$($(1)_DIR)/6_place.odb: DESIGN := $(2)
$$($(1)_DIR)/6_place.odb: $$($(1)_DIR)/6_place.key
	$$(call run_openroad,flow/detail_place.tcl)

# ---------------------------------------------------------------- clock trees
$$($(1)_DIR)/7_cts.key: flow/cts.tcl flow/clock.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_BACKEND) $$($(1)_SDC) $(4) $$($(1)_DIR)/6_place.odb FORCE
	$$(write_key)

$$($(1)_DIR)/7_cts.odb: DESIGN := $(2)
$$($(1)_DIR)/7_cts.odb: $$($(1)_DIR)/7_cts.key
	$$(call run_openroad,flow/cts.tcl)

$$($(1)_DIR)/7_scan_hold.key: flow/scan_hold.tcl flow/clock.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_BACKEND) $$($(1)_SDC) $(4) $$($(1)_DIR)/7_cts.odb FORCE
	$$(write_key)

$$($(1)_DIR)/7_scan_hold.odb: DESIGN := $(2)
$$($(1)_DIR)/7_scan_hold.odb: $$($(1)_DIR)/7_scan_hold.key
	$$(call run_openroad,flow/scan_hold.tcl)

# ---------------------------------------------------------------- global route
$$($(1)_DIR)/8_global_route.key: flow/global_route.tcl flow/clock.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_BACKEND) $$($(1)_SDC) $(4) $$($(1)_DIR)/7_scan_hold.odb FORCE
	$$(write_key)

$$($(1)_DIR)/8_global_route.odb: DESIGN := $(2)
$$($(1)_DIR)/8_global_route.odb: $$($(1)_DIR)/8_global_route.key
	$$(call run_openroad,flow/global_route.tcl)

# Detailed routing starts only once the global route has no overflow.
$$($(1)_DIR)/8_global_route.overflow.rpt: flow/overflow.py $$($(1)_DIR)/8_global_route.odb
	@python3 flow/overflow.py $$($(1)_DIR)/8_global_route.log $$@

$$($(1)_DIR)/8_global_route.congestion.png: DESIGN := $(2)
$$($(1)_DIR)/8_global_route.congestion.png: flow/congestion.tcl flow/congestion.py $$($(1)_DIR)/8_global_route.odb
	@echo "$(2): congestion map"
	@DESIGN=$(2) OUT=$$(@D) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -threads $$(THREADS) flow/congestion.tcl \
	  > $$(@D)/8_global_route.congestion.log 2>&1 || { tail -20 $$(@D)/8_global_route.congestion.log; exit 1; }
	@python3 flow/congestion.py $$(@D)/8_global_route.congestion.csv $$(@D)/8_global_route.macros.txt \
	  fakeregfile_128x64 $$@ | tee $$(@D)/8_global_route.congestion.rpt

# ---------------------------------------------------------------- detailed route
$$($(1)_DIR)/9_detail_route.key: flow/detail_route.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_BACKEND) $$($(1)_DIR)/8_global_route.odb FORCE
	$$(write_key)

$$($(1)_DIR)/9_detail_route.odb: DESIGN := $(2)
$$($(1)_DIR)/9_detail_route.odb: $$($(1)_DIR)/9_detail_route.key $$($(1)_DIR)/8_global_route.overflow.rpt
	$$(call run_openroad,flow/detail_route.tcl)

# ---------------------------------------------------------------- fill and final views
$$($(1)_DIR)/10_final.key: flow/final.tcl flow/clock.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_BACKEND) $$($(1)_SDC) $(4) $$($(1)_DIR)/9_detail_route.odb FORCE
	$$(write_key)

$$($(1)_DIR)/final.odb: DESIGN := $(2)
$$($(1)_DIR)/final.odb: $$($(1)_DIR)/10_final.key
	$$(call run_openroad,flow/final.tcl)

$$($(1)_DIR)/final.gds: flow/stream.py $$($(1)_DIR)/final.odb $(5)
	@echo "$(2): GDS"
	@$$(PYTHON_EXE) flow/stream.py --tech $$(PLATFORM)/KLayout/asap7.lyt --def $$($(1)_DIR)/final.def --top $(2) \
	  --lef $$(PLATFORM)/lef/asap7_tech_1x_201209.lef $$(foreach f,L R SL,$$(PLATFORM)/lef/asap7sc7p5t_28_$$(f)_1x_220121a.lef) \
	    $$(PLATFORM)/lef/fakeregfile_128x64.lef $(6) \
	  --gds $$(foreach f,L R SL,$$(PLATFORM)/gds/asap7sc7p5t_28_$$(f)_220121a.gds) $(5) \
	  --empty fakeregfile_128x64 --out $$(@D)/final.tmp.gds > $$(@D)/final.gds.log 2>&1 \
	  || { tail -20 $$(@D)/final.gds.log; rm -f $$(@D)/final.tmp.gds; exit 1; }
	@mv $$(@D)/final.tmp.gds $$@

# ---------------------------------------------------------------- reports
$$($(1)_DIR)/%.timing.key: flow/timing.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_SDC) $$($(1)_DIR)/%.odb FORCE
	$$(write_key)

$$($(1)_DIR)/%.timing.rpt: DESIGN := $(2)
$$($(1)_DIR)/%.timing.rpt: STAGE = $$*
$$($(1)_DIR)/%.timing.rpt: $$($(1)_DIR)/%.timing.key
	$$(call run_openroad,flow/timing.tcl)

$$($(1)_DIR)/%.checks.key: flow/check_stage.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_SDC) $$($(1)_DIR)/%.odb FORCE
	$$(write_key)

$$($(1)_DIR)/%.checks.rpt: DESIGN := $(2)
$$($(1)_DIR)/%.checks.rpt: STAGE = $$*
$$($(1)_DIR)/%.checks.rpt: $$($(1)_DIR)/%.checks.key
	@echo "$(2): checks of $$*"
	@rm -f $$@ $$(@D)/$$*.checks.func.rpt $$(@D)/$$*.checks.shift.rpt
	@for mode in func shift; do \
	  DESIGN=$(2) OUT=$$(@D) STAGE=$$* MODE=$$$$mode $$(OPENROAD) flow/check_stage.tcl \
	    > $$(@D)/$$*.checks.$$$$mode.log 2>&1 || failed=1; \
	  cat $$(@D)/$$*.checks.$$$$mode.rpt 2>/dev/null || { tail -20 $$(@D)/$$*.checks.$$$$mode.log; failed=1; }; \
	done; \
	if [ -n "$$$$failed" ]; then exit 1; fi; \
	cat $$(@D)/$$*.checks.func.rpt $$(@D)/$$*.checks.shift.rpt > $$@

$$($(1)_DIR)/%.png: DESIGN := $(2)
$$($(1)_DIR)/%.png: STAGE = $$*
$$($(1)_DIR)/%.png: flow/picture.tcl $$($(1)_DIR)/%.odb
	@echo "$(2): picture of $$*"
	@DESIGN=$(2) OUT=$$(@D) STAGE=$$* $$(OPENROAD) flow/picture.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

# ---------------------------------------------------------------- short names
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-global-place $(1)-place $(1)-timing $(1)-picture
.PHONY: $(1)-cts $(1)-route $(1)-final
$(1)-synth:        $$($(1)_DIR)/1_synth.v
$(1)-floorplan:    $$($(1)_DIR)/2_floorplan.odb
$(1)-pdn:          $$($(1)_DIR)/3_pdn.odb
$(1)-scan:         $$($(1)_DIR)/4_scan.odb
$(1)-global-place: $$($(1)_DIR)/5_global_place.odb
$(1)-place:        $$($(1)_DIR)/6_place.odb $$($(1)_DIR)/6_place.timing.rpt $$($(1)_DIR)/6_place.checks.rpt
$(1)-timing:       $$($(1)_DIR)/6_place.timing.rpt
$(1)-picture:      $$($(1)_DIR)/6_place.png
$(1)-cts:          $$($(1)_DIR)/7_cts.odb $$($(1)_DIR)/7_scan_hold.odb
$(1)-route:        $$($(1)_DIR)/8_global_route.overflow.rpt $$($(1)_DIR)/8_global_route.congestion.png $$($(1)_DIR)/9_detail_route.odb
$(1)-final:        $$($(1)_DIR)/final.odb $$($(1)_DIR)/final.gds $$($(1)_DIR)/final.png

endef

# ============================================================================
# Partition views for the top
# ============================================================================
PORT_VIEWS := $(BUILD)/tgw_port/tgw_port.lef \
              $(BUILD)/tgw_port/tgw_port_slow.lib \
              $(BUILD)/tgw_port/tgw_port_typical.lib \
              $(BUILD)/tgw_port/tgw_port_fast.lib

$(eval $(call level,port,tgw_port,designs/tgw_port.json,,,))
$(eval $(call level,top,tgw_top,design.json,$(PORT_VIEWS),$(BUILD)/tgw_port/final.gds,$(BUILD)/tgw_port/tgw_port.lef))

# The abstract and each timing model come from the routed partition, each
# model in a session with one corner loaded.
$(BUILD)/tgw_port/abstract.key: flow/abstract.tcl $(COMMON) flow/tgw_port.tcl flow/tgw_port_backend.tcl constraints/tgw_port.func.sdc $(BUILD)/tgw_port/final.odb FORCE
	$(write_key)

$(BUILD)/tgw_port/tgw_port.lef: DESIGN := tgw_port
$(BUILD)/tgw_port/tgw_port.lef: STAGE := lef
$(BUILD)/tgw_port/tgw_port.lef: $(BUILD)/tgw_port/abstract.key
	$(call run_openroad,flow/abstract.tcl)

$(BUILD)/tgw_port/tgw_port_%.lib: DESIGN := tgw_port
$(BUILD)/tgw_port/tgw_port_%.lib: STAGE = $*
$(BUILD)/tgw_port/tgw_port_%.lib: $(BUILD)/tgw_port/abstract.key
	$(call run_openroad,flow/abstract.tcl)

.PHONY: port-abstract port-views
port-abstract: $(PORT_VIEWS)
port-views:    $(PORT_VIEWS)

# ============================================================================
# Checks
# ============================================================================
# CI takes the partition through global placement. The stage check fails on
# an unconstrained endpoint, an SDC name that matches nothing, an illegal
# macro or an unconnected supply pin.
.PHONY: ci-flow
ci-flow: $(BUILD)/tgw_port/5_global_place.checks.rpt

# The placed partition and its settings against the floorplan and scan targets.
.PHONY: floorplan-check floorplan-check-top
floorplan-check: $(BUILD)/tgw_port/6_place.odb
	@DESIGN=tgw_port SETTINGS=flow/tgw_port.tcl DB=$< \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/tgw_port/floorplan_check.log
	@grep -q "^floorplan check: PASS" $(BUILD)/tgw_port/floorplan_check.log

floorplan-check-top: $(BUILD)/tgw_top/6_place.odb
	@DESIGN=tgw_top SETTINGS=flow/tgw_top.tcl DB=$< \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/tgw_top/floorplan_check.log
	@grep -q "^floorplan check: PASS" $(BUILD)/tgw_top/floorplan_check.log

# The same check must fail on a copy of the settings that routes up to M7.
.PHONY: floorplan-check-bad
floorplan-check-bad: $(BUILD)/tgw_port/6_place.odb
	@mkdir -p $(BUILD)/tgw_port/floorplan_check_bad
	@sed 's/^set max_route_layer .*/set max_route_layer   M7/' flow/tgw_port.tcl > $(BUILD)/tgw_port/floorplan_check_bad/tgw_port.tcl
	@DESIGN=tgw_port SETTINGS=$(BUILD)/tgw_port/floorplan_check_bad/tgw_port.tcl DB=$< \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/tgw_port/floorplan_check_bad/check.log 2>&1; \
	  if grep -q "^floorplan check: FAIL" $(BUILD)/tgw_port/floorplan_check_bad/check.log \
	     && grep -q "routing layers" $(BUILD)/tgw_port/floorplan_check_bad/check.log; then \
	    echo "floorplan-check-bad: the check failed on the wrong layer, as it must"; \
	  else \
	    cat $(BUILD)/tgw_port/floorplan_check_bad/check.log; \
	    echo "floorplan-check-bad: the check did not catch the wrong layer"; exit 1; \
	  fi

# The overflow check must fail on a copy of the global route log whose last
# congestion report has overflow.
.PHONY: overflow-check-bad
overflow-check-bad: $(BUILD)/tgw_port/8_global_route.overflow.rpt
	@mkdir -p $(BUILD)/tgw_port/overflow_check_bad
	@awk '/Final congestion report/ {n = NR} {line[NR] = $$0} END {for (i = 1; i <= NR; i++) { \
	  if (i > n && line[i] ~ /^(M3|Total) /) sub(/0 \/ +0 \/ +0$$/, "0 / 7 / 7", line[i]); print line[i] }}' \
	  $(BUILD)/tgw_port/8_global_route.log > $(BUILD)/tgw_port/overflow_check_bad/8_global_route.log
	@if python3 flow/overflow.py $(BUILD)/tgw_port/overflow_check_bad/8_global_route.log \
	     $(BUILD)/tgw_port/overflow_check_bad/overflow.rpt > $(BUILD)/tgw_port/overflow_check_bad/check.log 2>&1; then \
	  cat $(BUILD)/tgw_port/overflow_check_bad/check.log; \
	  echo "overflow-check-bad: the check passed a route with overflow"; exit 1; \
	elif grep -q "overflow: 7 (FAIL)" $(BUILD)/tgw_port/overflow_check_bad/check.log; then \
	  echo "overflow-check-bad: the check failed on the overflow, as it must"; \
	else \
	  cat $(BUILD)/tgw_port/overflow_check_bad/check.log; \
	  echo "overflow-check-bad: the check failed for another reason"; exit 1; \
	fi

# ============================================================================
# Sign-off groups and the project's own checks
# ============================================================================
SIGNOFF_CORES ?= 4

.PHONY: bench mutants early-port early-top flat-timing model
bench:
	signoff run signoff/tgw_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_bench

mutants:
	signoff run signoff/tgw_top.toml --only mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_mutants

# CI places only the partition, so the top's constraints are held to their
# limits on its synthesized netlist.
early-port: $(BUILD)/tgw_port/5_global_place.odb
	signoff run signoff/tgw_port.toml --early $< -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early_port

early-top: $(BUILD)/tgw_top/1_synth.v
	signoff run signoff/tgw_top.toml --early $< -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early_top

# Flat timing of the placed hierarchy, both modes, both corners.
FLAT := $(BUILD)/flat/6_place
flat-timing: $(BUILD)/tgw_port/6_place.odb $(BUILD)/tgw_top/6_place.odb
	@mkdir -p $(FLAT)
	@for design in tgw_port tgw_top; do \
	  STEP=extract STAGE=6_place BUILD=$(BUILD) DESIGN=$$design OUT=$(BUILD)/$$design \
	    $(OPENROAD) scripts/flat_timing.tcl > $(FLAT)/extract_$$design.log 2>&1 \
	    || { tail -20 $(FLAT)/extract_$$design.log; exit 1; }; \
	done
	@for mode in func shift; do for corner in slow fast; do \
	  STEP=flat STAGE=6_place BUILD=$(BUILD) MODE=$$mode CORNER=$$corner \
	    sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/flat_$$mode.$$corner.log 2>&1 \
	    || { tail -20 $(FLAT)/flat_$$mode.$$corner.log; exit 1; }; \
	  cat $(FLAT)/flat_timing.$$mode.$$corner.rpt; \
	done; done

model:
	$(MAKE) -C model

# ============================================================================
# Sign-off of both levels
# ============================================================================
# Both levels are built to GDS first. Each run is made even when the other
# fails, and the target fails if either does.
.PHONY: signoff
signoff: port-final port-views top-final
	@status=0; \
	signoff run signoff/tgw_port.toml -j 8 --out $(BUILD)/so_port || status=1; \
	signoff run signoff/tgw_top.toml -j 8 --out $(BUILD)/so_top || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
# Each step runs even when an earlier one failed, and the closing line counts
# them.
CI_STEPS := bench mutants ci-flow early-port early-top floorplan-check floorplan-check-bad

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step SIGNOFF_CORES=8; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
