# ----------------------------------------------------------------------------
# Makefile  Build, implementation and sign-off targets of sld
# ----------------------------------------------------------------------------
SHELL := /bin/bash

.PHONY: FORCE

# ============================================================================
# Implementation
# ============================================================================
# Each stage keeps a hash of its inputs in build/flow/STAGE.hash, rewritten only
# when the hash changes, so that stages rerun on content and not on dates.

FLOW      := build/flow
DESIGN    ?= design.json
OPENROAD  := openroad -no_init -exit
RTL_FILES  = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(DESIGN))

FLOW_COMMON := flow/lib.tcl flow/settings.tcl
TIMING      := constraints/sld_func.sdc constraints/sld_common.sdc
RESULTS     := ^(synth|floorplan|scan|stage|reset tree|spares|constraints|global placement|global route|after|detailed placement|placed|cts|post cts|routed|eco|clos|extract|final|gds|handoff)

# stamp NAME, inputs
define stamp
	@mkdir -p $(FLOW)
	@sha256sum $(2) | sha256sum > $(FLOW)/$(1).hash.new
	@if cmp -s $(FLOW)/$(1).hash.new $(FLOW)/$(1).hash; then rm $(FLOW)/$(1).hash.new; \
	 else mv $(FLOW)/$(1).hash.new $(FLOW)/$(1).hash; fi
endef

# run LOG, command
define run
	@echo "$(2)"
	@$(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "failed, see $(1)"; exit 1; }
	@grep -E "$(RESULTS)" $(1) || true
endef

.PHONY: synth floorplan scan pdn global_place reset_tree spares scan_stitch detail_place cts post_cts global_route detail_route eco close final gds report check_floorplan flow_clean

synth:        $(FLOW)/synth.v
floorplan:    $(FLOW)/floorplan.odb
scan:         $(FLOW)/scan.odb
pdn:          $(FLOW)/pdn.odb
global_place: $(FLOW)/global_place.odb
reset_tree:   $(FLOW)/reset_tree.odb
spares:       $(FLOW)/spares.odb
scan_stitch:  $(FLOW)/scan_stitch.odb
detail_place: $(FLOW)/detail_place.odb
cts:          $(FLOW)/cts.odb
post_cts:     $(FLOW)/post_cts.odb
global_route: $(FLOW)/global_route.odb
detail_route: $(FLOW)/detail_route.odb
eco:          $(FLOW)/eco.odb
close:        $(FLOW)/close.odb
final:        $(FLOW)/final.odb
gds:          $(FLOW)/final.gds
report:       $(FLOW)/reports/placed.png

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(FLOW)/synth.hash: FORCE
	$(call stamp,synth,$(DESIGN) $(RTL_FILES) flow/synth.tcl flow/settings.tcl flow/sld_clock_gate.v)

# ABC hangs where TMPDIR is long, so it is kept short.
$(FLOW)/synth.v: $(FLOW)/synth.hash
	$(call run,$(FLOW)/synth.log,env SLD_DESIGN=$(DESIGN) TMPDIR=/tmp yosys -c flow/synth.tcl)

# ----------------------------------------------------------------------------
# Floorplan to detailed placement
# ----------------------------------------------------------------------------
$(FLOW)/floorplan.hash: $(FLOW)/synth.v FORCE
	$(call stamp,floorplan,$< flow/floorplan.tcl flow/sld.pins $(FLOW_COMMON) $(TIMING))

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.hash
	$(call run,$(FLOW)/floorplan.log,$(OPENROAD) flow/floorplan.tcl)

$(FLOW)/scan.hash: $(FLOW)/floorplan.odb FORCE
	$(call stamp,scan,$< flow/scan_replace.tcl $(FLOW_COMMON) $(TIMING))

$(FLOW)/scan.odb: $(FLOW)/scan.hash
	$(call run,$(FLOW)/scan.log,$(OPENROAD) flow/scan_replace.tcl)

