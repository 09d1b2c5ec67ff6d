# -----------------------------------------------------------------------------
# flow.mk
# Physical flow targets for the slice and the top
# -----------------------------------------------------------------------------

# Each stage runs when the content of its inputs changes. A key file holds
# the hash of those inputs and the key of the stage before; it is rewritten
# only when the hash moves, so its date marks the last real change. ORFS
# stages are then called with their do- targets, which skip ORFS's own
# date checks.

FLOW_HOME        ?= /opt/orfs/flow
FLOW_CORES       ?= 8
FLOW_BUILD       ?= $(CURDIR)/build/flow

# The platform assigns DONT_USE_CELLS itself, so the list goes on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_RTL         ?= $(or $(VERILOG_FILES),$(filter-out rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)))

# orfs LEVEL TARGETS
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(2)

# update_key: hash the prerequisites and rewrite the key only on a change.
# The new hash goes to a file named by the shell's process, so that two make
# calls side by side (the lanes of scripts/signoff_all.sh) never share one.
define update_key
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sed 's|$(CURDIR)/||' | sha256sum | cut -c1-64 > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "key $(notdir $@) changed"; fi
endef

FORCE:
.PHONY: FORCE

FLOW_COMMON       = flow/common.mk flow/scripts/synth.tcl

# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------

SLICE_WORK        = $(FLOW_BUILD)/rob_slice
SLICE_RESULTS     = $(SLICE_WORK)/results/asap7/rob_slice/base
SLICE_LOGS        = $(SLICE_WORK)/logs/asap7/rob_slice/base
SLICE_REPORTS     = $(SLICE_WORK)/reports/asap7/rob_slice/base
SLICE_KEYS        = $(SLICE_WORK)/keys

$(SLICE_KEYS)/synth: $(FLOW_RTL) $(FLOW_COMMON) flow/rob_slice/config.mk constraints/rob_slice_func.sdc FORCE
	$(update_key)

$(SLICE_KEYS)/floorplan: $(SLICE_KEYS)/synth flow/rob_slice/macros.tcl flow/rob_slice/pins.tcl flow/rob_slice/pdn.tcl flow/scripts/scan_swap.tcl flow/scripts/check_grid.tcl flow/scripts/loop_region.tcl FORCE
	$(update_key)

$(SLICE_KEYS)/place: $(SLICE_KEYS)/floorplan flow/scripts/scan_stitch.tcl flow/scripts/repair_placed.tcl flow/scripts/connect_supplies.tcl FORCE
	$(update_key)

$(SLICE_KEYS)/abstract: $(SLICE_KEYS)/place flow/scripts/abstract.tcl constraints/rob_slice_func.sdc FORCE
	$(update_key)

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_KEYS)/synth
	$(call orfs,rob_slice,do-yosys-canonicalize do-yosys do-1_synth)

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_KEYS)/floorplan $(SLICE_RESULTS)/1_synth.odb
	$(call orfs,rob_slice,do-floorplan)

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_KEYS)/place $(SLICE_RESULTS)/2_floorplan.odb
	$(call orfs,rob_slice,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(call orfs,rob_slice,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call orfs,rob_slice,RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report run)

SLICE_ABSTRACT    = $(SLICE_RESULTS)/rob_slice.lef $(foreach corner,slow typ fast,$(SLICE_RESULTS)/rob_slice_$(corner).lib)

# The placed slice's views (variant base), on which CI synthesizes the top
# (TOP_SLICE_VIEWS=base) without routing the slice. The top of record reads
# the routed slice's views up to its routed database and the repaired
# slice's after it (see TOP_SLICE_VIEWS).
SLICE_ABSTRACT_STAGE ?= 3_place

# Each corner's view is written in a session of its own.
abstract = $(call orfs,rob_slice,ABSTRACT_STAGE=$(SLICE_ABSTRACT_STAGE) ABSTRACT_CORNER=$(1) \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) run)

$(SLICE_ABSTRACT) &: $(SLICE_KEYS)/abstract $(SLICE_RESULTS)/$(SLICE_ABSTRACT_STAGE).odb
	$(call abstract,slow)
	$(call abstract,typ)
	$(call abstract,fast)

.PHONY: slice-synth slice-floorplan slice-place slice-abstract ci-slice-gpl slice-check slice-check-bad
slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-abstract: $(SLICE_ABSTRACT)

# Through global placement, failing on open constraints, bad macros and
# open supplies.
ci-slice-gpl: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(call orfs,rob_slice,FLOW_CHECK_ODB=3_3_place_gp.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed run)

# Floorplan and scan targets of the placed slice. The plan starts the
# slice at 52% utilization.
SLICE_START_UTILIZATION ?= 52

CHECK_STAGE ?= 3_place

slice-check: $(SLICE_RESULTS)/$(CHECK_STAGE).odb
	$(call orfs,rob_slice,CHECK_ODB=$(CHECK_STAGE).odb CHECK_START_UTILIZATION=$(SLICE_START_UTILIZATION) \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run)

# The same check must fail when the flow routes the slice above M6.
slice-check-bad: $(SLICE_RESULTS)/3_place.odb
	! $(call orfs,rob_slice,MAX_ROUTING_LAYER=M7 CHECK_ODB=3_place.odb \
	  CHECK_START_UTILIZATION=$(SLICE_START_UTILIZATION) \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad run)
	grep -q "FAIL signal routing stops at M7, the limit is M6" $(SLICE_LOGS)/check_floorplan_bad.log
	@echo "check_floorplan.tcl failed on the wrong routing layer, as it must"

