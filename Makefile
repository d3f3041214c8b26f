# ============================================================================
# Makefile : flow stages of the partition and the top
# ============================================================================

SHELL   := /bin/bash
BUILD   ?= build
# Placement, routing and repair give the same result again only at the same
# thread count. Every build in the run records used 8, so make's default is
# 8; CI's lanes give their own counts.
THREADS ?= 8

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
$$($(1)_DIR)/5_global_place.key: flow/global_place.tcl flow/regions.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_SDC) $$($(1)_DIR)/4_scan.odb FORCE
	$$(write_key)

$$($(1)_DIR)/5_global_place.odb: DESIGN := $(2)
$$($(1)_DIR)/5_global_place.odb: $$($(1)_DIR)/5_global_place.key
	$$(call run_openroad,flow/global_place.tcl)

# ---------------------------------------------------------------- detailed placement
$$($(1)_DIR)/6_place.key: flow/detail_place.tcl flow/test_mode_chain.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_SDC) $$($(1)_DIR)/5_stitch.odb FORCE
	$$(write_key)

$$($(1)_DIR)/6_place.odb: DESIGN := $(2)
$$($(1)_DIR)/6_place.odb: $$($(1)_DIR)/6_place.key
	$$(call run_openroad,flow/detail_place.tcl)

# ---------------------------------------------------------------- clock trees
$$($(1)_DIR)/7_cts.key: flow/cts.tcl flow/cts_repair.tcl flow/clock.tcl flow/restitch.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_BACKEND) $$($(1)_SDC) $(4) $$($(1)_DIR)/6_place.odb FORCE
	$$(write_key)

$$($(1)_DIR)/7_cts.odb: DESIGN := $(2)
$$($(1)_DIR)/7_cts.odb: $$($(1)_DIR)/7_cts.key
	$$(call run_openroad,flow/cts.tcl)
	@DESIGN=$(2) OUT=$$(@D) BUILD=$$(BUILD) STAGE=7_cts $$(OPENROAD) flow/cts_repair.tcl > $$(@D)/7_cts_repair.log 2>&1 \
	  || { tail -40 $$(@D)/7_cts_repair.log; exit 1; }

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

# Detailed routing starts only once the global route has no overflow. The
# report is an order-only prerequisite of the route: a newer copy of the
# check's script reruns the check, not the route.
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
$$($(1)_DIR)/9_detail_route.odb: $$($(1)_DIR)/9_detail_route.key | $$($(1)_DIR)/8_global_route.overflow.rpt
	$$(call run_openroad,flow/detail_route.tcl)

# ---------------------------------------------------------------- sizing ECO
# A level that lists $(1)_ECO_FILES also gets rounds of flow/eco_hold.tcl and
# flow/eco_route.tcl on the routed database after the flavour swaps, in the
# order of $(1)_ECO_ROUNDS: func and shift are hold rounds in that mode,
# setup a design and setup repair round, each on the last one's placement,
# and route a detailed route of the rounds before it. A route follows the
# last round when the list does not end with one. A route that stops on a
# pin without access (DRT-1231) runs again with that pin's net unrouted, up
# to four attempts in all. The last route writes 9_eco.setup.rpt, the
# setup that the rounds cost, which make eco-setup-check judges. The list
# is part of the key.
$$($(1)_DIR)/9_eco.key: private TOOL_VERSIONS += $$(if $$(strip $$($(1)_ECO_ROUNDS)),ECO rounds: $$($(1)_ECO_ROUNDS)$$(if $$(filter incremental,$$($(1)_ECO_ROUTE)), and an incremental route))
$$($(1)_DIR)/9_eco.key: flow/eco.tcl flow/eco_apply.tcl flow/clock.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_BACKEND) $$($(1)_SDC) $$($(1)_ECO_FILES) $(4) $$($(1)_DIR)/9_detail_route.odb FORCE
	$$(write_key)

$$($(1)_DIR)/9_eco.odb: DESIGN := $(2)
$$($(1)_DIR)/9_eco.odb: $$($(1)_DIR)/9_eco.key
	@rm -f $$@
	$$(call run_openroad,flow/eco.tcl)
	@DESIGN=$(2) OUT=$$(@D) BUILD=$$(BUILD) $$(OPENROAD) flow/eco_apply.tcl > $$(@D)/9_eco_apply.log 2>&1 \
	  || { tail -20 $$(@D)/9_eco_apply.log; exit 1; }
	@if [ -n "$$($(1)_ECO_FILES)" ]; then \
	  mv $$@ $$(@D)/9_eco_swap.odb; \
	  rm -f $$(@D)/eco_setup_before.txt $$(@D)/eco_dirty_nets.txt $$(@D)/9_eco_*.access_pins.txt $$(@D)/9_eco.setup.rpt; \
	  rounds="$$($(1)_ECO_ROUNDS)"; \
	  case "$$$$rounds" in *route) ;; *) rounds="$$$$rounds route";; esac; \
	  last=$$$$(echo $$$$rounds | wc -w); n=0; in=9_eco_swap; out=; \
	  for mode in $$$$rounds; do \
	    n=$$$$((n + 1)); \
	    if [ $$$$mode = route ]; then \
	      test -n "$$$$out" || { echo "$(2): an ECO route needs a round before it"; exit 1; }; \
	      echo "$(2): ECO detailed route of $$$$out"; \
	      for attempt in 1 2 3 4; do \
	        DESIGN=$(2) OUT=$$(@D) BUILD=$$(BUILD) ECO_OUT=$$$$out ECO_ROUTE=$$($(1)_ECO_ROUTE) ECO_SETUP_CHECK=$$$$([ $$$$n -eq $$$$last ] && echo 1 || echo 0) \
	          $$(OPENROAD) flow/eco_route.tcl > $$(@D)/$$$$out.route.log 2>&1; status=$$$$?; \
	        [ $$$$status -eq 3 ] || break; \
	        echo "$(2): ECO detailed route again with the net of $$$$(tail -1 $$(@D)/$$$$out.access_pins.txt) unrouted"; \
	      done; \
	      [ $$$$status -eq 0 ] || { tail -40 $$(@D)/$$$$out.route.log; exit 1; }; \
	      in=$$$$out; out=; \
	    else \
	      out=9_eco_$$$${n}_$$$$mode; \
	      echo "$(2): ECO round $$$$n, $$$$mode mode"; \
	      if [ "$$($(1)_ECO_ROUTE)" = incremental ]; then \
	        DESIGN=$(2) OUT=$$(@D) BUILD=$$(BUILD) ECO_IN=$$$$in ECO_OUT=$$$$out $$(OPENROAD) flow/eco_extract.tcl \
	          > $$(@D)/$$$$out.extract.log 2>&1 || { tail -40 $$(@D)/$$$$out.extract.log; exit 1; }; \
	      fi; \
	      DESIGN=$(2) OUT=$$(@D) BUILD=$$(BUILD) MODE=$$$$mode ECO_IN=$$$$in ECO_OUT=$$$$out ECO_ROUTE=$$($(1)_ECO_ROUTE) $$(OPENROAD) flow/eco_hold.tcl \
	        > $$(@D)/$$$$out.log 2>&1 || { tail -40 $$(@D)/$$$$out.log; exit 1; }; \
	      in=$$$$out.placed; \
	    fi; \
	  done; \
	  cp $$(@D)/$$$$in.odb $$@.tmp && mv $$@.tmp $$@; \
	fi