$(FLOW)/pdn.hash: $(FLOW)/scan.odb FORCE
	$(call stamp,pdn,$< flow/pdn.tcl $(FLOW_COMMON))

$(FLOW)/pdn.odb: $(FLOW)/pdn.hash
	$(call run,$(FLOW)/pdn.log,$(OPENROAD) flow/pdn.tcl)

$(FLOW)/global_place.hash: $(FLOW)/pdn.odb FORCE
	$(call stamp,global_place,$< flow/global_place.tcl $(FLOW_COMMON) $(TIMING))

$(FLOW)/global_place.odb: $(FLOW)/global_place.hash
	$(call run,$(FLOW)/global_place.log,$(OPENROAD) flow/global_place.tcl)

$(FLOW)/reset_tree.hash: $(FLOW)/global_place.odb FORCE
	$(call stamp,reset_tree,$< flow/reset_tree.tcl $(FLOW_COMMON) $(TIMING))

$(FLOW)/reset_tree.odb: $(FLOW)/reset_tree.hash
	$(call run,$(FLOW)/reset_tree.log,$(OPENROAD) flow/reset_tree.tcl)

$(FLOW)/spares.hash: $(FLOW)/reset_tree.odb FORCE
	$(call stamp,spares,$< flow/spares.tcl $(FLOW_COMMON))

$(FLOW)/spares.odb: $(FLOW)/spares.hash
	$(call run,$(FLOW)/spares.log,$(OPENROAD) flow/spares.tcl)

$(FLOW)/scan_stitch.hash: $(FLOW)/spares.odb FORCE
	$(call stamp,scan_stitch,$< flow/scan_stitch.tcl $(FLOW_COMMON))

$(FLOW)/scan_stitch.odb: $(FLOW)/scan_stitch.hash
	$(call run,$(FLOW)/scan_stitch.log,$(OPENROAD) flow/scan_stitch.tcl)

$(FLOW)/detail_place.hash: $(FLOW)/scan_stitch.odb FORCE
	$(call stamp,detail_place,$< flow/detail_place.tcl $(FLOW_COMMON) $(TIMING))

$(FLOW)/detail_place.odb: $(FLOW)/detail_place.hash
	$(call run,$(FLOW)/detail_place.log,$(OPENROAD) flow/detail_place.tcl)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
$(FLOW)/cts.hash: $(FLOW)/detail_place.odb FORCE
	$(call stamp,cts,$< flow/cts.tcl $(FLOW_COMMON) $(TIMING))

$(FLOW)/cts.odb: $(FLOW)/cts.hash
	$(call run,$(FLOW)/cts.log,$(OPENROAD) flow/cts.tcl)

$(FLOW)/post_cts.hash: $(FLOW)/cts.odb FORCE
	$(call stamp,post_cts,$< flow/post_cts.tcl $(FLOW_COMMON) $(TIMING))

$(FLOW)/post_cts.odb: $(FLOW)/post_cts.hash
	$(call run,$(FLOW)/post_cts.log,$(OPENROAD) flow/post_cts.tcl)

# ----------------------------------------------------------------------------
# Routing and final views
# ----------------------------------------------------------------------------
$(FLOW)/global_route.hash: $(FLOW)/post_cts.odb FORCE
	$(call stamp,global_route,$< flow/global_route.tcl $(FLOW_COMMON) $(TIMING))

$(FLOW)/global_route.odb: $(FLOW)/global_route.hash
	$(call run,$(FLOW)/global_route.log,$(OPENROAD) flow/global_route.tcl)

$(FLOW)/detail_route.hash: $(FLOW)/global_route.odb FORCE
	$(call stamp,detail_route,$< flow/detail_route.tcl $(FLOW_COMMON) $(TIMING))

$(FLOW)/detail_route.odb: $(FLOW)/detail_route.hash
	$(call run,$(FLOW)/detail_route.log,$(OPENROAD) flow/detail_route.tcl)