# -----------------------------------------------------------------------------
# Clock tree, routing and GDS, for either level
# -----------------------------------------------------------------------------

FLOW_TREE_SCRIPTS  = flow/stages.mk flow/scripts/set_rc.tcl flow/scripts/cts_detach_macros.tcl flow/scripts/cts_finish.tcl \
                     flow/scripts/cts_clocks.tcl flow/scripts/scan_reorder.tcl

# later_stages LEVEL RESULTS KEYS EXTRA ROUTE_SCRIPTS TREE_SCRIPTS
define later_stages
$(3)/cts: $(3)/place $(FLOW_TREE_SCRIPTS) $(6) FORCE
	$$(update_key)

$(3)/route: $(3)/cts flow/stages.mk $(5) FORCE
	$$(update_key)

$(2)/4_cts.odb: $(3)/cts $(2)/3_place.odb
	$$(call orfs,$(1),$(4) do-cts)

$(2)/5_1_grt.odb: $(3)/route $(2)/4_cts.odb
	$$(call orfs,$(1),$(4) do-5_1_grt)

$(2)/5_route.odb: $(2)/5_1_grt.odb
	$$(call orfs,$(1),$(4) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(2)/6_final.odb: $(2)/5_route.odb
	$$(call orfs,$(1),$(4) do-finish)
	$$(call orfs,$(1),$(4) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_routed.tcl RUN_LOG_NAME_STEM=6_picture run)

$(2)/6_final.gds: $(2)/6_final.odb
	$$(call orfs,$(1),$(4) do-gds)
endef

SLICE_ROUTE       = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/grt_margins.tcl \
                    POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/grt_restore.tcl

$(eval $(call later_stages,rob_slice,$(SLICE_RESULTS),$(SLICE_KEYS),$(SLICE_ROUTE),flow/scripts/grt_margins.tcl flow/scripts/grt_restore.tcl flow/scripts/set_rc_route.tcl))

.PHONY: slice-cts slice-grt slice-route slice-final slice-gds
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.odb
slice-gds: $(SLICE_RESULTS)/6_final.gds

# -----------------------------------------------------------------------------
# Repair of the routed slice
# -----------------------------------------------------------------------------

# Two sessions on the routed slice (eco_route.tcl). The first, written as the
# variant repair, buffers, resizes and swaps on the worst paths and routes
# the nets it touched, then gets the stock final report and its extraction.
# The second, written as the variant eco, swaps cells of the paths that the
# extracted repair still misses to their SLVT twins, which moves no wire,
# then gets the stock final report and GDS, and the views of the repaired
# slice, which sign-off and the top's sign-off read. The routed repair of
# s12 (s12e) read setup -25.4 ps at SS once extracted on ten fragment-map
# endpoints, against +11.2 ps estimated before its routing, with the 65- and
# 69-load broadcast nets of the head window and a 45 ps wire into each
# stored_frags D pin on the path; swapping 45 cells of those paths took the
# extracted estimate to +12.8 ps with no wire moved (slice run 08).
SLICE_REPAIR_RESULTS = $(SLICE_WORK)/results/asap7/rob_slice/repair
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/rob_slice/eco
SLICE_ECO_ABSTRACT = $(SLICE_ECO_RESULTS)/rob_slice.lef $(foreach corner,slow typ fast,$(SLICE_ECO_RESULTS)/rob_slice_$(corner).lib)

$(SLICE_KEYS)/repair: $(SLICE_KEYS)/route flow/scripts/eco_route.tcl flow/scripts/eco_common.tcl FORCE
	$(update_key)

$(SLICE_KEYS)/eco: $(SLICE_KEYS)/repair flow/scripts/eco_route.tcl flow/scripts/eco_common.tcl FORCE
	$(update_key)

# The router can stop with DRT-1231 on a pin of a net that the repair did not
# touch; such nets are routed again too (s08: a scan-enable net of the
# fragment map; s11d: net7196, the scan enable of the window update's loop
# register newest[112], 35 minutes into the first pass; s12:
# u_release_sequencer/_0196_, the scan input of entry[285], five minutes
# into the first pass of the threshold-swap repair, and _0672_, the scan
# input of g_late[3].late_data[24], in the third pass of the full repair).
# The names belong to one netlist.
SLICE_ECO_NETS   ?= u_release_sequencer/_0196_ u_release_sequencer/_0672_

# Threshold swaps alone (vt) change no wire; empty runs the full repair and
# routes the nets it touches. The routed slice s12 missed setup by 73.2 ps,
# on nets of 65 and 69 loads with up to 250 ps of slew, and the slew limit
# on 13 pins of one broadcast net, which no swap mends, so its repair is the
# full one. Clock sinks whose edge is slower than
# SLICE_ECO_CLOCK_SLEW ps at SS get a buffer of their own first, and only
# the nets of those buffers are routed again: 14 release-sequencer
# flip-flops of the mended RTL's slice, on three leaf nets, saw up to
# 106.2 ps of clock slew at TT against 60 ps, and 88 to 115 ps at SS; the
# next slowest sinks had 65 ps at SS and met the limit at TT.
SLICE_ECO_MOVES  ?=
SLICE_ECO_CLOCK_BUFFER ?= BUFx8_ASAP7_75t_L
SLICE_ECO_CLOCK_SLEW   ?= 70

$(SLICE_REPAIR_RESULTS)/6_1_fill.odb: $(SLICE_KEYS)/repair $(SLICE_RESULTS)/6_final.odb
	$(call orfs,rob_slice,FLOW_VARIANT=repair ECO_MOVES=$(SLICE_ECO_MOVES) ECO_REROUTE_NETS='$(SLICE_ECO_NETS)' \
	  ECO_CLOCK_BUFFER=$(SLICE_ECO_CLOCK_BUFFER) ECO_CLOCK_SLEW=$(SLICE_ECO_CLOCK_SLEW) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=eco_route run)

# The threshold-swap session reads the repair's final database, SDC and SPEF.
$(SLICE_REPAIR_RESULTS)/6_final.odb: $(SLICE_REPAIR_RESULTS)/6_1_fill.odb
	$(call orfs,rob_slice,FLOW_VARIANT=repair do-6_report)
	cp $(SLICE_REPAIR_RESULTS)/6_1_fill.sdc $(SLICE_REPAIR_RESULTS)/6_final.sdc

$(SLICE_ECO_RESULTS)/6_1_fill.odb: $(SLICE_KEYS)/eco $(SLICE_REPAIR_RESULTS)/6_final.odb
	$(call orfs,rob_slice,FLOW_VARIANT=eco ECO_SOURCE_VARIANT=repair ECO_MOVES=vt \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=eco_route run)

$(SLICE_ECO_RESULTS)/6_final.gds: $(SLICE_ECO_RESULTS)/6_1_fill.odb
	$(call orfs,rob_slice,FLOW_VARIANT=eco do-6_report do-gds)
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc

eco_abstract = $(call orfs,rob_slice,FLOW_VARIANT=eco ABSTRACT_STAGE=6_final ABSTRACT_CORNER=$(1) \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) run)

