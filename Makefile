# Kankakee-VTR engine build
DESIGN := kvtr_engine
NUM_THREADS ?= 4
PLACE_DENSITY ?= 0.60
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

BUILD := build/$(DESIGN)
WORK := build/flow
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# RTL from design.json once it exists
RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))

export DESIGN BUILD WORK FLOW_HOME PDK_ROOT PLACE_DENSITY
export SYNTH_NETLIST := $(BUILD)/synth.v
OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit

# A stage that fails leaves no output behind, so the next run repeats it.
.DELETE_ON_ERROR:

.PHONY: all celllist srams synth floorplan place cts groute droute route-repair clock-trim electrical-repair eco final picture gds handoff views check-floorplan listing \
  gated-share clock-skew early ci ci-checks ci-flow derate signoff check-final listing-final gated-share-final \
  clock-skew-final scan-shift reset-x power release clean FORCE
all: place

# Content stamps
# A stage is redone only when the content of its committed inputs changes, not their dates.
$(WORK)/stamp/%.sha: FORCE
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(WORK)/stamp/celllist.sha: scripts/cell_list.py
$(WORK)/stamp/srams.sha: scripts/sram_views.py
$(WORK)/stamp/synth.sha: $(RTL_FILES) flow/synth.tcl
$(WORK)/stamp/floorplan.sha: flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/sdc/func.sdc
$(WORK)/stamp/place.sha: flow/setup.tcl flow/place.tcl flow/place_repair.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/sdc/func.sdc flow/sdc/shift.sdc
$(WORK)/stamp/cts.sha: flow/setup.tcl flow/route_procs.tcl flow/cts.tcl flow/sdc/func.sdc
$(WORK)/stamp/groute.sha: flow/setup.tcl flow/groute.tcl flow/sdc/func.sdc
$(WORK)/stamp/droute.sha: flow/setup.tcl flow/droute.tcl
$(WORK)/stamp/extract.sha: flow/setup.tcl flow/parasitics.tcl flow/extract.tcl
$(WORK)/stamp/route_repair.sha: flow/setup.tcl flow/parasitics.tcl flow/route_procs.tcl flow/route_repair.tcl flow/sdc/func.sdc
$(WORK)/stamp/clock_trim.sha: flow/setup.tcl flow/parasitics.tcl flow/route_procs.tcl flow/clock_trim.tcl flow/sdc/func.sdc
$(WORK)/stamp/electrical_repair.sha: flow/setup.tcl flow/parasitics.tcl flow/route_procs.tcl flow/electrical_repair.tcl flow/sdc/func.sdc
$(WORK)/stamp/eco.sha: flow/setup.tcl flow/parasitics.tcl flow/route_procs.tcl flow/eco.tcl flow/sdc/func.sdc
$(WORK)/stamp/final.sha: flow/setup.tcl flow/parasitics.tcl flow/finish.tcl flow/sdc/func.sdc
$(WORK)/stamp/gds.sha: scripts/gds.py
$(WORK)/stamp/views.sha: flow/views.tcl flow/sdc/func.sdc
$(WORK)/stamp/paths.sha: flow/paths.tcl flow/sdc/func.sdc flow/sdc/shift.sdc
$(WORK)/stamp/abstract.sha: flow/abstract.tcl
$(WORK)/stamp/handoff_sdc.sha: scripts/handoff_sdc.tcl flow/sdc/func.sdc flow/sdc/shift.sdc

# Restricted cell list
celllist: $(WORK)/lib/dont_use.txt
$(WORK)/lib/dont_use.txt: $(WORK)/stamp/celllist.sha
	python3 scripts/cell_list.py --lib $(foreach corner,$(CORNERS),$(CELL_LIBS)/sky130_fd_sc_hd__$(corner).lib) \
	  --out $(WORK)/lib

# SRAM run-time views
srams: $(WORK)/sram/done
$(WORK)/sram/done: $(WORK)/stamp/srams.sha
	python3 scripts/sram_views.py --macros $(SRAM_VIEWS) --out $(WORK)/sram $(SRAMS)
	touch $@