# extract STAGE: parasitics of a routed stage at nominal, slow and fast
define extract
	$(call run,$(FLOW)/$(1)_extract.log,env SLD_STAGE=$(1) $(OPENROAD) flow/extract.tcl)
endef

# eco FROM, TO: one repair round on the routed database. A second round from
# eco.odb stops in repair_design with RSZ-0074 (a global route that reaches one
# of three pins), so the flow runs one.
define eco
	$(call run,$(FLOW)/$(2).log,env SLD_ECO_FROM=$(1) SLD_ECO_TO=$(2) $(OPENROAD) flow/eco.tcl)
endef

# Extraction too reruns on content, so that a new checkout beside an old build
# folder starts no stage whose inputs are the same.
$(FLOW)/extract_detail_route.hash: $(FLOW)/detail_route.odb FORCE
	$(call stamp,extract_detail_route,$< flow/extract.tcl $(FLOW_COMMON))

$(FLOW)/detail_route_slow.spef: $(FLOW)/extract_detail_route.hash
	$(call extract,detail_route)

$(FLOW)/eco.hash: $(FLOW)/detail_route.odb $(FLOW)/detail_route_slow.spef FORCE
	$(call stamp,eco,$< $(FLOW)/detail_route_slow.spef flow/eco.tcl $(FLOW_COMMON) $(TIMING))

$(FLOW)/eco.odb: $(FLOW)/eco.hash
	$(call eco,detail_route,eco)

$(FLOW)/extract_eco.hash: $(FLOW)/eco.odb FORCE
	$(call stamp,extract_eco,$< flow/extract.tcl $(FLOW_COMMON))

$(FLOW)/eco_slow.spef: $(FLOW)/extract_eco.hash
	$(call extract,eco)

# A closing round repairs the few endpoints that the ECO round's own clock
# moves and reroute leave, with only the cells on their paths changed.
$(FLOW)/close.hash: $(FLOW)/eco.odb $(FLOW)/eco_slow.spef FORCE
	$(call stamp,close,$< $(FLOW)/eco_slow.spef flow/close.tcl $(FLOW_COMMON) $(TIMING))

$(FLOW)/close.odb: $(FLOW)/close.hash
	$(call run,$(FLOW)/close.log,$(OPENROAD) flow/close.tcl)

$(FLOW)/extract_close.hash: $(FLOW)/close.odb FORCE
	$(call stamp,extract_close,$< flow/extract.tcl $(FLOW_COMMON))

$(FLOW)/close_slow.spef: $(FLOW)/extract_close.hash
	$(call extract,close)

$(FLOW)/final.hash: $(FLOW)/close.odb $(FLOW)/close_slow.spef FORCE
	$(call stamp,final,$< $(FLOW)/close_slow.spef flow/finish.tcl $(FLOW_COMMON) $(TIMING))

$(FLOW)/final.odb: $(FLOW)/final.hash
	$(call run,$(FLOW)/final.log,env QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl)

$(FLOW)/gds.hash: $(FLOW)/final.odb FORCE
	$(call stamp,gds,$(FLOW)/final.def flow/gds.py)

$(FLOW)/final.gds: $(FLOW)/gds.hash
	$(call run,$(FLOW)/gds.log,klayout -zz -r flow/gds.py -rd def_path=$(FLOW)/final.def -rd out=$@ -rd top=sld)

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------
$(FLOW)/report.hash: $(FLOW)/detail_place.odb FORCE
	$(call stamp,report,$< flow/report.tcl $(FLOW_COMMON) $(TIMING))

$(FLOW)/reports/placed.png: $(FLOW)/report.hash
	$(call run,$(FLOW)/report.log,env QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report.tcl)

check_floorplan: $(FLOW)/detail_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

flow_clean:
	rm -rf $(FLOW)