# ---------------------------------------------------------------- fill and final views
$$($(1)_DIR)/10_final.key: flow/final.tcl flow/clock.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_BACKEND) $$($(1)_SDC) $(4) $$($(1)_DIR)/9_eco.odb FORCE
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

# The partition's ECO rounds: design and setup repair on the routed
# extraction, then a functional hold round, then the ECO's detailed route.
# The global route's parasitics left 29 pins over the 320 ps slew limit at
# SS after routing. With the setup round alone, the routed partition of
# commit 0c8bf00 read hold at FF -3.5 ps on a scan input
# (rdi_tx_data[15]_reg to u_ingress.g_slot[6].request_store[64]_reg/SI).
port_ECO_ROUNDS ?= setup func
port_ECO_ROUTE  ?= full
port_ECO_FILES := $(if $(strip $(port_ECO_ROUNDS)),flow/eco_hold.tcl flow/test_mode_chain.tcl flow/eco_route.tcl flow/tgw_port_eco.tcl)
$(eval $(call level,port,tgw_port,designs/tgw_port.json,,,))
# The top's ECO rounds (flow/eco_hold.tcl): a clock round (flow/eco_clock.tcl:
# port registers moved to leaves near the core_clk mean, and scan_clk's feed
# to the receive clock muxes rebuilt) and a detailed route of it, so that
# the rounds after it judge the new clock wires as routed; a functional and a
# shift-mode hold round (flow/eco_branch.tcl: the local link's inputs with an
# earlier early budget and their cones repaired on their branches; the shift
# round pads the scan_clk feed); a design and setup repair round in
# functional mode, and a last functional hold round for what the setup round
# costs, then the ECO's detailed route. The routes are incremental: they keep
# the wires of every net that no round touched (flow/eco_route.tcl). On build
# N the full route moved the grant loop's nets and took setup at SS from
# -21.1 to -59.7 ps; on a copy of build N's routed database the incremental
# route ended at -10.9 ps (runs: layout of the second reorder repair).
# Another list may be given, as in make top-final top_ECO_ROUNDS="func shift
# route setup"; an empty one leaves the rounds out.
top_ECO_ROUNDS ?= clock route func shift setup func
top_ECO_ROUTE  ?= incremental
top_ECO_FILES := $(if $(strip $(top_ECO_ROUNDS)),flow/eco_hold.tcl flow/eco_clock.tcl flow/eco_branch.tcl flow/clock_schedule.tcl flow/eco_extract.tcl flow/test_mode_chain.tcl flow/eco_route.tcl flow/tgw_top_eco.tcl)
$(eval $(call level,top,tgw_top,design.json,$(PORT_VIEWS),$(BUILD)/tgw_port/final.gds,$(BUILD)/tgw_port/tgw_port.lef))

# ECO setup check: the ECO rounds of each level may cost no more setup at SS
# in functional mode than the level's eco_setup_loss (flow/tgw_port_eco.tcl,
# flow/tgw_top_eco.tcl), read on the routed extraction before the rounds and
# after their last route. The ECO stage writes the figures to
# 9_eco.setup.rpt and keeps its database whatever they are, so that the
# final stage, sign-off and the project's checks read it; this check fails
# where the loss is over the limit. eco-setup-check-bad shows it fail on a
# report whose loss is over the limit, on one whose verdict disagrees with
# its figures, and on one with a line missing.
ECO_SETUP_REPORTS := $(BUILD)/tgw_port/9_eco.setup.rpt $(BUILD)/tgw_top/9_eco.setup.rpt
ECO_SETUP_BAD     := $(BUILD)/eco_setup_bad

.PHONY: eco-setup-check eco-setup-check-bad
eco-setup-check: $(BUILD)/tgw_port/9_eco.odb $(BUILD)/tgw_top/9_eco.odb
	@python3 scripts/check_eco_setup.py $(ECO_SETUP_REPORTS)