# The sign-off configuration names these copies, the LEFs that the layout is made with.
SRAM_LEF_COPIES := $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lef)
$(BUILD)/views/%.lef: $(WORK)/sram/done
	@mkdir -p $(dir $@)
	cp $(WORK)/sram/$*.lef $@

# Macro derate against the standard cells' slow-to-typical ratio
# and every macro setup and hold check at least as strict as the macros' Liberty, in both modes
# and in the hand-off constraints once they exist
derate: $(WORK)/lib/dont_use.txt $(WORK)/sram/done
	python3 scripts/macro_derate.py --slow $(WORK)/lib/sky130_fd_sc_hd__ss_100C_1v60.kvtr.lib \
	  --typical $(WORK)/lib/sky130_fd_sc_hd__tt_025C_1v80.kvtr.lib \
	  --sdc flow/sdc/func.sdc flow/sdc/shift.sdc $(wildcard $(HANDOFF)/*.sdc) \
	  --macro-lib $(foreach sram,$(SRAMS),$(WORK)/sram/$(sram)_TT_1p8V_25C.lib)

# Synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(WORK)/stamp/synth.sha $(WORK)/lib/dont_use.txt $(WORK)/sram/done
	@mkdir -p $(BUILD) $(WORK)/logs
	LIB_SLOW=$(WORK)/lib/sky130_fd_sc_hd__ss_100C_1v60.kvtr.lib DONT_USE=$(WORK)/lib/dont_use.txt \
	SRAM_LIBS="$(foreach sram,$(SRAMS),$(WORK)/sram/$(sram)_TT_1p8V_25C.lib)" RTL_FILES="$(RTL_FILES)" \
	REPORTS=$(WORK)/reports PERIOD_PS=11111 RESET_SYNC_LIST=$(BUILD)/reset_sync.txt \
	yosys -q -l $(WORK)/logs/1_synth.log -c flow/synth.tcl
	awk '/=== design hierarchy ===/ {show = 1} show && /^ *[0-9]/ {print}' $(WORK)/reports/synth_units.txt

# Floorplan, pins, taps and power grid
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(SYNTH_NETLIST) $(WORK)/stamp/floorplan.sha
	$(OPENROAD) -log $(WORK)/logs/2_floorplan.log flow/floorplan.tcl

# Placement with scan
place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(WORK)/stamp/place.sha
	$(OPENROAD) -log $(WORK)/logs/3_place.log flow/place.tcl
	$(OPENROAD) -log $(WORK)/logs/3_place_repair.log flow/place_repair.tcl
	IMAGE_ODB=$(BUILD)/3_place.odb IMAGE_PNG=$(BUILD)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) flow/image.tcl > $(WORK)/logs/3_place_image.log 2>&1

# Clock trees, branch balancing and post-tree repair
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(WORK)/stamp/cts.sha
	$(OPENROAD) -log $(WORK)/logs/4_cts.log flow/cts.tcl

# Routing
# The detailed router's result depends on its thread count, so it is pinned.
ROUTE_THREADS ?= 8
ROUTE := openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
groute: $(BUILD)/5_1_grt.odb
$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(WORK)/stamp/groute.sha
	$(ROUTE) -log $(WORK)/logs/5_1_grt.log flow/groute.tcl

droute: $(BUILD)/5_2_route.odb
$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(WORK)/stamp/droute.sha
	$(ROUTE) -log $(WORK)/logs/5_2_route.log flow/droute.tcl

# Parasitics of the routed database, as sign-off extracts them at the slow and fast corners
$(BUILD)/5_2_route.max.spef: $(BUILD)/5_2_route.odb $(WORK)/stamp/extract.sha
	$(OPENROAD) -log $(WORK)/logs/5_2_extract.log flow/extract.tcl

# Post-route repair: late port registers, port buffers, long clock nets, slew, setup and hold
route-repair: $(BUILD)/5_3_route_repair.odb
$(BUILD)/5_3_route_repair.odb: $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.max.spef $(WORK)/stamp/route_repair.sha
	$(ROUTE) -log $(WORK)/logs/5_3_route_repair.log flow/route_repair.tcl

# Clock trim on the repaired wires: clock means, late port registers, clock repeaters
clock-trim: $(BUILD)/5_4_clock_trim.odb
$(BUILD)/5_4_clock_trim.odb: $(BUILD)/5_3_route_repair.odb $(WORK)/stamp/clock_trim.sha
	$(ROUTE) -log $(WORK)/logs/5_4_clock_trim.log flow/clock_trim.tcl

# Electrical repair on the extracted wires, slew and load capacitance, in two rounds
electrical-repair: $(BUILD)/5_6_electrical_2.odb
$(BUILD)/5_5_electrical_1.odb: $(BUILD)/5_4_clock_trim.odb $(WORK)/stamp/electrical_repair.sha
	REPAIR_ROUND=1 REPAIR_IN=5_4_clock_trim REPAIR_OUT=5_5_electrical_1 \
	  $(ROUTE) -log $(WORK)/logs/5_5_electrical_1.log flow/electrical_repair.tcl
$(BUILD)/5_6_electrical_2.odb: $(BUILD)/5_5_electrical_1.odb $(WORK)/stamp/electrical_repair.sha
	REPAIR_ROUND=2 REPAIR_IN=5_5_electrical_1 REPAIR_OUT=5_6_electrical_2 \
	  $(ROUTE) -log $(WORK)/logs/5_6_electrical_2.log flow/electrical_repair.tcl

# Timing ECO on the extracted wires: SRAM input nets over the slew limit, setup by sizing
eco: $(BUILD)/5_7_eco.odb
$(BUILD)/5_7_eco.odb: $(BUILD)/5_6_electrical_2.odb $(WORK)/stamp/eco.sha
	$(ROUTE) -log $(WORK)/logs/5_7_eco.log flow/eco.tcl

# Fill, final database, DEF, netlist and parasitics
final: $(BUILD)/final.odb
$(BUILD)/final.odb: $(BUILD)/5_7_eco.odb $(WORK)/stamp/final.sha $(SRAM_LEF_COPIES)
	$(OPENROAD) -log $(WORK)/logs/6_final.log flow/finish.tcl
	IMAGE_ODB=$@ IMAGE_PNG=$(BUILD)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) flow/image.tcl > $(WORK)/logs/6_final_image.log 2>&1

# The README's picture: macros, their names and the placed cells, without wires, in 16 colours
picture: $(BUILD)/final.odb
	IMAGE_ODB=$< IMAGE_PNG=$(WORK)/layout.png IMAGE_WIDTH=1200 IMAGE_WIRES=0 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) flow/image.tcl > $(WORK)/logs/picture.log 2>&1
	convert $(WORK)/layout.png -colors 16 PNG8:runs/layout.png
	@ls -l runs/layout.png

# GDS with the kit's cell and macro layouts
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb $(WORK)/stamp/gds.sha
	$(PYTHON_EXE) scripts/gds.py --def $(BUILD)/final.def --top $(DESIGN) --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    $(foreach sram,$(SRAMS),$(WORK)/sram/$(sram).lef) \
	  --gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	    $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds) \
	  --out $@ > $(WORK)/logs/6_gds.log 2>&1 || { cat $(WORK)/logs/6_gds.log; exit 1; }
	tail -1 $(WORK)/logs/6_gds.log

# Hand-off set
# Everything comes from the final database and its three extractions. Each Liberty model and
# each timing report is an openroad session of its own with one corner loaded, so make -j2 runs
# two of them at a time. views is the older name of this target.
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := slow typical fast
MODES := func shift
EXTRACTIONS := max nom min
FINAL_SPEFS := $(foreach rc,$(EXTRACTIONS),$(BUILD)/final.$(rc).spef)
HANDOFF_FILES := $(foreach suffix,gds lef v pg.v $(foreach rc,$(EXTRACTIONS),$(rc).spef),$(HANDOFF)/$(DESIGN).$(suffix)) \
  $(foreach name,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(name).lib) \
  $(foreach mode,$(MODES),$(foreach name,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(name).sdc)) \
  $(foreach mode,$(MODES),$(foreach name,$(VIEW_CORNERS),$(HANDOFF)/timing/$(mode)_$(name).rpt)) \
  $(foreach name,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_75mhz_func_$(name).sdc $(HANDOFF)/timing/75mhz_func_$(name).rpt) \
  $(HANDOFF)/$(DESIGN)_power.txt $(HANDOFF)/$(DESIGN)_cells.txt

# Grades
# The plain files are the signed-off 90 MHz grade at func.sdc's own period, whatever the caller's
# environment holds. The 75 MHz product is timed on the same database with func.sdc at 13.333 ns
# and is not signed off apart. Shift mode runs at 25 MHz in both grades, so its files serve both,
# and so do the Liberty models, which hold only the block's own arcs.
SIGNED_OFF_GRADE := env -u KVTR_CLK_PERIOD
GRADE_75MHZ := env KVTR_CLK_PERIOD=13.333

handoff views: $(HANDOFF)/SHA256SUMS
$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES) $(WORK)/reports/abstract_check.txt
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off set in $(HANDOFF): $$(wc -l < $@) files"

# The final stage writes the three extractions beside the database.
$(FINAL_SPEFS): $(BUILD)/final.odb ;

# Layout, parasitics and constraints as signed off
$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).%.spef: $(BUILD)/final.%.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

# Constraints of each mode at each corner, the port delays counted from the clock ports with the
# layout's mean clock arrival written in as a number, so that they read without the sign-off command
$(HANDOFF)/$(DESIGN)_%.sdc: $(BUILD)/final.odb $(FINAL_SPEFS) $(WORK)/stamp/handoff_sdc.sha
	@mkdir -p $(HANDOFF) $(WORK)/logs
	VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	  $(SIGNED_OFF_GRADE) $(OPENROAD) -log $(WORK)/logs/7_sdc_$*.log scripts/handoff_sdc.tcl

$(HANDOFF)/$(DESIGN)_75mhz_func_%.sdc: $(BUILD)/final.odb $(FINAL_SPEFS) $(WORK)/stamp/handoff_sdc.sha
	@mkdir -p $(HANDOFF) $(WORK)/logs
	VIEW_MODE=func VIEW_CORNER=$* \
	  $(GRADE_75MHZ) $(OPENROAD) -log $(WORK)/logs/7_sdc_75mhz_func_$*.log scripts/handoff_sdc.tcl

# Abstract and netlists, checked against the DEF and GDS
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pg.v &: $(BUILD)/final.odb $(WORK)/stamp/abstract.sha
	@mkdir -p $(HANDOFF) $(WORK)/logs
	$(OPENROAD) -log $(WORK)/logs/7_abstract.log flow/abstract.tcl

$(WORK)/reports/abstract_check.txt: $(HANDOFF)/$(DESIGN).lef $(BUILD)/final.def $(BUILD)/final.gds scripts/check_abstract.py
	@mkdir -p $(WORK)/reports
	$(PYTHON_EXE) scripts/check_abstract.py --lef $< --def $(BUILD)/final.def --gds $(BUILD)/final.gds \
	  --lyt $(PLATFORM_DIR)/sky130hd.lyt > $@ || { cat $@; exit 1; }
	tail -1 $@

# Liberty models, one corner a session
$(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/final.odb $(FINAL_SPEFS) $(WORK)/stamp/views.sha
	@mkdir -p $(HANDOFF) $(WORK)/logs
	VIEW_CORNER=$* $(SIGNED_OFF_GRADE) $(OPENROAD) -log $(WORK)/logs/7_views_$*.log flow/views.tcl

# Worst setup and hold paths, one mode and corner a session
$(HANDOFF)/timing/%.rpt: $(BUILD)/final.odb $(FINAL_SPEFS) $(WORK)/stamp/paths.sha
	@mkdir -p $(HANDOFF)/timing $(WORK)/logs
	VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	  $(SIGNED_OFF_GRADE) $(OPENROAD) -log $(WORK)/logs/7_paths_$*.log flow/paths.tcl
	grep -H "slack" $@ | head -4

$(HANDOFF)/timing/75mhz_func_%.rpt: $(BUILD)/final.odb $(FINAL_SPEFS) $(WORK)/stamp/paths.sha
	@mkdir -p $(HANDOFF)/timing $(WORK)/logs
	VIEW_MODE=func VIEW_CORNER=$* \
	  $(GRADE_75MHZ) $(OPENROAD) -log $(WORK)/logs/7_paths_75mhz_func_$*.log flow/paths.tcl
	grep -H "slack" $@ | head -4

# Power from the workload run on the final netlist, at the signed-off grade's clock
CLK_PERIOD := $(shell python3 -c 'import json; print("%.3f" % json.load(open("design.json"))["clocks"][0]["period_ns"])')
$(HANDOFF)/$(DESIGN)_power.txt: $(WORK)/power/power.txt
	@grep -qx "netlist $(BUILD)/final.v" $< || { echo "$<: not a run on $(BUILD)/final.v"; exit 1; }
	@grep -qx "clk period $(CLK_PERIOD) ns" $< || { echo "$<: not a run at the $(CLK_PERIOD) ns clock"; exit 1; }
	@grep -q "^POWER PASS" $< || { echo "$<: no passing power run"; exit 1; }
	cp $< $@

$(WORK)/power/power.txt: $(BUILD)/final.v $(BUILD)/final.nom.spef
	$(MAKE) power

# Cell listing of the complete netlist, fill and taps included
$(HANDOFF)/$(DESIGN)_cells.txt: $(HANDOFF)/$(DESIGN).pg.v scripts/cell_listing.py
	python3 scripts/cell_listing.py $< $(LISTING_ARGS) > $@ || { cat $@; exit 1; }
	tail -1 $@

# Clock skew over both clocks and port registers, at each corner
SKEW_ODB ?= $(BUILD)/4_cts.odb
clock-skew: $(SKEW_ODB)
	@mkdir -p $(WORK)/logs
	@failed=0; for corner in slow fast; do \
	  rc=$$([ $$corner = slow ] && echo max || echo min); \
	  SKEW_ODB=$(SKEW_ODB) SKEW_CORNER=$$corner $(if $(SKEW_STEM),SKEW_SPEF=$(SKEW_STEM).$$rc.spef) \
	    $(OPENROAD) scripts/clock_skew.tcl \
	    > $(WORK)/logs/clock_skew_$$corner.log 2>&1 || failed=1; \
	  cat $(WORK)/logs/clock_skew_$$corner.log; \
	done; exit $$failed

# Floorplan and scan targets on the placed database
check-floorplan: $(BUILD)/3_place.odb
	CHECK_ODB=$(BUILD)/3_place.odb CHECK_SETUP=flow/setup.tcl RESET_SYNC_LIST=$(BUILD)/reset_sync.txt \
	$(OPENROAD) scripts/check_floorplan.tcl

# Restricted cell list on the placed netlist
LISTING_ARGS = --top $(DESIGN) --lib $(WORK)/lib/sky130_fd_sc_hd__ss_100C_1v60.kvtr.lib \
  --dont-use $(WORK)/lib/dont_use.txt --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  --macro $(SRAMS) --macro-lib $(foreach sram,$(SRAMS),$(WORK)/sram/$(sram)_TT_1p8V_25C.lib)
listing: $(BUILD)/3_place.odb
	@mkdir -p $(WORK)/reports
	python3 scripts/cell_listing.py $(BUILD)/3_place.v $(LISTING_ARGS) \
	  > $(WORK)/reports/3_place_cells.txt || { cat $(WORK)/reports/3_place_cells.txt; exit 1; }
	tail -1 $(WORK)/reports/3_place_cells.txt

# Flip-flops behind a clock gate
gated-share: $(BUILD)/3_place.odb
	GATED_ODB=$(BUILD)/3_place.odb $(OPENROAD) scripts/gated_share.tcl

# Own checks on the routed block
# Utilization and outline, cell list, gated share and skew again on the final database, the
# skew on its extracted parasitics.
check-final: $(BUILD)/final.odb
	CHECK_ODB=$(BUILD)/final.odb CHECK_SETUP=flow/setup.tcl RESET_SYNC_LIST=$(BUILD)/reset_sync.txt \
	$(OPENROAD) scripts/check_floorplan.tcl

listing-final: $(BUILD)/final.odb
	@mkdir -p $(WORK)/reports
	python3 scripts/cell_listing.py $(BUILD)/final.v $(LISTING_ARGS) \
	  > $(WORK)/reports/final_cells.txt || { cat $(WORK)/reports/final_cells.txt; exit 1; }
	tail -1 $(WORK)/reports/final_cells.txt

gated-share-final: $(BUILD)/final.odb
	GATED_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/gated_share.tcl

clock-skew-final: $(BUILD)/final.odb
	$(MAKE) clock-skew SKEW_ODB=$(BUILD)/final.odb SKEW_STEM=$(BUILD)/final

# Scan shift and four-state reset simulations of the gate netlist
SIM_NETLIST ?= $(BUILD)/final.v
scan-shift:
	python3 scripts/scan_shift.py --netlist $(SIM_NETLIST) --out $(WORK)/scan_shift

reset-x:
	python3 scripts/reset_x.py --netlist $(SIM_NETLIST) --out $(WORK)/reset_x

# Idle against full-load power and each SRAM macro's power, from the workload run on the netlist
POWER_SPEF ?= $(if $(filter $(BUILD)/final.v,$(SIM_NETLIST)),$(BUILD)/final.nom.spef)
power: $(WORK)/lib/dont_use.txt $(WORK)/sram/done
	@mkdir -p $(WORK)/power
	python3 scripts/power.py --netlist $(SIM_NETLIST) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --out $(WORK)/power \
	  > $(WORK)/power/power.txt || { cat $(WORK)/power/power.txt; exit 1; }
	cat $(WORK)/power/power.txt

# Early sign-off: constraints and taps on the placed database
early: $(BUILD)/3_place.odb $(SRAM_LEF_COPIES)
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out build/signoff/early

# Continuous integration
# The sign-off checks on the RTL and the flow up to placement share nothing, so they run side
# by side: eight sign-off jobs and the flow's four threads. The checks of the placed database
# and the constraints only read their inputs, so they run side by side too.
SIGNOFF_JOBS ?= 8
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-checks ci-flow

ci-checks:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci
	python3 model/kvtr_model.py selftest

ci-flow:
	$(MAKE) place
	$(MAKE) --no-print-directory -j 5 --output-sync=target check-floorplan early listing gated-share derate

# Sign-off
# Everything from a clean checkout to GDS, then the whole sign-off run, the project's own checks
# and the hand-off set, which takes the power check's report, then the macro derates, which
# read the hand-off constraints too. Each is run whatever the others gave, and any failure fails
# the target.
OWN_CHECKS := check-final listing-final gated-share-final clock-skew-final scan-shift reset-x power
# The loop calls make through a variable of its own, so that make -n prints it and runs nothing.
EACH_CHECK = $(MAKE) --no-print-directory
signoff: $(BUILD)/final.gds $(FINAL_SPEFS) $(SRAM_LEF_COPIES)
	@failed=""; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN) || failed="signoff"; \
	for check in $(OWN_CHECKS) handoff derate; do $(EACH_CHECK) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed"; exit 1; fi

# The release bars: the whole sign-off run again with every goal a bar and nothing allowed to
# stand open. It reads what `make signoff` built and writes beside that run's folder.
release: $(BUILD)/final.gds $(FINAL_SPEFS) $(SRAM_LEF_COPIES)
	signoff run signoff/$(DESIGN).toml --release -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN)-release

clean:
	rm -rf $(BUILD) $(WORK)