$(SLICE_ECO_ABSTRACT) &: $(SLICE_KEYS)/abstract $(SLICE_ECO_RESULTS)/6_final.gds
	$(call eco_abstract,slow)
	$(call eco_abstract,typ)
	$(call eco_abstract,fast)

.PHONY: slice-repair slice-eco slice-eco-abstract
slice-repair: $(SLICE_REPAIR_RESULTS)/6_final.odb
slice-eco: $(SLICE_ECO_RESULTS)/6_final.gds
slice-eco-abstract: $(SLICE_ECO_ABSTRACT)

# -----------------------------------------------------------------------------
# Slide ECO of the routed slice
# -----------------------------------------------------------------------------

# The slide revision is the repaired slice with the gates of
# eco/slide_gates.tcl added in a session of its own (eco_slide.tcl), written
# as the variant slide, then the stock final report and GDS, and its views.
# Its synthesis netlist, from the patched copy of the RTL (make slide-source),
# is the netlist that sign-off proves the layout against.
SLIDE_SRC           ?= $(CURDIR)/build/slide/src
SLIDE_RTL            = $(addprefix $(SLIDE_SRC)/,$(filter rtl/%,$(FLOW_RTL)))
SLICE_PATCH_RESULTS  = $(SLICE_WORK)/results/asap7/rob_slice/slide_patch
SLICE_SLIDE_RESULTS  = $(SLICE_WORK)/results/asap7/rob_slice/slide
SLICE_SLIDE_ABSTRACT = $(SLICE_SLIDE_RESULTS)/rob_slice.lef $(foreach corner,slow typ fast,$(SLICE_SLIDE_RESULTS)/rob_slice_$(corner).lib)

$(SLIDE_RTL): $(SLIDE_SRC)/.applied ;

$(SLICE_KEYS)/slide-synth: $(SLIDE_SRC)/.applied $(SLIDE_RTL) $(FLOW_COMMON) flow/rob_slice/config.mk constraints/rob_slice_func.sdc FORCE
	$(update_key)

$(SLICE_PATCH_RESULTS)/1_2_yosys.v: $(SLICE_KEYS)/slide-synth
	$(call orfs,rob_slice,FLOW_VARIANT=slide_patch VERILOG_FILES='$(SLIDE_RTL)' do-yosys-canonicalize do-yosys)

# The final database of the eco variant is written with its GDS.
$(SLICE_ECO_RESULTS)/6_final.odb: $(SLICE_ECO_RESULTS)/6_final.gds ;

$(SLICE_KEYS)/slide: $(SLICE_ECO_RESULTS)/6_final.odb eco/slide_gates.tcl flow/scripts/eco_patch.tcl flow/scripts/eco_slide.tcl flow/scripts/eco_common.tcl FORCE
	$(update_key)

# Nets that stop the router with DRT-1231 although the patch left them alone
SLICE_SLIDE_NETS    ?=

$(SLICE_PATCH_RESULTS)/6_1_fill.odb: $(SLICE_KEYS)/slide
	$(call orfs,rob_slice,FLOW_VARIANT=slide_patch ECO_PATCH_PROCS=$(CURDIR)/flow/scripts/eco_patch.tcl \
	  ECO_PATCH=$(CURDIR)/eco/slide_gates.tcl ECO_REROUTE_NETS='$(SLICE_SLIDE_NETS)' \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slide.tcl RUN_LOG_NAME_STEM=eco_slide run)

$(SLICE_PATCH_RESULTS)/6_final.gds: $(SLICE_PATCH_RESULTS)/6_1_fill.odb
	$(call orfs,rob_slice,FLOW_VARIANT=slide_patch do-6_report do-gds)
	cp $(SLICE_PATCH_RESULTS)/6_1_fill.sdc $(SLICE_PATCH_RESULTS)/6_final.sdc