eco-setup-check-bad:
	@rm -rf $(ECO_SETUP_BAD) && mkdir -p $(ECO_SETUP_BAD)
	@printf 'before_ps 2.6\nafter_ps -14.8\nloss_ps 17.4\nlimit_ps 10\nresult FAIL\n' > $(ECO_SETUP_BAD)/over.rpt
	@printf 'before_ps 2.6\nafter_ps -14.8\nloss_ps 17.4\nlimit_ps 10\nresult PASS\n' > $(ECO_SETUP_BAD)/verdict.rpt
	@printf 'before_ps 2.6\nloss_ps 1.0\nlimit_ps 10\nresult PASS\n' > $(ECO_SETUP_BAD)/short.rpt
	@printf 'before_ps 2.6\nafter_ps 1.6\nloss_ps 1.0\nlimit_ps 10\nresult PASS\n' > $(ECO_SETUP_BAD)/good.rpt
	@python3 scripts/check_eco_setup.py $(ECO_SETUP_BAD)/good.rpt > $(ECO_SETUP_BAD)/good.log 2>&1 \
	  || { cat $(ECO_SETUP_BAD)/good.log; echo "eco-setup-check-bad: the check failed a report within the limit"; exit 1; }
	@for bad in over verdict short; do \
	  if python3 scripts/check_eco_setup.py $(ECO_SETUP_BAD)/$$bad.rpt > $(ECO_SETUP_BAD)/$$bad.log 2>&1; then \
	    cat $(ECO_SETUP_BAD)/$$bad.log; echo "eco-setup-check-bad: the check passed $$bad.rpt"; exit 1; \
	  fi; \
	  echo "eco-setup-check-bad: $$bad.rpt fails as it should: $$(head -1 $(ECO_SETUP_BAD)/$$bad.log)"; \
	done

# The top's clock schedule (flow/clock_schedule.tcl) is an input of its tree
# stage only.
$(BUILD)/tgw_top/7_cts.key: flow/clock_schedule.tcl

# The top's own global-route settings are an input of that stage only.
$(BUILD)/tgw_top/8_global_route.key: flow/tgw_top_route.tcl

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
# Scan chains
# ============================================================================
# The stitch stage sits between global and detailed placement, and 6_place
# reads its database.
define scan_level

$$($(1)_DIR)/5_stitch.key: flow/stitch.tcl $$(COMMON) $$($(1)_SETTINGS) $$($(1)_DIR)/5_global_place.odb FORCE
	$$(write_key)

$$($(1)_DIR)/5_stitch.odb: DESIGN := $(2)
$$($(1)_DIR)/5_stitch.odb: $$($(1)_DIR)/5_stitch.key
	$$(call run_openroad,flow/stitch.tcl)

.PHONY: $(1)-stitch
$(1)-stitch: $$($(1)_DIR)/5_stitch.odb

endef

$(eval $(call scan_level,port,tgw_port))
$(eval $(call scan_level,top,tgw_top))

# ---------------------------------------------------------------- chain check
# A passing check leaves scan_chains.rpt, which the shift test reads. The top
# takes the partition's chain lengths from the partition's report.
define check_chains
	@DESIGN=$(1) DB=$(2) REPORT=$(BUILD)/$(1)/scan_chains.rpt PARTITION_REPORT=$(BUILD)/tgw_port/scan_chains.rpt \
	  $(OPENROAD) scripts/check_scan.tcl > $(BUILD)/$(1)/scan_check.log 2>&1; \
	  grep -E "^  (pass|FAIL)|^scan check" $(BUILD)/$(1)/scan_check.log; \
	  grep -q "^scan check: PASS" $(BUILD)/$(1)/scan_check.log || { tail -5 $(BUILD)/$(1)/scan_check.log; exit 1; }
endef

.PHONY: scan-check scan-check-top scan-check-bad
scan-check: $(BUILD)/tgw_port/6_place.odb
	$(call check_chains,tgw_port,$<)

scan-check-top: scan-check $(BUILD)/tgw_top/6_place.odb
	$(call check_chains,tgw_top,$(BUILD)/tgw_top/6_place.odb)

# The check must fail on three planted faults in copies of the stitched
# partition: a chain through two clocks with no lock-up latch, a chain ending
# on a synchronizer first stage, and a flop left out.
SCAN_BAD := $(BUILD)/tgw_port/scan_check_bad
scan-check-bad: $(BUILD)/tgw_port/5_stitch.odb
	@mkdir -p $(SCAN_BAD)
	@missed=0; \
	for fault in mixed sync_end unstitched; do \
	  case $$fault in \
	    mixed)      expect="without a lock-up latch" ;; \
	    sync_end)   expect="no synchronizer first stage" ;; \
	    unstitched) expect="in no chain" ;; \
	  esac; \
	  DB=$< FAULT=$$fault OUT_DB=$(SCAN_BAD)/$$fault.odb \
	    $(OPENROAD) scripts/break_scan.tcl > $(SCAN_BAD)/$$fault.break.log 2>&1 \
	    || { tail -5 $(SCAN_BAD)/$$fault.break.log; exit 1; }; \
	  DESIGN=tgw_port DB=$(SCAN_BAD)/$$fault.odb REPORT=$(SCAN_BAD)/$$fault.rpt \
	    $(OPENROAD) scripts/check_scan.tcl > $(SCAN_BAD)/$$fault.log 2>&1; \
	  if grep -q "^scan check: FAIL" $(SCAN_BAD)/$$fault.log \
	     && grep "^  FAIL" $(SCAN_BAD)/$$fault.log | grep -q "$$expect"; then \
	    echo "scan-check-bad: $$fault caught"; grep "^  FAIL" $(SCAN_BAD)/$$fault.log; \
	  else \
	    tail -20 $(SCAN_BAD)/$$fault.log; echo "scan-check-bad: $$fault not caught"; missed=1; \
	  fi; \
	done; \
	test $$missed -eq 0

# ---------------------------------------------------------------- shift exceptions at the top
# The top's shift SDC leaves the partition inputs of its partition_data_pins
# list untimed; scripts/check_d_only.tcl shows on the partition's netlist
# that each ends only at scan flops' D pins. Any database from scan
# stitching on serves (before it, a scan flop's SI shares its D pin's net);
# the release reads the routed one.
D_ONLY_DB ?= $(BUILD)/tgw_port/final.odb
D_ONLY_BAD := $(BUILD)/tgw_port/d_only_bad
define check_d_only
	@test -s $(1) || { echo "d-only check: FAIL, no $(1)"; exit 1; }
	@DESIGN=tgw_port OUT=$(BUILD)/tgw_port BUILD=$(BUILD) DB=$(1) SDC=$(2) \
	  $(OPENROAD) scripts/check_d_only.tcl > $(3) 2>&1; \
	  grep -E "^  |^d-only check" $(3) || tail -20 $(3)
