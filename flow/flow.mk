PRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PRX_ROOT

# RTL FOLDERS
PRX_PART_RTL ?= $(PRX_ROOT)/rtl/part
PRX_TOP_RTL ?= $(PRX_ROOT)/rtl/top
export PRX_PART_RTL PRX_TOP_RTL

# One run at a time on eight threads, since the machine is shared.
FLOW_CORES = 8
FLOW_BUILD = $(PRX_ROOT)/build/flow
ORFS = $(MAKE) --no-print-directory -C $(PRX_ROOT) -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_CORES)
PART_FLOW = $(ORFS) DESIGN_CONFIG=$(PRX_ROOT)/flow/prx_part.mk WORK_HOME=$(FLOW_BUILD)/prx_part
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(PRX_ROOT)/flow/prx_top.mk WORK_HOME=$(FLOW_BUILD)/prx_top
PART_RESULTS = $(FLOW_BUILD)/prx_part/results/ihp-sg13g2/prx_part/base
TOP_RESULTS = $(FLOW_BUILD)/prx_top/results/ihp-sg13g2/prx_top/base

.PHONY: part-synth part-floorplan part-place part-timing part-abstract part-check part-check-bad
.PHONY: part-cts part-route part-repair part-eco part-eco-round part-eco-loop part-final part-clock top-cts top-route top-final top-repair top-eco top-eco-round top-eco-loop top-clock
.PHONY: top-synth top-floorplan top-place top-timing top-check ci-place flow-clean part-orfs top-orfs part-picture top-picture

# PARTITION
# The synthesised netlist is also kept as 1_synth.v, the name sign-off reads.
part-synth:
	$(PART_FLOW) synth
	cp -p $(PART_RESULTS)/1_2_yosys.v $(PART_RESULTS)/1_synth.v

part-floorplan:
	$(PART_FLOW) floorplan

part-place:
	$(PART_FLOW) place
	cp -p $(PART_RESULTS)/1_2_yosys.v $(PART_RESULTS)/1_synth.v

