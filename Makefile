# ==============================================================================
# Makefile
# Balloch-MLS implementation flow
# ==============================================================================

DESIGN        := balloch_mls
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
OUT           := build/$(DESIGN)
REPORTS       := $(OUT)/reports
LOGS          := $(OUT)/logs
KIT_LIBS      := build/kit
THREADS       := 8
# Detailed routing runs alone on the machine. The count is part of its stamp,
# since the router's result depends on it.
ROUTE_THREADS := 12
# The router and the ECO round run on jemalloc. Under glibc's allocator the
# router kept what it freed between its batches of workers, so its resident
# memory grew from 4 GB after pin access to 47.75 GB in run r11, more than
# the machine has, at 8 threads as at 12, and run r10 was killed for it
# (runs/r11_routed_mesh.rst). jemalloc hands that memory back.
ROUTE_MALLOC  := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

RTL_FILES     := $(sort $(wildcard rtl/*.sv)) $(RTL_EXTRA)
SDC_FILES     := $(wildcard constraints/*.sdc)

export DESIGN PLATFORM_DIR OUT REPORTS KIT_LIBS THREADS RTL_FILES
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------

# Synthesis
export CLOCK_PERIOD_PS := 1000
export SYNTH_VT        := LVT SLVT
export DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*
export ABC_DRIVER      := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF     := 3.898
export TIEHI_CELL      := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL      := TIELOx1_ASAP7_75t_L L

# Floorplan
export CORE_UTILIZATION := 0.54
export ASPECT_RATIO     := 5.0
export CORE_MARGIN      := 1.08
export TAP_CELL         := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     := 25
export MACRO_CHANNEL    := 20.52
export MACRO_HALO       := 1.08

# Routing layers
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Placement
export PLACE_DENSITY          := 0.62
export SLVT_MAX_SHARE         := 0.35
export PLACED_UTILIZATION_MAX := 0.70

# Clock trees and timing repair
export CTS_BUFFERS     := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE     := 16
export CTS_CLUSTER_DIAMETER := 30
export SETUP_MARGIN_PS := 10
export HOLD_MARGIN_PS  := 12
# Slew and capacitance margins of repair_design, in percent. On run r12's
# placement the flow's estimate put the three port-buffer inputs that
# sign-off found over the 320 ps limit at 243 to 277 ps, against 328 to
# 359 ps from sign-off's extraction of the routed wires: 1.30 to 1.41 times
# more. A 30% slew margin (224 ps) covers that ratio; 390 input pins of
# r12's global-route database lay above it on the same estimate. Capacitance
# was met with room at sign-off and keeps its 10%.
export SLEW_MARGIN_PCT := 30
export CAP_MARGIN_PCT  := 10
# Hold margin of the ECO on the routed database, in shift mode's constraints.
# The ECO times with sign-off's own extraction, so the margin covers only the
# change that its edits bring; at 10 ps it would take several hundred
# endpoints.
export ECO_HOLD_MARGIN_PS := 3
# A hold endpoint that the swaps leave under the margin gets a buffer only
# below this slack. The ECO's detailed route of new cells did not converge on
# run r26's layout (runs/r26_clean_signoff.rst), so endpoints that already
# meet hold keep their slack rather than take a new cell.
export ECO_HOLD_BUFFER_PS := 0

# Routing
export LAYER_ADJUSTMENTS := M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes. Each stamp holds the
# inputs' checksums and is rewritten only when they differ, so make sees a new
# date only then.
# The second argument names the settings that the stage reads, whose values
# are stamped beside the files.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(foreach setting,$(2),'$(setting)=$($(setting))'); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
TIMED     = /usr/bin/time -f "$(@F): %e s"

.PHONY: all synth scan floorplan pdn place stitch cts grt route names eco final ci-flow ci bench check-sdc check-floorplan check-floorplan-case early \
        scan-shift scan-shift-case clocks check-final four-state four-state-case model model-case chains reports \
        handoff handoff-case mode-power mode-power-case signoff picture clean FORCE
all: place

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

LIB_GROUPS := AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120 \
              SEQ_%_nldm_220123
KIT_VIEWS  := $(foreach corner,SS FF, \
                $(foreach vt,LVT SLVT, \
                  $(foreach group,$(LIB_GROUPS),$(KIT_LIBS)/asap7sc7p5t_$(subst %,$(vt)_$(corner),$(group)).lib)) \
                $(KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_$(corner)_nldm_220122.lib)

$(KIT_LIBS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(KIT_LIBS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth:     $(OUT)/1_synth.v
scan:      $(OUT)/1_scan.odb
floorplan: $(OUT)/2_floorplan.odb
pdn:       $(OUT)/3_pdn.odb
place:     $(OUT)/4_place.odb
stitch:    $(OUT)/4_stitch.odb
cts:       $(OUT)/5_cts.odb
grt:       $(OUT)/6_grt.odb
route:     $(OUT)/7_route.odb
names:     $(OUT)/7_named.odb
eco:       $(OUT)/8_eco.odb
final:     $(OUT)/6_final.gds

$(OUT)/stamp.synth: FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES),CLOCK_PERIOD_PS SYNTH_VT DONT_USE_CELLS ABC_DRIVER ABC_LOAD_FF TIEHI_CELL TIELO_CELL)

$(OUT)/1_synth.v: $(OUT)/stamp.synth | $(KIT_VIEWS)
	@mkdir -p $(REPORTS) $(LOGS)
	$(TIMED) yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@grep -A3 "Chip area" $(REPORTS)/synth_stat.txt | head -2

$(OUT)/stamp.scan: $(OUT)/1_synth.v FORCE
	$(call stamp,flow/common.tcl flow/scan.tcl $(OUT)/1_synth.v)

$(OUT)/1_scan.odb: $(OUT)/stamp.scan
	$(TIMED) $(OPENROAD) -log $(LOGS)/1_scan.log flow/scan.tcl

$(OUT)/stamp.floorplan: $(OUT)/1_scan.odb FORCE
	$(call stamp,flow/common.tcl flow/floorplan.tcl $(OUT)/1_scan.odb,CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN TAP_CELL TAP_DISTANCE MACRO_CHANNEL MACRO_HALO)

$(OUT)/2_floorplan.odb: $(OUT)/stamp.floorplan
	$(TIMED) $(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

$(OUT)/stamp.pdn: $(OUT)/2_floorplan.odb FORCE
	$(call stamp,flow/common.tcl flow/pdn.tcl $(OUT)/2_floorplan.odb,CORE_MARGIN)

$(OUT)/3_pdn.odb: $(OUT)/stamp.pdn
	$(TIMED) $(OPENROAD) -log $(LOGS)/3_pdn.log flow/pdn.tcl

$(OUT)/stamp.place: $(OUT)/3_pdn.odb FORCE
	$(call stamp,flow/common.tcl flow/place.tcl $(SDC_FILES) $(OUT)/3_pdn.odb,MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY)

$(OUT)/4_place.odb: $(OUT)/stamp.place
	$(TIMED) $(OPENROAD) -log $(LOGS)/4_place.log flow/place.tcl

$(OUT)/stamp.stitch: $(OUT)/4_place.odb FORCE
	$(call stamp,flow/common.tcl flow/flow.sdc flow/scan_stitch.tcl $(SDC_FILES) $(OUT)/4_place.odb)

$(OUT)/4_stitch.odb: $(OUT)/stamp.stitch
	$(TIMED) $(OPENROAD) -log $(LOGS)/4_stitch.log flow/scan_stitch.tcl

$(OUT)/stamp.cts: $(OUT)/4_stitch.odb FORCE
	$(call stamp,flow/common.tcl flow/clock_groups.tcl flow/flow.sdc flow/cts.tcl $(SDC_FILES) $(OUT)/4_stitch.odb,MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER HOLD_MARGIN_PS SETUP_MARGIN_PS SLEW_MARGIN_PCT CAP_MARGIN_PCT)

$(OUT)/5_cts.odb: $(OUT)/stamp.cts
	$(TIMED) $(OPENROAD) -log $(LOGS)/5_cts.log flow/cts.tcl

$(OUT)/stamp.grt: $(OUT)/5_cts.odb FORCE
	$(call stamp,flow/common.tcl flow/flow.sdc flow/grt.tcl $(SDC_FILES) $(OUT)/5_cts.odb,MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYER_ADJUSTMENTS HOLD_MARGIN_PS SETUP_MARGIN_PS SLEW_MARGIN_PCT CAP_MARGIN_PCT)

$(OUT)/6_grt.odb: $(OUT)/stamp.grt
	$(TIMED) $(OPENROAD) -log $(LOGS)/6_grt.log flow/grt.tcl

$(OUT)/stamp.route: $(OUT)/6_grt.odb FORCE
	$(call stamp,flow/common.tcl flow/route.tcl $(OUT)/6_grt.odb,MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_THREADS)

$(OUT)/7_route.odb: $(OUT)/stamp.route
	@test -r $(ROUTE_MALLOC) || { echo "missing $(ROUTE_MALLOC) (Debian package libjemalloc2)"; exit 1; }
	LD_PRELOAD=$(ROUTE_MALLOC) MALLOC_CONF=background_thread:true \
	  THREADS=$(ROUTE_THREADS) $(TIMED) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  -log $(LOGS)/7_route.log flow/route.tcl

# Nets that share an instance's name are renamed on the routed database
# before anything reads its extraction (flow/names.tcl).
$(OUT)/stamp.names: $(OUT)/7_route.odb FORCE
	$(call stamp,flow/common.tcl flow/names.tcl $(OUT)/7_route.odb)

$(OUT)/7_named.odb: $(OUT)/stamp.names
	$(TIMED) $(OPENROAD) -log $(LOGS)/7_named.log flow/names.tcl

# The ECO round sits between the router and the final views. It times the
# routed database with an extraction made as sign-off makes its own, and
# fixes a slew miss first by swapping the driver for its faster twin of the
# same footprint, which leaves every wire as it is.
# Only a miss that needs a new cell brings its placement, routing and fill
# steps (runs/r24_eco_route.rst).
export ECO_PARASITICS := $(OUT)/7_named.spef

$(OUT)/stamp.route_parasitics: $(OUT)/7_named.odb FORCE
	$(call stamp,flow/common.tcl flow/extract.tcl flow/route_spef.tcl $(OUT)/7_named.odb)

$(ECO_PARASITICS): $(OUT)/stamp.route_parasitics
	$(TIMED) $(OPENROAD) -log $(LOGS)/7_named_spef.log flow/route_spef.tcl

$(OUT)/stamp.eco: $(OUT)/7_named.odb $(ECO_PARASITICS) FORCE
	$(call stamp,flow/common.tcl flow/clock_groups.tcl flow/eco.tcl flow/eco_common.tcl flow/eco_route.tcl flow/eco_fill.tcl constraints/shift.sdc constraints/common.sdc $(OUT)/7_named.odb $(ECO_PARASITICS),MIN_ROUTING_LAYER MAX_ROUTING_LAYER ECO_HOLD_MARGIN_PS ECO_HOLD_BUFFER_PS ROUTE_THREADS)

ECO_ENV      := LD_PRELOAD=$(ROUTE_MALLOC) MALLOC_CONF=background_thread:true THREADS=$(ROUTE_THREADS)
ECO_OPENROAD := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

# flow/eco.tcl writes 8_eco.odb itself when no miss needs a new cell, and
# otherwise 8_eco_placed.odb, which the route and the fill take on in
# sessions of their own.
$(OUT)/8_eco.odb: $(OUT)/stamp.eco
	@test -r $(ROUTE_MALLOC) || { echo "missing $(ROUTE_MALLOC) (Debian package libjemalloc2)"; exit 1; }
	rm -f $@ $(OUT)/8_eco_placed.odb $(OUT)/8_eco_routed.odb $(OUT)/8_eco_routed.def $(OUT)/8_eco_cleared.txt
	$(ECO_ENV) $(TIMED) $(ECO_OPENROAD) -log $(LOGS)/8_eco.log flow/eco.tcl
	if [ -f $(OUT)/8_eco_placed.odb ]; then \
	  $(ECO_ENV) /usr/bin/time -f "eco route: %e s" $(ECO_OPENROAD) -log $(LOGS)/8_eco_route.log flow/eco_route.tcl && \
	  /usr/bin/time -f "eco fill: %e s" $(OPENROAD) -log $(LOGS)/8_eco_fill.log flow/eco_fill.tcl; \
	fi
	@test -f $@ || { echo "the ECO round wrote no $@"; exit 1; }

$(OUT)/stamp.final: $(OUT)/8_eco.odb FORCE
	$(call stamp,flow/common.tcl flow/final.tcl scripts/stream_gds.py $(OUT)/8_eco.odb)

$(OUT)/6_final.gds: $(OUT)/stamp.final
	$(TIMED) $(OPENROAD) -log $(LOGS)/6_final.log flow/final.tcl
	$(TIMED) $(PYTHON_EXE) scripts/stream_gds.py $(OUT)/6_final.def $(OUT)/6_final.gds

FORCE:

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
MODES          := func shift capture mbist
FLOOR_CHECK     = CHECK_ODB=$(OUT)/4_stitch.odb CHECK_CHAINS=$(OUT)/scan_chains.txt $(OPENROAD) scripts/check_floorplan.tcl

bench:
	rm -rf build/signoff/bench
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

check-sdc: $(OUT)/4_stitch.odb
	for mode in $(MODES); do CHECK_MODE=$$mode CHECK_ODB=$(OUT)/4_stitch.odb $(OPENROAD) scripts/check_sdc.tcl || exit 1; done

check-floorplan: $(OUT)/4_stitch.odb
	$(FLOOR_CHECK)

# The check must fail on a macro turned the wrong way, on a macro whose pins
# are off their tracks, on a broken chain, on a grid without its VDD straps,
# on a scan mux whose serial input is tied to the scan enable and on a port
# register far from its pin.
check-floorplan-case: $(OUT)/4_stitch.odb
	@for case in tests/cases/floorplan_turned_macro.tcl tests/cases/floorplan_offtrack_macro.tcl \
	    tests/cases/floorplan_broken_chain.tcl tests/cases/floorplan_no_vdd_mesh.tcl \
	    tests/cases/floorplan_broken_mux.tcl tests/cases/floorplan_far_port_register.tcl; do \
	  if CHECK_CASE=$$case $(FLOOR_CHECK); then \
	    echo "floorplan check passed $$case"; exit 1; \
	  else \
	    echo "floorplan check failed on $$case, as it must"; \
	  fi; \
	done

early: $(OUT)/4_stitch.odb
	rm -rf build/signoff/early
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/4_stitch.odb -j $(THREADS) --out build/signoff/early

# Scan shift runs on the final netlist, with its clock trees and hold buffers.
scan-shift: $(OUT)/6_final.gds
	bash scripts/scan_shift.sh $(OUT)/6_final.v $(OUT)/scan_chains.txt build/scan_shift

# The simulation must fail on a broken chain and on a reordered definition.
# Status 2, a run that could not be made, does not count.
scan-shift-case: $(OUT)/6_final.gds
	@bash scripts/scan_shift.sh $(OUT)/6_final.v $(OUT)/scan_chains.txt build/scan_shift_case \
	  tests/cases/scan_shift_damage.txt; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "scan-shift simulation failed on the damaged chains, as it must"; \
	else \
	  echo "scan-shift simulation ended with status $$status on the damaged chains, 1 expected"; exit 1; \
	fi

# Insertion delay and skew of every clock at each corner, on the final
# database with the sign-off run's extracted parasitics
clocks: $(OUT)/6_final.gds
	for pair in slow:SS fast:FF; do \
	  corner=$${pair%%:*}; spef=build/signoff/full/parasitics/$${pair##*:}.spef; \
	  if [ ! -s $$spef ]; then echo "no extracted parasitics $$spef"; exit 1; fi; \
	  CLOCK_ODB=$(OUT)/6_final.odb CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef \
	    CLOCK_REPORT=$(REPORTS)/clocks_$$corner.rpt $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done

# Floorplan, chain, utilization and SLVT targets on the final database
check-final: $(OUT)/6_final.gds
	CHECK_ODB=$(OUT)/6_final.odb CHECK_CHAINS=$(OUT)/scan_chains.txt $(OPENROAD) scripts/check_floorplan.tcl

four-state: $(OUT)/1_synth.v
	bash scripts/four_state.sh build/four_state/rtl
	bash scripts/four_state.sh build/four_state/netlist $(OUT)/1_synth.v

# The check must fail on RTL whose AXI slave leaves bvalid out of its reset.
# Status 2, a run that could not be made, does not count.
four-state-case:
	@bash scripts/four_state.sh -d tests/cases/four_state_damage.sed build/four_state/case; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "four-state check failed on the damaged RTL, as it must"; \
	else \
	  echo "four-state check ended with status $$status on the damaged RTL, 1 expected"; exit 1; \
	fi

# Murphi models of the ring protocol, outside the landing suite. rumur comes
# from its Debian package.
model:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	bash scripts/model.sh build/model

# The message model must fail when the buffered word waits one sample too
# late, and the pipeline model when the write to the oldest word can win over
# the first read of a replay. Both must fail when a replay restarts at the
# oldest valid sample while older ones were never fetched, also with the
# bound on unfetched samples taken out, which leaves the skip to the output
# check. Status 2, a run that could not be made, does not count.
MODEL_CASES := model_overwrite:ring_messages model_replay_priority:ring_pipeline \
               model_replay_skip:ring_messages model_replay_skip:ring_pipeline \
               model_replay_skip_output:ring_messages model_replay_skip_output:ring_pipeline

model-case:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	@for pair in $(MODEL_CASES); do \
	  damage=tests/cases/$${pair%%:*}.sed; \
	  bash scripts/model.sh -d $$damage build/model_case/$${pair%%:*}.$${pair##*:} $${pair##*:}; \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "model $${pair##*:} failed on $$damage, as it must"; \
	  else \
	    echo "model $${pair##*:} ended with status $$status on $$damage, 1 expected"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

HANDOFF := build/handoff

# Scan chain table of the final run. Like reports below, it reads the build as
# it stands and starts no stage, so it follows make final. The table must
# refuse chain definitions with a cell left out, and status 2 is the only
# answer that counts.
chains:
	@mkdir -p $(HANDOFF) build/chain_table_case
	rm -f $(HANDOFF)/scan_chains.rpt
	python3 scripts/chain_table.py $(OUT)/scan_chains.txt $(OUT)/6_final.v $(HANDOFF)/scan_chains.rpt
	@sed -f tests/cases/chain_table_damage.sed $(OUT)/scan_chains.txt > build/chain_table_case/scan_chains.txt
	@if cmp -s $(OUT)/scan_chains.txt build/chain_table_case/scan_chains.txt; then \
	  echo "tests/cases/chain_table_damage.sed changed nothing"; exit 1; \
	fi
	@python3 scripts/chain_table.py build/chain_table_case/scan_chains.txt $(OUT)/6_final.v \
	  build/chain_table_case/scan_chains.rpt; \
	status=$$?; \
	if [ $$status -eq 2 ]; then \
	  echo "chain table refused the damaged definitions, as it must"; \
	else \
	  echo "chain table ended with status $$status on the damaged definitions, 2 expected"; exit 1; \
	fi

# Timing, clock, IR-drop and power reports of the final run's sign-off, and
# the MBIST and scan-shift results on its netlist, after make signoff. Each
# damaged case must stop the collection with status 2.
COLLECT_ARGS  := --signoff build/signoff/full --checks build/signoff --chains $(OUT)/scan_chains.txt \
                 --clock-report $(REPORTS)/clocks_slow.rpt --clock-report $(REPORTS)/clocks_fast.rpt
REPORTS_CASES := signoff:tests/cases/reports_no_hold.txt tests:tests/cases/reports_no_mbist_line.txt

reports:
	rm -rf $(HANDOFF)/reports build/reports_case
	python3 scripts/collect_reports.py signoff $(HANDOFF)/reports $(COLLECT_ARGS)
	python3 scripts/collect_reports.py tests $(HANDOFF)/reports $(COLLECT_ARGS)
	@for pair in $(REPORTS_CASES); do \
	  command=$${pair%%:*}; damage=$${pair#*:}; \
	  python3 scripts/collect_reports.py $$command build/reports_case $(COLLECT_ARGS) --damage $$damage; \
	  status=$$?; \
	  if [ $$status -eq 2 ]; then \
	    echo "report collection stopped on $$damage, as it must"; \
	  else \
	    echo "report collection ended with status $$status on $$damage, 2 expected"; exit 1; \
	  fi; \
	done

# The committed doc/layout.png is this target's output on the final DEF.
PICTURE_LEFS := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef

picture: $(OUT)/6_final.gds
	$(PYTHON_EXE) scripts/layout_picture.py $(OUT)/6_final.def doc/layout.png $(PICTURE_LEFS)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Every view is made from the final database. On a build made with earlier
# flow scripts, make would rerun each stage whose stamp has changed, so such
# a build is kept as it is with make -o build/balloch_mls/6_final.gds handoff.
# Like the flow's stages, each view is remade when the content of what it
# reads changes (its stamp under build/handoff/stamps), not its date.
HANDOFF_CORNERS := SS TT FF
HANDOFF_KIT     := $(foreach view,$(KIT_VIEWS),$(if $(findstring _SS_,$(view)),$(subst _SS_,_TT_,$(view))))
HANDOFF_SPEF    := $(HANDOFF)/spef/$(DESIGN).SS.spef
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(DESIGN).$(corner).lib)
HANDOFF_SDCS    := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(DESIGN).$(mode).$(corner).sdc))
HANDOFF_VIEWS   := $(HANDOFF)/gds/$(DESIGN).gds $(HANDOFF)/lef/$(DESIGN).lef $(HANDOFF)/netlist/$(DESIGN).sim.v \
                   $(HANDOFF_SPEF) $(HANDOFF_LIBS) $(HANDOFF_SDCS)
HANDOFF_RUN      = HANDOFF=$(HANDOFF) $(TIMED) $(OPENROAD) -log $(HANDOFF)/logs/$(@F).log

# The power of the test modes is made with the views, so its list is set
# before the handoff rule reads it.
MODE_POWER_MODES   := shift capture mbist
MODE_POWER_REPORTS := $(foreach mode,$(MODE_POWER_MODES),$(HANDOFF)/power/$(mode).rpt)
MODE_POWER_SPEF    := $(HANDOFF)/spef/$(DESIGN).TT.spef

# The chain table and the reports come from the final run's sign-off, so
# make handoff follows make signoff.
handoff: $(HANDOFF_VIEWS) $(MODE_POWER_REPORTS)
	bash scripts/handoff_readback.sh $(HANDOFF) $(HANDOFF)/readback/wrapper
	$(MAKE) chains reports

HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_FINAL  := $(OUT)/6_final.odb $(OUT)/6_final.gds

$(HANDOFF_STAMPS)/gds: $(OUT)/6_final.gds FORCE
	$(call stamp,$(OUT)/6_final.gds)

$(HANDOFF)/gds/$(DESIGN).gds: $(HANDOFF_STAMPS)/gds
	@mkdir -p $(@D)
	cp $(OUT)/6_final.gds $@

$(HANDOFF_STAMPS)/lef: $(OUT)/6_final.gds FORCE
	$(call stamp,$(HANDOFF_FINAL) flow/common.tcl flow/handoff_lef.tcl)

$(HANDOFF)/lef/$(DESIGN).lef: $(HANDOFF_STAMPS)/lef
	@mkdir -p $(HANDOFF)/logs
	$(HANDOFF_RUN) flow/handoff_lef.tcl

$(HANDOFF_STAMPS)/netlist: $(OUT)/6_final.gds FORCE
	$(call stamp,$(HANDOFF_FINAL) flow/common.tcl flow/handoff_netlist.tcl)

$(HANDOFF)/netlist/$(DESIGN).sim.v: $(HANDOFF_STAMPS)/netlist
	@mkdir -p $(HANDOFF)/logs
	$(HANDOFF_RUN) flow/handoff_netlist.tcl

# One extraction gives all three corners (see the script).
$(HANDOFF_STAMPS)/spef: $(OUT)/6_final.gds FORCE
	$(call stamp,$(HANDOFF_FINAL) flow/common.tcl flow/extract.tcl flow/handoff_spef.tcl)

$(HANDOFF_SPEF): $(HANDOFF_STAMPS)/spef
	@mkdir -p $(HANDOFF)/logs
	$(HANDOFF_RUN) flow/handoff_spef.tcl

# The timing views read the extraction and the constraints.
$(HANDOFF_STAMPS)/timing: $(HANDOFF_SPEF) FORCE
	$(call stamp,$(HANDOFF_FINAL) $(HANDOFF_SPEF) flow/common.tcl flow/handoff_corner.tcl \
	  flow/handoff_liberty.tcl flow/handoff_sdc.tcl $(SDC_FILES))

# The model takes its input transitions from the block's timing in mode func.
$(HANDOFF)/lib/$(DESIGN).%.lib: $(HANDOFF_STAMPS)/timing $(HANDOFF)/sdc/$(DESIGN).func.%.sdc | $(KIT_VIEWS) $(HANDOFF_KIT)
	HANDOFF_CORNER=$* $(HANDOFF_RUN) flow/handoff_liberty.tcl

# Each mode's chip SDC, written beside the block's port timing for the
# read-back; the stem is MODE.CORNER.
$(HANDOFF)/sdc/$(DESIGN).%.sdc: $(HANDOFF_STAMPS)/timing | $(KIT_VIEWS) $(HANDOFF_KIT)
	HANDOFF_MODE=$(basename $*) HANDOFF_CORNER=$(subst .,,$(suffix $*)) $(HANDOFF_RUN) flow/handoff_sdc.tcl

# Vectorless power of the test modes at TT on the routed block (sign-off
# gives func's from the workload). The script must stop on an extraction
# that leaves a loaded net without parasitics.

$(HANDOFF_STAMPS)/power: $(HANDOFF_SPEF) FORCE
	$(call stamp,$(HANDOFF_FINAL) $(MODE_POWER_SPEF) scripts/mode_power.tcl $(SDC_FILES))

$(HANDOFF)/power/%.rpt: $(HANDOFF_STAMPS)/power | $(KIT_VIEWS) $(HANDOFF_KIT)
	@mkdir -p $(@D) $(HANDOFF)/logs
	MODE_POWER_MODE=$* MODE_POWER_SPEF=$(MODE_POWER_SPEF) MODE_POWER_REPORT=$@.new \
	  $(TIMED) $(OPENROAD) -log $(HANDOFF)/logs/power.$*.log scripts/mode_power.tcl
	mv -f $@.new $@

mode-power: $(MODE_POWER_REPORTS)

mode-power-case: $(HANDOFF_STAMPS)/power | $(KIT_VIEWS) $(HANDOFF_KIT)
	@mkdir -p build/mode_power_case
	awk '/^\*D_NET/ { n++ } n == 1 && /^\*D_NET/ { skip = 1 } skip && /^\*END/ { skip = 0; next } !skip' \
	  $(MODE_POWER_SPEF) > build/mode_power_case/damaged.spef
	@if cmp -s $(MODE_POWER_SPEF) build/mode_power_case/damaged.spef; then \
	  echo "mode-power-case: the damaged extraction equals the original"; exit 1; \
	fi
	@if MODE_POWER_MODE=shift MODE_POWER_SPEF=build/mode_power_case/damaged.spef \
	    MODE_POWER_REPORT=build/mode_power_case/shift.rpt \
	    $(OPENROAD) scripts/mode_power.tcl > build/mode_power_case/shift.log 2>&1; then \
	  echo "mode power passed an extraction without its first net"; exit 1; \
	elif grep -q "without parasitics" build/mode_power_case/shift.log; then \
	  echo "mode power stopped on the net without parasitics, as it must"; \
	else \
	  echo "mode power stopped for another reason (build/mode_power_case/shift.log)"; exit 1; \
	fi

# The read-back must fail on a Liberty view with a shifted arc and on an
# abstract without one of its pins. Status 2, a run that could not be made,
# does not count.
handoff-case: $(HANDOFF_VIEWS)
	@for case in tests/cases/handoff_liberty_shifted_arc.sed tests/cases/handoff_lef_removed_pin.sed; do \
	  bash scripts/handoff_readback.sh -d $$case $(HANDOFF) build/handoff_case; \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "read-back failed on $$case, as it must"; \
	  else \
	    echo "read-back ended with status $$status on $$case, 1 expected"; exit 1; \
	  fi; \
	done

ci-flow: stitch check-sdc check-floorplan

ci:
	bash scripts/ci.sh ci

signoff:
	bash scripts/ci.sh signoff

clean:
	rm -rf $(OUT) build/signoff