endef

.PHONY: d-only-check d-only-check-bad
d-only-check:
	@mkdir -p $(BUILD)/tgw_port
	$(call check_d_only,$(D_ONLY_DB),constraints/tgw_top.shift.sdc,$(BUILD)/tgw_port/d_only_check.log)
	@grep -q "^d-only check: PASS" $(BUILD)/tgw_port/d_only_check.log

# The check must fail on a copy of the SDC whose list also names the
# partitions' scan inputs and rx_rst_n, which reach SI pins and flops
# without a scan mux.
d-only-check-bad:
	@mkdir -p $(D_ONLY_BAD)
	@sed 's|{u_port\*/rdi_rx_data\[\*\]|{u_port*/scan_in[*] u_port*/rx_rst_n u_port*/rdi_rx_data[*]|' \
	  constraints/tgw_top.shift.sdc > $(D_ONLY_BAD)/bad.sdc
	@! cmp -s constraints/tgw_top.shift.sdc $(D_ONLY_BAD)/bad.sdc || { echo "d-only-check-bad: the SDC was not changed"; exit 1; }
	$(call check_d_only,$(D_ONLY_DB),$(D_ONLY_BAD)/bad.sdc,$(D_ONLY_BAD)/check.log)
	@grep -q "^d-only check: FAIL" $(D_ONLY_BAD)/check.log \
	  && grep -q "scan_in.* not a D pin" $(D_ONLY_BAD)/check.log \
	  && grep -q "rx_rst_n.* not a scan flop" $(D_ONLY_BAD)/check.log \
	  && echo "d-only-check-bad: both planted pins caught" \
	  || { echo "d-only-check-bad: a planted pin was not caught"; exit 1; }

# CI reads the placed partition, which its scan chain check builds.
.PHONY: d-only-check-early d-only-check-bad-early
d-only-check-early: $(BUILD)/tgw_port/6_place.odb
	@$(MAKE) --no-print-directory d-only-check D_ONLY_DB=$<
d-only-check-bad-early: $(BUILD)/tgw_port/6_place.odb
	@$(MAKE) --no-print-directory d-only-check-bad D_ONLY_DB=$<

