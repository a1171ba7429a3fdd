# Design and build settings common to every stage

DESIGN := tomintoul
THREADS ?= 8
LANES ?=

# The level laid out: the 3:1 block (tomintoul), its 2:1 derivative (tomintoul_2x1) or its
# derivative with wide SRAMs (tomintoul_w256). Each is the RTL top tomintoul, with its own design
# file (RTL files and SRAM masters), constraints, outline settings, sign-off configuration and
# build folders, so that no check of one reads the other's files.
LEVEL ?= tomintoul
ifeq ($(LEVEL),tomintoul)
LEVEL_BUILD := build
LEVEL_SUFFIX :=
else ifeq ($(LEVEL),tomintoul_2x1)
LEVEL_BUILD := build/2x1
LEVEL_SUFFIX := _2x1
else ifeq ($(LEVEL),tomintoul_w256)
LEVEL_BUILD := build/w256
LEVEL_SUFFIX := _w256
else
$(error LEVEL is $(LEVEL): give tomintoul, tomintoul_2x1 or tomintoul_w256)
endif
ifeq ($(LEVEL),tomintoul_w256)
DESIGN_FILE := design_w256.json
SDC_FUNC := constraints/tomintoul_w256_func.sdc
SDC_SHIFT := constraints/tomintoul_w256_shift.sdc
else
DESIGN_FILE := design.json
SDC_FUNC := constraints/tomintoul_func.sdc
SDC_SHIFT := constraints/tomintoul_shift.sdc
endif
# The level's own folder, even where a make of another level exported its BUILD; only the
# command line can name another
ifneq ($(origin BUILD),command line)
BUILD := $(LEVEL_BUILD)/flow
endif
OUTLINE_SETTINGS := flow/outline/$(LEVEL).tcl
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
# Sign-off's own folder of a whole run of the level
SIGNOFF_RUN := build/signoff/$(LEVEL)

# The level's RTL and SRAM masters, from its design file
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))
# A make of one level started from another's must not inherit its exported list
ifneq ($(origin RTL_FILES),command line)
RTL_FILES := $(sort $(call design_list,$(DESIGN_FILE),files))
endif
SRAM_MASTERS := $(call design_list,$(DESIGN_FILE),macros)

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# LVT is the base flavour and SLVT is allowed; other flavours are read only for the port driver
corner_libs = $(foreach vt,LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LIB_SS_CELLS := $(call corner_libs,SS)
LIB_FF_CELLS := $(call corner_libs,FF)
LIB_SS_DRIVER := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
LIB_FF_DRIVER := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
LIB_SRAM := $(foreach master,$(SRAM_MASTERS),$(LIB_DIR)/$(master).lib)
SRAM_VERILOG := $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/verilog/$(master).v)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF := $(foreach master,$(SRAM_MASTERS),$(LEF_DIR)/$(master).lef)

# Weak cells as the kit's flow bars them, DFFHQx4 (no scan twin), negative-edge and
# set/reset flops, latches, scan flops (swapped in after the floorplan) and clock gates
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*

# Delay cells, barred above with the weak cells, are free for hold repair alone. Per area they
# give about twice the delay of BUFx2 or BUFx4 at FF and SS and leak less, and they place, route
# and pass DRC like the other cells. Only the LVT ones, because SLVT leaks ten times as much.
HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

export DESIGN LEVEL THREADS LANES BUILD DESIGN_FILE RTL_FILES SRAM_MASTERS SDC_FUNC SDC_SHIFT PLATFORM_DIR
export LIB_SS_CELLS LIB_FF_CELLS LIB_SS_DRIVER LIB_FF_DRIVER LIB_SRAM SRAM_VERILOG
export TECH_LEF CELL_LEFS SRAM_LEF DONT_USE HOLD_CELLS