# ============================================================================
# Hand-off views
# ============================================================================
HANDOFF       := build/handoff
HANDOFF_INPUT  = $(FLOW)/final.odb $(wildcard $(FLOW)/final*.spef) flow/handoff.tcl $(FLOW_COMMON) $(TIMING) constraints/sld_shift.sdc
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,sld_slow.lib sld.lef sld.v sld_pg.v sld_func.sdc sld_shift.sdc sld_common.sdc)
HANDOFF_SDC   := $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF)/sld_$(mode)_$(corner).sdc))
HANDOFF_150   := $(foreach corner,slow fast,$(HANDOFF)/sld_func_150_$(corner).sdc)

# The views of the specification's grade are written with clk at 7.27 ns, and
# the 150 MHz grade gets resolved constraints of its own.
HANDOFF_ENV   := SLD_CLK_PERIOD=7.27

HANDOFF_TABLES := $(addprefix $(HANDOFF)/,sld_pins.csv sld_ring_map.csv sld_spares.csv)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF)/sld_fast.lib $(HANDOFF_SDC) $(HANDOFF_150) $(HANDOFF)/sld.gds $(HANDOFF)/sld.spef $(HANDOFF_TABLES)

$(FLOW)/handoff_slow.hash: $(FLOW)/final.odb FORCE
	$(call stamp,handoff_slow,$(HANDOFF_INPUT))

# The slow session also writes the views without a corner.
$(HANDOFF_VIEWS) &: $(FLOW)/handoff_slow.hash
	@mkdir -p $(HANDOFF)
	$(call run,$(HANDOFF)/slow.log,env $(HANDOFF_ENV) HANDOFF_CORNER=slow HANDOFF_DB=$(FLOW)/final.odb HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff.tcl)

$(FLOW)/handoff_fast.hash: $(FLOW)/final.odb FORCE
	$(call stamp,handoff_fast,$(HANDOFF_INPUT))

$(HANDOFF)/sld_fast.lib: $(FLOW)/handoff_fast.hash
	@mkdir -p $(HANDOFF)
	$(call run,$(HANDOFF)/fast.log,env $(HANDOFF_ENV) HANDOFF_CORNER=fast HANDOFF_DB=$(FLOW)/final.odb HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff.tcl)

$(FLOW)/handoff_sdc.hash: $(FLOW)/final.odb FORCE
	$(call stamp,handoff_sdc,$(FLOW)/final.odb $(wildcard $(FLOW)/final_*.spef) flow/handoff_sdc.tcl $(FLOW_COMMON) $(TIMING) constraints/sld_shift.sdc)

# One session for each mode and corner, because the port delays count from
# registers chosen at that corner.
$(HANDOFF_SDC): $(HANDOFF)/sld_%.sdc: $(FLOW)/handoff_sdc.hash
	@mkdir -p $(HANDOFF)
	$(call run,$(HANDOFF)/sdc_$*.log,env $(HANDOFF_ENV) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_DB=$(FLOW)/final.odb HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff_sdc.tcl)

$(HANDOFF_150): $(HANDOFF)/sld_func_150_%.sdc: $(FLOW)/handoff_sdc.hash
	@mkdir -p $(HANDOFF)
	$(call run,$(HANDOFF)/sdc_func_150_$*.log,env SLD_CLK_PERIOD=6.666 HANDOFF_NAME=func_150 HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_DB=$(FLOW)/final.odb HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff_sdc.tcl)

$(HANDOFF)/sld.gds: $(FLOW)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/sld.spef: $(FLOW)/final.odb
	@mkdir -p $(HANDOFF)
	cp $(FLOW)/final.spef $@

$(HANDOFF)/sld_pins.csv: $(FLOW)/final.odb flow/pin_order.tcl flow/sld.pins $(FLOW_COMMON)
	@mkdir -p $(HANDOFF)
	$(call run,$(HANDOFF)/pins.log,env PIN_ORDER_DB=$(FLOW)/final.odb PIN_ORDER_CSV=$@ $(OPENROAD) flow/pin_order.tcl)