# ---------------------------------------------------------------- shift test
# Kit cells are modelled from their Liberty functions. tests/models/kit_cells.sv
# holds the ones whose Liberty has no function (the clock gate) and takes
# precedence.
KIT_NLDM   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_SLOW   := $(foreach flavour,LVT RVT SLVT,$(foreach group,AO OA SIMPLE INVBUF SEQ,$(wildcard $(KIT_NLDM)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
HAND_CELLS  = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tests/models/kit_cells.sv)
SHIFT_DIR  := $(BUILD)/scan_shift
SHIFT_SIM  := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
              -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module tgw_scan_shift_tb
SHIFT_MODELS = $(SHIFT_DIR)/kit_liberty.v tests/models/kit_cells.sv rtl/models/fakeregfile_128x64.sv

$(SHIFT_DIR)/kit_liberty.v: tests/models/kit_cells.sv
	@mkdir -p $(@D)
	@test -n "$(KIT_SLOW)" || { echo "no ASAP7 Liberty under $(KIT_NLDM)"; exit 1; }
	@$(YOSYS) -p "read_liberty -ignore_miss_func $(KIT_SLOW); delete $(HAND_CELLS); write_verilog -noattr $@.tmp" \
	  > $(@D)/kit_liberty.log 2>&1 || { tail -20 $(@D)/kit_liberty.log; exit 1; }
	@mv $@.tmp $@

$(BUILD)/%/6_place.v: $(BUILD)/%/6_place.odb scripts/write_netlist.tcl
	@DB=$< NETLIST=$@.tmp $(OPENROAD) scripts/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@mv $@.tmp $@

# $(1) run name, $(2) chain report, $(3) netlists, $(4) Verilator options.
# Passes when every chain gives back its pattern after its length.
define shift_test
	@rm -rf $(SHIFT_DIR)/$(1) && mkdir -p $(SHIFT_DIR)/$(1)
	@awk '/^ *[0-9]+ /{print $$1, $$3, $$4}' $(2) > $(SHIFT_DIR)/$(1)/chains.txt
	@start=$$(date +%s); \
	$(SHIFT_SIM) $(4) --Mdir $(SHIFT_DIR)/$(1)/obj $(SHIFT_MODELS) $(3) tb/tgw_scan_shift_tb.sv \
	  > $(SHIFT_DIR)/$(1)/build.log 2>&1 || { tail -20 $(SHIFT_DIR)/$(1)/build.log; exit 1; }; \
	built=$$(date +%s); \
	$(SHIFT_DIR)/$(1)/obj/Vtgw_scan_shift_tb +chains=$(SHIFT_DIR)/$(1)/chains.txt > $(SHIFT_DIR)/$(1)/shift.log 2>&1; \
	status=$$?; \
	grep -E "^chain|^SCAN SHIFT" $(SHIFT_DIR)/$(1)/shift.log | head -40; \
	echo "scan shift $(1): build $$((built - start)) s, run $$(($$(date +%s) - built)) s"; \
	test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(SHIFT_DIR)/$(1)/shift.log
endef

.PHONY: scan-shift scan-shift-top scan-shift-bad
scan-shift: scan-check $(SHIFT_DIR)/kit_liberty.v $(BUILD)/tgw_port/6_place.v
	$(call shift_test,port,$(BUILD)/tgw_port/scan_chains.rpt,$(BUILD)/tgw_port/6_place.v,)

# The partitions run as their own placed netlist, so chains 0 to 15 are
# shifted through real partition flops behind the top's clock muxes.
scan-shift-top: scan-check-top $(SHIFT_DIR)/kit_liberty.v $(BUILD)/tgw_port/6_place.v $(BUILD)/tgw_top/6_place.v
	$(call shift_test,top,$(BUILD)/tgw_top/scan_chains.rpt,$(BUILD)/tgw_top/6_place.v $(BUILD)/tgw_port/6_place.v,-DTOP)

# The same test must fail on a copy of the partition netlist with the SI pin
# of its 1000th scan flop tied low.
scan-shift-bad: scan-check $(SHIFT_DIR)/kit_liberty.v $(BUILD)/tgw_port/6_place.v
	@mkdir -p $(SHIFT_DIR)
	@line=$$(grep -n '\.SI(' $(BUILD)/tgw_port/6_place.v | sed -n 1000p | cut -d: -f1); \
	  test -n "$$line" && sed "$$line s/\.SI([^)]*)/.SI(1'b0)/" $(BUILD)/tgw_port/6_place.v > $(SHIFT_DIR)/cut_link.v; \
	  ! cmp -s $(BUILD)/tgw_port/6_place.v $(SHIFT_DIR)/cut_link.v
	@if $(MAKE) --no-print-directory shift-cut-link; then \
	  echo "scan-shift-bad: the cut link was not caught"; exit 1; \
	elif grep -q "^SCAN SHIFT FAIL: 1 of 4 chains" $(SHIFT_DIR)/cut_link/shift.log; then \
	  echo "scan-shift-bad: the cut link failed the shift test, as it must"; \
	else \
	  echo "scan-shift-bad: the test did not run to its verdict"; exit 1; \
	fi

# The shift test must also fail when scan_en drops for one cycle in the middle
# of the shift: the check at every scan flop's SE pin catches it.
.PHONY: scan-shift-se-bad
# It reuses the model that scan-shift built, when that is newer than the
# netlist, and builds it otherwise.
scan-shift-se-bad: $(BUILD)/tgw_port/6_place.v
	@if [ ! -x $(SHIFT_DIR)/port/obj/Vtgw_scan_shift_tb ] || [ $(SHIFT_DIR)/port/obj/Vtgw_scan_shift_tb -ot $< ]; then \
	  $(MAKE) --no-print-directory scan-shift || exit 1; \
	fi
	@$(SHIFT_DIR)/port/obj/Vtgw_scan_shift_tb +chains=$(SHIFT_DIR)/port/chains.txt +drop_scan_en=100 \
	  > $(SHIFT_DIR)/port/drop_scan_en.log 2>&1; \
	if grep -q "^SCAN SHIFT FAIL: scan_en not high" $(SHIFT_DIR)/port/drop_scan_en.log; then \
	  grep "^scan enable:" $(SHIFT_DIR)/port/drop_scan_en.log; \
	  echo "scan-shift-se-bad: the dropped scan_en failed the shift test, as it must"; \
	else \
	  tail -5 $(SHIFT_DIR)/port/drop_scan_en.log; echo "scan-shift-se-bad: the dropped scan_en was not caught"; exit 1; \
	fi

.PHONY: shift-cut-link
shift-cut-link:
	$(call shift_test,cut_link,$(BUILD)/tgw_port/scan_chains.rpt,$(SHIFT_DIR)/cut_link.v,)

# ---------------------------------------------------------------- four-state reset check
# The RTL goes through Yosys's front end unoptimized, since Icarus cannot read
# it directly. Conditions then act as muxes, which is more pessimistic about
# an unknown select than the RTL's if statements.
XCHECK_DIR := $(BUILD)/xcheck
TOP_RTL    := $(call rtl_of,design.json)

$(XCHECK_DIR)/tgw_top_rtl.v: $(TOP_RTL) tests/models/kit_cells.sv rtl/models/fakeregfile_128x64.sv
	@mkdir -p $(@D)
	@$(YOSYS) -p "read_slang --compat=vcs --ignore-assertions --top tgw_top $(filter-out $(TOP_RTL),$^) $(TOP_RTL); \
	  proc; bwmuxmap; opt_clean; write_verilog -noattr $@.tmp" > $(@D)/tgw_top_rtl.log 2>&1 \
	  || { tail -20 $(@D)/tgw_top_rtl.log; exit 1; }
	@mv $@.tmp $@

# $(1) run name, $(2) iverilog options
define xcheck_run
	@iverilog -g2012 $(2) -s tgw_xcheck_tb -o $(XCHECK_DIR)/$(1).vvp tb/tgw_xcheck_tb.sv $(XCHECK_DIR)/tgw_top_rtl.v \
	  > $(XCHECK_DIR)/$(1).build.log 2>&1 || { cat $(XCHECK_DIR)/$(1).build.log; exit 1; }
	@vvp -n $(XCHECK_DIR)/$(1).vvp > $(XCHECK_DIR)/$(1).log 2>&1; \
	  status=$$?; tail -4 $(XCHECK_DIR)/$(1).log; \
	  test $$status -eq 0 && grep -q "^XCHECK PASS" $(XCHECK_DIR)/$(1).log
endef

.PHONY: xcheck xcheck-bad
xcheck: $(XCHECK_DIR)/tgw_top_rtl.v
	$(call xcheck_run,xcheck,)
	$(call xcheck_run,rx_stopped,-DRX_STOPPED=2)

xcheck-bad: $(XCHECK_DIR)/tgw_top_rtl.v
	@if $(MAKE) --no-print-directory xcheck-drop-reset; then \
	  echo "xcheck-bad: the missing reset was not caught"; exit 1; \
	elif grep -q "^XCHECK FAIL" $(XCHECK_DIR)/drop_reset.log && grep -q "m_axis_tvalid is unknown" $(XCHECK_DIR)/drop_reset.log; then \
	  echo "xcheck-bad: the missing reset failed the check, as it must"; \
	else \
	  echo "xcheck-bad: the check did not run to its verdict"; exit 1; \
	fi

.PHONY: xcheck-drop-reset
xcheck-drop-reset:
	$(call xcheck_run,drop_reset,-DDROP_RESET)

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

# The placed partition's density map against the planned regions of its
# units (receive front end south-west, ingress queues west and middle,
# transmit path east). The check must fail on a copy of the regions that puts
# the ingress queues in the east half.
.PHONY: density-map density-map-bad
density-map: $(BUILD)/tgw_port/6_place.odb
	@DB=$< REGIONS=scripts/tgw_port.regions.tcl REPORT=$(BUILD)/tgw_port/density_map.rpt \
	  $(OPENROAD) scripts/density_map.tcl > $(BUILD)/tgw_port/density_map.log 2>&1; \
	  cat $(BUILD)/tgw_port/density_map.rpt 2>/dev/null || tail -20 $(BUILD)/tgw_port/density_map.log
	@grep -q "^density map: PASS" $(BUILD)/tgw_port/density_map.rpt

density-map-bad: $(BUILD)/tgw_port/6_place.odb
	@mkdir -p $(BUILD)/tgw_port/density_map_bad
	@sed 's/^  {u_ingress .*/  {u_ingress    0.50 0.00 1.00 1.00 0.75}/' scripts/tgw_port.regions.tcl \
	  > $(BUILD)/tgw_port/density_map_bad/regions.tcl
	@DB=$< REGIONS=$(BUILD)/tgw_port/density_map_bad/regions.tcl REPORT=$(BUILD)/tgw_port/density_map_bad/density_map.rpt \
	  $(OPENROAD) scripts/density_map.tcl > $(BUILD)/tgw_port/density_map_bad/density_map.log 2>&1; \
	  if grep -q "^density map: FAIL.*u_ingress" $(BUILD)/tgw_port/density_map_bad/density_map.rpt; then \
	    echo "density-map-bad: the check failed on the moved region, as it must"; \
	  else \
	    tail -20 $(BUILD)/tgw_port/density_map_bad/density_map.log; \
	    echo "density-map-bad: the check did not catch the moved region"; exit 1; \
	  fi

# The threshold-voltage and hold-buffer items must fail on a copy of the
# placed partition with half its LVT cells swapped to SLVT and a third of them
# named as hold buffers.
.PHONY: physical-check-bad
physical-check-bad: $(BUILD)/tgw_port/6_place.odb
	@mkdir -p $(BUILD)/tgw_port/physical_check_bad
	@DB=$< OUT=$(BUILD)/tgw_port/physical_check_bad/spoiled.odb \
	  $(OPENROAD) scripts/spoil_database.tcl > $(BUILD)/tgw_port/physical_check_bad/spoil.log 2>&1 \
	  || { tail -20 $(BUILD)/tgw_port/physical_check_bad/spoil.log; exit 1; }
	@DESIGN=tgw_port SETTINGS=flow/tgw_port.tcl DB=$(BUILD)/tgw_port/physical_check_bad/spoiled.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/tgw_port/physical_check_bad/check.log 2>&1; \
	  if grep -q "^floorplan check: FAIL" $(BUILD)/tgw_port/physical_check_bad/check.log \
	     && grep -q "FAIL  threshold voltage" $(BUILD)/tgw_port/physical_check_bad/check.log \
	     && grep -q "FAIL  hold buffers" $(BUILD)/tgw_port/physical_check_bad/check.log; then \
	    echo "physical-check-bad: the check failed on SLVT share and hold buffers, as it must"; \
	  else \
	    cat $(BUILD)/tgw_port/physical_check_bad/check.log; \
	    echo "physical-check-bad: the check did not catch the spoiled copy"; exit 1; \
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

.PHONY: bench mutants coverage early-port early-top flat-timing model
bench:
	signoff run signoff/tgw_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_bench

mutants:
	signoff run signoff/tgw_top.toml --only mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_mutants

coverage:
	signoff run signoff/tgw_top.toml --only coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_coverage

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

# Flat timing of the routed hierarchy with propagated clocks, which also
# judges clock insertion, skew and the scheduled offsets across both levels.
# It fails on any group below zero or any clock item out of its limit.
FLAT_FINAL := $(BUILD)/flat/final
# The boundary table sets each group of the flat run beside the same group
# timed with the partitions by their timing views, as sign-off reads the top.
# It reads the reports of make flat-timing-final, which must have run.
.PHONY: boundary-table
boundary-table: $(BUILD)/tgw_top/final.odb
	@for mode in func shift; do for corner in slow fast; do \
	  test -s $(FLAT_FINAL)/flat_timing.$$mode.$$corner.rpt \
	    || { echo "boundary-table: no $(FLAT_FINAL)/flat_timing.$$mode.$$corner.rpt (make flat-timing-final)"; exit 1; }; \
	  STEP=flat HIER=model STAGE=final BUILD=$(BUILD) MODE=$$mode CORNER=$$corner \
	    $(OPENROAD) scripts/flat_timing.tcl > $(FLAT_FINAL)/model_$$mode.$$corner.log 2>&1 \
	    || { tail -20 $(FLAT_FINAL)/model_$$mode.$$corner.log; exit 1; }; \
	done; done
	@python3 scripts/boundary_table.py $(FLAT_FINAL) $(FLAT_FINAL)/boundary_table.rst

.PHONY: flat-timing-final flat-clock-bad
flat-timing-final: $(BUILD)/tgw_port/final.odb $(BUILD)/tgw_top/final.odb
	@mkdir -p $(FLAT_FINAL)
	@failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  STEP=flat STAGE=final BUILD=$(BUILD) MODE=$$mode CORNER=$$corner \
	    sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_FINAL)/flat_$$mode.$$corner.log 2>&1 \
	    || { tail -20 $(FLAT_FINAL)/flat_$$mode.$$corner.log; failed=1; continue; }; \
	  cat $(FLAT_FINAL)/flat_timing.$$mode.$$corner.rpt; \
	  grep -q "^groups below zero: 0" $(FLAT_FINAL)/flat_timing.$$mode.$$corner.rpt || failed=1; \
	  if grep -q "^clock items failed:" $(FLAT_FINAL)/flat_timing.$$mode.$$corner.rpt; then \
	    grep -q "^clock items failed: 0" $(FLAT_FINAL)/flat_timing.$$mode.$$corner.rpt || failed=1; \
	  fi; \
	done; done; \
	test $$failed -eq 0

# The clock items must fail on the placed hierarchy, which has no trees.
flat-clock-bad: $(BUILD)/tgw_port/6_place.odb $(BUILD)/tgw_top/6_place.odb
	@mkdir -p $(FLAT)
	@for design in tgw_port tgw_top; do \
	  STEP=extract STAGE=6_place BUILD=$(BUILD) DESIGN=$$design OUT=$(BUILD)/$$design \
	    $(OPENROAD) scripts/flat_timing.tcl > $(FLAT)/extract_$$design.log 2>&1 \
	    || { tail -20 $(FLAT)/extract_$$design.log; exit 1; }; \
	done
	@mkdir -p $(BUILD)/flat/clock_bad
	@STEP=flat STAGE=6_place BUILD=$(BUILD) MODE=func CORNER=slow CLOCK_CHECK=1 \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(BUILD)/flat/clock_bad/flat.log 2>&1 \
	  || { tail -20 $(BUILD)/flat/clock_bad/flat.log; exit 1; }
	@if grep -q "^clock items failed: [1-9]" $(FLAT)/flat_timing.func.slow.rpt; then \
	  grep -E "FAIL|clock items" $(FLAT)/flat_timing.func.slow.rpt | head -8; \
	  echo "flat-clock-bad: the clock items failed on the placed hierarchy, as they must"; \
	else \
	  cat $(FLAT)/flat_timing.func.slow.rpt; echo "flat-clock-bad: the clock items did not fail"; exit 1; \
	fi

model:
	$(MAKE) -C model

# ============================================================================
# The project's own checks of the routed levels
# ============================================================================
# The chains are regrouped by clock leaf in the tree stage, so the chain
# check and the shift test are repeated on the routed partition. The floorplan
# check judges the routed levels' utilization, SLVT share and hold buffers.
.PHONY: scan-check-final scan-shift-final physical-check-final
scan-check-final: $(BUILD)/tgw_port/final.odb
	@DESIGN=tgw_port DB=$< REPORT=$(BUILD)/tgw_port/scan_chains_final.rpt \
	  $(OPENROAD) scripts/check_scan.tcl > $(BUILD)/tgw_port/scan_check_final.log 2>&1; \
	  grep -E "^  (pass|FAIL)|^scan check" $(BUILD)/tgw_port/scan_check_final.log; \
	  grep -q "^scan check: PASS" $(BUILD)/tgw_port/scan_check_final.log

# The final stage writes final.v without fill and taps.
scan-shift-final: scan-check-final $(SHIFT_DIR)/kit_liberty.v $(BUILD)/tgw_port/final.odb
	$(call shift_test,port_final,$(BUILD)/tgw_port/scan_chains_final.rpt,$(BUILD)/tgw_port/final.v,)

# The top's 20 chains on its final netlist, with the routed partition's
# netlist in each of the four places.
.PHONY: scan-check-top-final scan-shift-top-final
scan-check-top-final: scan-check-final $(BUILD)/tgw_top/final.odb
	@DESIGN=tgw_top DB=$(BUILD)/tgw_top/final.odb REPORT=$(BUILD)/tgw_top/scan_chains_final.rpt \
	  PARTITION_REPORT=$(BUILD)/tgw_port/scan_chains_final.rpt \
	  $(OPENROAD) scripts/check_scan.tcl > $(BUILD)/tgw_top/scan_check_final.log 2>&1; \
	  grep -E "^  (pass|FAIL)|^scan check" $(BUILD)/tgw_top/scan_check_final.log; \
	  grep -q "^scan check: PASS" $(BUILD)/tgw_top/scan_check_final.log

scan-shift-top-final: scan-check-top-final $(SHIFT_DIR)/kit_liberty.v $(BUILD)/tgw_top/final.odb $(BUILD)/tgw_port/final.odb
	$(call shift_test,top_final,$(BUILD)/tgw_top/scan_chains_final.rpt,$(BUILD)/tgw_top/final.v $(BUILD)/tgw_port/final.v,-DTOP)

physical-check-final: $(BUILD)/tgw_port/final.odb $(BUILD)/tgw_top/final.odb
	@status=0; \
	for design in tgw_port tgw_top; do \
	  DESIGN=$$design SETTINGS=flow/$$design.tcl DB=$(BUILD)/$$design/final.odb ROUTED=1 \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/$$design/physical_check_final.log 2>&1 || status=1; \
	  grep -E "FAIL|threshold|hold buffers|utilization|aspect|check:" $(BUILD)/$$design/physical_check_final.log; \
	done; \
	exit $$status

# ============================================================================
# Sign-off of both levels
# ============================================================================
# The partition is built to GDS and its views written first. Its sign-off run
# then goes beside the top's build (6 cores beside the build's 8), and the
# top's run, which reads the partition's report, beside the project's own
# checks of the routed levels. Each run and each own check is made even when
# another fails, and the target fails if any does. SIGNOFF_FLAGS=--release
# makes both sign-off runs release runs. Each run's log is kept beside its
# folder.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: port-final port-views
	@status=0; \
	echo "signoff: tgw_port sign-off run in the background (build/so_port.log)"; \
	signoff run signoff/tgw_port.toml -j 6 $(SIGNOFF_FLAGS) --out $(BUILD)/so_port > $(BUILD)/so_port.log 2>&1 & port=$$!; \
	$(MAKE) --no-print-directory top-final || status=1; \
	wait $$port || status=1; \
	tail -1 $(BUILD)/so_port.log; \
	echo "signoff: tgw_top sign-off run in the background (build/so_top.log)"; \
	signoff run signoff/tgw_top.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/so_top > $(BUILD)/so_top.log 2>&1 & top=$$!; \
	for check in eco-setup-check flat-timing-final physical-check-final scan-check-final scan-shift-final scan-shift-top-final; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	wait $$top || status=1; \
	tail -1 $(BUILD)/so_top.log; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
# The steps run in lanes side by side, each lane's steps in order: the
# sign-off groups bench and coverage at the top, its mutants, the
# partition's flow to placement, the checks that read the placed partition
# (two lanes, which start once the flow lane has ended), and the RTL-level
# runs. Lanes that run at once share no build result, and together ask for
# 14 threads. Each step runs even when an earlier one failed; each lane's
# log is printed whole once all are done, with every step's time, and the
# closing line counts passed and failed steps against the steps listed.
CI_LANES        := signoff mutants flow checks scan rtl
CI_signoff      := bench coverage
CI_signoff_ARGS  = SIGNOFF_CORES=4
CI_mutants      := mutants
CI_mutants_ARGS  = SIGNOFF_CORES=6
CI_flow         := ci-flow floorplan-check
CI_flow_ARGS     = THREADS=4 SIGNOFF_CORES=2
CI_checks       := early-port floorplan-check-bad physical-check-bad density-map density-map-bad eco-setup-check-bad \
                   d-only-check-early d-only-check-bad-early
CI_checks_ARGS   = THREADS=2 SIGNOFF_CORES=2
CI_checks_AFTER := flow
CI_scan         := scan-check scan-check-bad scan-shift scan-shift-se-bad scan-shift-bad
CI_scan_ARGS     = THREADS=2
CI_scan_AFTER   := flow
CI_rtl          := cases bench-runs early-top xcheck xcheck-bad
CI_rtl_ARGS      = THREADS=2 SIGNOFF_CORES=2
CI_STEPS        := $(foreach lane,$(CI_LANES),$(CI_$(lane)))
CI_DIR          := $(BUILD)/ci

.PHONY: ci
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR); start=$$(date +%s); \
	$(foreach lane,$(CI_LANES),( \
	  $(if $(CI_$(lane)_AFTER),while [ ! -e $(CI_DIR)/$(CI_$(lane)_AFTER).done ]; do sleep 5; done;) \
	  for step in $(CI_$(lane)); do \
	    t=$$(date +%s); echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step $(CI_$(lane)_ARGS); then echo "$$step" >> $(CI_DIR)/passed; \
	    else echo "=== $$step FAILED"; echo "$$step" >> $(CI_DIR)/failed; fi; \
	    echo "=== $$step: $$(($$(date +%s) - t)) s"; \
	  done; touch $(CI_DIR)/$(lane).done ) > $(CI_DIR)/$(lane).log 2>&1 & ) \
	wait; \
	for lane in $(CI_LANES); do echo "=================== lane $$lane"; cat $(CI_DIR)/$$lane.log; done; \
	touch $(CI_DIR)/passed $(CI_DIR)/failed; \
	passed=$$(wc -l < $(CI_DIR)/passed); failed=$$(wc -l < $(CI_DIR)/failed); \
	echo "$$passed passed, $$failed failed of $(words $(CI_STEPS)) steps in $$(($$(date +%s) - start)) s"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS))

