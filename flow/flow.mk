# TOOLS
export FLOW_HOME ?= /opt/orfs/flow
THREADS := 4
export OMP_NUM_THREADS := $(THREADS)
YOSYS := yosys
OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
PYTHON := python3

# DESIGN
LEVELS := dqm_slice dqm
RTL_FILES := rtl/dqm_pkg.sv $(filter-out rtl/dqm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

# STAGES
# $(call stage,OUTPUT,INPUTS,COMMAND) runs COMMAND unless OUTPUT exists and OUTPUT.hash holds the
# hash of the INPUTS files. A stage thus reruns when the content of an input changes, and an
# output that comes out unchanged keeps its date for the stages after it.
define stage
@mkdir -p $(dir $(1))
@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
if [ -f $(1) ] && [ "$$hash" = "$$(cat $(1).hash 2>/dev/null)" ]; then \
  echo "$(1) is up to date"; \
else \
  rm -f $(1).hash && $(3) && echo $$hash > $(1).hash; \
fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl flow/common.tcl flow/clock_gate_map.v flow/reset_gate_map.v

.PHONY: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: build/%/1_synth.v

build/%/1_synth.v: FORCE
	$(call stage,$@,$(SYNTH_INPUTS),LEVEL=$* $(YOSYS) -q -l $(@D)/1_synth.log -c flow/synth.tcl)

# CHECKS
# check-vt-LEVEL measures the synthesized netlist unless DESIGN names a later DEF or database.
.PHONY: $(addprefix check-vt-,$(LEVELS)) $(addprefix early-,$(LEVELS))
$(addprefix check-vt-,$(LEVELS)): check-vt-%:
	$(PYTHON) flow/vt_share.py $(or $(DESIGN),build/$*/1_synth.v)

$(addprefix early-,$(LEVELS)): early-%: build/%/1_synth.v
	signoff run signoff/$*.toml --early $(or $(DESIGN),build/$*/1_synth.v)

# FLOORPLAN, SCAN, POWER GRID AND PLACEMENT
# Each stage is one OpenROAD session that reads the database of the stage before it. The top's
# floorplan reads the slice's abstract, so the slice runs first.
PNR_COMMON = flow/common.tcl
PNR_RUN = LEVEL=$* $(OPENROAD)

# Make would delete the netlist and the stage databases as intermediate files of the pattern chain.
.PRECIOUS: build/%/1_synth.v build/%/2_floorplan.odb build/%/2_scan.odb build/%/2_pdn.odb \
  build/%/3_place.odb build/%/4_groute.odb

.PHONY: $(foreach step,floorplan scan pdn place groute check-floorplan,$(addprefix $(step)-,$(LEVELS)))
.PHONY: abstract feed-points
$(addprefix floorplan-,$(LEVELS)): floorplan-%: build/%/2_floorplan.odb
$(addprefix scan-,$(LEVELS)): scan-%: build/%/2_scan.odb
$(addprefix pdn-,$(LEVELS)): pdn-%: build/%/2_pdn.odb
$(addprefix place-,$(LEVELS)): place-%: build/%/3_place.odb
$(addprefix groute-,$(LEVELS)): groute-%: build/%/4_groute.odb
abstract: build/dqm_slice/dqm_slice.lef
feed-points: build/dqm/feed_points.toml

build/dqm/2_floorplan.odb build/dqm/3_place.odb: build/dqm_slice/dqm_slice.lef
SLICE_VIEWS = $(if $(filter dqm,$*),build/dqm_slice/dqm_slice.lef $(wildcard build/dqm_slice/dqm_slice_*.lib))

build/%/2_floorplan.odb: build/%/1_synth.v FORCE
	$(call stage,$@,$(filter-out FORCE,$^) $(PNR_COMMON) flow/floorplan.tcl flow/$*.floorplan.tcl,\
	  $(PNR_RUN) -log $(@D)/2_floorplan.log flow/floorplan.tcl >/dev/null)

build/%/2_scan.odb: build/%/2_floorplan.odb FORCE
	$(call stage,$@,$< $(PNR_COMMON) flow/scan.tcl,$(PNR_RUN) -log $(@D)/2_scan.log flow/scan.tcl >/dev/null)

build/%/2_pdn.odb: build/%/2_scan.odb FORCE
	$(call stage,$@,$< $(PNR_COMMON) flow/pdn.tcl $(wildcard flow/$*.pdn.tcl),$(PNR_RUN) -log $(@D)/2_pdn.log flow/pdn.tcl >/dev/null)

build/%/3_place.odb: build/%/2_pdn.odb FORCE
	$(call stage,$@,$< $(SLICE_VIEWS) $(PNR_COMMON) flow/place.tcl flow/rules.tcl flow/stitch.tcl \
	  flow/clock_slack.tcl $(LEVEL_SDC) scripts/layout_image.py,\
	  PYTHON_EXE=$(or $(PYTHON_EXE),$(PYTHON)) $(PNR_RUN) -log $(@D)/3_place.log flow/place.tcl >/dev/null)

build/%/4_groute.odb: build/%/3_place.odb FORCE
	$(call stage,$@,$< $(PNR_COMMON) flow/groute.tcl flow/rules.tcl flow/clock_slack.tcl,\
	  $(PNR_RUN) -log $(@D)/4_groute.log flow/groute.tcl >/dev/null)

# The slice's views come from its newest database, one corner a session.
SLICE_STAGES = $(wildcard $(addprefix build/dqm_slice/,4_groute.odb 4_cts.odb 5_route.odb 6_final.odb 7_eco.odb))

build/dqm_slice/dqm_slice.lef: build/dqm_slice/3_place.odb FORCE
	$(call stage,$@,$< $(SLICE_STAGES) $(PNR_COMMON) flow/abstract.tcl flow/lef.tcl flow/rules.tcl \
	  constraints/dqm_slice.sdc $(wildcard constraints/dqm_slice.*.sdc),\
	  for corner in SS TT FF; do \
	    CORNER=$$corner LEVEL=dqm_slice $(OPENROAD) -log build/dqm_slice/abstract_$$corner.log \
	      flow/abstract.tcl >/dev/null || exit 1; \
	  done)

build/dqm/feed_points.toml: build/dqm/2_pdn.odb FORCE
	$(call stage,$@,$< $(PNR_COMMON) flow/feed_points.tcl,\
	  LEVEL=dqm $(OPENROAD) -log build/dqm/feed_points.log flow/feed_points.tcl)

$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%:
	openroad -no_splash -python scripts/check_floorplan.py $* $(or $(DESIGN),build/$*/3_place.odb)

# CI GATE
# The placed database fails CI on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply pin.
.PHONY: $(addprefix check-place-,$(LEVELS))
$(addprefix check-place-,$(LEVELS)): check-place-%: build/%/3_place.odb
	LEVEL=$* $(OPENROAD) -log build/$*/check_place.log flow/check_place.tcl >/dev/null || \
	  { grep '^check_place:' build/$*/check_place.log; exit 1; }
	grep '^check_place:' build/$*/check_place.log

# CLOCK TREE, ROUTING, FINAL DATABASE AND ECO
# Each stage is one OpenROAD session on the database of the stage before it. The top's final
# stage merges the slice's GDS, so the slice runs first. The ECO stage runs only when asked for,
# on the parasitics that sign-off extracted from the final database. Its repair session runs twice,
# the second time on the first one's extraction, and leaves the database alone when it finds
# nothing. A fifth session repairs setup and hold on the last extraction and lists Vt swaps, which
# flow/eco_swap.tcl applies in a sixth.
LEVEL_SDC = constraints/$*.sdc $(wildcard constraints/$*.*.sdc)
SIGNOFF_OUT = $(or $(ECO_SIGNOFF),build/signoff/$*)

.PRECIOUS: build/%/4_cts.odb build/%/5_route.odb build/%/6_final.odb build/%/7_eco.odb

.PHONY: $(foreach step,cts route final eco views,$(addprefix $(step)-,$(LEVELS))) views
$(addprefix cts-,$(LEVELS)): cts-%: build/%/4_cts.odb
$(addprefix route-,$(LEVELS)): route-%: build/%/5_route.odb
$(addprefix final-,$(LEVELS)): final-%: build/%/6_final.odb
$(addprefix eco-,$(LEVELS)): eco-%: build/%/7_eco.odb

build/dqm/6_final.odb: build/dqm_slice/6_final.odb build/dqm/feed_points.toml

build/%/4_cts.odb: build/%/3_place.odb FORCE
	$(call stage,$@,$< $(SLICE_VIEWS) $(PNR_COMMON) flow/cts.tcl flow/rules.tcl flow/clock_slack.tcl \
	  $(LEVEL_SDC),$(PNR_RUN) -log $(@D)/4_cts.log flow/cts.tcl >/dev/null)

# The route session has twice ended non-zero after writing its database and its last line (runs
# slice-r5 and slice-r6), so the stage stands when the log shows that line.
build/%/5_route.odb: build/%/4_cts.odb FORCE
	$(call stage,$@,$< $(SLICE_VIEWS) $(PNR_COMMON) flow/route.tcl flow/rules.tcl flow/clock_slack.tcl \
	  $(LEVEL_SDC),{ $(PNR_RUN) -log $(@D)/5_route.log flow/route.tcl >$(@D)/5_route.stdout 2>&1 || \
	  grep -q '^route: wrote' $(@D)/5_route.log; })

# The top merges the slice's ECO GDS once there is one, as flow/gds.tcl does.
SLICE_GDS = $(firstword $(wildcard build/dqm_slice/7_eco.gds) build/dqm_slice/6_final.gds)

build/%/6_final.odb: build/%/5_route.odb FORCE
	$(call stage,$@,$< $(SLICE_VIEWS) $(if $(filter dqm,$*),$(SLICE_GDS)) $(PNR_COMMON) \
	  flow/final.tcl flow/gds.tcl flow/clock_slack.tcl scripts/layout_image.py $(LEVEL_SDC),\
	  PYTHON_EXE=$(or $(PYTHON_EXE),$(PYTHON)) $(PNR_RUN) -log $(@D)/6_final.log flow/final.tcl >/dev/null)

build/%/6_final.gds: build/%/6_final.odb ;

build/%/7_eco.odb: build/%/6_final.odb FORCE
	$(call stage,$@,$< $(wildcard $(SIGNOFF_OUT)/parasitics/*.spef) $(SLICE_VIEWS) \
	  $(if $(filter dqm,$*),$(SLICE_GDS)) $(PNR_COMMON) \
	  flow/eco.tcl $(if $(filter dqm,$*),flow/eco_block_skew.tcl) flow/eco_swap.tcl flow/eco_fix.tcl flow/eco_close.tcl flow/vt_swap.tcl flow/gds.tcl flow/rules.tcl flow/clock_slack.tcl \
	  scripts/layout_image.py $(LEVEL_SDC),\
	  { ECO_SIGNOFF=$(SIGNOFF_OUT) PYTHON_EXE=$(or $(PYTHON_EXE),$(PYTHON)) \
	  $(PNR_RUN) -log $(@D)/7_eco.log flow/eco.tcl >/dev/null && \
	  PYTHON_EXE=$(or $(PYTHON_EXE),$(PYTHON)) $(PNR_RUN) -log $(@D)/7_eco_swap.log flow/eco_swap.tcl >/dev/null && \
	  PYTHON_EXE=$(or $(PYTHON_EXE),$(PYTHON)) $(PNR_RUN) -log $(@D)/7_eco_fix.log flow/eco_fix.tcl >/dev/null && \
	  PYTHON_EXE=$(or $(PYTHON_EXE),$(PYTHON)) $(PNR_RUN) -log $(@D)/7_eco_fix2.log flow/eco_fix.tcl >/dev/null && \
	  PYTHON_EXE=$(or $(PYTHON_EXE),$(PYTHON)) $(PNR_RUN) -log $(@D)/7_eco_close.log flow/eco_close.tcl >/dev/null && \
	  PYTHON_EXE=$(or $(PYTHON_EXE),$(PYTHON)) $(PNR_RUN) -log $(@D)/7_eco_swap2.log flow/eco_swap.tcl >/dev/null || \
	  { rm -f $(@D)/7_eco.odb $(@D)/7_eco.gds; false; }; })

# HAND-OFF VIEWS
# build/views/LEVEL/ takes the GDS, LEF, netlist, a Liberty file and a SPEF file for each corner,
# and the constraints of each mode, from the ECO database once there is one.
views: $(addprefix views-,$(LEVELS))

$(addprefix views-,$(LEVELS)): views-%: build/%/6_final.odb FORCE
	$(call stage,build/views/$*/$*.lef,$< $(wildcard build/$*/7_eco.odb) $(SLICE_VIEWS) $(PNR_COMMON) \
	  flow/views.tcl flow/lef.tcl flow/rules.tcl $(LEVEL_SDC),\
	  for corner in SS TT FF; do \
	    CORNER=$$corner LEVEL=$* $(OPENROAD) -log build/views/$*/$$corner.log flow/views.tcl >/dev/null || exit 1; \
	  done && \
	  for mode in func shift; do \
	    MODE=$$mode LEVEL=$* $(OPENROAD) -log build/views/$*/$$mode.log flow/views.tcl >/dev/null || exit 1; \
	  done)

# SIGN-OFF OF A LEVEL
# Sign-off first extracts the final database and the ECO stage repairs on those parasitics. A
# failed ECO leaves no 7_eco files, so the views and the whole run in both modes then judge the
# final database. The slice's own checks follow, and every one of them runs even when another
# fails; the top's are steps of their own in scripts/signoff_steps.txt.
LEVEL_SIGNOFF = signoff run signoff/$*.toml -j $(THREADS)
ROUTED_SLICE = build/dqm_slice/$(if $(wildcard build/dqm_slice/7_eco.odb),7_eco,6_final).odb

.PHONY: $(addprefix eco-signoff-,$(LEVELS)) $(addprefix signoff-,$(LEVELS)) checks-dqm_slice
# Sign-off's SPEF carries the date of its extraction, so the extraction runs only when the final
# database differs from the one that it judged, or when that run left no SPEF; otherwise the ECO
# stage would see new inputs and run again on every make signoff. An extraction that failed on a
# missing slice view had already copied the database (trial top-x4).
$(addprefix eco-signoff-,$(LEVELS)): eco-signoff-%: build/%/6_final.odb
	cmp -s build/signoff/$*-final/layout/final.odb $< && [ -f build/signoff/$*-final/parasitics/SS.spef ] || \
	  $(LEVEL_SIGNOFF) --only parasitics --out build/signoff/$*-final
	$(MAKE) eco-$* ECO_SIGNOFF=build/signoff/$*-final

$(addprefix signoff-,$(LEVELS)): signoff-%: build/%/6_final.odb
	$(MAKE) views-$*
	stage=$$([ -f build/$*/7_eco.odb ] && echo 7_eco || echo 6_final); \
	  $(LEVEL_SIGNOFF) -D stage=$$stage --record --out build/signoff/$*
	$(if $(filter dqm_slice,$*),$(MAKE) checks-dqm_slice)

checks-dqm_slice:
	@failed=0; \
	openroad -no_init -no_splash -python scripts/check_routing_rules.py dqm_slice $(ROUTED_SLICE) || failed=1; \
	DESIGN=$(ROUTED_SLICE) PARASITICS=build/signoff/dqm_slice/parasitics LEVEL=dqm_slice \
	  openroad -no_init -no_splash -exit scripts/check_skew.tcl || failed=1; \
	scripts/check_scan_shift.sh dqm_slice $(ROUTED_SLICE) || failed=1; \
	scripts/check_x_after_reset.sh dqm_slice build/signoff/dqm_slice/layout/final.v || failed=1; \
	$(PYTHON) flow/vt_share.py $(ROUTED_SLICE) || failed=1; \
	openroad -no_init -no_splash -python scripts/check_floorplan.py dqm_slice $(ROUTED_SLICE) || failed=1; \
	exit $$failed