$(HANDOFF)/sld_spares.csv: $(FLOW)/final.odb flow/spare_list.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF)
	$(call run,$(HANDOFF)/spares.log,env SPARE_LIST_DB=$(FLOW)/final.odb SPARE_LIST_CSV=$@ $(OPENROAD) flow/spare_list.tcl)

# The testbench reads the ring through the include, so a stale include stops
# the hand-off.
$(HANDOFF)/sld_ring_map.csv: flow/sld.ring scripts/ring_map.py tb/sld_ring_map.svh
	@mkdir -p $(HANDOFF)
	python3 scripts/ring_map.py --check --csv $@

# ============================================================================
# Metal-only changes
# ============================================================================
# A change connects spare cells on a final database (ECO_DB) as its change
# map says (ECO_MAP, specification section 14.2). An empty map stands for no
# change, and "example" for a small map chosen from the database. No target
# depends on the flow's stages, so none of them rebuilds the database.
ECO_DB   ?= $(FLOW)/final.odb
ECO_MAP  ?=
ECO_DIR  ?= build/eco
ECO_ENV   = ECO_DB=$(ECO_DB) ECO_MAP=$(ECO_MAP) SLD_ECO_DIR=$(ECO_DIR) $(if $(ECO_THREADS),ECO_THREADS=$(ECO_THREADS))
ECO_GDS  := klayout -zz -r flow/gds.py -rd top=sld

.PHONY: eco_spare_check eco_spare_check_fails eco_route eco_layers eco_final

# Spare check and spare list of the database under its map
eco_spare_check:
	@mkdir -p $(ECO_DIR)
	$(call run,$(ECO_DIR)/spare_check.log,env $(ECO_ENV) SPARE_LIST_CSV=$(ECO_DIR)/sld_spares.csv $(OPENROAD) eco/spare_list.tcl)

# The check must fail on a used spare left on its tie cell and on an unused
# spare taken off its tie cell.
eco_spare_check_fails:
	@for breakage in used unused; do \
	    env $(ECO_ENV) ECO_MAP=$(or $(ECO_MAP),example) SPARE_CHECK_BREAK=$$breakage \
	        $(OPENROAD) eco/spare_check_fails.tcl 2>&1 | grep -E "^(FAIL|spare check)"; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	done

# Connections, and the route of the changed nets with every other wire held
eco_route:
	@mkdir -p $(ECO_DIR)
	$(call run,$(ECO_DIR)/eco.log,env $(ECO_ENV) $(OPENROAD) eco/eco.tcl)

# Layers on which the change's GDS differs from the base's
eco_layers:
	$(call run,$(ECO_DIR)/gds_base.log,$(ECO_GDS) -rd def_path=$(ECO_DIR)/base.def -rd out=$(ECO_DIR)/base.gds)
	$(call run,$(ECO_DIR)/gds_route.log,$(ECO_GDS) -rd def_path=$(ECO_DIR)/route.def -rd out=$(ECO_DIR)/route.gds)
	set -o pipefail; klayout -b -r scripts/gds_layer_diff.py -rd old=$(ECO_DIR)/base.gds -rd new=$(ECO_DIR)/route.gds \
	    -rd top=sld | tee $(ECO_DIR)/layers.txt