# ============================================================================
# Counterexample cases
# ============================================================================
# Each model trace in tests/cases has a bench run of its own. The bench is
# built once at -O1, which halves the compile time of the full bench.
CASES := link_lost_credit_update reorder_cleared_late_response reorder_down_port_quarantine \
         reorder_egress_discard link_stale_ack link_stale_credit

CASES_DIR   := $(BUILD)/cases
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

$(CASES_DIR)/obj/Vtgw_tb: $(call rtl_of,design.json) rtl/models/fakeregfile_128x64.sv tests/models/kit_cells.sv $(BENCH_FILES)
	@mkdir -p $(CASES_DIR)
	@echo "cases: building the bench"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps \
	  -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module tgw_tb --Mdir $(CASES_DIR)/obj $^ \
	  > $(CASES_DIR)/build.log 2>&1 || { tail -20 $(CASES_DIR)/build.log; exit 1; }

.PHONY: cases
# A failing case with a row cases:NAME in signoff/pending is an open item and
# is counted apart. Any other failure fails the target.
cases: $(CASES_DIR)/obj/Vtgw_tb
	@passed=0; failed=0; open=0; \
	for name in $(CASES); do \
	  log=$(CASES_DIR)/$$name.log; \
	  timeout 120 $< +test=case_$$name +period_ns=0.941 > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "case $$name: PASS"; \
	  elif grep -q "^cases:$$name " signoff/pending; then \
	    open=$$((open + 1)); echo "case $$name: FAIL, open in signoff/pending ($$log)"; grep -m 3 'ERROR' $$log; \
	  else \
	    failed=$$((failed + 1)); echo "case $$name: FAIL ($$log)"; grep -m 3 'ERROR' $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Bench runs past the sign-off limit
# ============================================================================
# The sign-off bench takes twelve runs at most, so later runs of the same
# bench are made on the build of the cases, each within the bench's limit of
# 40 seconds. The top's sign-off configuration lists them as extra bench
# runs, which count for coverage and mutants.
BENCH_RUNS := lost_response reset_response requester_cleared local_rate cleared_request offered_bound \
              full_egress_flush replayed_answer nak_during_hold nak_during_quarantine answer_past_hold \
              quarantine_outputs

.PHONY: bench-runs
bench-runs: $(CASES_DIR)/obj/Vtgw_tb
	@passed=0; failed=0; \
	for name in $(BENCH_RUNS); do \
	  log=$(CASES_DIR)/$$name.log; \
	  timeout 40 $< +test=$$name +period_ns=0.941 > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "run $$name: PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "run $$name: FAIL ($$log)"; grep -m 3 'ERROR' $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

include handoff.mk
