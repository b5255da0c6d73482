# Tool invocations: synthesis (gatesyn), layout (laypnr), equivalence (eqcheck)

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 1200

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46,$(LIB_DIR)/$(macro).lib)

# Each step appends its wall time in seconds to $(BUILD)/stage_times.txt.
timed = start=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start ))" >> $(BUILD)/stage_times.txt; exit $$status

# Synthesis: $(call synthesize,OUT_DIR), in STAGE_ROOT where it is set, as for the layout stages
# below, so that the SDC and the files it sources are that folder's.
stage_path = $(if $(STAGE_ROOT),$(abspath $(1)),$(1))
synthesize = mkdir -p $(1) && $(call timed,synth,\
  ( $(if $(STAGE_ROOT),cd $(STAGE_ROOT) && )$(GATESYN) --run-record $(call stage_path,$(1))/run.json tools/synth.tcl iqc_top \
    $(call stage_path,$(1)) constraints/flow.sdc $(SYNTH_THREADS) $(call stage_path,$(RTL_FILES)) \
  > $(abspath $(1))/synth.log 2>&1 ) || { tail -30 $(1)/synth.log; false; })

# Layout stage: $(call layout_stage,SCRIPT,BUILD_DIR[,MODE]), through tools/stage.tcl. With --no-guess
# a constraint that names nothing stops the run. Where STAGE_ROOT names a folder, the stage runs
# there, so that the flow/ and constraints/ it reads are that folder's, and its paths are absolute.
layout_stage = mkdir -p $(2) && $(call timed,$(1)$(if $(3),_$(3)),\
  ( $(if $(STAGE_ROOT),cd $(STAGE_ROOT) && )FLOW_STAGE=$(1) FLOW_BUILD=$(if $(STAGE_ROOT),$(abspath $(2)),$(2)) \
  FLOW_THREADS=$(PNR_THREADS) FLOW_MODE=$(3) $(LAYPNR) --no-guess -exit tools/stage.tcl \
  > $(abspath $(2))/$(1)$(if $(3),_$(3)).log 2>&1 ) || { tail -30 $(abspath $(2))/$(1)$(if $(3),_$(3)).log; false; })

# Equivalence of a netlist with the RTL: $(call equivalence,NAME,NETLIST,HINTS)
# The job runs in the real folder with its inputs one folder below. Scan outputs are taken
# off the reference and off a copy of the netlist, and scan_en is held low.
equivalence = rm -rf $(EQCHECK_DIR)/$(1) && mkdir -p $(EQCHECK_DIR)/$(1)/in && $(call timed,eqcheck_$(1),\
  $(GATESYN) ref --top iqc_top $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out \
    --findings $(EQCHECK_DIR)/$(1)/in/ref.findings -o $(EQCHECK_DIR)/$(1)/in/ref.v $(RTL_FILES) \
    > $(EQCHECK_DIR)/$(1)/ref.log 2>&1 && \
  python3 tools/drop_output.py $(2) iqc_top scan_out $(EQCHECK_DIR)/$(1)/in/net.v && \
  $(if $(3),cp -r $(3) $(EQCHECK_DIR)/$(1)/in/stages &&) \
  sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(LIBERTY)))|' -e 's|@HINTS@|$(if $(3),in/stages)|' \
    -e 's|@WALL@|$(EQCHECK_WALL)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' tools/eqcheck.yaml > $(EQCHECK_DIR)/$(1)/job.yaml && \
  ( cd $(EQCHECK_DIR)/$(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ) || \
  { tail -5 $(EQCHECK_DIR)/$(1)/eqcheck.out; false; })

# One unit of a level against the same unit of another, with the library's clock gates taken as
# enables: $(call unit_equivalence,NAME,TOP,CLOCKS,GOLDEN_FILES,FILES). The golden is read as RTL and
# the other side is synthesized for area.
unit_equivalence = rm -rf $(EQCHECK_DIR)/$(1) && mkdir -p $(EQCHECK_DIR)/$(1)/in && $(call timed,eqcheck_$(1),\
  $(GATESYN) ref --top $(2) $(addprefix --lib ,$(LIBERTY)) --findings $(EQCHECK_DIR)/$(1)/in/ref.findings \
    -o $(EQCHECK_DIR)/$(1)/in/ref.v $(4) > $(EQCHECK_DIR)/$(1)/ref.log 2>&1 && \
  $(GATESYN) --top $(2) $(addprefix --lib ,$(LIBERTY)) --threads $(SYNTH_THREADS) --same-polarity \
    -o $(EQCHECK_DIR)/$(1)/in/net.v $(5) > $(EQCHECK_DIR)/$(1)/synth.log 2>&1 && \
  sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(LIBERTY)))|' -e 's|@TOP@|$(2)|' \
    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(3)))|" \
    -e 's|@WALL@|$(EQCHECK_WALL)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' tools/eqcheck_unit.yaml > $(EQCHECK_DIR)/$(1)/job.yaml && \
  ( cd $(EQCHECK_DIR)/$(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ) || \
  { tail -5 $(EQCHECK_DIR)/$(1)/eqcheck.out; false; })

# Equivalence of two netlists, register by register: $(call netlist_equivalence,NAME,GOLDEN,NETLIST)
# The placed netlist is proved so against the synthesized one, which is proved against the RTL.
netlist_equivalence = rm -rf $(EQCHECK_DIR)/$(1) && mkdir -p $(EQCHECK_DIR)/$(1)/in && $(call timed,eqcheck_$(1),\
  python3 tools/drop_output.py $(2) iqc_top scan_out $(EQCHECK_DIR)/$(1)/in/golden.v && \
  python3 tools/drop_output.py $(3) iqc_top scan_out $(EQCHECK_DIR)/$(1)/in/net.v && \
  sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(LIBERTY)))|' \
    -e 's|@WALL@|$(EQCHECK_WALL)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' tools/eqcheck_netlists.yaml > $(EQCHECK_DIR)/$(1)/job.yaml && \
  ( cd $(EQCHECK_DIR)/$(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ) || \
  { tail -5 $(EQCHECK_DIR)/$(1)/eqcheck.out; false; })

comma := ,
space := $(subst ,, )