# Parasitics, timing through the changed nets and the views of the change
eco_final:
	$(call run,$(ECO_DIR)/extract.log,env SLD_STAGE=../../$(ECO_DIR)/route $(OPENROAD) flow/extract.tcl)
	$(call run,$(ECO_DIR)/final.log,env $(ECO_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/finish.tcl)

# ============================================================================
# Continuous integration
# ============================================================================
.PHONY: ci
ci:
	bash scripts/ci.sh

# ============================================================================
# Sign-off
# ============================================================================
# Rebuilds what changed up to the GDS, then runs the sign-off command and the
# project's own checks.
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# ============================================================================
# Own checks
# ============================================================================
.PHONY: xcheck scan_shift clock_report ring_reset ring_decision handoff_check macro_antennas
xcheck:
	bash scripts/reset_xcheck.sh

scan_shift: $(FLOW)/final.odb
	bash scripts/scan_shift.sh $(FLOW)/final.v

clock_report: $(FLOW)/final.odb
	bash scripts/clock_report.sh $(FLOW)/final.odb

ring_reset:
	bash scripts/ring_reset.sh

ring_decision: $(FLOW)/synth.v
	bash scripts/ring_decision_check.sh $(FLOW)/synth.v

handoff_check: handoff
	SLD_CLK_PERIOD=7.27 bash scripts/handoff_check.sh $(HANDOFF)

macro_antennas: $(FLOW)/final.gds
	bash scripts/macro_antennas.sh $(FLOW)/final.gds $(FLOW)/final.odb

# ============================================================================
# Peak power
# ============================================================================
# Power and static drop of the peak workload on the final database, with
# 128-stripe rows back to back and label_ready at 1: the forward pass of one
# row and eight steady rows, at the typical corner and at the fast corner,
# which gives the highest power of the kit's views. The current per rail is
# the power over the corner's supply. Each window is taken at clk 7.27 ns and
# at the 150 MHz grade's 6.666 ns, whose runs carry the suffix _150.
PEAK         := build/peak
PEAK_RUN     := signoff run signoff/sld_peak.toml -j 3
PEAK_150     := -D design_file=design_peak_150.json -D clk_period=6.666
PEAK_FIGURES := import json, re, sys; \
                report = json.load(open(sys.argv[2])); figures = report["figures"]; power = figures["power_mw"]; \
                supply = re.search(r"_(\d)p(\d+)V_", report["name"]); volts = float(supply[1] + "." + supply[2]); \
                print("%-16s %-40s %7.2f mW %7.2f mA per rail at %.2f V, drop %.4f%% (%.3f mV)" \
                      % (sys.argv[1], report["name"], power, power / volts, volts, figures["ir_drop_pct"], figures["ir_drop_mv"]))

.PHONY: peak_power
peak_power:
	$(PEAK_RUN) --only design,bench --out $(PEAK)/function
	$(PEAK_RUN) $(PEAK_150) --only design,bench --out $(PEAK)/function_150
	$(PEAK_RUN) --only power,ir -D window=forward -D corner=typ_1p20V_25C --out $(PEAK)/forward_typ
	$(PEAK_RUN) --only power,ir -D window=steady -D corner=typ_1p20V_25C --out $(PEAK)/steady_typ
	$(PEAK_RUN) --only power,ir -D window=forward -D corner=fast_1p32V_m40C --out $(PEAK)/forward_fast
	$(PEAK_RUN) --only power,ir -D window=steady -D corner=fast_1p32V_m40C --out $(PEAK)/steady_fast
	$(PEAK_RUN) $(PEAK_150) --only power,ir -D window=forward -D corner=typ_1p20V_25C --out $(PEAK)/forward_typ_150
	$(PEAK_RUN) $(PEAK_150) --only power,ir -D window=steady -D corner=typ_1p20V_25C --out $(PEAK)/steady_typ_150
	$(PEAK_RUN) $(PEAK_150) --only power,ir -D window=forward -D corner=fast_1p32V_m40C --out $(PEAK)/forward_fast_150
	$(PEAK_RUN) $(PEAK_150) --only power,ir -D window=steady -D corner=fast_1p32V_m40C --out $(PEAK)/steady_fast_150
	@for run in forward_typ steady_typ forward_fast steady_fast \
	            forward_typ_150 steady_typ_150 forward_fast_150 steady_fast_150; do \
	    python3 -c '$(PEAK_FIGURES)' $$run $(PEAK)/$$run/report.json; \
	done