# The patch's new nets were estimated in its session, and extracted they left
# the loop 32.7 ps short at SS on four endpoints (run e01). Threshold swaps on
# the extracted layout, which move no wire, close it; the loop's 60 ps for the
# slide is not held back any more. The result is the slide revision's slice.
$(SLICE_SLIDE_RESULTS)/6_1_fill.odb: $(SLICE_KEYS)/eco $(SLICE_PATCH_RESULTS)/6_final.gds
	$(call orfs,rob_slice,FLOW_VARIANT=slide ECO_SOURCE_VARIANT=slide_patch ECO_MOVES=vt ECO_LOOP_MARGIN=0 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=eco_route run)

$(SLICE_SLIDE_RESULTS)/6_final.gds: $(SLICE_SLIDE_RESULTS)/6_1_fill.odb
	$(call orfs,rob_slice,FLOW_VARIANT=slide do-6_report do-gds)
	cp $(SLICE_SLIDE_RESULTS)/6_1_fill.sdc $(SLICE_SLIDE_RESULTS)/6_final.sdc

slide_abstract = $(call orfs,rob_slice,FLOW_VARIANT=slide ABSTRACT_STAGE=6_final ABSTRACT_CORNER=$(1) \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) run)

$(SLICE_SLIDE_ABSTRACT) &: $(SLICE_KEYS)/abstract $(SLICE_SLIDE_RESULTS)/6_final.gds $(SLICE_PATCH_RESULTS)/1_2_yosys.v
	$(call slide_abstract,slow)
	$(call slide_abstract,typ)
	$(call slide_abstract,fast)

.PHONY: slide-synth slice-slide slice-slide-abstract
slide-synth: $(SLICE_PATCH_RESULTS)/1_2_yosys.v
slice-slide: $(SLICE_SLIDE_RESULTS)/6_final.gds
slice-slide-abstract: $(SLICE_SLIDE_ABSTRACT)

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

TOP_WORK          = $(FLOW_BUILD)/rob_top
TOP_RESULTS       = $(TOP_WORK)/results/asap7/rob_top/base
TOP_LOGS          = $(TOP_WORK)/logs/asap7/rob_top/base
TOP_KEYS          = $(TOP_WORK)/keys
# The stages up to the routed top (top-final, top-gds) read the views of the
# routed slice before its repair (variant routed, written from the base
# variant's 6_final), so that the top starts beside the slice's repair. From
# the routed repair (top-eco) on, the top reads the repaired slice's views
# (variant eco), which sign-off reads too. The slice's master in the top's
# database is read from the LEF at synthesis, and sign-off compares it with
# the repaired slice's LEF. write_abstract_lef -bloat_occupied_layers writes
# the bounding box of the slice's shapes as one cover on every occupied
# layer; the repair moves no pin, and its wires stay inside that box, so the
# two LEFs are the same file. The routed repair of the top fails unless they
# are (top-slice-lef-check). The top's GDS takes the repaired slice's
# layout. TOP_SLICE_VIEWS=base reads the placed slice's views (make
# slice-abstract) instead, for CI's synthesis of the top without routing the
# slice; no layout of record is made that way. TOP_SLICE_VIEWS=eco reads the
# repaired slice's views at every stage.
TOP_SLICE_VIEWS   ?= routed
TOP_SLICE_DIR      = $(if $(filter base,$(TOP_SLICE_VIEWS)),$(SLICE_RESULTS),$(if $(filter routed,$(TOP_SLICE_VIEWS)),$(SLICE_ROUTED_RESULTS),$(SLICE_ECO_RESULTS)))
TOP_SLICE_ABSTRACT = $(if $(filter base,$(TOP_SLICE_VIEWS)),$(SLICE_ABSTRACT),$(if $(filter routed,$(TOP_SLICE_VIEWS)),$(SLICE_ROUTED_ABSTRACT),$(SLICE_ECO_ABSTRACT)))
TOP_SLICE          = SLICE_RESULTS=$(TOP_SLICE_DIR) ADDITIONAL_GDS=$(SLICE_ECO_RESULTS)/6_final.gds

# The routed slice's views, one corner a session, from copies of the base
# variant's final database, SDC and extraction
SLICE_ROUTED_RESULTS = $(SLICE_WORK)/results/asap7/rob_slice/routed
SLICE_ROUTED_ABSTRACT = $(SLICE_ROUTED_RESULTS)/rob_slice.lef $(foreach corner,slow typ fast,$(SLICE_ROUTED_RESULTS)/rob_slice_$(corner).lib)

routed_abstract = $(call orfs,rob_slice,FLOW_VARIANT=routed ABSTRACT_STAGE=6_final ABSTRACT_CORNER=$(1) \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) run)