# Timing of the placed database, or of the stage that PRX_STAGE names
part-timing:
	$(PART_FLOW) run RUN_SCRIPT=$(PRX_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=place_timing

# Clock tree, routing and the final stage, each from the stage before
part-cts:
	$(PART_FLOW) cts

part-route:
	$(PART_FLOW) route

# Repair on the routed partition from the final stage's parasitics, then the
# final stage again
part-repair:
	$(PART_FLOW) run RUN_SCRIPT=$(PRX_ROOT)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair
	$(PART_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# An ECO round on the routed partition, driven by sign-off's own extraction.
# Timing sign-off fails while the misses stand, so its run only has to leave
# the parasitics behind. The final stage, GDS and views are written again.
# Six threads, since another flow runs beside it.
PART_ECO_SIGNOFF ?= $(PRX_ROOT)/build/signoff/part_eco_extract
PART_ECO_FLOW = $(PART_FLOW) NUM_CORES=6

part-eco:
	rm -rf $(PART_ECO_SIGNOFF)
	$(SIGNOFF) run signoff/prx_part.toml --only timing --out $(PART_ECO_SIGNOFF) || test -s $(PART_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory part-eco-round

part-eco-round:
	$(PART_ECO_FLOW) run RUN_SCRIPT=$(PRX_ROOT)/flow/part_eco.tcl RUN_LOG_NAME_STEM=5_5_route_eco PRX_ECO_PARASITICS=$(PART_ECO_SIGNOFF)/parasitics
	$(PART_ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(foreach corner,typ slow fast,$(PART_ECO_FLOW) CORNERS=$(corner) run RUN_SCRIPT=$(PRX_ROOT)/flow/part_views.tcl RUN_LOG_NAME_STEM=views_$(corner) &&) true

# ECO rounds while sign-off's timing or antenna report on the final partition
# still has a miss, at most three. An ECO's reroute can lengthen a net that
# was inside its limit (run 021: coefficient bank 0's A_DOUT[59] went from 32
# to 65 fF) or leave a wire over the antenna ratio, so the round after it
# takes what the first one left.
PART_ECO_ROUNDS ?= 3

part-eco-loop:
	@mkdir -p $(FLOW_BUILD)/part_eco; \
	for round in $$(seq 1 $(PART_ECO_ROUNDS)); do \
	  rm -rf $(PART_ECO_SIGNOFF); \
	  $(SIGNOFF) run signoff/prx_part.toml --only timing,antenna --out $(PART_ECO_SIGNOFF) > $(FLOW_BUILD)/part_eco/timing_$$round.log 2>&1; \
	  test -s $(PART_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef || { echo "part eco round $$round: sign-off left no parasitics"; exit 1; }; \
	  python3 flow/eco_needed.py $(PART_ECO_SIGNOFF)/report.json > $(FLOW_BUILD)/part_eco/needed_$$round.log; \
	  needed=$$?; \
	  echo "part eco round $$round: $$(tail -n 1 $(FLOW_BUILD)/part_eco/needed_$$round.log)"; \
	  if [ $$needed -eq 1 ]; then exit 0; fi; \
	  if [ $$needed -ne 0 ]; then echo "part eco round $$round: the report could not be judged"; exit 1; fi; \
	  $(MAKE) --no-print-directory part-eco-round || exit 1; \
	done; \
	echo "part eco: $(PART_ECO_ROUNDS) rounds run, sign-off judges what is left"

part-final:
	$(PART_FLOW) finish

# Clock arrivals at the registers and SRAMs of PRX_STAGE, one corner a session
part-clock:
	$(foreach corner,slow fast,$(PART_FLOW) CORNERS=$(corner) run RUN_SCRIPT=$(PRX_ROOT)/flow/report_clock.tcl RUN_LOG_NAME_STEM=clock_$(corner) &&) true

part-check: part-place
	python3 $(PRX_ROOT)/flow/check_floorplan.py --level prx_part --results $(PART_RESULTS)

# Views of the routed partition for the top. Each corner's view is written in
# a session of its own: with several corners loaded, every view gets the slow
# corner's clock-to-output.
PART_ABSTRACT = $(PART_RESULTS)/prx_part.lef $(foreach corner,typ slow fast,$(PART_RESULTS)/prx_part_$(corner).lib)

part-abstract: $(PART_ABSTRACT)

$(PART_ABSTRACT) &: $(PART_RESULTS)/6_final.odb
	$(foreach corner,typ slow fast,$(PART_FLOW) CORNERS=$(corner) run RUN_SCRIPT=$(PRX_ROOT)/flow/part_views.tcl RUN_LOG_NAME_STEM=views_$(corner) &&) true

$(PART_RESULTS)/6_final.odb:
	$(PART_FLOW) finish

$(PART_RESULTS)/3_place.odb:
	$(PART_FLOW) place

# TOP
top-synth: part-abstract
	$(TOP_FLOW) synth
	cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

top-floorplan: part-abstract
	$(TOP_FLOW) floorplan

top-place: part-abstract
	$(TOP_FLOW) place
	cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

top-timing:
	$(TOP_FLOW) run RUN_SCRIPT=$(PRX_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=place_timing

top-cts:
	$(TOP_FLOW) cts

# The top's detailed route runs on twelve threads, since nothing runs beside it.
top-route:
	$(TOP_FLOW) NUM_CORES=12 route

top-final:
	$(TOP_FLOW) finish

# Repair on the routed top from the final stage's parasitics, then its last
# ECO from sign-off's own extraction, each followed by the final stage again.
# Timing sign-off fails while the misses stand, so its run only has to leave
# the parasitics behind.
TOP_ECO_SIGNOFF ?= $(PRX_ROOT)/build/signoff/top_eco_extract

top-repair:
	$(TOP_FLOW) NUM_CORES=12 run RUN_SCRIPT=$(PRX_ROOT)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

top-eco:
	rm -rf $(TOP_ECO_SIGNOFF)
	$(SIGNOFF) run signoff/prx_top.toml --only timing --out $(TOP_ECO_SIGNOFF) || test -s $(TOP_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory top-eco-round

# One ECO round on the extraction already in TOP_ECO_SIGNOFF
TOP_ECO_CORES ?= 12
top-eco-round:
	$(TOP_FLOW) NUM_CORES=$(TOP_ECO_CORES) run RUN_SCRIPT=$(PRX_ROOT)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_5_route_eco PRX_ECO_PARASITICS=$(TOP_ECO_SIGNOFF)/parasitics
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ECO rounds until sign-off's timing report calls for none (flow/top_eco_loop.sh)
top-eco-loop:
	TOP_ECO_SIGNOFF=$(TOP_ECO_SIGNOFF) SIGNOFF=$(SIGNOFF) MAKE="$(MAKE)" bash flow/top_eco_loop.sh

top-clock:
	$(foreach corner,slow fast,$(TOP_FLOW) CORNERS=$(corner) run RUN_SCRIPT=$(PRX_ROOT)/flow/report_clock.tcl RUN_LOG_NAME_STEM=clock_$(corner) &&) true

top-check: top-place
	python3 $(PRX_ROOT)/flow/check_floorplan.py --level prx_top --results $(TOP_RESULTS)

# CI
ci-place:
	bash $(PRX_ROOT)/flow/ci_place.sh

flow-clean:
	rm -rf $(FLOW_BUILD)/prx_part $(FLOW_BUILD)/prx_top

# Any stock step, for reruns from a changed stage: make part-orfs STEP=do-2_4_floorplan_pdn
part-orfs:
	$(PART_FLOW) $(STEP)

top-orfs:
	$(TOP_FLOW) $(STEP)

# The floorplan check must fail on a placed partition broken in each way it
# judges, and on settings that leave the targets.
part-check-bad:
	@python3 $(PRX_ROOT)/flow/check_floorplan.py --level prx_part --results $(PART_RESULTS) \
	  --settings $(PRX_ROOT)/tests/cases/floorplan_bad/settings.mk \
	  --edit $(PRX_ROOT)/tests/cases/floorplan_bad/edit.tcl > $(FLOW_BUILD)/check_floorplan_bad.log; \
	  status=$$?; cat $(FLOW_BUILD)/check_floorplan_bad.log; \
	  for item in settings macros grid keep-outs pins scan; do \
	    grep -q "^FAIL $$item:" $(FLOW_BUILD)/check_floorplan_bad.log || { echo "the check missed the broken $$item"; exit 1; }; \
	  done; \
	  test $$status -eq 1

# LAYOUT PICTURES
# The GUI draws off screen, wide enough for the cells to show, and the picture
# is then shrunk for runs/. PICTURE_STAGE and PICTURE_NAME pick another stage.
PICTURE_STAGE ?= 3_place
PICTURE_NAME ?= placed

part-picture top-picture: %-picture:
	PRX_IMAGE_DB=$(FLOW_BUILD)/prx_$*/results/ihp-sg13g2/prx_$*/base/$(PICTURE_STAGE).odb PRX_IMAGE=$(FLOW_BUILD)/prx_$*_$(PICTURE_NAME).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(PRX_ROOT)/flow/save_layout.tcl
	convert $(FLOW_BUILD)/prx_$*_$(PICTURE_NAME).png -resize 640x -colors 16 PNG8:$(PRX_ROOT)/runs/prx_$*_$(PICTURE_NAME).png