$(SLICE_ROUTED_ABSTRACT) &: $(SLICE_KEYS)/abstract $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(SLICE_ROUTED_RESULTS)
	cp $(addprefix $(SLICE_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef) $(SLICE_ROUTED_RESULTS)/
	$(call routed_abstract,slow)
	$(call routed_abstract,typ)
	$(call routed_abstract,fast)

.PHONY: slice-routed-abstract top-slice-lef-check
slice-routed-abstract: $(SLICE_ROUTED_ABSTRACT)

# The slice master in the top's database comes from the LEF that the top's
# synthesis read; sign-off compares it with the repaired slice's LEF.
TOP_START_LEF     ?= $(TOP_SLICE_DIR)/rob_slice.lef
TOP_SIGNOFF_LEF   ?= $(SLICE_ECO_RESULTS)/rob_slice.lef

top-slice-lef-check: $(TOP_START_LEF) $(TOP_SIGNOFF_LEF)
	@if cmp -s $(TOP_START_LEF) $(TOP_SIGNOFF_LEF); then \
	  echo "top-slice-lef-check: the top's slice LEF $(TOP_START_LEF) equals $(TOP_SIGNOFF_LEF)"; \
	else \
	  echo "top-slice-lef-check: FAIL the top's slice LEF $(TOP_START_LEF) differs from $(TOP_SIGNOFF_LEF):"; \
	  diff $(TOP_START_LEF) $(TOP_SIGNOFF_LEF) | head -20; exit 1; \
	fi

$(TOP_KEYS)/synth: $(FLOW_RTL) $(FLOW_COMMON) flow/rob_top/config.mk constraints/rob_top_func.sdc $(TOP_SLICE_ABSTRACT) FORCE
	$(update_key)

$(TOP_KEYS)/floorplan: $(TOP_KEYS)/synth flow/rob_top/macros.tcl flow/rob_top/pins.tcl flow/rob_top/pdn.tcl flow/scripts/scan_swap.tcl flow/scripts/check_grid.tcl FORCE
	$(update_key)

$(TOP_KEYS)/place: $(TOP_KEYS)/floorplan flow/scripts/scan_stitch.tcl flow/scripts/repair_placed.tcl flow/scripts/connect_supplies.tcl FORCE
	$(update_key)

$(TOP_RESULTS)/1_synth.odb: $(TOP_KEYS)/synth
	$(call orfs,rob_top,$(TOP_SLICE) do-yosys-canonicalize do-yosys do-1_synth)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_KEYS)/floorplan $(TOP_RESULTS)/1_synth.odb
	$(call orfs,rob_top,$(TOP_SLICE) do-floorplan)

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_KEYS)/place $(TOP_RESULTS)/2_floorplan.odb
	$(call orfs,rob_top,$(TOP_SLICE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(call orfs,rob_top,$(TOP_SLICE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call orfs,rob_top,$(TOP_SLICE) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report run)

.PHONY: top-pins top-synth top-floorplan top-place top-check
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

# The pin file is generated; its die size must match the top's outline.
TOP_DIE_SIZE      = $(wordlist 3,4,$(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/rob_top/config.mk print-DIE_AREA 2>/dev/null | sed 's/.*: *//'))

top-pins:
	tclsh flow/rob_top/write_pins.tcl $(TOP_DIE_SIZE) > flow/rob_top/pins.tcl

top-check: $(TOP_RESULTS)/$(CHECK_STAGE).odb
	$(call orfs,rob_top,$(TOP_SLICE) CHECK_ODB=$(CHECK_STAGE).odb \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run)

# From the tree step on, the top's hold repair takes the kit's delay cells
# (flow/rob_top/dont_use.mk); a later DONT_USE_CELLS on make's command line
# wins over the first.
include flow/rob_top/dont_use.mk
TOP_LATER         = $(TOP_SLICE) DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_TREE_SCRIPTS  = flow/rob_top/tree.mk flow/rob_top/dont_use.mk flow/scripts/clock_plan.tcl \
                    flow/scripts/cts_plan_build.tcl flow/scripts/cts_plan_finish.tcl \
                    flow/scripts/scan_chain_ends.tcl flow/scripts/scan_gate_order.tcl

$(eval $(call later_stages,rob_top,$(TOP_RESULTS),$(TOP_KEYS),$(TOP_LATER),flow/scripts/grt_plan.tcl flow/scripts/clock_plan.tcl flow/scripts/set_rc_route.tcl,$(TOP_TREE_SCRIPTS)))

$(TOP_RESULTS)/6_final.gds: $(SLICE_ECO_RESULTS)/6_final.gds

.PHONY: top-cts top-grt top-route top-final top-gds
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds

# -----------------------------------------------------------------------------
# Repair of the routed top
# -----------------------------------------------------------------------------

# The same stage as the slice's (variant eco), with hold and slew repair and a
# clock buffer beside far sinks of leaf nets. Every signal net is routed again
# from its guides, because routing only the touched nets stopped twice at
# DRT-1231 on pins beside new hold buffers.
TOP_ECO_RESULTS   = $(TOP_WORK)/results/asap7/rob_top/eco
TOP_ECO           = $(TOP_LATER) SLICE_RESULTS=$(SLICE_ECO_RESULTS) FLOW_VARIANT=eco ECO_MOVES= ECO_REROUTE_ALL=1 \
                    ECO_CLOCK_BUFFER=BUFx8_ASAP7_75t_L ECO_BLOCK_INPUT_SLEW=75 \
                    ECO_BLOCK_INPUT_BUFFER=BUFx4_ASAP7_75t_L ECO_SETUP_MARGIN=20 \
                    ECO_HOLD_MARGIN=8 ECO_SLEW_MARGIN=20

$(TOP_KEYS)/eco: $(TOP_KEYS)/route flow/scripts/eco_route.tcl flow/scripts/eco_common.tcl $(SLICE_ECO_ABSTRACT) FORCE
	$(update_key)

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_KEYS)/eco $(TOP_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory top-slice-lef-check
	$(call orfs,rob_top,$(TOP_ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=eco_route run)

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb $(SLICE_ECO_RESULTS)/6_final.gds
	$(call orfs,rob_top,$(TOP_ECO) do-6_report do-gds)
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc

.PHONY: top-eco
top-eco: $(TOP_ECO_RESULTS)/6_final.gds

# -----------------------------------------------------------------------------
# Repeaters on the top's long port routes
# -----------------------------------------------------------------------------

# The routed repair rebuffered the routes from the west-edge scan ports to
# slices 4 to 6, and from u_reset/core_retime_n to scan_out[5], on placement
# estimates, and they missed setup by up to 73 ps once extracted (t15c). This
# stage rebuilds every block input and output port route under 30 ps of setup
# slack, and every block input route with an edge over 75 ps at its pin, when
# over 150 um long, with inverter pairs at a 40 um pitch (estimated
# 40 ps better on the 534 um route to slice 6 than BUFx12f at 50 um, with
# half the intrinsic delay a stage). Every net is routed again from its
# guides, since routing only the changed ones stopped twice at DRT-1231.
# The stage also gives u_reset/core_retime_n a clock buffer in the middle of
# its wire from the tree (t15c: 58.9 ps over the mean of the port registers
# at SS, limit 55.6; t20e: a 79 ps edge at TT, limit 60), and puts a delay
# cell HB3xp67 ahead of each data pin in flow/rob_top/flat_hold_pins.txt: the
# top's endpoints that flat timing of the routed repair read under 5 ps of
# hold at SS or FF in either revision, where the top alone, through the
# slices' views, reads them up to about 30 ps better at SS (top run 09;
# scripts/flat_hold_pins.py writes the list). Before routing, cells of the
# worst setup paths become SLVT until setup reaches 20 ps on the estimate
# (t20e: landing buffer 7 to merge_data[7] at +1.4 ps; be9da94's top, after
# swaps toward 10 ps: -5.05 ps in sign-off, scan_in[6] to u_slice6), and the
# drivers of pins within 10% of the slew limit become SLVT (with swaps
# within 5%, sign-off read the worst slew after this stage at 0.3028 ns in
# t16, 0.3168 in top run 06 and 0.323 in be9da94's top, limit 0.32).
# The stage also rebuilds the scan enable net as a tree of buffers
# (ECO_SCAN_ENABLE, flow/scripts/eco_ports.tcl): the flow holds its setup
# false, and the placer's repair had strung its 14,412 loads on a chain of
# 309 buffers, 10.4 ns from the port to slice 7 at SS in shift mode (t23e).
# The stage reads the views of the repaired slice of record (variant eco),
# which sign-off reads too, as does the routed repair before it.
TOP_PORTS_RESULTS = $(TOP_WORK)/results/asap7/rob_top/ports
TOP_PORTS         = $(TOP_LATER) SLICE_RESULTS=$(SLICE_ECO_RESULTS) FLOW_VARIANT=ports ECO_SOURCE_VARIANT=eco \
                    ECO_REPEATER=INVx8_ASAP7_75t_SL ECO_REPEATER_PITCH=40 \
                    ECO_CHAIN_SLACK=30 ECO_CHAIN_LENGTH=150 ECO_HOLD_FLOOR=10 ECO_SLEW_MARGIN=10 \
                    ECO_REROUTE_ALL=1 \
                    ECO_EARLY_CLOCK='u_reset/core_retime_n*' ECO_EARLY_CLOCK_BUFFER=BUFx8_ASAP7_75t_L \
                    ECO_HOLD_BUFFER=HB3xp67_ASAP7_75t_L ECO_SWAP_MARGIN=20 ECO_BLOCK_INPUT_SLEW=75 \
                    ECO_HOLD_PINS_FILE=$(CURDIR)/flow/rob_top/flat_hold_pins.txt \
                    ECO_SCAN_ENABLE=scan_en ECO_SCAN_ENABLE_LEAF=60 ECO_SCAN_ENABLE_PITCH=80 \
                    ECO_SCAN_ENABLE_LEAF_BUFFER=BUFx6f_ASAP7_75t_L ECO_SCAN_ENABLE_BUFFER=BUFx8_ASAP7_75t_L

$(TOP_KEYS)/ports: $(TOP_KEYS)/eco flow/scripts/eco_ports.tcl flow/scripts/eco_common.tcl flow/scripts/eco_patch.tcl \
                   flow/rob_top/flat_hold_pins.txt $(SLICE_ECO_ABSTRACT) FORCE
	$(update_key)

$(TOP_PORTS_RESULTS)/6_1_fill.odb: $(TOP_KEYS)/ports $(TOP_ECO_RESULTS)/6_final.gds
	$(call orfs,rob_top,$(TOP_PORTS) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_ports.tcl RUN_LOG_NAME_STEM=eco_ports run)

$(TOP_PORTS_RESULTS)/6_final.gds: $(TOP_PORTS_RESULTS)/6_1_fill.odb $(SLICE_ECO_RESULTS)/6_final.gds
	$(call orfs,rob_top,$(TOP_PORTS) do-6_report do-gds)
	cp $(TOP_PORTS_RESULTS)/6_1_fill.sdc $(TOP_PORTS_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory top-ports-picture

# The picture of the top of record, as doc/images/top_routed.png shows it
.PHONY: top-ports-picture
top-ports-picture:
	$(call orfs,rob_top,$(TOP_PORTS) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_routed.tcl RUN_LOG_NAME_STEM=6_picture run)

.PHONY: top-ports top-ports-dry
top-ports: $(TOP_PORTS_RESULTS)/6_final.gds

# The stage's edits and their estimated timing, without routing or writing
top-ports-dry: $(TOP_ECO_RESULTS)/6_final.gds
	$(call orfs,rob_top,$(TOP_PORTS) ECO_DRY_RUN=1 RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_ports.tcl RUN_LOG_NAME_STEM=eco_ports_dry run)

# -----------------------------------------------------------------------------
# Trials on the top
# -----------------------------------------------------------------------------

# A trial is a variant of the top (CTS_TRIAL) whose 4_cts.odb was made by
# hand; these targets carry it through the top of record's later stages.
# No stage of record reads it.
CTS_TRIAL         ?= trial

# A trial's global route and detailed route, as the top of record's stages
.PHONY: top-grt-trial top-route-trial top-final-trial top-trial-timing
top-grt-trial:
	$(call orfs,rob_top,$(TOP_LATER) FLOW_VARIANT=$(CTS_TRIAL) do-5_1_grt)

top-route-trial:
	$(call orfs,rob_top,$(TOP_LATER) FLOW_VARIANT=$(CTS_TRIAL) do-5_2_route)

# A routed trial's fill and final database, which sign-off reads with
# -D top_variant=$(CTS_TRIAL) (timing alone: make top-trial-timing)
top-final-trial:
	$(call orfs,rob_top,$(TOP_LATER) FLOW_VARIANT=$(CTS_TRIAL) do-5_3_fillcell do-5_route do-5_route.sdc do-finish)

top-trial-timing:
	signoff run signoff/rob_top.toml -D top_variant=$(TRIAL_TIMING_VARIANT) --only timing -j $(THREADS) \
	  --out $(BUILD)/signoff/trial_$(TRIAL_TIMING_VARIANT)

# A routed trial through the top of record's routed repair (variant
# <trial>_eco) and repeater stage (variant <trial>_ports), with the same
# settings, less the list of flat-timing hold pins, which flat timing of the
# trial has not made. top-trial-timing reads either with
# TRIAL_TIMING_VARIANT=<trial>_eco or <trial>_ports.
TRIAL_TIMING_VARIANT ?= $(CTS_TRIAL)
TRIAL_ECO         = $(filter-out FLOW_VARIANT=%,$(TOP_ECO)) FLOW_VARIANT=$(CTS_TRIAL)_eco
TRIAL_PORTS       = $(filter-out FLOW_VARIANT=% ECO_SOURCE_VARIANT=% ECO_HOLD_PINS_FILE=%,$(TOP_PORTS)) \
                    FLOW_VARIANT=$(CTS_TRIAL)_ports
TRIAL_RESULTS     = $(TOP_WORK)/results/asap7/rob_top

.PHONY: top-eco-trial top-ports-trial
top-eco-trial:
	$(call orfs,rob_top,$(TRIAL_ECO) ECO_SOURCE_VARIANT=$(CTS_TRIAL) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=eco_route run)
	$(call orfs,rob_top,$(TRIAL_ECO) do-6_report)
	cp $(TRIAL_RESULTS)/$(CTS_TRIAL)_eco/6_1_fill.sdc $(TRIAL_RESULTS)/$(CTS_TRIAL)_eco/6_final.sdc

top-ports-trial:
	$(call orfs,rob_top,$(TRIAL_PORTS) ECO_SOURCE_VARIANT=$(CTS_TRIAL)_eco \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_ports.tcl RUN_LOG_NAME_STEM=eco_ports run)
	$(call orfs,rob_top,$(TRIAL_PORTS) do-6_report)
	cp $(TRIAL_RESULTS)/$(CTS_TRIAL)_ports/6_1_fill.sdc $(TRIAL_RESULTS)/$(CTS_TRIAL)_ports/6_final.sdc

# -----------------------------------------------------------------------------
# Top of the slide revision
# -----------------------------------------------------------------------------

# The top's routed layout is the same in both revisions. The slide revision's
# top is the top of record with the slide slice's layout merged in.
TOP_SLIDE_RESULTS = $(TOP_WORK)/results/asap7/rob_top/slide

$(TOP_SLIDE_RESULTS)/6_final.gds: $(TOP_PORTS_RESULTS)/6_final.gds $(SLICE_SLIDE_RESULTS)/6_final.gds
	mkdir -p $(TOP_SLIDE_RESULTS) $(TOP_WORK)/logs/asap7/rob_top/slide
	cp $(addprefix $(TOP_PORTS_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef) $(TOP_SLIDE_RESULTS)/
	$(call orfs,rob_top,SLICE_RESULTS=$(SLICE_ECO_RESULTS) ADDITIONAL_GDS=$(SLICE_SLIDE_RESULTS)/6_final.gds \
	  FLOW_VARIANT=slide do-gds)

.PHONY: top-slide
top-slide: $(TOP_SLIDE_RESULTS)/6_final.gds

# -----------------------------------------------------------------------------
# Pictures of the specification
# -----------------------------------------------------------------------------

.PHONY: doc-pictures
doc-pictures:
	LAYOUT_ODB=$(SLICE_RESULTS)/6_final.odb LAYOUT_PNG=doc/images/slice_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit flow/scripts/draw_layout.tcl
	LAYOUT_ODB=$(TOP_RESULTS)/3_place.odb LAYOUT_PNG=doc/images/top_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit flow/scripts/draw_layout.tcl

# -----------------------------------------------------------------------------
# Hold buffers of the top by cause
# -----------------------------------------------------------------------------

# The worst hold path to every endpoint of the signed-off top, with its hold
# buffers and its clock figures, at SS and FF (scripts/hold_causes.tcl), and
# a summary by the units at both ends (scripts/hold_causes.py).
HOLD_CAUSES_TOP   ?= build/signoff/rob_top
HOLD_CAUSES_OUT   ?= build/hold_causes

.PHONY: top-hold-causes
top-hold-causes:
	mkdir -p $(HOLD_CAUSES_OUT)
	for corner in SS FF; do \
	  HOLD_CORNER=$$corner HOLD_TOP=$(abspath $(HOLD_CAUSES_TOP)) HOLD_VIEWS=$(SLICE_ECO_RESULTS) \
	    HOLD_KIT_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    HOLD_OUT=$(abspath $(HOLD_CAUSES_OUT))/$$corner.tsv \
	    sta -threads 2 -exit scripts/hold_causes.tcl > $(HOLD_CAUSES_OUT)/$$corner.log 2>&1 || exit 1; \
	  grep -q "^HOLD GATES $$corner:" $(HOLD_CAUSES_OUT)/$$corner.log || { echo "hold causes: no table at $$corner"; exit 1; }; \
	done
	python3 scripts/hold_causes.py $(HOLD_CAUSES_TOP)/layout/final.v $(HOLD_CAUSES_OUT)/SS.tsv \
	  $(HOLD_CAUSES_OUT)/FF.tsv | tee $(HOLD_CAUSES_OUT)/summary.txt

# -----------------------------------------------------------------------------
# Port-register clock arrivals of a top stage
# -----------------------------------------------------------------------------

# An estimate of the port skew of a top stage before sign-off can time it
# (flow/scripts/port_skew_estimate.tcl), against 5% of the period.
TOP_SKEW_STAGE    ?= 5_1_grt
TOP_SKEW_VARIANT  ?= base

.PHONY: top-port-skew
top-port-skew:
	$(call orfs,rob_top,$(TOP_LATER) FLOW_VARIANT=$(TOP_SKEW_VARIANT) SKEW_STAGE=$(TOP_SKEW_STAGE) \
	  SKEW_HELPER=/opt/signoff/sdc.tcl SKEW_LIMIT_PS=55.55 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/port_skew_estimate.tcl RUN_LOG_NAME_STEM=port_skew_$(TOP_SKEW_STAGE) run)
	grep -q "^PORT SKEW worst" $(TOP_WORK)/logs/asap7/rob_top/$(TOP_SKEW_VARIANT)/port_skew_$(TOP_SKEW_STAGE).log

# -----------------------------------------------------------------------------
# Threshold flavours of the routed netlists of record
# -----------------------------------------------------------------------------

VT_SHARE_BUILD    = $(BUILD)/vt_share

.PHONY: vt-share vt-share-selftest
vt-share:
	mkdir -p $(VT_SHARE_BUILD)
	python3 scripts/vt_share.py \
	  --revision base $(SLICE_ECO_RESULTS)/6_final.v $(TOP_PORTS_RESULTS)/6_final.v \
	  --revision slide $(SLICE_SLIDE_RESULTS)/6_final.v $(TOP_SLIDE_RESULTS)/6_final.v \
	  | tee $(VT_SHARE_BUILD)/report.txt

# Bad inputs: a top with a third of its cells SLVT, a netlist with a cell of
# no known flavour, and a missing netlist must each fail.
vt-share-selftest:
	rm -rf $(VT_SHARE_BUILD)/selftest
	mkdir -p $(VT_SHARE_BUILD)/selftest
	printf 'module s (a);\n BUFx2_ASAP7_75t_R b0 (.A(a));\n BUFx2_ASAP7_75t_L b1 (.A(a));\n TAPCELL_ASAP7_75t_R t0 ();\nendmodule\n' \
	  > $(VT_SHARE_BUILD)/selftest/slice.v
	printf 'module t (a);\n BUFx2_ASAP7_75t_SL b0 (.A(a));\n BUFx2_ASAP7_75t_R b1 (.A(a));\n BUFx2_ASAP7_75t_R b2 (.A(a));\n rob_slice u_slice0 (.a(a));\nendmodule\n' \
	  > $(VT_SHARE_BUILD)/selftest/top_slvt.v
	printf 'module t (a);\n BUFx2_ASAP7_75t_R b0 (.A(a));\n BUFx2_ASAP7_75t_Q b1 (.A(a));\nendmodule\n' \
	  > $(VT_SHARE_BUILD)/selftest/top_unknown.v
	python3 scripts/vt_share.py --revision good $(VT_SHARE_BUILD)/selftest/slice.v $(VT_SHARE_BUILD)/selftest/slice.v \
	  | grep -q '^VT SHARE PASS'
	for top in top_slvt top_unknown missing; do \
	  if python3 scripts/vt_share.py --revision bad $(VT_SHARE_BUILD)/selftest/slice.v \
	       $(VT_SHARE_BUILD)/selftest/$$top.v > $(VT_SHARE_BUILD)/selftest/$$top.out 2>&1; then \
	    echo "vt-share self-test: $$top passed"; exit 1; fi; \
	done
	grep -q 'SLVT share 33.33% above 25%' $(VT_SHARE_BUILD)/selftest/top_slvt.out
	@echo "vt-share self-test: pass"

# -----------------------------------------------------------------------------
# Content hashes of the layout stages of record
# -----------------------------------------------------------------------------

# MANIFEST_COMPARE names a manifest of an earlier build to compare with.
LAYOUT_MANIFEST   = $(BUILD)/layout_manifest.txt

.PHONY: layout-manifest layout-manifest-selftest
layout-manifest:
	python3 scripts/layout_manifest.py --flow $(FLOW_BUILD) --out $(LAYOUT_MANIFEST) \
	  $(if $(MANIFEST_COMPARE),--compare $(MANIFEST_COMPARE))

layout-manifest-selftest:
	python3 scripts/layout_manifest.py --selftest
